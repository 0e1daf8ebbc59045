// Partial sums of a complex product, registered halfway through the multiplier tree.
module complex_product #(
    parameter int V_WIDTH = 17,
    parameter int W_WIDTH = 16,
    parameter int HIGH_SUM = V_WIDTH + W_WIDTH - 7,
    parameter int LOW_SUM = V_WIDTH + 10
) (
    input  logic                       clk,
    input  logic signed [V_WIDTH-1:0]  v_real,
    input  logic signed [V_WIDTH-1:0]  v_imag,
    input  logic signed [W_WIDTH-1:0]  w_cos,
    input  logic signed [W_WIDTH-1:0]  w_sin,
    input  logic                       inverse,
    output logic signed [HIGH_SUM-1:0] real_high,
    output logic signed [LOW_SUM-1:8]  real_low,
    output logic signed [HIGH_SUM-1:0] imag_high,
    output logic signed [LOW_SUM-1:8]  imag_low
);

    // A forward product takes v times (cos - j sin) and an inverse one v times (cos + j sin).
    // Each twiddle part is split into a signed high part and an unsigned low byte. The product
    // is (high + low) << 8, which the user adds with its own rounding terms. The low sums' own
    // low byte is not kept. Every user adds or subtracts the product with multiples of 256 (less
    // one in a difference) and keeps bit 14 and up, so that byte never reaches a kept bit.
    localparam int HIGH = W_WIDTH - 8;

    logic signed [HIGH-1:0] cos_high;
    logic signed [HIGH-1:0] sin_high;
    logic signed [8:0]      cos_low;
    logic signed [8:0]      sin_low;

    assign cos_high = w_cos[W_WIDTH-1:8];
    assign sin_high = w_sin[W_WIDTH-1:8];
    assign cos_low  = {1'b0, w_cos[7:0]};
    assign sin_low  = {1'b0, w_sin[7:0]};

    always_ff @(posedge clk) begin
        if (inverse) begin
            real_high <= HIGH_SUM'(v_real * cos_high) - HIGH_SUM'(v_imag * sin_high);
            real_low  <= (LOW_SUM-8)'((LOW_SUM'(v_real * cos_low) - LOW_SUM'(v_imag * sin_low)) >>> 8);
            imag_high <= HIGH_SUM'(v_imag * cos_high) + HIGH_SUM'(v_real * sin_high);
            imag_low  <= (LOW_SUM-8)'((LOW_SUM'(v_imag * cos_low) + LOW_SUM'(v_real * sin_low)) >>> 8);
        end else begin
            real_high <= HIGH_SUM'(v_real * cos_high) + HIGH_SUM'(v_imag * sin_high);
            real_low  <= (LOW_SUM-8)'((LOW_SUM'(v_real * cos_low) + LOW_SUM'(v_imag * sin_low)) >>> 8);
            imag_high <= HIGH_SUM'(v_imag * cos_high) - HIGH_SUM'(v_real * sin_high);
            imag_low  <= (LOW_SUM-8)'((LOW_SUM'(v_imag * cos_low) - LOW_SUM'(v_real * sin_low)) >>> 8);
        end
    end

endmodule
