// Butterfly order, word pairs and twiddle exponents of one in-place transform.
module addr_gen (
    input  logic        clk,
    input  logic        rst_n,

    // Pass
    input  logic        start,
    input  logic        long_transform,
    input  logic        dit,
    input  logic [11:0] scale,
    output logic        busy,

    // Requests, one word pair every two cycles
    output logic        pair_valid,
    output logic [9:0]  word0,
    output logic [9:0]  word1,
    output logic [1:0]  span,
    output logic        shift,
    output logic        first_stage,
    output logic        last_stage,
    output logic        twiddle_valid,
    output logic [11:0] exponent0,
    output logic [11:0] exponent1
);

    localparam logic [1:0] SPAN_ONE  = 2'd0;
    localparam logic [1:0] SPAN_TWO  = 2'd1;
    localparam logic [1:0] SPAN_WIDE = 2'd2;

    logic        long_q;
    logic        dit_q;
    logic [11:0] scale_q;
    logic [3:0]  stage;
    logic [8:0]  pair;
    logic        second;
    logic [3:0]  stages;
    logic [8:0]  last_pair;
    logic [3:0]  log_half;
    logic [3:0]  twiddle_shift;
    logic [8:0]  pair_mask;
    logic [9:0]  spread;
    logic [9:0]  low_word;
    logic [11:0] index0;
    logic [11:0] index1;
    logic [11:0] half_mask;
    logic [1:0]  next_span;
    logic        last_cycle;
    logic [15:0] scale_padded;

    assign scale_padded = {4'd0, scale_q};

    assign stages    = long_q ? 4'd12 : 4'd11;
    assign last_pair = long_q ? 9'd511 : 9'd255;

    // STAGE GEOMETRY
    // The half span is 2^(L-1-t) points for decimation in frequency and 2^t in time. Twiddle
    // exponents are scaled to the 4096-point circle of the table.
    always_comb begin
        if (dit_q) begin
            log_half      = stage;
            twiddle_shift = stages - 4'd1 - stage + {3'd0, !long_q};
        end else begin
            log_half      = stages - 4'd1 - stage;
            twiddle_shift = stage + {3'd0, !long_q};
        end

        if (log_half >= 4'd2) begin
            next_span = SPAN_WIDE;
            pair_mask = 9'((10'd1 << (log_half - 4'd2)) - 10'd1);
            spread    = {1'b0, pair} & {1'b0, pair_mask};
            low_word  = (({1'b0, pair} & ~{1'b0, pair_mask}) << 1) | spread;
        end else begin
            next_span = log_half == 4'd1 ? SPAN_TWO : SPAN_ONE;
            pair_mask = '0;
            spread    = '0;
            low_word  = {pair, 1'b0};
        end

        half_mask = 12'((13'd1 << log_half) - 13'd1);
        index0    = ({spread[9:0], 2'b00} + {10'd0, second, 1'b0}) & half_mask;
        index1    = ({spread[9:0], 2'b00} + {10'd0, second, 1'b1}) & half_mask;
    end

    assign last_cycle = second && pair == last_pair && stage == stages - 4'd1;

    // COUNTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy   <= 1'b0;
            stage  <= '0;
            pair   <= '0;
            second <= 1'b0;
            long_q <= 1'b0;
            dit_q  <= 1'b0;
        end else if (start) begin
            busy   <= 1'b1;
            stage  <= '0;
            pair   <= '0;
            second <= 1'b0;
            long_q <= long_transform;
            dit_q  <= dit;
        end else if (busy) begin
            second <= !second;
            if (second) begin
                if (pair == last_pair) begin
                    pair  <= '0;
                    stage <= stage + 4'd1;
                end else begin
                    pair <= pair + 9'd1;
                end
            end
            if (last_cycle) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            scale_q <= scale;
        end
    end

    // REQUEST REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid    <= 1'b0;
            twiddle_valid <= 1'b0;
        end else begin
            pair_valid    <= busy && !second;
            twiddle_valid <= busy;
        end
    end

    always_ff @(posedge clk) begin
        word0       <= low_word;
        word1       <= next_span == SPAN_WIDE ? low_word | (10'd1 << (log_half - 4'd2)) : low_word | 10'd1;
        span        <= next_span;
        shift       <= scale_padded[stage];
        first_stage <= stage == 4'd0;
        last_stage  <= stage == stages - 4'd1;
        exponent0   <= index0 << twiddle_shift;
        exponent1   <= index1 << twiddle_shift;
    end

endmodule
