// Strongest profile point of each user on the inverse transform's last write-back.
module peak_search (
    input  logic         clk,
    input  logic         rst_n,

    // Profile words as they are written, four points each
    input  logic         clear,
    input  logic         profile_valid,
    input  logic [8:0]   profile_word,
    input  logic [127:0] profile_data,

    // Peaks
    output logic         busy,
    output logic [10:0]  peak [2]
);

    function automatic logic [10:0] reverse11(input logic [10:0] value);
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
            reverse11[bit_index] = value[10-bit_index];
        end
    endfunction

    // A candidate wins on higher power, and on equal power on the lower point.
    function automatic logic better(input logic [31:0] power_a, input logic [10:0] point_a,
                                    input logic [31:0] power_b, input logic [10:0] point_b);
        better = power_a > power_b || (power_a == power_b && point_a < point_b);
    endfunction

    logic [2:0]         valid_q;
    logic signed [15:0] part_real [4];
    logic signed [15:0] part_imag [4];
    logic signed [24:0] square_high [4];
    logic signed [25:0] square_low [4];
    logic [10:0]        point_q [2][4];
    logic [31:0]        power [4];
    logic [31:0]        pair_power [2];
    logic [10:0]        pair_point [2];
    logic [31:0]        best_power [2];
    logic [1:0]         best_valid;

    // Profile point n sits at position bitrev(n), so positions 0 and 3 of a word belong to user 0.
    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            part_real[slot] = profile_data[32*slot +: 16];
            part_imag[slot] = profile_data[32*slot+16 +: 16];
        end
    end

    // SQUARES
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            square_high[slot] <= 25'(part_real[slot] * $signed(part_real[slot][15:8])) + 25'(part_imag[slot] * $signed(part_imag[slot][15:8]));
            square_low[slot]  <= 26'(part_real[slot] * $signed({1'b0, part_real[slot][7:0]})) + 26'(part_imag[slot] * $signed({1'b0, part_imag[slot][7:0]}));
            point_q[0][slot]  <= reverse11({profile_word, 2'(slot)});
        end
    end

    // POWERS
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            power[slot]      <= 32'((33'(square_high[slot]) <<< 8) + 33'(square_low[slot]));
            point_q[1][slot] <= point_q[0][slot];
        end
    end

    // PAIRS AND RUNNING BEST
    always_ff @(posedge clk) begin
        if (better(power[3], point_q[1][3], power[0], point_q[1][0])) begin
            pair_power[0] <= power[3];
            pair_point[0] <= point_q[1][3];
        end else begin
            pair_power[0] <= power[0];
            pair_point[0] <= point_q[1][0];
        end
        if (better(power[2], point_q[1][2], power[1], point_q[1][1])) begin
            pair_power[1] <= power[2];
            pair_point[1] <= point_q[1][2];
        end else begin
            pair_power[1] <= power[1];
            pair_point[1] <= point_q[1][1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q    <= '0;
            best_valid <= '0;
        end else begin
            valid_q <= {valid_q[1:0], profile_valid};
            if (clear) begin
                best_valid <= '0;
            end else if (valid_q[2]) begin
                best_valid <= 2'b11;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int user = 0; user < 2; user++) begin
            if (valid_q[2] && (!best_valid[user] || better(pair_power[user], pair_point[user], best_power[user], peak[user]))) begin
                best_power[user] <= pair_power[user];
                peak[user]       <= pair_point[user];
            end
        end
    end

    assign busy = |valid_q[2:0];

endmodule
