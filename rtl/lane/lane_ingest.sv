// Takes symbols from the sample stream, drops the cyclic prefix and packs the kept samples into the data store.
module lane_ingest
    import lane_types::*;
(
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Samples
    input  logic            in_valid,
    input  logic [29:0]     in_iq,
    input  logic            in_sym_start,
    input  logic [3:0]      in_symbol,
    input  logic [4:0]      in_slot,
    input  logic [7:0]      in_frame,
    input  logic            in_long_cp,
    input  logic            in_lock,

    // Active table
    input  logic [31:0]     active_slot,
    input  logic [31:0]     active_user0,
    input  logic [31:0]     active_user1,
    input  logic [11:0]     active_scale_fft,
    input  logic [21:0]     active_scale_cir,
    input  logic [1:0]      active_lane,
    input  logic            promote,
    input  logic            ready,

    // Halves
    input  logic [1:0]      half_free,
    input  logic            write_slot,
    output logic            fill_start,
    output logic            fill_done,
    output logic            fill_abandon,
    output logic            fill_half,
    output symbol_context_t context_out,
    output logic            overrun,

    // Data store write
    output logic            write_enable,
    output logic [9:0]      write_address,
    output logic [127:0]    write_data
);

    localparam logic [12:0] LONG_PREFIX  = 13'd352;
    localparam logic [12:0] SHORT_PREFIX = 13'd288;

    logic        receiving;
    logic        accepted;
    logic [12:0] count;
    logic [12:0] prefix;
    logic        taken;
    logic        promoted;
    logic        promoted_late;
    logic        abandon;
    logic        mark_back;
    logic [15:0] dmrs_mask;
    logic [11:0] point;
    logic        first_kept;
    logic        kept;
    logic [95:0] samples;
    logic [31:0] sample;
    logic        word_ready;
    logic        last_word;
    logic        staging_clock;
    logic        dmrs;
    user_t       user0;
    user_t       user1;

    assign user0 = active_user0;
    assign user1 = active_user1;
    assign taken = ready && in_lock && active_lane[0] && (user0.valid || user1.valid);
    assign dmrs_mask = {2'b00, active_slot[31:18]};
    assign dmrs      = dmrs_mask[in_symbol];

    // Samples carry I in the low half and Q in the high half, each sign-extended to 16 bits.
    assign sample = {in_iq[29], in_iq[29:15], in_iq[14], in_iq[14:0]};

    assign point      = count[11:0] - prefix[11:0];
    assign first_kept = receiving && in_valid && !in_sym_start && count == prefix;
    assign kept       = receiving && in_valid && !in_sym_start && count >= prefix && (accepted || first_kept);

    // A symbol already in a half is abandoned by the next start or by lock loss. Its half is freed and taken by
    // the next stored symbol, and a promotion mark that it carried passes on to that symbol.
    assign abandon   = receiving && accepted && ((in_valid && in_sym_start) || !in_lock);
    assign mark_back = abandon && context_out.first_after_promotion;

    // STAGING CONTEXT
    clock_gate u_staging_gate (
        .clk     (clk),
        .enable  (in_valid && in_sym_start && taken),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
        if (!rst_n) begin
            context_out <= '0;
        end else begin
            context_out.frame                 <= in_frame;
            context_out.slot                  <= in_slot;
            context_out.symbol                <= in_symbol;
            context_out.dmrs                  <= dmrs;
            context_out.first_after_promotion <= promoted || mark_back;
            context_out.n_id                  <= active_slot[15:0];
            context_out.n_scid                <= active_slot[16];
            context_out.comb                  <= active_slot[17];
            context_out.user0                 <= user0;
            context_out.user1                 <= user1;
            context_out.scale_fft             <= active_scale_fft;
            context_out.scale_cir             <= active_scale_cir;
            context_out.rotate                <= active_lane[1];
        end
    end

    // SYMBOL STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            receiving    <= 1'b0;
            accepted     <= 1'b0;
            count        <= '0;
            prefix       <= SHORT_PREFIX;
            fill_half    <= 1'b0;
            fill_start   <= 1'b0;
            fill_abandon <= 1'b0;
            overrun      <= 1'b0;
            promoted     <= 1'b0;
            promoted_late <= 1'b0;
        end else begin
            fill_start   <= 1'b0;
            overrun      <= 1'b0;
            fill_abandon <= abandon;

            if (in_valid && in_sym_start) begin
                // A new start ends a symbol that is still arriving.
                receiving <= taken;
                accepted  <= 1'b0;
                count     <= 13'd1;
                prefix    <= in_long_cp ? LONG_PREFIX : SHORT_PREFIX;
            end else if (receiving && !in_lock) begin
                receiving <= 1'b0;
                accepted  <= 1'b0;
            end else if (receiving && in_valid) begin
                count <= count + 13'd1;
                if (first_kept) begin
                    if (half_free[fill_half]) begin
                        accepted   <= 1'b1;
                        fill_start <= 1'b1;
                    end else begin
                        receiving <= 1'b0;
                        overrun   <= 1'b1;
                    end
                end
                if (kept && point == 12'd4095) begin
                    receiving <= 1'b0;
                    accepted  <= 1'b0;
                end
            end

            // The promotion mark stays until a symbol that carries it is accepted into a half, and comes back
            // when that symbol is abandoned. A promotion in the cycle of a start comes after the table that the
            // start takes, so its mark waits for a later symbol.
            if (in_valid && in_sym_start) begin
                promoted_late <= promote;
            end else if (promote) begin
                promoted_late <= 1'b1;
            end
            if (fill_start) begin
                promoted <= promoted_late || promote || mark_back;
            end else if (promote || mark_back) begin
                promoted <= 1'b1;
            end

            // Only a stored symbol moves filling to the other half.
            if (fill_done) begin
                fill_half <= !fill_half;
            end
        end
    end

    // WORD PACKING
    always_ff @(posedge clk) begin
        if (kept) begin
            case (point[1:0])
                2'd0:    samples[31:0]  <= sample;
                2'd1:    samples[63:32] <= sample;
                default: samples[95:64] <= sample;
            endcase
        end
        if (kept && point[1:0] == 2'd3) begin
            write_data    <= {sample, samples};
            write_address <= point[11:2];
        end
    end

    // Words wait for the write slot that the engine leaves free.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_ready <= 1'b0;
            last_word  <= 1'b0;
        end else begin
            if (kept && point[1:0] == 2'd3) begin
                word_ready <= 1'b1;
                last_word  <= point == 12'd4095;
            end else if (write_slot) begin
                word_ready <= 1'b0;
            end
            if (receiving && !in_lock) begin
                word_ready <= 1'b0;
            end
        end
    end

    assign write_enable = word_ready && write_slot;
    assign fill_done    = write_enable && last_word;

endmodule
