// Two-stage reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_n_sync
);

    logic first_reset;

    // The cell has only an inverted output. The first stage holds QN high in reset and the
    // second holds it low, so the second inverts the first without a gate between them.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (first_reset)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_reset),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (rst_n_sync)
    );

endmodule
