// Radix-2 butterfly for decimation in frequency or in time, three stages deep.
module butterfly (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] twiddle,
    input  logic        dif,
    input  logic        inverse,
    input  logic        shift,
    output logic [31:0] out0,
    output logic [31:0] out1
);

    function automatic logic [15:0] saturate(input logic signed [23:0] value);
        if (value > 24'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -24'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    function automatic logic signed [23:0] round_shift(input logic signed [23:0] value, input logic shift_bit);
        if (shift_bit) begin
            round_shift = (value + 24'sd1) >>> 1;
        end else begin
            round_shift = value;
        end
    endfunction

    // Final sum, shifted by 15 or 16 and saturated
    function automatic logic [15:0] scale_down(input logic signed [35:0] value, input logic shift_bit);
        if (shift_bit) begin
            scale_down = saturate(24'(value >>> 16));
        end else begin
            scale_down = saturate(24'(value >>> 15));
        end
    endfunction

    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [16:0] u_real [2];
    logic signed [16:0] u_imag [2];
    logic signed [16:0] v_real;
    logic signed [16:0] v_imag;
    logic signed [15:0] w_cos;
    logic signed [15:0] w_sin;
    logic               inverse_q;
    logic [1:0]         dif_q;
    logic [1:0]         shift_q;
    logic signed [26:0] real_high;
    logic signed [26:0] imag_high;
    logic signed [26:8] real_low;
    logic signed [26:8] imag_low;
    logic signed [35:0] product_real;
    logic signed [35:0] product_imag;
    logic signed [35:0] first_constant;
    logic signed [35:0] second_constant;
    logic signed [35:0] half_real;
    logic signed [35:0] half_imag;
    logic signed [35:0] first_real;
    logic signed [35:0] first_imag;
    logic signed [35:0] second_real;
    logic signed [35:0] second_imag;

    assign a_real = a[15:0];
    assign a_imag = a[31:16];
    assign b_real = b[15:0];
    assign b_imag = b[31:16];

    // SUM AND DIFFERENCE
    always_ff @(posedge clk) begin
        if (dif) begin
            u_real[0] <= 17'(a_real) + 17'(b_real);
            u_imag[0] <= 17'(a_imag) + 17'(b_imag);
            v_real    <= 17'(a_real) - 17'(b_real);
            v_imag    <= 17'(a_imag) - 17'(b_imag);
        end else begin
            u_real[0] <= 17'(a_real);
            u_imag[0] <= 17'(a_imag);
            v_real    <= 17'(b_real);
            v_imag    <= 17'(b_imag);
        end
        w_cos      <= twiddle[15:0];
        w_sin      <= twiddle[31:16];
        inverse_q  <= inverse;
        dif_q[0]   <= dif;
        shift_q[0] <= shift;
    end

    // PARTIAL PRODUCTS
    complex_product #(.V_WIDTH(17), .W_WIDTH(16), .HIGH_SUM(27), .LOW_SUM(27)) u_product (
        .clk       (clk),
        .v_real    (v_real),
        .v_imag    (v_imag),
        .w_cos     (w_cos),
        .w_sin     (w_sin),
        .inverse   (inverse_q),
        .real_high (real_high),
        .real_low  (real_low),
        .imag_high (imag_high),
        .imag_low  (imag_low)
    );

    always_ff @(posedge clk) begin
        u_real[1]  <= u_real[0];
        u_imag[1]  <= u_imag[0];
        dif_q[1]   <= dif_q[0];
        shift_q[1] <= shift_q[0];
    end

    // OUTPUTS
    // In time decimation a +- rnd(P, 15) is formed in one sum as (a 2^15 +- P + k) >> 15, with
    // k = 2^14 for the sum and 2^14 - 1 for the difference, because a is a whole number.
    always_comb begin
        product_real = (36'(real_high) <<< 8) + (36'(real_low) <<< 8);
        product_imag = (36'(imag_high) <<< 8) + (36'(imag_low) <<< 8);
        if (dif_q[1]) begin
            first_constant = shift_q[1] ? 36'sd32768 : 36'sd16384;
            half_real      = '0;
            half_imag      = '0;
        end else begin
            first_constant = shift_q[1] ? 36'sd49152 : 36'sd16384;
            half_real      = 36'(u_real[1]) <<< 15;
            half_imag      = 36'(u_imag[1]) <<< 15;
        end
        second_constant = shift_q[1] ? 36'sd49151 : 36'sd16383;
        first_real      = half_real + product_real + first_constant;
        first_imag      = half_imag + product_imag + first_constant;
        second_real     = half_real - product_real + second_constant;
        second_imag     = half_imag - product_imag + second_constant;
    end

    always_ff @(posedge clk) begin
        if (dif_q[1]) begin
            out0 <= {saturate(round_shift(24'(u_imag[1]), shift_q[1])), saturate(round_shift(24'(u_real[1]), shift_q[1]))};
            out1 <= {scale_down(first_imag, shift_q[1]), scale_down(first_real, shift_q[1])};
        end else begin
            out0 <= {scale_down(first_imag, shift_q[1]), scale_down(first_real, shift_q[1])};
            out1 <= {scale_down(second_imag, shift_q[1]), scale_down(second_real, shift_q[1])};
        end
    end

endmodule
