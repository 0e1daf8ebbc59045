// Top level of the uplink CPRI to O-RAN converter: links, tables, lanes and the packet stream.
module fhgw_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // CPRI
    input  logic [63:0] cpri0_data,
    input  logic        cpri0_valid,
    input  logic        cpri0_hfs,
    output logic        cpri0_lock,
    output logic        cpri0_alarm,
    input  logic [63:0] cpri1_data,
    input  logic        cpri1_valid,
    input  logic        cpri1_hfs,
    output logic        cpri1_lock,
    output logic        cpri1_alarm,

    // AXI4-STREAM
    output logic [63:0] axis_tdata,
    output logic [7:0]  axis_tkeep,
    output logic        axis_tvalid,
    output logic        axis_tlast,
    input  logic        axis_tready,

    // APB
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // SCAN
    input  logic        scan_en,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out
);

    // RESETS
    // Each reset pin has a synchronizer in both domains. The one in the other domain clears
    // asynchronously, so two more flops of that domain follow it before anything reads it.
    logic core_rst_n;
    logic apb_rst_n;
    logic core_reset_on_pclk;
    logic apb_reset_on_clk;
    logic core_running;
    logic apb_running;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .rst_n_sync (apb_rst_n)
    );

    reset_sync u_core_reset_apb (
        .clk        (pclk),
        .rst_n      (rst_n),
        .rst_n_sync (core_reset_on_pclk)
    );

    reset_sync u_apb_reset_core (
        .clk        (clk),
        .rst_n      (presetn),
        .rst_n_sync (apb_reset_on_clk)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_core_running (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_reset_on_pclk),
        .q     (core_running)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_apb_running (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (apb_reset_on_clk),
        .q     (apb_running)
    );

    // Lane resets from flops
    logic [7:0] lane_rst_n;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            lane_rst_n <= 8'd0;
        end else begin
            lane_rst_n <= 8'hFF;
        end
    end

    // LINKS
    logic [1:0][63:0] cpri_data;
    logic [1:0]       cpri_valid;
    logic [1:0]       cpri_hfs;
    logic [1:0]       link_lock;
    logic [1:0]       link_alarm;
    logic [1:0]       pin_lock;
    logic [1:0]       pin_alarm;
    logic [1:0][4:0]  link_slot;
    logic [1:0]       link_ending;
    logic [1:0][3:0]  timed_valid;
    logic [1:0][29:0] timed_iq;
    logic [1:0]       timed_symbol_start;
    logic [1:0][3:0]  timed_symbol;
    logic [1:0][4:0]  timed_slot;
    logic [1:0][7:0]  timed_frame;
    logic [1:0]       timed_long_cp;
    logic [1:0]       timed_lock;

    assign cpri_data[0]  = cpri0_data;
    assign cpri_data[1]  = cpri1_data;
    assign cpri_valid[0] = cpri0_valid;
    assign cpri_valid[1] = cpri1_valid;
    assign cpri_hfs[0]   = cpri0_hfs;
    assign cpri_hfs[1]   = cpri1_hfs;
    assign cpri0_lock    = pin_lock[0];
    assign cpri1_lock    = pin_lock[1];
    assign cpri0_alarm   = pin_alarm[0];
    assign cpri1_alarm   = pin_alarm[1];

    for (genvar link = 0; link < 2; link++) begin : g_link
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
            .rst_n             (core_rst_n),
            .cpri_data         (cpri_data[link]),
            .cpri_valid        (cpri_valid[link]),
            .cpri_hfs          (cpri_hfs[link]),
            .locked            (link_lock[link]),
            .alarmed           (link_alarm[link]),
            .lock              (pin_lock[link]),
            .alarm             (pin_alarm[link]),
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
            .rst_n             (core_rst_n),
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
            .out_valid         (timed_valid[link]),
            .out_iq            (timed_iq[link]),
            .out_symbol_start  (timed_symbol_start[link]),
            .out_symbol        (timed_symbol[link]),
            .out_slot          (timed_slot[link]),
            .out_frame         (timed_frame[link]),
            .out_long_cp       (timed_long_cp[link]),
            .out_lock          (timed_lock[link]),
            .slot              (link_slot[link]),
            .slot_ending       (link_ending[link])
        );
    end

    // SAMPLES TO THE LANES
    logic [7:0]       in_valid;
    logic [7:0][29:0] in_iq;
    logic [7:0]       in_sym_start;
    logic [7:0][3:0]  in_symbol;
    logic [7:0][4:0]  in_slot;
    logic [7:0][7:0]  in_frame;
    logic [7:0]       in_long_cp;
    logic [7:0]       in_lock;

    sample_pipe u_sample_pipe (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .link_valid        (timed_valid),
        .link_iq           (timed_iq),
        .link_symbol_start (timed_symbol_start),
        .link_symbol       (timed_symbol),
        .link_slot         (timed_slot),
        .link_frame        (timed_frame),
        .link_long_cp      (timed_long_cp),
        .link_lock         (timed_lock),
        .lane_valid        (in_valid),
        .lane_iq           (in_iq),
        .lane_symbol_start (in_sym_start),
        .lane_symbol       (in_symbol),
        .lane_slot         (in_slot),
        .lane_frame        (in_frame),
        .lane_long_cp      (in_long_cp),
        .lane_lock         (in_lock)
    );

    // APB REGISTERS
    logic [31:0]      shadow_slot;
    logic [31:0]      shadow_user0;
    logic [31:0]      shadow_user1;
    logic [11:0]      shadow_scale_fft;
    logic [21:0]      shadow_scale_cir;
    logic [7:0][31:0] shadow_lane;
    logic             request_valid;
    logic             request_write;
    logic [3:0]       request_index;
    logic [4:0]       request_target;
    logic             request_idle;
    logic             response_valid;
    logic [31:0]      response_rdata;
    logic             response_error;

    apb_slave u_apb_slave (
        .pclk             (pclk),
        .rst_n            (apb_rst_n),
        .scan_en          (scan_en),
        .core_running     (core_running),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .shadow_slot      (shadow_slot),
        .shadow_user0     (shadow_user0),
        .shadow_user1     (shadow_user1),
        .shadow_scale_fft (shadow_scale_fft),
        .shadow_scale_cir (shadow_scale_cir),
        .shadow_lane      (shadow_lane),
        .request_valid    (request_valid),
        .request_write    (request_write),
        .request_index    (request_index),
        .request_target   (request_target),
        .request_idle     (request_idle),
        .response_valid   (response_valid),
        .response_rdata   (response_rdata),
        .response_error   (response_error)
    );

    // CROSSING
    logic             access_valid;
    logic             access_write;
    logic [3:0]       access_index;
    logic [4:0]       access_target;
    logic             access_done;
    logic [31:0]      access_rdata;
    logic             access_error;
    logic [31:0]      commit_slot;
    logic [31:0]      commit_user0;
    logic [31:0]      commit_user1;
    logic [11:0]      commit_scale_fft;
    logic [21:0]      commit_scale_cir;
    logic [7:0][31:0] commit_lane;

    apb_bridge u_apb_bridge (
        .pclk             (pclk),
        .apb_rst_n        (apb_rst_n),
        .core_running     (core_running),
        .request_valid    (request_valid),
        .request_write    (request_write),
        .request_index    (request_index),
        .request_target   (request_target),
        .request_idle     (request_idle),
        .response_valid   (response_valid),
        .response_rdata   (response_rdata),
        .response_error   (response_error),
        .shadow_slot      (shadow_slot),
        .shadow_user0     (shadow_user0),
        .shadow_user1     (shadow_user1),
        .shadow_scale_fft (shadow_scale_fft),
        .shadow_scale_cir (shadow_scale_cir),
        .shadow_lane      (shadow_lane),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .scan_en          (scan_en),
        .apb_running      (apb_running),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_index     (access_index),
        .access_target    (access_target),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .access_error     (access_error),
        .commit_slot      (commit_slot),
        .commit_user0     (commit_user0),
        .commit_user1     (commit_user1),
        .commit_scale_fft (commit_scale_fft),
        .commit_scale_cir (commit_scale_cir),
        .commit_lane      (commit_lane)
    );

    // SLOT TABLE
    logic [7:0]       status_ready;
    logic [7:0]       status_overrun;
    logic [7:0]       cfg_valid;
    logic [1:0][2:0]  cfg_addr;
    logic [1:0][31:0] cfg_data;

    slot_table u_slot_table (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_index      (access_index),
        .access_target     (access_target),
        .access_done       (access_done),
        .access_rdata      (access_rdata),
        .access_error      (access_error),
        .commit_slot       (commit_slot),
        .commit_user0      (commit_user0),
        .commit_user1      (commit_user1),
        .commit_scale_fft  (commit_scale_fft),
        .commit_scale_cir  (commit_scale_cir),
        .commit_lane       (commit_lane),
        .link_lock         (link_lock),
        .link_alarm        (link_alarm),
        .link_slot         (link_slot),
        .link_ending       (link_ending),
        .lane_valid        (in_valid),
        .lane_symbol_start (in_sym_start),
        .lane_slot         (in_slot),
        .lane_ready        (status_ready),
        .lane_overrun      (status_overrun),
        .cfg_valid         (cfg_valid),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data)
    );

    // LANES
    logic [7:0]       out_valid;
    logic [7:0]       out_ready;
    logic [7:0][63:0] out_data;
    logic [7:0]       out_first;
    logic [7:0]       out_last;
    logic [7:0][47:0] out_desc;
    logic [4:0][7:0]  upper_scan;   // chains 0 to 7 through lanes 0 to 3
    logic [4:0][7:0]  lower_scan;   // chains 8 to 15 through lanes 4 to 7

    assign upper_scan[0] = scan_in[7:0];
    assign lower_scan[0] = scan_in[15:8];

    fhgw_lane u_lane0 (
        .clk            (clk),
        .rst_n          (lane_rst_n[0]),
        .in_valid       (in_valid[0]),
        .in_iq          (in_iq[0]),
        .in_sym_start   (in_sym_start[0]),
        .in_symbol      (in_symbol[0]),
        .in_slot        (in_slot[0]),
        .in_frame       (in_frame[0]),
        .in_long_cp     (in_long_cp[0]),
        .in_lock        (in_lock[0]),
        .cfg_valid      (cfg_valid[0]),
        .cfg_addr       (cfg_addr[0]),
        .cfg_data       (cfg_data[0]),
        .out_valid      (out_valid[0]),
        .out_ready      (out_ready[0]),
        .out_data       (out_data[0]),
        .out_first      (out_first[0]),
        .out_last       (out_last[0]),
        .out_desc       (out_desc[0]),
        .status_ready   (status_ready[0]),
        .status_overrun (status_overrun[0]),
        .scan_en        (scan_en),
        .scan_in        (upper_scan[0]),
        .scan_out       (upper_scan[1])
    );

    fhgw_lane u_lane1 (
        .clk            (clk),
        .rst_n          (lane_rst_n[1]),
        .in_valid       (in_valid[1]),
        .in_iq          (in_iq[1]),
        .in_sym_start   (in_sym_start[1]),
        .in_symbol      (in_symbol[1]),
        .in_slot        (in_slot[1]),
        .in_frame       (in_frame[1]),
        .in_long_cp     (in_long_cp[1]),
        .in_lock        (in_lock[1]),
        .cfg_valid      (cfg_valid[1]),
        .cfg_addr       (cfg_addr[0]),
        .cfg_data       (cfg_data[0]),
        .out_valid      (out_valid[1]),
        .out_ready      (out_ready[1]),
        .out_data       (out_data[1]),
        .out_first      (out_first[1]),
        .out_last       (out_last[1]),
        .out_desc       (out_desc[1]),
        .status_ready   (status_ready[1]),
        .status_overrun (status_overrun[1]),
        .scan_en        (scan_en),
        .scan_in        (upper_scan[1]),
        .scan_out       (upper_scan[2])
    );

    fhgw_lane u_lane2 (
        .clk            (clk),
        .rst_n          (lane_rst_n[2]),
        .in_valid       (in_valid[2]),
        .in_iq          (in_iq[2]),
        .in_sym_start   (in_sym_start[2]),
        .in_symbol      (in_symbol[2]),
        .in_slot        (in_slot[2]),
        .in_frame       (in_frame[2]),
        .in_long_cp     (in_long_cp[2]),
        .in_lock        (in_lock[2]),
        .cfg_valid      (cfg_valid[2]),
        .cfg_addr       (cfg_addr[0]),
        .cfg_data       (cfg_data[0]),
        .out_valid      (out_valid[2]),
        .out_ready      (out_ready[2]),
        .out_data       (out_data[2]),
        .out_first      (out_first[2]),
        .out_last       (out_last[2]),
        .out_desc       (out_desc[2]),
        .status_ready   (status_ready[2]),
        .status_overrun (status_overrun[2]),
        .scan_en        (scan_en),
        .scan_in        (upper_scan[2]),
        .scan_out       (upper_scan[3])
    );

    fhgw_lane u_lane3 (
        .clk            (clk),
        .rst_n          (lane_rst_n[3]),
        .in_valid       (in_valid[3]),
        .in_iq          (in_iq[3]),
        .in_sym_start   (in_sym_start[3]),
        .in_symbol      (in_symbol[3]),
        .in_slot        (in_slot[3]),
        .in_frame       (in_frame[3]),
        .in_long_cp     (in_long_cp[3]),
        .in_lock        (in_lock[3]),
        .cfg_valid      (cfg_valid[3]),
        .cfg_addr       (cfg_addr[0]),
        .cfg_data       (cfg_data[0]),
        .out_valid      (out_valid[3]),
        .out_ready      (out_ready[3]),
        .out_data       (out_data[3]),
        .out_first      (out_first[3]),
        .out_last       (out_last[3]),
        .out_desc       (out_desc[3]),
        .status_ready   (status_ready[3]),
        .status_overrun (status_overrun[3]),
        .scan_en        (scan_en),
        .scan_in        (upper_scan[3]),
        .scan_out       (upper_scan[4])
    );

    fhgw_lane u_lane4 (
        .clk            (clk),
        .rst_n          (lane_rst_n[4]),
        .in_valid       (in_valid[4]),
        .in_iq          (in_iq[4]),
        .in_sym_start   (in_sym_start[4]),
        .in_symbol      (in_symbol[4]),
        .in_slot        (in_slot[4]),
        .in_frame       (in_frame[4]),
        .in_long_cp     (in_long_cp[4]),
        .in_lock        (in_lock[4]),
        .cfg_valid      (cfg_valid[4]),
        .cfg_addr       (cfg_addr[1]),
        .cfg_data       (cfg_data[1]),
        .out_valid      (out_valid[4]),
        .out_ready      (out_ready[4]),
        .out_data       (out_data[4]),
        .out_first      (out_first[4]),
        .out_last       (out_last[4]),
        .out_desc       (out_desc[4]),
        .status_ready   (status_ready[4]),
        .status_overrun (status_overrun[4]),
        .scan_en        (scan_en),
        .scan_in        (lower_scan[0]),
        .scan_out       (lower_scan[1])
    );

    fhgw_lane u_lane5 (
        .clk            (clk),
        .rst_n          (lane_rst_n[5]),
        .in_valid       (in_valid[5]),
        .in_iq          (in_iq[5]),
        .in_sym_start   (in_sym_start[5]),
        .in_symbol      (in_symbol[5]),
        .in_slot        (in_slot[5]),
        .in_frame       (in_frame[5]),
        .in_long_cp     (in_long_cp[5]),
        .in_lock        (in_lock[5]),
        .cfg_valid      (cfg_valid[5]),
        .cfg_addr       (cfg_addr[1]),
        .cfg_data       (cfg_data[1]),
        .out_valid      (out_valid[5]),
        .out_ready      (out_ready[5]),
        .out_data       (out_data[5]),
        .out_first      (out_first[5]),
        .out_last       (out_last[5]),
        .out_desc       (out_desc[5]),
        .status_ready   (status_ready[5]),
        .status_overrun (status_overrun[5]),
        .scan_en        (scan_en),
        .scan_in        (lower_scan[1]),
        .scan_out       (lower_scan[2])
    );

    fhgw_lane u_lane6 (
        .clk            (clk),
        .rst_n          (lane_rst_n[6]),
        .in_valid       (in_valid[6]),
        .in_iq          (in_iq[6]),
        .in_sym_start   (in_sym_start[6]),
        .in_symbol      (in_symbol[6]),
        .in_slot        (in_slot[6]),
        .in_frame       (in_frame[6]),
        .in_long_cp     (in_long_cp[6]),
        .in_lock        (in_lock[6]),
        .cfg_valid      (cfg_valid[6]),
        .cfg_addr       (cfg_addr[1]),
        .cfg_data       (cfg_data[1]),
        .out_valid      (out_valid[6]),
        .out_ready      (out_ready[6]),
        .out_data       (out_data[6]),
        .out_first      (out_first[6]),
        .out_last       (out_last[6]),
        .out_desc       (out_desc[6]),
        .status_ready   (status_ready[6]),
        .status_overrun (status_overrun[6]),
        .scan_en        (scan_en),
        .scan_in        (lower_scan[2]),
        .scan_out       (lower_scan[3])
    );

    fhgw_lane u_lane7 (
        .clk            (clk),
        .rst_n          (lane_rst_n[7]),
        .in_valid       (in_valid[7]),
        .in_iq          (in_iq[7]),
        .in_sym_start   (in_sym_start[7]),
        .in_symbol      (in_symbol[7]),
        .in_slot        (in_slot[7]),
        .in_frame       (in_frame[7]),
        .in_long_cp     (in_long_cp[7]),
        .in_lock        (in_lock[7]),
        .cfg_valid      (cfg_valid[7]),
        .cfg_addr       (cfg_addr[1]),
        .cfg_data       (cfg_data[1]),
        .out_valid      (out_valid[7]),
        .out_ready      (out_ready[7]),
        .out_data       (out_data[7]),
        .out_first      (out_first[7]),
        .out_last       (out_last[7]),
        .out_desc       (out_desc[7]),
        .status_ready   (status_ready[7]),
        .status_overrun (status_overrun[7]),
        .scan_en        (scan_en),
        .scan_in        (lower_scan[3]),
        .scan_out       (lower_scan[4])
    );

    // The top's own chains are stitched after placement.
    assign scan_out[7:0]   = upper_scan[4];
    assign scan_out[15:8]  = lower_scan[4];
    assign scan_out[17:16] = 2'd0;

    // MERGE, COMPRESSION AND PACKETS
    logic         merge_valid;
    logic         merge_ready;
    logic [63:0]  merge_data;
    logic         merge_first;
    logic         merge_last;
    logic [47:0]  merge_desc;
    logic [2:0]   merge_lane;

    lane_merge u_lane_merge (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .lane_valid  (out_valid),
        .lane_ready  (out_ready),
        .lane_data   (out_data),
        .lane_first  (out_first),
        .lane_last   (out_last),
        .lane_desc   (out_desc),
        .merge_valid (merge_valid),
        .merge_ready (merge_ready),
        .merge_data  (merge_data),
        .merge_first (merge_first),
        .merge_last  (merge_last),
        .merge_desc  (merge_desc),
        .merge_lane  (merge_lane)
    );

    logic         record_valid;
    logic         record_done;
    logic [223:0] record_bytes;
    logic         record_first;
    logic         record_last;
    logic [2:0]   record_lane;
    logic [7:0]   record_frame;
    logic [4:0]   record_slot;
    logic [3:0]   record_symbol;
    logic         record_response;
    logic         record_user;
    logic [9:0]   record_delay;
    logic [8:0]   record_start;
    logic [8:0]   record_count;
    logic [12:0]  record_payload;

    bfp_compressor u_compressor (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .in_valid        (merge_valid),
        .in_ready        (merge_ready),
        .in_data         (merge_data),
        .in_first        (merge_first),
        .in_last         (merge_last),
        .in_desc         (merge_desc),
        .in_lane         (merge_lane),
        .record_valid    (record_valid),
        .record_done     (record_done),
        .record_bytes    (record_bytes),
        .record_first    (record_first),
        .record_last     (record_last),
        .record_lane     (record_lane),
        .record_frame    (record_frame),
        .record_slot     (record_slot),
        .record_symbol   (record_symbol),
        .record_response (record_response),
        .record_user     (record_user),
        .record_delay    (record_delay),
        .record_start    (record_start),
        .record_count    (record_count),
        .record_payload  (record_payload)
    );

    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic [7:0]  beat_keep;
    logic        beat_last;

    section_builder u_section_builder (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .record_valid    (record_valid),
        .record_done     (record_done),
        .record_bytes    (record_bytes),
        .record_first    (record_first),
        .record_last     (record_last),
        .record_lane     (record_lane),
        .record_frame    (record_frame),
        .record_slot     (record_slot),
        .record_symbol   (record_symbol),
        .record_response (record_response),
        .record_user     (record_user),
        .record_delay    (record_delay),
        .record_start    (record_start),
        .record_count    (record_count),
        .record_payload  (record_payload),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_keep       (beat_keep),
        .beat_last       (beat_last)
    );

    axis_skid #(
        .WIDTH (73)
    ) u_stream_out (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (beat_valid),
        .in_ready  (beat_ready),
        .in_data   ({beat_last, beat_keep, beat_data}),
        .out_valid (axis_tvalid),
        .out_ready (axis_tready),
        .out_data  ({axis_tlast, axis_tkeep, axis_tdata})
    );

endmodule
