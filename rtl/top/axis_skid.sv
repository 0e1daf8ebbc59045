// Two-entry skid buffer whose ready and outputs all come straight from flops.
module axis_skid #(
    parameter int WIDTH = 73
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             take;
    logic             spare_fill;
    logic             spare_next;

    assign take        = in_valid & in_ready;
    assign spare_fill  = take & out_valid & ~out_ready;
    assign spare_next  = (spare_valid & ~out_ready) | spare_fill;

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            out_valid   <= spare_valid | take | (out_valid & ~out_ready);
            spare_valid <= spare_next;
            in_ready    <= ~spare_next;
        end
    end

    // DATA
    // out_ready drives only the last multiplexer in front of each register.
    logic [WIDTH-1:0] ready_value;
    logic [WIDTH-1:0] hold_value;
    logic [WIDTH-1:0] spare_hold;

    assign ready_value = spare_valid ? spare_data : in_data;
    assign hold_value  = out_valid ? out_data : in_data;
    assign spare_hold  = spare_valid ? spare_data : in_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_data   <= '0;
            spare_data <= '0;
        end else begin
            out_data   <= out_ready ? ready_value : hold_value;
            spare_data <= out_ready ? spare_data : spare_hold;
        end
    end

endmodule
