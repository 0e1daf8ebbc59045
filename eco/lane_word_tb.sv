`timescale 1ns/1ps

module lane_word_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [63:0] cpri_data [2];
  logic [1:0]  cpri_valid = '0;
  logic [1:0]  cpri_hfs = '0;
  logic        cpri0_lock;
  logic        cpri1_lock;
  logic        cpri0_alarm;
  logic        cpri1_alarm;
  logic [63:0] axis_tdata;
  logic [7:0]  axis_tkeep;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [17:0] scan_out;

  initial begin
    cpri_data[0] = '0;
    cpri_data[1] = '0;
  end

  fhgw_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cpri0_data  (cpri_data[0]),
    .cpri0_valid (cpri_valid[0]),
    .cpri0_hfs   (cpri_hfs[0]),
    .cpri0_lock  (cpri0_lock),
    .cpri0_alarm (cpri0_alarm),
    .cpri1_data  (cpri_data[1]),
    .cpri1_valid (cpri_valid[1]),
    .cpri1_hfs   (cpri_hfs[1]),
    .cpri1_lock  (cpri1_lock),
    .cpri1_alarm (cpri1_alarm),
    .axis_tdata  (axis_tdata),
    .axis_tkeep  (axis_tkeep),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tready (1'b1),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  always #0.452 clk = ~clk;
  always #5.0 pclk = ~pclk;

  int errors = 0;
  int flip_lane = -1;

  // A bad expectation for one lane, to see the check fail
  initial
    void'($value$plusargs("flip_lane=%d", flip_lane));

  // LANE WORDS AT THE LANE PINS
  logic [31:0] written [8];
  int          seen [8];
  logic [7:0]  lane_valid;
  logic [2:0]  lane_addr [8];
  logic [31:0] lane_data [8];

  assign lane_valid = {dut.u_lane7.cfg_valid, dut.u_lane6.cfg_valid, dut.u_lane5.cfg_valid, dut.u_lane4.cfg_valid,
                       dut.u_lane3.cfg_valid, dut.u_lane2.cfg_valid, dut.u_lane1.cfg_valid, dut.u_lane0.cfg_valid};
  assign lane_addr[0] = dut.u_lane0.cfg_addr;
  assign lane_addr[1] = dut.u_lane1.cfg_addr;
  assign lane_addr[2] = dut.u_lane2.cfg_addr;
  assign lane_addr[3] = dut.u_lane3.cfg_addr;
  assign lane_addr[4] = dut.u_lane4.cfg_addr;
  assign lane_addr[5] = dut.u_lane5.cfg_addr;
  assign lane_addr[6] = dut.u_lane6.cfg_addr;
  assign lane_addr[7] = dut.u_lane7.cfg_addr;
  assign lane_data[0] = dut.u_lane0.cfg_data;
  assign lane_data[1] = dut.u_lane1.cfg_data;
  assign lane_data[2] = dut.u_lane2.cfg_data;
  assign lane_data[3] = dut.u_lane3.cfg_data;
  assign lane_data[4] = dut.u_lane4.cfg_data;
  assign lane_data[5] = dut.u_lane5.cfg_data;
  assign lane_data[6] = dut.u_lane6.cfg_data;
  assign lane_data[7] = dut.u_lane7.cfg_data;

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst_n && lane_valid[lane] && lane_addr[lane] == 3'd5) begin
        if (lane_data[lane] !== written[lane]) begin
          errors++;
          $display("ERROR lane %0d: lane word %h on cfg_data, %h written", lane, lane_data[lane], written[lane]);
        end else begin
          seen[lane]++;
          $display("lane %0d: cfg_data %h, bits 31 to 24 %h", lane, lane_data[lane], lane_data[lane][31:24]);
        end
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 400) begin
        $error("apb: no answer at %h", address);
        $finish;
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_lane_words(input logic [7:0] reserved [8]);
    logic [31:0] rdata;
    logic        error;
    for (int lane = 0; lane < 8; lane++) begin
      written[lane] = {reserved[lane], 22'($urandom), 2'b11};
      apb_access(1, 12'h120 + 12'(4 * lane), written[lane], rdata, error);
      if (lane == flip_lane)
        written[lane][31] = !written[lane][31];
      apb_access(0, 12'h120 + 12'(4 * lane), '0, rdata, error);
      if (rdata !== written[lane] && lane != flip_lane) begin
        errors++;
        $display("ERROR LANE%0d reads %h, %h written", lane, rdata, written[lane]);
      end
    end
  endtask

  // CPRI
  // One valid word in three, with hfs and HFN 0 on the first, so that both links lock in slot 0.
  int unsigned word_count = 0;
  bit          stream_on = 0;
  int          phase = 0;

  always @(negedge clk) begin
    cpri_valid = '0;
    cpri_hfs   = '0;
    if (stream_on) begin
      phase = (phase + 1) % 3;
      if (phase == 0) begin
        cpri_valid = 2'b11;
        cpri_hfs   = word_count == 0 ? 2'b11 : 2'b00;
        cpri_data[0] = word_count == 0 ? 64'h0 : {$urandom, $urandom};
        cpri_data[1] = cpri_data[0];
        word_count++;
      end
    end
  end

  // RUN
  logic [7:0] first_bits [8] = '{8'h01, 8'h80, 8'hFF, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h7E};
  logic [7:0] second_bits [8] = '{8'hFE, 8'h7F, 8'h00, 8'hA5, 8'h5A, 8'hC3, 8'h3C, 8'h81};

  initial begin
    logic [31:0] rdata;
    logic        error;
    for (int lane = 0; lane < 8; lane++)
      seen[lane] = 0;
    repeat (10) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    // committed before lock, written to each link's lanes at its lock
    write_lane_words(first_bits);
    apb_access(1, 12'h008, 32'd0, rdata, error);
    if (error) begin
      errors++;
      $display("ERROR commit for slot 0 refused");
    end
    stream_on = 1;
    repeat (300) @(posedge clk);
    for (int lane = 0; lane < 8; lane++)
      if (seen[lane] != 1) begin
        errors++;
        $display("ERROR lane %0d: lane word written %0d times at lock, expected once", lane, seen[lane]);
      end
    if (!(cpri0_lock && cpri1_lock)) begin
      errors++;
      $display("ERROR links not locked");
    end

    // committed with both links locked, for slot 1
    write_lane_words(second_bits);
    apb_access(1, 12'h008, 32'd1, rdata, error);
    if (error) begin
      errors++;
      $display("ERROR commit for slot 1 refused");
    end
    repeat (300) @(posedge clk);
    for (int lane = 0; lane < 8; lane++)
      if (seen[lane] != 2) begin
        errors++;
        $display("ERROR lane %0d: lane word written %0d times in all, expected twice", lane, seen[lane]);
      end

    if (errors == 0)
      $display("LANE WORD PASS");
    else
      $error("LANE WORD FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
