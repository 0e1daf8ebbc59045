// Lane partition: one antenna-carrier from samples to sections.
module fhgw_lane
    import lane_types::*;
#(
    parameter int BUTTERFLIES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    // Samples
    input  logic        in_valid,
    input  logic [29:0] in_iq,
    input  logic        in_sym_start,
    input  logic [3:0]  in_symbol,
    input  logic [4:0]  in_slot,
    input  logic [7:0]  in_frame,
    input  logic        in_long_cp,
    input  logic        in_lock,

    // Table writes
    input  logic        cfg_valid,
    input  logic [2:0]  cfg_addr,
    input  logic [31:0] cfg_data,

    // Sections
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic        out_first,
    output logic        out_last,
    output logic [47:0] out_desc,

    // Status
    output logic        status_ready,
    output logic        status_overrun,

    // Scan, stitched in layout
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    assign scan_out = '0;

    // INPUT REGISTERS
    logic        reset_n;
    logic        sample_valid [2];
    logic [29:0] sample_iq [2];
    logic        sample_start [2];
    logic [3:0]  sample_symbol [2];
    logic [4:0]  sample_slot [2];
    logic [7:0]  sample_frame [2];
    logic        sample_long [2];
    logic        sample_lock [2];
    logic        table_valid;
    logic [2:0]  table_address;
    logic [31:0] table_data;

    // The top drives rst_n from a flop, so it serves as the synchronous reset of every register.
    assign reset_n = rst_n;

    // Samples pass a second register, so that a promotion at a symbol start reaches the active
    // table before ingest reads it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sample_valid[0] <= 1'b0;
            sample_valid[1] <= 1'b0;
            sample_lock[0]  <= 1'b0;
            sample_lock[1]  <= 1'b0;
            table_valid     <= 1'b0;
        end else begin
            sample_valid[0] <= in_valid;
            sample_valid[1] <= sample_valid[0];
            sample_lock[0]  <= in_lock;
            sample_lock[1]  <= sample_lock[0];
            table_valid     <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_iq[0]     <= in_iq;
        sample_start[0]  <= in_sym_start;
        sample_symbol[0] <= in_symbol;
        sample_slot[0]   <= in_slot;
        sample_frame[0]  <= in_frame;
        sample_long[0]   <= in_long_cp;
        sample_iq[1]     <= sample_iq[0];
        sample_start[1]  <= sample_start[0];
        sample_symbol[1] <= sample_symbol[0];
        sample_slot[1]   <= sample_slot[0];
        sample_frame[1]  <= sample_frame[0];
        sample_long[1]   <= sample_long[0];
        table_address    <= cfg_addr;
        table_data       <= cfg_data;
    end

    // Reads in even cycles of the phase, writes in odd ones
    logic phase;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase <= 1'b0;
        end else begin
            phase <= !phase;
        end
    end

    // TABLE
    logic [31:0] active_slot;
    logic [31:0] active_user0;
    logic [31:0] active_user1;
    logic [11:0] active_scale_fft;
    logic [21:0] active_scale_cir;
    logic [1:0]  active_lane;
    logic        promote;

    lane_cfg u_cfg (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .cfg_valid        (table_valid),
        .cfg_addr         (table_address),
        .cfg_data         (table_data),
        .symbol_start     (sample_valid[0] && sample_start[0]),
        .symbol_slot      (sample_slot[0]),
        .active_slot      (active_slot),
        .active_user0     (active_user0),
        .active_user1     (active_user1),
        .active_scale_fft (active_scale_fft),
        .active_scale_cir (active_scale_cir),
        .active_lane      (active_lane),
        .promote          (promote)
    );

    // TWIDDLE TABLE
    logic        table_write;
    logic [8:0]  table_write_address;
    logic [63:0] table_write_data;

    twiddle_init u_twiddle_init (
        .clk           (clk),
        .rst_n         (reset_n),
        .write_enable  (table_write),
        .write_address (table_write_address),
        .write_data    (table_write_data),
        .ready         (status_ready)
    );

    // INGEST
    logic            half_free [2];
    logic            fill_start;
    logic            fill_done;
    logic            fill_abandon;
    logic            fill_half;
    symbol_context_t staging;
    logic            ingest_write;
    logic [9:0]      ingest_address;
    logic [127:0]    ingest_data;

    lane_ingest u_ingest (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .in_valid         (sample_valid[1]),
        .in_iq            (sample_iq[1]),
        .in_sym_start     (sample_start[1]),
        .in_symbol        (sample_symbol[1]),
        .in_slot          (sample_slot[1]),
        .in_frame         (sample_frame[1]),
        .in_long_cp       (sample_long[1]),
        .in_lock          (sample_lock[1]),
        .active_slot      (active_slot),
        .active_user0     (active_user0),
        .active_user1     (active_user1),
        .active_scale_fft (active_scale_fft),
        .active_scale_cir (active_scale_cir),
        .active_lane      (active_lane),
        .promote          (promote),
        .ready            (status_ready),
        .half_free        ({half_free[1], half_free[0]}),
        .write_slot       (!phase),
        .fill_start       (fill_start),
        .fill_done        (fill_done),
        .fill_abandon     (fill_abandon),
        .fill_half        (fill_half),
        .context_out      (staging),
        .overrun          (status_overrun),
        .write_enable     (ingest_write),
        .write_address    (ingest_address),
        .write_data       (ingest_data)
    );

    // HALF CONTEXTS
    logic [9:0]      held_delay [2];
    logic [1:0]      held_valid;
    logic [1:0]      valid_clear;
    logic            delay_update;
    logic [10:0]     peak [2];
    symbol_context_t half_context [2];
    logic [9:0]      half_delay [2][2];
    logic [1:0]      half_delay_valid [2];
    logic [1:0]      context_clock;
    logic [1:0]      delay_clock;
    logic [1:0]      delay_copy;
    logic [$bits(symbol_context_t)-2:0] pilot_context;
    symbol_context_t pilot_symbol;

    for (genvar half = 0; half < 2; half++) begin : g_half
        clock_gate u_context_gate (
            .clk     (clk),
            .enable  (fill_start && fill_half == half[0]),
            .rst_n   (reset_n),
            .scan_en (scan_en),
            .gclk    (context_clock[half])
        );

        symbol_context_t context_q;

        always_ff @(posedge context_clock[half]) begin
            if (!reset_n) begin
                context_q <= '0;
            end else begin
                context_q <= staging;
            end
        end

        assign half_context[half] = context_q;

        clock_gate u_delay_gate (
            .clk     (clk),
            .enable  (delay_copy[half]),
            .rst_n   (reset_n),
            .scan_en (scan_en),
            .gclk    (delay_clock[half])
        );

        logic [9:0] delay_q [2];
        logic [1:0] delay_valid_q;

        always_ff @(posedge delay_clock[half]) begin
            if (!reset_n) begin
                delay_q[0]    <= '0;
                delay_q[1]    <= '0;
                delay_valid_q <= '0;
            end else begin
                delay_q[0]    <= held_delay[0];
                delay_q[1]    <= held_delay[1];
                delay_valid_q <= held_valid & ~valid_clear;
            end
        end

        assign half_delay[half][0]    = delay_q[0];
        assign half_delay[half][1]    = delay_q[1];
        assign half_delay_valid[half] = delay_valid_q;
    end

    // HALF STATES
    // A half is free, or holds a symbol from its first kept sample until the correlation or the
    // readout of its last beat ends.
    logic       release_valid;
    logic       release_pilot;
    logic       release_half;
    logic       corr_done;
    logic       engine_half;
    logic       queue_empty;
    logic       queue_head;
    logic       queue_pop;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            half_free[0] <= 1'b1;
            half_free[1] <= 1'b1;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (fill_start && fill_half == half[0]) begin
                    half_free[half] <= 1'b0;
                end else if (fill_abandon && fill_half == half[0]) begin
                    half_free[half] <= 1'b1;
                end else if (release_valid && !release_pilot && release_half == half[0]) begin
                    half_free[half] <= 1'b1;
                end else if (corr_done && engine_half == half[0]) begin
                    half_free[half] <= 1'b1;
                end
            end
        end
    end

    sync_fifo #(.WIDTH(1), .DEPTH(2)) u_full_halves (
        .clk       (clk),
        .rst_n     (reset_n),
        .push      (fill_done),
        .push_data (fill_half),
        .pop       (queue_pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .count     ()
    );

    // HELD DELAYS

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held_valid <= '0;
        end else if (!sample_lock[1]) begin
            held_valid <= '0;
        end else if (delay_update) begin
            held_valid <= held_valid | {pilot_symbol.user1.valid, pilot_symbol.user0.valid};
        end else begin
            held_valid <= held_valid & ~valid_clear;
        end
    end

    // The offset of a peak from its user's centre is the low ten bits of its point.
    always_ff @(posedge clk) begin
        if (delay_update) begin
            if (pilot_symbol.user0.valid) begin
                held_delay[0] <= peak[0][9:0];
            end
            if (pilot_symbol.user1.valid) begin
                held_delay[1] <= peak[1][9:0];
            end
        end
    end

    // ENGINE SEQUENCE
    typedef enum logic [3:0] {
        JOB_IDLE,
        JOB_FFT,
        JOB_CORR_WAIT,
        JOB_CORR,
        JOB_IFFT_WAIT,
        JOB_IFFT,
        JOB_PEAK,
        JOB_DIT_WAIT,
        JOB_DIT
    } job_state_t;

    job_state_t      job;
    logic            data_engine;
    logic            engine_on_pilot;
    logic            token_push;
    logic            token_pilot;
    symbol_context_t job_context;
    logic            pilot_busy;
    logic            pilot_clock;
    logic            engine_start;
    logic            engine_long;
    logic            engine_dit;
    logic            engine_inverse;
    logic            engine_window;
    logic [11:0]     engine_scale;
    logic            engine_busy;
    logic            engine_done;
    logic            corr_start;
    logic            corr_busy;
    logic            corr_prepare;
    logic            peak_clear;
    logic            peak_busy;
    logic            grant_request;
    logic            grant;
    logic            pass_active;
    logic            free_to_start;

    assign job_context   = half_context[engine_half];
    assign pass_active   = engine_busy || corr_busy || engine_start || corr_start;
    assign grant         = grant_request && !pass_active;
    assign free_to_start = !grant_request;
    assign queue_pop     = job == JOB_IDLE && !queue_empty && free_to_start;
    assign valid_clear   = queue_pop && half_context[queue_head].first_after_promotion ?
                           {!half_context[queue_head].user1.continuing, !half_context[queue_head].user0.continuing} : 2'b00;
    assign delay_copy[0] = queue_pop && queue_head == 1'b0 && !half_context[0].dmrs;
    assign delay_copy[1] = queue_pop && queue_head == 1'b1 && !half_context[1].dmrs;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job            <= JOB_IDLE;
            engine_half    <= 1'b0;
            engine_start   <= 1'b0;
            engine_long    <= 1'b0;
            engine_dit     <= 1'b0;
            engine_inverse <= 1'b0;
            engine_window  <= 1'b0;
            engine_scale   <= '0;
            corr_start     <= 1'b0;
            corr_prepare   <= 1'b0;
            peak_clear     <= 1'b0;
            delay_update   <= 1'b0;
            pilot_busy     <= 1'b0;
            token_push     <= 1'b0;
            token_pilot    <= 1'b0;
            data_engine    <= 1'b0;
            engine_on_pilot <= 1'b0;
        end else begin
            engine_start <= 1'b0;
            corr_start   <= 1'b0;
            corr_prepare <= 1'b0;
            peak_clear   <= 1'b0;
            delay_update <= 1'b0;
            token_push   <= 1'b0;
            if (release_valid && release_pilot) begin
                pilot_busy <= 1'b0;
            end
            case (job)
                JOB_IDLE: begin
                    if (queue_pop) begin
                        job            <= JOB_FFT;
                        data_engine    <= 1'b1;
                        engine_half    <= queue_head;
                        engine_start   <= 1'b1;
                        engine_long    <= 1'b1;
                        engine_dit     <= 1'b0;
                        engine_inverse <= 1'b0;
                        engine_window  <= 1'b0;
                        engine_scale   <= half_context[queue_head].scale_fft;
                        corr_prepare   <= half_context[queue_head].dmrs;
                    end
                end
                JOB_FFT: begin
                    if (engine_done) begin
                        data_engine <= 1'b0;
                        if (job_context.dmrs) begin
                            job <= JOB_CORR_WAIT;
                        end else begin
                            job         <= JOB_IDLE;
                            token_push  <= 1'b1;
                            token_pilot <= 1'b0;
                        end
                    end
                end
                JOB_CORR_WAIT: begin
                    if (!pilot_busy && free_to_start) begin
                        job        <= JOB_CORR;
                        corr_start <= 1'b1;
                        pilot_busy <= 1'b1;
                    end
                end
                JOB_CORR: begin
                    if (corr_done) begin
                        job <= JOB_IFFT_WAIT;
                    end
                end
                JOB_IFFT_WAIT: begin
                    if (free_to_start) begin
                        job            <= JOB_IFFT;
                        engine_on_pilot <= 1'b1;
                        engine_start   <= 1'b1;
                        engine_long    <= 1'b0;
                        engine_dit     <= 1'b0;
                        engine_inverse <= 1'b1;
                        engine_window  <= 1'b0;
                        engine_scale   <= {1'b0, pilot_symbol.scale_cir[10:0]};
                        peak_clear     <= 1'b1;
                    end
                end
                JOB_IFFT: begin
                    if (engine_done) begin
                        engine_on_pilot <= 1'b0;
                        job <= JOB_PEAK;
                    end
                end
                JOB_PEAK: begin
                    if (!peak_busy) begin
                        job          <= JOB_DIT_WAIT;
                        delay_update <= 1'b1;
                    end
                end
                JOB_DIT_WAIT: begin
                    if (free_to_start) begin
                        job            <= JOB_DIT;
                        engine_on_pilot <= 1'b1;
                        engine_start   <= 1'b1;
                        engine_long    <= 1'b0;
                        engine_dit     <= 1'b1;
                        engine_inverse <= 1'b0;
                        engine_window  <= 1'b1;
                        engine_scale   <= {1'b0, pilot_symbol.scale_cir[21:11]};
                    end
                end
                default: begin
                    if (engine_done) begin
                        engine_on_pilot <= 1'b0;
                        job         <= JOB_IDLE;
                        token_push  <= 1'b1;
                        token_pilot <= 1'b1;
                    end
                end
            endcase
        end
    end

    // The pilot store keeps its own copy of the symbol, because the data half is freed after
    // the correlation.
    clock_gate u_pilot_gate (
        .clk     (clk),
        .enable  (job == JOB_CORR_WAIT && !pilot_busy && free_to_start),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .gclk    (pilot_clock)
    );

    always_ff @(posedge pilot_clock) begin
        if (!reset_n) begin
            pilot_context <= '0;
        end else begin
            pilot_context <= job_context[$bits(symbol_context_t)-2:0];
        end
    end

    // Pilot sections are never rotated, so the copy leaves out rotate, the record's top bit.
    assign pilot_symbol = {1'b0, pilot_context};

    // ENGINE
    logic         engine_read;
    logic [9:0]   engine_read_address [2];
    logic         engine_write;
    logic [9:0]   engine_write_address [2];
    logic [127:0] engine_write_data [2];
    logic         engine_twiddle;
    logic [8:0]   engine_twiddle_address [2];
    logic [127:0] engine_read_data [2];
    logic [63:0]  twiddle_read_data [2];
    logic [9:0]   window_word [2];
    logic [7:0]   window_keep;
    logic         profile_valid;
    logic [31:0]  rotate_a [2];
    logic [31:0]  rotate_twiddle [2];
    logic [31:0]  unit_out0 [2];
    logic [31:0]  unit_out1 [2];
    logic [8:0]   profile_word;
    logic [127:0] profile_data;


    fft_engine #(.BUTTERFLIES(BUTTERFLIES)) u_engine (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .phase           (phase),
        .start           (engine_start),
        .long_transform  (engine_long),
        .dit             (engine_dit),
        .inverse         (engine_inverse),
        .window          (engine_window),
        .scale           (engine_scale),
        .busy            (engine_busy),
        .done            (engine_done),
        .read_enable     (engine_read),
        .read_address    (engine_read_address),
        .read_data       (engine_read_data),
        .write_enable    (engine_write),
        .write_address   (engine_write_address),
        .write_data      (engine_write_data),
        .twiddle_enable  (engine_twiddle),
        .twiddle_address (engine_twiddle_address),
        .twiddle_data    (twiddle_read_data),
        .window_word     (window_word),
        .window_keep     (window_keep),
        .profile_valid   (profile_valid),
        .profile_word    (profile_word),
        .profile_data    (profile_data),
        .rotate_mode     (grant),
        .rotate_a        (rotate_a),
        .rotate_twiddle  (rotate_twiddle),
        .unit_out0       (unit_out0),
        .unit_out1       (unit_out1)
    );

    // CORRELATION
    logic         corr_read;
    logic [9:0]   corr_read_address [2];
    logic         corr_write;
    logic [8:0]   corr_write_address;
    logic [127:0] corr_write_data;
    logic [127:0] data_read_data [2];
    user_t        job_users [2];

    assign job_users[0] = job_context.user0;
    assign job_users[1] = job_context.user1;

    dmrs_corr u_corr (
        .clk           (clk),
        .rst_n         (reset_n),
        .prepare       (corr_prepare),
        .n_id          (job_context.n_id),
        .n_scid        (job_context.n_scid),
        .slot          (job_context.slot),
        .symbol        (job_context.symbol),
        .start         (corr_start),
        .comb          (job_context.comb),
        .user          (job_users),
        .busy          (corr_busy),
        .done          (corr_done),
        .read_enable   (corr_read),
        .read_address  (corr_read_address),
        .read_data     (data_read_data),
        .write_enable  (corr_write),
        .write_address (corr_write_address),
        .write_data    (corr_write_data)
    );

    // PEAK SEARCH AND WINDOW
    logic [5:0] window_pre [2];
    logic [5:0] window_post [2];

    peak_search u_peak (
        .clk           (clk),
        .rst_n         (reset_n),
        .clear         (peak_clear),
        .profile_valid (profile_valid),
        .profile_word  (profile_word),
        .profile_data  (profile_data),
        .busy          (peak_busy),
        .peak          (peak)
    );

    assign window_pre[0]  = pilot_symbol.user0.pre;
    assign window_pre[1]  = pilot_symbol.user1.pre;
    assign window_post[0] = pilot_symbol.user0.post;
    assign window_post[1] = pilot_symbol.user1.post;

    cir_window u_window (
        .clk        (clk),
        .rst_n      (reset_n),
        .user_valid ({pilot_symbol.user1.valid, pilot_symbol.user0.valid}),
        .peak       (peak),
        .pre        (window_pre),
        .post       (window_post),
        .word       (window_word),
        .keep       (window_keep)
    );

    // READOUT
    logic         out_read;
    logic         out_read_half;
    logic [9:0]   out_read_address [2];
    logic         out_pilot_read;
    logic [8:0]   out_pilot_address;
    logic [1:0]   out_twiddle;
    logic [8:0]   out_twiddle_address [2];
    logic         issue_valid;
    logic         issue_dmrs;
    logic         issue_rotate;
    logic         issue_user;
    logic         issue_comb;
    logic [1:0]   issue_point;
    logic [11:0]  issue_exponent;
    logic [2:0]   issue_tag;
    logic         load_delay;
    logic         load_user;
    logic [11:0]  load_exponent;
    logic         beat_valid;
    logic [63:0]  beat_data;
    logic [2:0]   beat_tag;
    logic [127:0] pilot_read_data [2];

    lane_out u_out (
        .clk                  (clk),
        .rst_n                (reset_n),
        .token_push           (token_push),
        .token_pilot          (token_pilot),
        .token_half           (engine_half),
        .release_valid        (release_valid),
        .release_pilot        (release_pilot),
        .release_half         (release_half),
        .grant_request        (grant_request),
        .grant                (grant),
        .half_context         (half_context),
        .half_delay           (half_delay),
        .half_delay_valid     (half_delay_valid),
        .pilot_context        (pilot_symbol),
        .data_read_enable     (out_read),
        .data_read_half       (out_read_half),
        .data_read_address    (out_read_address),
        .pilot_read_enable    (out_pilot_read),
        .pilot_read_address   (out_pilot_address),
        .twiddle_read_enable  (out_twiddle),
        .twiddle_read_address (out_twiddle_address),
        .issue_valid          (issue_valid),
        .issue_dmrs           (issue_dmrs),
        .issue_rotate         (issue_rotate),
        .issue_user           (issue_user),
        .issue_comb           (issue_comb),
        .issue_point          (issue_point),
        .issue_exponent       (issue_exponent),
        .issue_tag            (issue_tag),
        .load_delay           (load_delay),
        .load_user            (load_user),
        .load_exponent        (load_exponent),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .beat_tag             (beat_tag),
        .out_valid            (out_valid),
        .out_ready            (out_ready),
        .out_data             (out_data),
        .out_first            (out_first),
        .out_last             (out_last),
        .out_desc             (out_desc)
    );

    phase_rotate u_rotate (
        .clk            (clk),
        .rst_n          (reset_n),
        .issue_valid    (issue_valid),
        .issue_dmrs     (issue_dmrs),
        .issue_rotate   (issue_rotate),
        .issue_user     (issue_user),
        .issue_comb     (issue_comb),
        .issue_point    (issue_point),
        .issue_exponent (issue_exponent),
        .issue_tag      (issue_tag),
        .load_delay     (load_delay),
        .load_user      (load_user),
        .load_exponent  (load_exponent),
        .data           (data_read_data),
        .pilot          (pilot_read_data[0]),
        .twiddle        (twiddle_read_data),
        .rotate_a       (rotate_a),
        .rotate_twiddle (rotate_twiddle),
        .unit_out0      (unit_out0),
        .unit_out1      (unit_out1),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_tag       (beat_tag)
    );

    // DATA STORE
    // Only one reader owns the data store at a time: the engine's forward transform, the
    // correlation or a data readout.
    logic [1:0]   data_read_enable;
    logic [1:0]   data_read_half;
    logic [9:0]   data_read_address [2];
    logic [2:0]   data_write_enable;
    logic [2:0]   data_write_half;
    logic [9:0]   data_write_address [3];
    logic [127:0] data_write_data [3];


    always_comb begin
        if (data_engine) begin
            data_read_enable     = {2{engine_read}};
            data_read_half       = {2{engine_half}};
            data_read_address[0] = engine_read_address[0];
            data_read_address[1] = engine_read_address[1];
        end else if (corr_busy) begin
            data_read_enable     = {2{corr_read}};
            data_read_half       = {2{engine_half}};
            data_read_address[0] = corr_read_address[0];
            data_read_address[1] = corr_read_address[1];
        end else begin
            data_read_enable     = {2{out_read}};
            data_read_half       = {2{out_read_half}};
            data_read_address[0] = out_read_address[0];
            data_read_address[1] = out_read_address[1];
        end

        data_write_enable     = {ingest_write, {2{engine_write && data_engine}}};
        data_write_half       = {fill_half, engine_half, engine_half};
        data_write_address[0] = engine_write_address[0];
        data_write_address[1] = engine_write_address[1];
        data_write_address[2] = ingest_address;
        data_write_data[0]    = engine_write_data[0];
        data_write_data[1]    = engine_write_data[1];
        data_write_data[2]    = ingest_data;
    end

    data_store u_data_store (
        .clk           (clk),
        .rst_n         (reset_n),
        .read_enable   (data_read_enable),
        .read_half     (data_read_half),
        .read_address  (data_read_address),
        .read_data     (data_read_data),
        .write_enable  (data_write_enable),
        .write_half    (data_write_half),
        .write_address (data_write_address),
        .write_data    (data_write_data)
    );

    // PILOT STORE
    logic [1:0]   pilot_read_enable;
    logic [8:0]   pilot_read_address [2];
    logic [1:0]   pilot_write_enable;
    logic [8:0]   pilot_write_address [2];
    logic [127:0] pilot_write_data [2];

    always_comb begin
        if (engine_on_pilot) begin
            pilot_read_enable      = {2{engine_read}};
            pilot_read_address[0]  = engine_read_address[0][8:0];
            pilot_read_address[1]  = engine_read_address[1][8:0];
            pilot_write_enable     = {2{engine_write}};
            pilot_write_address[0] = engine_write_address[0][8:0];
            pilot_write_address[1] = engine_write_address[1][8:0];
            pilot_write_data[0]    = engine_write_data[0];
            pilot_write_data[1]    = engine_write_data[1];
        end else begin
            pilot_read_enable      = {1'b0, out_pilot_read};
            pilot_read_address[0]  = out_pilot_address;
            pilot_read_address[1]  = out_pilot_address;
            pilot_write_enable     = {1'b0, corr_write};
            pilot_write_address[0] = corr_write_address;
            pilot_write_address[1] = corr_write_address;
            pilot_write_data[0]    = corr_write_data;
            pilot_write_data[1]    = corr_write_data;
        end
    end

    two_bank_store #(.WIDTH(128)) u_pilot_store (
        .clk           (clk),
        .rst_n         (reset_n),
        .read_enable   (pilot_read_enable),
        .read_address  (pilot_read_address),
        .read_data     (pilot_read_data),
        .write_enable  (pilot_write_enable),
        .write_address (pilot_write_address),
        .write_data    (pilot_write_data)
    );

    assign engine_read_data[0] = engine_on_pilot ? pilot_read_data[0] : data_read_data[0];
    assign engine_read_data[1] = engine_on_pilot ? pilot_read_data[1] : data_read_data[1];

    // TWIDDLE STORE
    logic [1:0]  twiddle_read_enable;
    logic [8:0]  twiddle_read_address [2];
    logic [1:0]  twiddle_write_enable;
    logic [8:0]  twiddle_write_address [2];
    logic [63:0] twiddle_write_data [2];

    always_comb begin
        if (engine_busy) begin
            twiddle_read_enable     = {2{engine_twiddle}};
            twiddle_read_address[0] = engine_twiddle_address[0];
            twiddle_read_address[1] = engine_twiddle_address[1];
        end else begin
            twiddle_read_enable     = out_twiddle;
            twiddle_read_address[0] = out_twiddle_address[0];
            twiddle_read_address[1] = out_twiddle_address[1];
        end
        twiddle_write_enable     = {1'b0, table_write};
        twiddle_write_address[0] = table_write_address;
        twiddle_write_address[1] = table_write_address;
        twiddle_write_data[0]    = table_write_data;
        twiddle_write_data[1]    = table_write_data;
    end

    two_bank_store #(.WIDTH(64)) u_twiddle_store (
        .clk           (clk),
        .rst_n         (reset_n),
        .read_enable   (twiddle_read_enable),
        .read_address  (twiddle_read_address),
        .read_data     (twiddle_read_data),
        .write_enable  (twiddle_write_enable),
        .write_address (twiddle_write_address),
        .write_data    (twiddle_write_data)
    );

endmodule
