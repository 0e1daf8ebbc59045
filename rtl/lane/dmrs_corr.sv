// Correlates the DMRS comb bins with the conjugate QPSK pilots into the pilot store.
module dmrs_corr
    import lane_types::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // Sequence set-up, during the symbol's forward transform
    input  logic         prepare,
    input  logic [15:0]  n_id,
    input  logic         n_scid,
    input  logic [4:0]   slot,
    input  logic [3:0]   symbol,

    // Correlation
    input  logic         start,
    input  logic         comb,
    input  user_t        user [2],
    output logic         busy,
    output logic         done,

    // Data store reads, two words a cycle
    output logic         read_enable,
    output logic [9:0]   read_address [2],
    input  logic [127:0] read_data [2],

    // Pilot store writes
    output logic         write_enable,
    output logic [8:0]   write_address,
    output logic [127:0] write_data
);

    localparam int SEQUENCE_OFFSET = 1600;
    localparam logic [8:0] FIRST_BLOCK = 9'd307;
    localparam logic [8:0] BLOCKS = 9'd411;
    localparam logic [8:0] PILOT_WORDS = 9'd410;

    // SEQUENCE START
    // c_init = 2^17 (14 slot + symbol + 1)(2 N_ID + 1) + 2 N_ID + n_SCID mod 2^31, so only the
    // low 14 bits of the product are needed. They are formed by shift and add over nine cycles.
    logic [8:0]  factor;
    logic [15:0] factor_padded;
    logic [13:0] multiplicand;
    logic [13:0] product;
    logic [3:0]  multiply_count;
    logic        multiplying;
    logic [8:0]  advance_count;
    logic        advancing;
    logic [30:0] x1;
    logic [30:0] x2;
    logic [30:0] next_x1;
    logic [30:0] next_x2;
    logic        step;
    logic [15:0] n_id_q;
    logic        n_scid_q;

    always_comb begin
        next_x1 = x1;
        next_x2 = x2;
        for (int count = 0; count < 4; count++) begin
            next_x1 = {next_x1[3] ^ next_x1[0], next_x1[30:1]};
            next_x2 = {next_x2[3] ^ next_x2[2] ^ next_x2[1] ^ next_x2[0], next_x2[30:1]};
        end
    end

    assign factor_padded = {7'd0, factor};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiplying    <= 1'b0;
            advancing      <= 1'b0;
            multiply_count <= '0;
            advance_count  <= '0;
        end else begin
            if (prepare) begin
                multiplying    <= 1'b1;
                multiply_count <= '0;
            end else if (multiplying) begin
                multiply_count <= multiply_count + 4'd1;
                if (multiply_count == 4'd8) begin
                    multiplying   <= 1'b0;
                    advancing     <= 1'b1;
                    advance_count <= '0;
                end
            end else if (advancing) begin
                advance_count <= advance_count + 9'd1;
                if (advance_count == 9'(SEQUENCE_OFFSET / 4 - 1)) begin
                    advancing <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (prepare) begin
            factor       <= 9'({slot, 4'd0}) - 9'({slot, 1'b0}) + 9'(symbol) + 9'd1;
            multiplicand <= {n_id[12:0], 1'b1};
            product      <= '0;
            n_id_q       <= n_id;
            n_scid_q     <= n_scid;
        end else if (multiplying) begin
            if (factor_padded[multiply_count]) begin
                product <= product + (multiplicand << multiply_count);
            end
            if (multiply_count == 4'd8) begin
                x1 <= 31'd1;
                x2 <= {(factor[8] ? product + (multiplicand << 8) : product), n_id_q, n_scid_q};
            end
        end else if (advancing || step) begin
            x1 <= next_x1;
            x2 <= next_x2;
        end
    end

    // READ STREAM
    // Block b holds bins 8b + comb + 2i for i = 0 to 3, read two a cycle. Pilot word q takes
    // items 1 to 3 of block q + 307 and item 0 of the block after it.
    logic [9:0]  time_count;
    logic        streaming;
    logic [8:0]  block;
    logic [8:0]  bin_block;
    logic        second;
    logic        comb_q;
    logic [2:0]  point_delay [3];
    logic [1:0]  point_index;
    logic [2:0]  stream_valid;
    user_t       user_q [2];
    logic [9:0]  user_end [2];

    assign block     = 9'(time_count[9:1]);
    assign second    = time_count[0];
    assign bin_block = block + FIRST_BLOCK;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            streaming  <= 1'b0;
            time_count <= '0;
            busy       <= 1'b0;
        end else begin
            if (start) begin
                streaming  <= 1'b1;
                busy       <= 1'b1;
                time_count <= '0;
            end else if (busy) begin
                time_count <= time_count + 10'd1;
                if (streaming && block == BLOCKS - 9'd1 && second) begin
                    streaming <= 1'b0;
                end
            end
            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            comb_q <= comb;
            for (int index = 0; index < 2; index++) begin
                user_q[index]   <= user[index];
                user_end[index] <= 10'(user[index].start) + 10'(user[index].count);
            end
        end
    end

    function automatic logic [9:0] bin_word(input logic [8:0] block_index, input logic [1:0] item, input logic comb_bit);
        logic [9:0] low;
        low = {block_index[6:0], item, comb_bit};
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            bin_word[bit_index] = low[9-bit_index];
        end
    endfunction

    assign read_enable     = streaming;
    assign read_address[0] = bin_word(bin_block, {second, 1'b0}, comb_q);
    assign read_address[1] = bin_word(bin_block, {second, 1'b1}, comb_q);

    // A bin of block b sits at point {k[10], k[11]} of its word, with k[11:3] = b.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stream_valid <= '0;
        end else begin
            stream_valid <= {stream_valid[1:0], streaming};
        end
    end

    always_ff @(posedge clk) begin
        point_delay[0] <= {second, bin_block[7], bin_block[8]};
        point_delay[1] <= point_delay[0];
        point_delay[2] <= point_delay[1];
    end

    assign point_index = point_delay[2][1:0];

    // CORRELATION
    logic [31:0] bin [2];
    logic [31:0] previous [3];
    logic [31:0] word_bins [4];
    logic [7:0]  gold;
    logic [8:0]  pilot_word;
    logic [8:0]  prb;
    logic [2:0]  remainder;
    logic        data_slot;
    logic [31:0] correlated [4];
    logic [6:0]  zero_word;
    logic        zero_pending;

    assign bin[0] = read_data[0][32*point_index +: 32];
    assign bin[1] = read_data[1][32*point_index +: 32];

    // The sequence gives four bits in each cycle that bins arrive, so the eight bits of pilot word q
    // are complete when item 0 of the next block arrives.
    assign step = stream_valid[2];

    always_ff @(posedge clk) begin
        if (stream_valid[2]) begin
            if (point_delay[2][2]) begin
                gold[7:4] <= x1[3:0] ^ x2[3:0];
            end else begin
                gold[3:0] <= x1[3:0] ^ x2[3:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stream_valid[2] && !point_delay[2][2]) begin
            previous[0] <= bin[1];
        end
        if (stream_valid[2] && point_delay[2][2]) begin
            previous[1] <= bin[0];
            previous[2] <= bin[1];
        end
    end

    // Pilot word q = block - 1 is complete when item 0 of the next block arrives.
    logic pilot_word_started;

    assign data_slot = stream_valid[2] && !point_delay[2][2] && pilot_word_started;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pilot_word_started <= 1'b0;
        end else if (start) begin
            pilot_word_started <= 1'b0;
        end else if (stream_valid[2] && point_delay[2][2]) begin
            pilot_word_started <= 1'b1;
        end
    end

    always_comb begin
        word_bins[0] = previous[0];
        word_bins[1] = previous[1];
        word_bins[2] = previous[2];
        word_bins[3] = bin[0];
    end

    function automatic logic [15:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -18'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    function automatic logic in_allocation(input user_t owner, input logic [9:0] owner_end, input logic [8:0] block_prb);
        in_allocation = owner.valid && block_prb >= owner.start && 10'(block_prb) < owner_end;
    endfunction

    // Y = sat16(rnd(X conj(P), 1)) with P = (1 - 2 g(2m)) + j (1 - 2 g(2m + 1)).
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            logic signed [17:0] x_real;
            logic signed [17:0] x_imag;
            logic signed [17:0] y_real;
            logic signed [17:0] y_imag;
            logic [8:0]         bin_prb;
            logic               kept;
            x_real = 18'($signed(word_bins[index][15:0]));
            x_imag = 18'($signed(word_bins[index][31:16]));
            y_real = (gold[2*index] ? -x_real : x_real) + (gold[2*index+1] ? -x_imag : x_imag);
            y_imag = (gold[2*index] ? -x_imag : x_imag) - (gold[2*index+1] ? -x_real : x_real);
            bin_prb = ({1'b0, remainder} + 4'(index) >= 4'd6) ? prb + 9'd1 : prb;
            kept = in_allocation(user_q[0], user_end[0], bin_prb) || in_allocation(user_q[1], user_end[1], bin_prb);
            if (pilot_word == PILOT_WORDS - 9'd1 && index >= 2) begin
                kept = 1'b0;
            end
            if (kept) begin
                correlated[index] = {saturate((y_imag + 18'sd1) >>> 1), saturate((y_real + 18'sd1) >>> 1)};
            end else begin
                correlated[index] = '0;
            end
        end
    end

    // WRITES
    // Words 410 to 511 hold no comb bin and are cleared in the cycles between correlated words.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            pilot_word   <= '0;
            prb          <= '0;
            remainder    <= '0;
            zero_pending <= 1'b0;
            zero_word    <= '0;
            done         <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            done         <= 1'b0;
            if (start) begin
                pilot_word   <= '0;
                prb          <= '0;
                remainder    <= '0;
                zero_pending <= 1'b1;
                zero_word    <= '0;
            end else if (data_slot) begin
                write_enable <= 1'b1;
                pilot_word   <= pilot_word + 9'd1;
                if (remainder >= 3'd2) begin
                    remainder <= remainder - 3'd2;
                    prb       <= prb + 9'd1;
                end else begin
                    remainder <= remainder + 3'd4;
                end
                if (pilot_word == PILOT_WORDS - 9'd1) begin
                    done <= 1'b1;
                end
            end else if (zero_pending && stream_valid[2]) begin
                write_enable <= 1'b1;
                zero_word    <= zero_word + 7'd1;
                if (zero_word == 7'd101) begin
                    zero_pending <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (data_slot) begin
            write_address <= pilot_word;
            write_data    <= {correlated[3], correlated[2], correlated[1], correlated[0]};
        end else begin
            write_address <= PILOT_WORDS + 9'(zero_word);
            write_data    <= '0;
        end
    end

endmodule
