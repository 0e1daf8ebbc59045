// The deframer feeding the frozen and the changed symbol timer, with the invariants that make the slot 19 wrap dead.
module timer_wrap_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] cpri_data,
    input  logic        cpri_valid,
    input  logic        cpri_hfs,
    output logic        reset_seen,
    output logic [15:0] holds
);

    // DEFRAMER
    logic        locked;
    logic        alarmed;
    logic        lock;
    logic        alarm;
    logic        hyperframe_start;
    logic [7:0]  hyperframe_number;
    logic [7:0]  frame_number;
    logic        basic_frame_start;
    logic [6:0]  word_index;
    logic        sample_valid;
    logic        sample_locked;
    logic [1:0]  sample_carrier;
    logic [4:0]  sample_index;
    logic [29:0] sample_iq;

    cpri_deframer u_deframer (
        .clk               (clk),
        .rst_n             (rst_n),
        .cpri_data         (cpri_data),
        .cpri_valid        (cpri_valid),
        .cpri_hfs          (cpri_hfs),
        .locked            (locked),
        .alarmed           (alarmed),
        .lock              (lock),
        .alarm             (alarm),
        .hyperframe_start  (hyperframe_start),
        .hyperframe_number (hyperframe_number),
        .frame_number      (frame_number),
        .basic_frame_start (basic_frame_start),
        .word_index        (word_index),
        .sample_valid      (sample_valid),
        .sample_locked     (sample_locked),
        .sample_carrier    (sample_carrier),
        .sample_index      (sample_index),
        .sample_iq         (sample_iq)
    );

    // TIMERS
    logic [3:0]  frozen_valid;
    logic [29:0] frozen_iq;
    logic        frozen_symbol_start;
    logic [3:0]  frozen_symbol;
    logic [4:0]  frozen_out_slot;
    logic [7:0]  frozen_frame;
    logic        frozen_long_cp;
    logic        frozen_lock;
    logic [4:0]  frozen_slot;
    logic        frozen_ending;
    logic [3:0]  changed_valid;
    logic [29:0] changed_iq;
    logic        changed_symbol_start;
    logic [3:0]  changed_symbol;
    logic [4:0]  changed_out_slot;
    logic [7:0]  changed_frame;
    logic        changed_long_cp;
    logic        changed_lock;
    logic [4:0]  changed_slot;
    logic        changed_ending;

    symbol_timer_frozen u_frozen (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample_locked     (sample_locked),
        .hyperframe_start  (hyperframe_start),
        .hyperframe_number (hyperframe_number),
        .frame_number      (frame_number),
        .basic_frame_start (basic_frame_start),
        .word_index        (word_index),
        .sample_valid      (sample_valid),
        .sample_carrier    (sample_carrier),
        .sample_index      (sample_index),
        .sample_iq         (sample_iq),
        .out_valid         (frozen_valid),
        .out_iq            (frozen_iq),
        .out_symbol_start  (frozen_symbol_start),
        .out_symbol        (frozen_symbol),
        .out_slot          (frozen_out_slot),
        .out_frame         (frozen_frame),
        .out_long_cp       (frozen_long_cp),
        .out_lock          (frozen_lock),
        .slot              (frozen_slot),
        .slot_ending       (frozen_ending)
    );

    symbol_timer u_changed (
        .clk               (clk),
        .rst_n             (rst_n),
        .sample_locked     (sample_locked),
        .hyperframe_start  (hyperframe_start),
        .hyperframe_number (hyperframe_number),
        .frame_number      (frame_number),
        .basic_frame_start (basic_frame_start),
        .word_index        (word_index),
        .sample_valid      (sample_valid),
        .sample_carrier    (sample_carrier),
        .sample_index      (sample_index),
        .sample_iq         (sample_iq),
        .out_valid         (changed_valid),
        .out_iq            (changed_iq),
        .out_symbol_start  (changed_symbol_start),
        .out_symbol        (changed_symbol),
        .out_slot          (changed_out_slot),
        .out_frame         (changed_frame),
        .out_long_cp       (changed_long_cp),
        .out_lock          (changed_lock),
        .slot              (changed_slot),
        .slot_ending       (changed_ending)
    );

    // RESET
    // Registers start free, so every claim waits for the first reset edge.
    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // FRAMES LEFT BEFORE THE NEXT HYPERFRAME START
    // Counts the basic frame starts without hfs that the timer can still count, the one in flight included.
    logic [7:0]  next_frame;
    logic [6:0]  next_word;
    logic [8:0]  frames_left;
    logic        count_pending;
    logic        load_pending;

    assign next_frame    = u_deframer.next_frame;
    assign next_word     = u_deframer.next_word;
    assign count_pending = basic_frame_start & ~hyperframe_start;
    assign load_pending  = hyperframe_start | u_frozen.load_quotient | u_frozen.load_slot;

    always_comb begin
        if (!locked) begin
            frames_left = 9'd0;
        end else if (next_word == 7'd0) begin
            frames_left = (next_frame == 8'd0) ? 9'd0 : 9'd256 - 9'(next_frame);
        end else begin
            frames_left = 9'd255 - 9'(next_frame);
        end
        frames_left = frames_left + 9'(count_pending);
    end

    // CLAIMS
    logic [8:0] twice_held;
    logic [4:0] quotient;

    assign twice_held = u_frozen.twice_held;
    assign quotient   = u_frozen.quotient;

    // The wrap branch of the frozen timer is never taken
    assign holds[0] = !(count_pending & !u_frozen.load_slot & (u_frozen.frame_offset == 11'd1919) & (frozen_slot == 5'd19));

    // Slot 19 ends before the frames of its hyperframe run out
    assign holds[1] = load_pending | (frozen_slot != 5'd19) | (12'(u_frozen.frame_offset) + 12'(frames_left) <= 12'd1919);

    // Deframer position
    assign holds[2] = !locked | (next_word <= 7'd95);
    assign holds[3] = !locked | (u_deframer.frame_end == (next_word == 7'd95));
    assign holds[4] = !locked | (u_deframer.expect_hfs == ((next_frame == 8'd0) & (next_word == 7'd0)));
    assign holds[5] = !hyperframe_start | basic_frame_start;
    assign holds[6] = !basic_frame_start | (locked & (next_word == 7'd1) & (hyperframe_start == (next_frame == 8'd0)));

    // Timer load pipeline
    assign holds[7] = !u_frozen.load_quotient | !locked | ((next_frame == 8'd0) & (next_word >= 7'd1) & (next_word <= 7'd2));
    assign holds[8] = !u_frozen.load_slot | !locked | ((next_frame == 8'd0) & (next_word >= 7'd1) & (next_word <= 7'd3));
    assign holds[9] = (quotient == 5'((21'(twice_held) * 21'd2185) >> 15)) & !twice_held[0];

    // Frozen and changed timers agree register by register
    assign holds[10] = (u_frozen.load_quotient == u_changed.load_quotient) & (u_frozen.load_slot == u_changed.load_slot)
                       & (u_frozen.quotient == u_changed.quotient) & (u_frozen.twice_held == u_changed.twice_held);
    assign holds[11] = (frozen_slot == changed_slot) & (u_frozen.frame_offset == u_changed.frame_offset)
                       & (u_frozen.frame == u_changed.frame);
    assign holds[12] = (u_frozen.boundary == u_changed.boundary) & (u_frozen.boundary_symbol == u_changed.boundary_symbol)
                       & (frozen_ending == changed_ending);
    assign holds[13] = (frozen_valid == changed_valid) & (frozen_iq == changed_iq) & (frozen_lock == changed_lock);
    assign holds[14] = (frozen_symbol_start == changed_symbol_start) & (frozen_symbol == changed_symbol)
                       & (frozen_long_cp == changed_long_cp);
    assign holds[15] = (frozen_out_slot == changed_out_slot) & (frozen_frame == changed_frame);

endmodule
