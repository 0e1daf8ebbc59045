// Single-port 256-word memory around the kit's fakeram macros.
module sram_sp #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             enable,
    input  logic             write,
    input  logic [7:0]       address,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data
);

    // Read data is valid in the cycle after an enabled read and unknown after an idle cycle.
    if (WIDTH == 128) begin : g_wide
        fakeram_256x128 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end else begin : g_narrow
        fakeram_256x64 u_macro (
            .clk     (clk),
            .ce_in   (enable),
            .we_in   (write),
            .addr_in (address),
            .wd_in   (write_data),
            .rd_out  (read_data)
        );
    end

endmodule
