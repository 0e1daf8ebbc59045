// Sends each finished symbol's sections in arrival order, two REs a beat.
module lane_out
    import lane_types::*;
(
    input  logic            clk,
    input  logic            rst_n,

    // Finished symbols, in engine order
    input  logic            token_push,
    input  logic            token_pilot,
    input  logic            token_half,
    output logic            release_valid,
    output logic            release_pilot,
    output logic            release_half,

    // Store and twiddle access for data symbols
    output logic            grant_request,
    input  logic            grant,

    // Contexts
    input  symbol_context_t half_context [2],
    input  logic [9:0]      half_delay [2][2],
    input  logic [1:0]      half_delay_valid [2],
    input  symbol_context_t pilot_context,

    // Store requests
    output logic            data_read_enable,
    output logic            data_read_half,
    output logic [9:0]      data_read_address [2],
    output logic            pilot_read_enable,
    output logic [8:0]      pilot_read_address,
    output logic [1:0]      twiddle_read_enable,
    output logic [8:0]      twiddle_read_address [2],

    // Rotator
    output logic            issue_valid,
    output logic            issue_dmrs,
    output logic            issue_rotate,
    output logic            issue_user,
    output logic            issue_comb,
    output logic [1:0]      issue_point,
    output logic [11:0]     issue_exponent,
    output logic [2:0]      issue_tag,
    output logic            load_delay,
    output logic            load_user,
    output logic [11:0]     load_exponent,
    input  logic            beat_valid,
    input  logic [63:0]     beat_data,
    input  logic [2:0]      beat_tag,

    // Lane output
    output logic            out_valid,
    input  logic            out_ready,
    output logic [63:0]     out_data,
    output logic            out_first,
    output logic            out_last,
    output logic [47:0]     out_desc
);

    localparam int BEATS = 12;
    localparam logic [11:0] CENTRE = 12'd1638;
    localparam logic [9:0]  PRBS = 10'd273;

    // Beat tags
    localparam int TAG_FIRST = 0;
    localparam int TAG_LAST  = 1;
    localparam int TAG_END   = 2;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_GRANT,
        SETUP,
        SECTION_START,
        BEATS_OUT,
        FINISH
    } read_state_t;

    read_state_t state;

    // TOKENS
    logic       token_empty;
    logic [1:0] token_head;
    logic       token_pop;

    sync_fifo #(.WIDTH(2), .DEPTH(4)) u_tokens (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (token_push),
        .push_data ({token_pilot, token_half}),
        .pop       (token_pop),
        .head      (token_head),
        .empty     (token_empty),
        .count     ()
    );

    // CURRENT SYMBOL
    symbol_context_t context_now;
    user_t           user_now;
    logic            pilot_now;
    logic            half_now;
    logic            user_index;
    logic            delay_valid_now;
    logic            rotate_user;
    logic [9:0]      applied_delay;
    logic [8:0]      section_count;
    logic [11:0]     beat_total;
    logic [11:0]     beat_index;
    logic [11:0]     subcarrier;
    logic [11:0]     bin;
    logic [10:0]     response_index;
    logic [11:0]     exponent;
    logic [11:0]     exponent_step [2];
    logic [11:0]     exponent_start [2];
    logic            section_empty;

    assign context_now     = pilot_now ? pilot_context : half_context[half_now];
    assign user_now        = user_index ? context_now.user1 : context_now.user0;
    assign delay_valid_now = half_delay_valid[half_now][user_index];
    assign rotate_user     = !pilot_now && context_now.rotate && delay_valid_now;
    assign applied_delay   = rotate_user ? half_delay[half_now][user_index] : 10'd0;

    // A data section runs over its user's PRBs and a response section from the lowest first PRB
    // to the highest last PRB of both users, each range cut at PRB 272.
    logic [9:0] user_end [2];
    logic [1:0] user_used;
    logic [8:0] section_start;
    logic [9:0] section_end;

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            user_t owner;
            owner = index == 0 ? context_now.user0 : context_now.user1;
            user_used[index] = owner.valid && owner.count != 9'd0 && 10'(owner.start) < PRBS;
            user_end[index]  = (10'(owner.start) + 10'(owner.count) > PRBS) ? PRBS : 10'(owner.start) + 10'(owner.count);
        end

        if (!pilot_now) begin
            section_empty = !user_used[user_index];
            section_start = user_now.start;
            section_end   = user_end[user_index];
        end else if (user_used == 2'b11) begin
            section_empty = 1'b0;
            section_start = context_now.user0.start < context_now.user1.start ? context_now.user0.start : context_now.user1.start;
            section_end   = user_end[0] > user_end[1] ? user_end[0] : user_end[1];
        end else begin
            section_empty = user_used == 2'b00;
            section_start = user_used[1] ? context_now.user1.start : context_now.user0.start;
            section_end   = user_used[1] ? user_end[1] : user_end[0];
        end
    end

    assign section_count = 9'(section_end - 10'(section_start));

    // SET-UP OF THE PHASE RAMPS
    // e(n) = ((n - 1638) d) mod 4096 at the section's first subcarrier, formed by shift and add.
    logic [3:0]  setup_count;
    logic        setup_user;
    logic [11:0] setup_offset;
    logic [11:0] setup_delay;
    logic [11:0] setup_product;
    logic        setup_bit;
    logic [15:0] setup_padded;

    assign setup_delay  = 12'($signed(half_delay[half_now][setup_user]));
    assign setup_padded = {4'd0, setup_delay};
    assign setup_bit    = setup_padded[setup_count];
    assign setup_offset = 12'({3'd0, (setup_user ? half_context[half_now].user1.start : half_context[half_now].user0.start)} * 12'd12) - CENTRE;

    // CREDITS
    // A beat is issued only when the FIFO has room for it and for every beat still in the rotator.
    logic [3:0] fifo_count;
    logic [3:0] in_flight;
    logic       fifo_empty;
    logic       issue;
    logic       credit;
    logic       pop;
    logic [66:0] fifo_head;

    assign credit = 5'(fifo_count) + 5'(in_flight) < 5'(BEATS);
    assign issue  = state == BEATS_OUT && credit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight + 4'(issue) - 4'(beat_valid);
        end
    end

    // SEQUENCE
    logic nothing_sent;
    logic last_beat;
    logic end_sent;
    logic desc_push;
    logic desc_full;
    logic [2:0] desc_count;

    assign desc_full = desc_count >= 3'd4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            pilot_now     <= 1'b0;
            half_now      <= 1'b0;
            user_index    <= 1'b0;
            beat_index    <= '0;
            beat_total    <= '0;
            setup_count   <= '0;
            setup_user    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (!token_empty) begin
                        pilot_now  <= token_head[1];
                        half_now   <= token_head[0];
                        user_index <= 1'b0;
                        state      <= token_head[1] ? SECTION_START : WAIT_GRANT;
                    end
                end
                WAIT_GRANT: begin
                    if (grant) begin
                        state       <= SETUP;
                        setup_user  <= 1'b0;
                        setup_count <= '0;
                    end
                end
                SETUP: begin
                    setup_count <= setup_count + 4'd1;
                    if (setup_count == 4'd12) begin
                        setup_count <= '0;
                        setup_user  <= 1'b1;
                        if (setup_user) begin
                            state <= SECTION_START;
                        end
                    end
                end
                SECTION_START: begin
                    if (section_empty) begin
                        if (user_index || pilot_now) begin
                            state <= FINISH;
                        end else begin
                            user_index <= 1'b1;
                        end
                    end else if (!desc_full) begin
                        beat_index <= '0;
                        beat_total <= 12'({section_count, 2'b00} + {section_count, 1'b0});
                        state      <= BEATS_OUT;
                    end
                end
                BEATS_OUT: begin
                    if (issue) begin
                        beat_index <= beat_index + 12'd1;
                        if (last_beat) begin
                            if (user_index || pilot_now) begin
                                state <= FINISH;
                            end else begin
                                user_index <= 1'b1;
                                state      <= SECTION_START;
                            end
                        end
                    end
                end
                default: begin
                    if (end_sent || nothing_sent) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == WAIT_GRANT && grant) begin
            setup_product <= '0;
        end else if (state == SETUP) begin
            if (setup_count == 4'd12) begin
                exponent_start[setup_user] <= setup_product;
                exponent_step[setup_user]  <= {setup_delay[10:0], 1'b0};
                setup_product              <= '0;
            end else if (setup_bit) begin
                setup_product <= setup_product + (setup_offset << setup_count);
            end
        end
    end

    // The delay twiddles are read once per symbol, before the multiply starts.
    assign load_delay    = state == SETUP && setup_count == 4'd0;
    assign load_user     = setup_user;
    assign load_exponent = setup_delay;

    // BEAT REQUESTS
    // Bin and response counters start with the section and step with each beat. A section has at
    // least six beats, so its first beat is never its last.
    assign subcarrier = 12'({section_start, 3'b000} + {section_start, 2'b00});

    always_ff @(posedge clk) begin
        if (state == SECTION_START) begin
            bin            <= subcarrier - CENTRE;
            response_index <= 11'({section_start, 2'b00} + {section_start, 1'b0});
            last_beat      <= 1'b0;
        end else if (issue) begin
            bin            <= bin + 12'd2;
            response_index <= response_index + 11'd1;
            last_beat      <= beat_index + 12'd2 == beat_total;
        end
    end

    always_ff @(posedge clk) begin
        if (state == SECTION_START) begin
            exponent <= exponent_start[user_index];
        end else if (issue) begin
            exponent <= exponent + exponent_step[user_index];
        end
    end

    function automatic logic [9:0] reverse10(input logic [9:0] value);
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            reverse10[bit_index] = value[9-bit_index];
        end
    endfunction

    assign data_read_enable        = issue && !pilot_now;
    assign data_read_half          = half_now;
    assign data_read_address[0]    = reverse10(bin[9:0]);
    assign data_read_address[1]    = reverse10({bin[9:1], 1'b1});
    assign pilot_read_enable       = issue && pilot_now;
    assign pilot_read_address      = response_index[10:2];
    assign twiddle_read_enable[0]  = issue && rotate_user;
    assign twiddle_read_enable[1]  = load_delay;
    assign twiddle_read_address[0] = exponent[9:1];
    assign twiddle_read_address[1] = setup_delay[9:1];

    assign issue_valid    = issue;
    assign issue_dmrs     = pilot_now;
    assign issue_rotate   = rotate_user;
    assign issue_user     = user_index;
    assign issue_comb     = context_now.comb;
    assign issue_point    = pilot_now ? response_index[1:0] : {bin[10], bin[11]};
    assign issue_exponent = exponent;
    assign issue_tag      = {last_beat && (user_index || pilot_now || !user_used[1]), last_beat, beat_index == 12'd0};


    // DESCRIPTORS
    logic [47:0] desc_head;
    logic        desc_empty;
    logic        desc_pop;
    logic [47:0] descriptor;

    assign descriptor = {applied_delay, section_count, section_start, rotate_user, pilot_now, user_index && !pilot_now, context_now.symbol, context_now.slot, context_now.frame};
    assign desc_push  = state == SECTION_START && !section_empty && !desc_full;

    sync_fifo #(.WIDTH(48), .DEPTH(4)) u_descriptors (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (desc_push),
        .push_data (descriptor),
        .pop       (desc_pop),
        .head      (desc_head),
        .empty     (desc_empty),
        .count     (desc_count)
    );

    // BEAT FIFO
    sync_fifo #(.WIDTH(67), .DEPTH(BEATS)) u_beats (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (beat_valid),
        .push_data ({beat_tag, beat_data}),
        .pop       (pop),
        .head      (fifo_head),
        .empty     (fifo_empty),
        .count     (fifo_count)
    );

    // OUTPUT REGISTERS
    // The port's ready only steers the output and skid registers. The FIFO is popped whenever the
    // skid is empty, which depends on registers alone.
    logic        out_end;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic [2:0]  skid_tag;
    logic [47:0] skid_desc;
    logic        head_valid;
    logic        head_first;
    logic        move;

    assign head_valid = !fifo_empty;
    assign head_first = fifo_head[64 + TAG_FIRST];
    assign pop        = head_valid && !skid_valid;
    assign desc_pop   = pop && head_first;
    assign move       = !out_valid || out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_first  <= 1'b0;
            out_last   <= 1'b0;
            out_end    <= 1'b0;
            skid_valid <= 1'b0;
        end else if (move) begin
            if (skid_valid) begin
                out_valid  <= 1'b1;
                out_first  <= skid_tag[TAG_FIRST];
                out_last   <= skid_tag[TAG_LAST];
                out_end    <= skid_tag[TAG_END];
                skid_valid <= 1'b0;
            end else begin
                out_valid <= head_valid;
                out_first <= head_valid && fifo_head[64 + TAG_FIRST];
                out_last  <= head_valid && fifo_head[64 + TAG_LAST];
                out_end   <= head_valid && fifo_head[64 + TAG_END];
            end
        end else if (pop) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            if (skid_valid) begin
                out_data <= skid_data;
                if (skid_tag[TAG_FIRST]) begin
                    out_desc <= skid_desc;
                end
            end else if (pop) begin
                out_data <= fifo_head[63:0];
                if (head_first) begin
                    out_desc <= desc_head;
                end
            end
        end else if (pop) begin
            skid_data <= fifo_head[63:0];
            skid_tag  <= fifo_head[66:64];
            skid_desc <= desc_head;
        end
    end

    assign end_sent = out_valid && out_ready && out_end;

    // RELEASE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_pilot <= 1'b0;
            release_half  <= 1'b0;
        end else begin
            release_valid <= state == FINISH && (end_sent || nothing_sent);
            release_pilot <= pilot_now;
            release_half  <= half_now;
        end
    end

    // A symbol whose users have no PRB after the cut sends nothing and is released at once.
    logic any_section;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            any_section <= 1'b0;
        end else if (state == IDLE) begin
            any_section <= 1'b0;
        end else if (desc_push) begin
            any_section <= 1'b1;
        end
    end

    assign nothing_sent  = !any_section;
    assign token_pop     = state == FINISH && (end_sent || nothing_sent);
    assign grant_request = state == WAIT_GRANT || state == SETUP || (!pilot_now && (state == SECTION_START || state == BEATS_OUT || state == FINISH));

endmodule
