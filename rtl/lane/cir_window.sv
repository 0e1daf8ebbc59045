// Keep mask of each user's window around its peak, for the back transform's first reads.
module cir_window (
    input  logic        clk,
    input  logic        rst_n,

    // Windows, fixed for one back transform
    input  logic [1:0]  user_valid,
    input  logic [10:0] peak [2],
    input  logic [5:0]  pre [2],
    input  logic [5:0]  post [2],

    // Word pair requested, and the mask of its eight points three cycles later
    input  logic [9:0]  word [2],
    output logic [7:0]  keep
);

    function automatic logic [10:0] reverse11(input logic [10:0] value);
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
            reverse11[bit_index] = value[10-bit_index];
        end
    endfunction

    logic [10:0] offset [2];
    logic [6:0]  width [2];
    logic [7:0]  keep_now;
    logic [7:0]  keep_q [2];

    // Point n is kept when (n - peak + pre) mod 2048 is at most pre + post.
    always_ff @(posedge clk) begin
        for (int user = 0; user < 2; user++) begin
            offset[user] <= 11'({5'd0, pre[user]}) - peak[user];
            width[user]  <= 7'(pre[user]) + 7'(post[user]);
        end
    end

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            logic [10:0] position;
            logic [10:0] point;
            logic [10:0] distance;
            position = {word[slot / 4][8:0], 2'(slot % 4)};
            point = reverse11(position);
            keep_now[slot] = 1'b0;
            for (int user = 0; user < 2; user++) begin
                distance = point + offset[user];
                if (user_valid[user] && distance <= {4'd0, width[user]}) begin
                    keep_now[slot] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            keep_q[0] <= '0;
            keep_q[1] <= '0;
            keep      <= '0;
        end else begin
            keep_q[0] <= keep_now;
            keep_q[1] <= keep_q[0];
            keep      <= keep_q[1];
        end
    end

endmodule
