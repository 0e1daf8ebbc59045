// One CPRI link of the top, its deframer and symbol timer wired as in fhgw_top.
module cpri_link (
    input  logic        clk,
    input  logic        rst_n,

    // PCS WORDS
    input  logic [63:0] cpri_data,
    input  logic        cpri_valid,
    input  logic        cpri_hfs,

    // LINK STATE
    output logic        locked,
    output logic        alarmed,
    output logic        lock,
    output logic        alarm,

    // MARKED SAMPLES
    output logic [3:0]  out_valid,
    output logic [29:0] out_iq,
    output logic        out_symbol_start,
    output logic [3:0]  out_symbol,
    output logic [4:0]  out_slot,
    output logic [7:0]  out_frame,
    output logic        out_long_cp,
    output logic        out_lock,

    // SLOT POSITION
    output logic [4:0]  slot,
    output logic        slot_ending
);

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

    symbol_timer u_timer (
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
        .out_valid         (out_valid),
        .out_iq            (out_iq),
        .out_symbol_start  (out_symbol_start),
        .out_symbol        (out_symbol),
        .out_slot          (out_slot),
        .out_frame         (out_frame),
        .out_long_cp       (out_long_cp),
        .out_lock          (out_lock),
        .slot              (slot),
        .slot_ending       (slot_ending)
    );

endmodule
