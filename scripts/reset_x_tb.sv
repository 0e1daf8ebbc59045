`timescale 1ps/1ps

module reset_x_tb;

    localparam int CORE_PERIOD = 904;
    localparam int APB_PERIOD = 10000;
    localparam int SETTLE = 4;          // edges of their own clock into reset before outputs must be known
    localparam int RESET_CYCLES = 8;    // of the slower clock
    localparam int RUN_CYCLES = 400;    // core cycles after reset

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    int unknown = 0;
    int samples = 0;
    bit checking = 1'b0;
    bit apb_checking = 1'b0;

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    task automatic sample(input string name, input logic [31:0] value, input int width);
        logic [31:0] mask = 32'hffff_ffff >> (32 - width);
        samples++;
        if ($isunknown(value & mask)) begin
            unknown++;
            if (unknown <= 10) $display("FAIL %s unknown at %0t ps", name, $time);
        end
    endtask

`ifdef RESET_TOP
    // TOP
    wire [63:0] axis_tdata;
    wire [7:0]  axis_tkeep;
    wire        axis_tvalid, axis_tlast;
    wire [31:0] apb_prdata;
    wire        apb_pready, apb_pslverr;
    wire        cpri0_lock, cpri0_alarm, cpri1_lock, cpri1_alarm;
    wire [17:0] scan_out;

    fhgw_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .cpri0_data  (64'd0),
        .cpri0_valid (1'b0),
        .cpri0_hfs   (1'b0),
        .cpri0_lock  (cpri0_lock),
        .cpri0_alarm (cpri0_alarm),
        .cpri1_data  (64'd0),
        .cpri1_valid (1'b0),
        .cpri1_hfs   (1'b0),
        .cpri1_lock  (cpri1_lock),
        .cpri1_alarm (cpri1_alarm),
        .axis_tdata  (axis_tdata),
        .axis_tkeep  (axis_tkeep),
        .axis_tvalid (axis_tvalid),
        .axis_tlast  (axis_tlast),
        .axis_tready (1'b1),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (18'd0),
        .scan_out    (scan_out)
    );

    always @(negedge clk) begin
        if (checking) begin
            sample("axis_tvalid", axis_tvalid, 1);
            sample("axis_tlast", axis_tlast, 1);
            sample("axis_tkeep", axis_tkeep, 8);
            sample("cpri0_lock", cpri0_lock, 1);
            sample("cpri0_alarm", cpri0_alarm, 1);
            sample("cpri1_lock", cpri1_lock, 1);
            sample("cpri1_alarm", cpri1_alarm, 1);
        end
    end

    always @(negedge pclk) begin
        if (apb_checking) begin
            sample("apb_pready", apb_pready, 1);
            sample("apb_pslverr", apb_pslverr, 1);
        end
    end
`else
    // LANE
    // The lane's reset is synchronous and comes from a top flop, so it is held for the same time on clk alone.
    wire        out_valid, out_first, out_last;
    wire [63:0] out_data;
    wire [47:0] out_desc;
    wire        status_ready, status_overrun;
    wire [7:0]  scan_out;

    fhgw_lane dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (1'b0),
        .in_iq          (30'd0),
        .in_sym_start   (1'b0),
        .in_symbol      (4'd0),
        .in_slot        (5'd0),
        .in_frame       (8'd0),
        .in_long_cp     (1'b0),
        .in_lock        (1'b0),
        .cfg_valid      (1'b0),
        .cfg_addr       (3'd0),
        .cfg_data       (32'd0),
        .out_valid      (out_valid),
        .out_ready      (1'b1),
        .out_data       (out_data),
        .out_first      (out_first),
        .out_last       (out_last),
        .out_desc       (out_desc),
        .status_ready   (status_ready),
        .status_overrun (status_overrun),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    always @(negedge clk) begin
        if (checking) begin
            sample("out_valid", out_valid, 1);
            sample("out_first", out_first, 1);
            sample("out_last", out_last, 1);
            sample("status_ready", status_ready, 1);
            sample("status_overrun", status_overrun, 1);
        end
    end
`endif

    // SEQUENCE
    // Every flop and memory starts unknown. Both resets are asserted from time 0 and released together.
    initial begin
        repeat (SETTLE) @(posedge clk);
        checking = 1'b1;
    end

    initial begin
        repeat (SETTLE) @(posedge pclk);
        apb_checking = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        #1;
        if (samples == 0) begin
            $fatal(1, "reset check: no output was sampled");
        end
        if (unknown > 0) begin
            $fatal(1, "reset check: %0d of %0d samples of control outputs unknown", unknown, samples);
        end
        $display("reset check: %0d samples of control outputs, none unknown", samples);
        $finish;
    end

endmodule
