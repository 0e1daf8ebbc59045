// Integrated clock gate that stays open while its domain is in reset.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic rst_n,
    input  logic scan_en,
    output logic gclk
);

    logic open;

    // Gated registers must see the synchronous reset, so reset opens the gate.
    assign open = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (open),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
