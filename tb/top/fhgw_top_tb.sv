`timescale 1ns/1ps

module fhgw_top_tb;

  // PORTS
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
  logic        axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic [1:0]  link_lock;
  logic [1:0]  link_alarm;

  assign link_lock  = {cpri1_lock, cpri0_lock};
  assign link_alarm = {cpri1_alarm, cpri0_alarm};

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
    .axis_tready (axis_tready),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  stream_checker #(.WIDTH(73)) u_axis_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (axis_tvalid),
    .ready   (axis_tready),
    .payload ({axis_tdata, axis_tkeep, axis_tlast})
  );

  apb_checker u_apb_rules (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // CLOCKS
  real period_ns;
  real pclk_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset, so its edges never meet the core clock's.
  initial begin
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    #3.301;
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // RUN SETTINGS
  string  case_name;
  string  case_dir;
  int     tready_percent;
  int     stall_slot;
  int     stall_cycles;
  int     drops_allowed;
  string  lane_drops;
  int     core_reset_slot;
  int     core_reset_packet;
  int     core_reset_apb;
  int     core_reset_hold;
  int     core_reset_on_hfs;
  int     apb_reset_commit;
  real    apb_reset_delay_ns;
  longint timeout_cycles;
  int     drain_cycles;
  int     seed;
  int     flap_link;
  int     flap_commits = 0;
  int     answer_reset;
  int     early_stream;
  bit     ready_unseen = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "top_workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    if (!$value$plusargs("tready_percent=%d", tready_percent))
      tready_percent = 100;
    if (!$value$plusargs("stall_slot=%d", stall_slot))
      stall_slot = -1;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles))
      stall_cycles = 20000;
    if (!$value$plusargs("drops=%d", drops_allowed))
      drops_allowed = 0;
    // one digit a lane, lane 0 first
    if (!$value$plusargs("lane_drops=%s", lane_drops))
      lane_drops = "";
    if (!$value$plusargs("core_reset_slot=%d", core_reset_slot))
      core_reset_slot = -1;
    if (!$value$plusargs("core_reset_packet=%d", core_reset_packet))
      core_reset_packet = 0;
    if (!$value$plusargs("core_reset_apb=%d", core_reset_apb))
      core_reset_apb = 0;
    if (!$value$plusargs("core_reset_hold=%d", core_reset_hold))
      core_reset_hold = 200;
    if (!$value$plusargs("core_reset_on_hfs=%d", core_reset_on_hfs))
      core_reset_on_hfs = 1;
    if (!$value$plusargs("apb_reset_commit=%d", apb_reset_commit))
      apb_reset_commit = -1;
    if (!$value$plusargs("apb_reset_delay_ns=%f", apb_reset_delay_ns))
      apb_reset_delay_ns = 6.0;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = 6000000;
    if (!$value$plusargs("drain_cycles=%d", drain_cycles))
      drain_cycles = 100000;
    if (!$value$plusargs("early_stream=%d", early_stream))
      early_stream = 0;
    if (!$value$plusargs("flap_link=%d", flap_link))
      flap_link = -1;
    if (!$value$plusargs("answer_reset=%d", answer_reset))
      answer_reset = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  // RUN STATE
  int          errors = 0;
  bit          started = 0;
  bit          cpri_go = 0;
  bit          stream_done = 0;
  int          slots_played [2] = '{0, 0};
  realtime     first_slot_time = -1.0;
  int          lock_edges [2] = '{0, 0};
  bit          link_ended [2] = '{0, 0};
  bit          core_reset_active = 1;
  bit          core_reset_release = 0;
  longint      core_reset_start = 0;
  realtime     core_reset_end_time = 0;
  int          core_resets = 0;
  int          apb_resets = 0;
  bit          stall_started = 0;
  longint      stall_end = 0;
  int          packets_compared = 0;
  int          beats_compared = 0;
  int          packets_after_reset = 0;
  int          packets_after_stall = 0;
  int          packets_after_drop = 0;
  int          packets_cut = 0;
  int          delays_positive = 0;   // data packets, by the delay in sectionId
  int          delays_negative = 0;
  int          delays_zero = 0;
  int          symbol_cycles_max = -1;
  int          symbol_cycles_measured = 0;
  int          symbol_cycles_unknown = 0;
  longint      last_beat_cycle = 0;

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit undisturbed();
    return tready_percent >= 100 && stall_slot < 0 && core_reset_slot < 0 && apb_reset_commit < 0
           && drops_allowed == 0 && answer_reset == 0 && apb_resets == 0;
  endfunction

  task automatic finish_run();
    $display("top bench: case %s, %0d packets compared, %0d beats, %0d symbols dropped, %0d packets cut, %0d cycles",
             case_name, packets_compared, beats_compared, total_dropped(), packets_cut, cycle);
    $display("top bench: data packets with a delay above 0 %0d, below 0 %0d, 0 %0d", delays_positive, delays_negative,
             delays_zero);
    if (errors == 0 && packets_compared == 0 && expected_total() > 0)
      fail("no packet was compared");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > timeout_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_run();
    end
    if (errors > 40)
      finish_run();
  end

  // EXPECTED PACKETS
  typedef struct {
    int          first_beat;
    int          beats;
    logic [16:0] key;
  } packet_t;

  packet_t     expected [8][$];
  logic [63:0] expected_data [$];
  logic [7:0]  expected_keep [$];
  int          next_packet [8];
  int          sequence_count [8];
  int          dropped [8];
  bit          gap_allowed [8];

  function automatic int expected_total();
    int sum = 0;
    for (int lane = 0; lane < 8; lane++)
      sum += expected[lane].size();
    return sum;
  endfunction

  function automatic int total_dropped();
    int sum = 0;
    for (int lane = 0; lane < 8; lane++)
      sum += dropped[lane];
    return sum;
  endfunction

  // Symbol key as in the lane descriptor: symbol, slot and frame.
  function automatic logic [16:0] header_key(logic [63:0] beat1);
    logic [15:0] timing;
    logic [4:0]  slot;
    timing = {beat1[23:16], beat1[31:24]};
    slot = 5'(timing[15:12] * 2 + timing[11:6]);
    return {timing[3:0], slot, beat1[15:8]};
  endfunction

  function automatic string key_text(logic [16:0] key);
    return $sformatf("frame %0d slot %0d symbol %0d", key[7:0], key[12:8], key[16:13]);
  endfunction

  task automatic load_expected();
    string       line;
    int          fd;
    int          line_number = 0;
    int          lane = -1;
    bit          ended = 0;
    logic [7:0]  keep;
    logic [63:0] data;
    packet_t     packet;

    fd = $fopen({case_dir, "/axis.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/axis.txt"});
      finish_run();
    end
    while (!ended && $fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      case (line[0])
        "p": begin
          if ($sscanf(line, "p %d", lane) != 1 || lane < 0 || lane > 7) begin
            fail($sformatf("axis.txt line %0d: unparsed", line_number));
            lane = -1;
          end
          else begin
            packet.first_beat = expected_data.size();
            packet.beats = 0;
            packet.key = '0;
            expected[lane].push_back(packet);
          end
        end
        "b": begin
          if ($sscanf(line, "b %h %h", keep, data) != 2 || lane < 0)
            fail($sformatf("axis.txt line %0d: unparsed", line_number));
          else begin
            expected_keep.push_back(keep);
            expected_data.push_back(data);
            expected[lane][expected[lane].size() - 1].beats++;
          end
        end
        "e": ended = 1;
        default: fail($sformatf("axis.txt line %0d: unknown line '%s'", line_number, line));
      endcase
    end
    $fclose(fd);
    if (!ended)
      fail("axis.txt has no end line");

    for (int l = 0; l < 8; l++)
      for (int i = 0; i < expected[l].size(); i++) begin
        if (expected[l][i].beats < 6)
          fail($sformatf("axis.txt: packet %0d of lane %0d has %0d beats", i, l, expected[l][i].beats));
        else
          expected[l][i].key = header_key(expected_data[expected[l][i].first_beat + 1]);
      end
    for (int l = 0; l < 8; l++)
      $display("top bench: lane %0d expects %0d packets", l, expected[l].size());
  endtask

  // APB MASTER
  logic [31:0] shadow [logic [11:0]];
  int          commit_writes = 0;

  // 0: not listed, 1: APB side, 2: core register
  function automatic int register_kind(logic [11:0] address);
    if (address[1:0] != 0)
      return 0;
    if (address == 12'h000)
      return 1;
    if (address >= 12'h004 && address <= 12'h02C)
      return 2;
    if (address >= 12'h100 && address <= 12'h110)
      return 1;
    if (address >= 12'h120 && address <= 12'h13C)
      return 1;
    return 0;
  endfunction

  // Edges are counted from the bench's own reset releases, which fall between pclk edges: a
  // setup phase sampled at the first edge after a release has index 1.
  longint      apb_rise_pcycle = 0;
  longint      core_rise_pcycle = 0;
  int          setup_after_apb_reset;
  int          setup_after_core_reset;

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_reset_active = 0;
    core_reset_end_time = $realtime;
    core_rise_pcycle = pcycle;
  endtask

  task automatic wait_core_reset_edges(int edges);
    while (pcycle - core_rise_pcycle < edges)
      @(negedge pclk);
  endtask

  // A core address read at the first pclk edge after rst_n rises ends at once with pslverr, and
  // so does one whose setup phase meets the fourth edge. One in the first cycle after the fifth
  // edge is taken normally.
  task automatic core_address_after_reset(input logic [11:0] address, input logic [31:0] expected_value,
                                          input string name);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;
    apb_transfer(0, address, '0, 1, rdata, error, waits, aborted);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("%s read at the first pclk edge after the core reset: pslverr %b after %0d wait states",
                     name, error, waits));
    wait_core_reset_edges(3);
    apb_transfer(0, address, '0, 1, rdata, error, waits, aborted);
    if (setup_after_core_reset != 4)
      fail($sformatf("%s read meant for the fourth pclk edge after the core reset met edge %0d", name,
                     setup_after_core_reset));
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("%s read at the fourth pclk edge after the core reset: pslverr %b after %0d wait states",
                     name, error, waits));
    wait_core_reset_edges(5);
    apb_check(0, address, '0, 0, 1, expected_value, 1,
              $sformatf("%s read in the first cycle after the APB side sees the core reset end", name), rdata);
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    apb_rise_pcycle = pcycle;
  endtask

  // The setup phase is driven at once when now is set, so that an access can start in the
  // first cycle after a reset ends.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit now, output logic [31:0] rdata, output logic error,
                              output int waits, output bit aborted);
    aborted = 0;
    waits = 0;
    rdata = 'x;
    error = 1'bx;
    if (!now)
      @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'($urandom);
    setup_after_apb_reset  = int'(pcycle + 1 - apb_rise_pcycle);
    setup_after_core_reset = int'(pcycle + 1 - core_rise_pcycle);
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("apb: no answer at address %h after 200 cycles", address));
        finish_run();
      end
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Checks one access against the interface: its error flag, its read value and its wait
  // states. A core register answers within 16 cycles while the core runs, the others at once.
  // After an APB reset, wait states are allowed up to its third pclk edge.
  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input bit expect_error, input bit check_value, input logic [31:0] expected_value,
                           input bit now, input string what, output logic [31:0] rdata);
    logic error;
    int   waits;
    bit   aborted;
    int   allowed;
    int   edges_before;
    edges_before = flap_link >= 0 ? lock_edges[flap_link] : 0;
    apb_transfer(write, address, wdata, now, rdata, error, waits, aborted);
    if (write && address == 12'h008 && flap_link >= 0 && lock_edges[flap_link] - edges_before >= 4) begin
      flap_commits++;
      note($sformatf("commit answered after %0d wait states while link %0d's lock changed %0d times", waits,
                     flap_link, lock_edges[flap_link] - edges_before));
    end
    if (aborted) begin
      fail($sformatf("%s: aborted by an APB reset", what));
      return;
    end
    if (error !== expect_error)
      fail($sformatf("%s: %s %h gave pslverr %b, expected %b", what, access_name(write), address, error,
                     expect_error));
    if (!write && address == 12'h004 && ready_unseen && !expect_error) begin
      if (rdata[11:4] === 8'hFF)
        ready_unseen = 0;
      else if (check_value)
        rdata[11:4] = expected_value[11:4];
    end
    if (!write && check_value && !expect_error && rdata !== expected_value)
      fail($sformatf("%s: read %h gave %h, expected %h", what, address, rdata, expected_value));
    allowed = 3 - setup_after_apb_reset;
    if (allowed < 0)
      allowed = 0;
    if (register_kind(address) == 2 && !core_reset_active && waits > 16 + allowed)
      fail($sformatf("%s: register %h answered after %0d wait states", what, address, waits));
    if (register_kind(address) != 2 && waits > allowed)
      fail($sformatf("%s: register %h answered after %0d wait states, expected at most %0d", what, address,
                     waits, allowed));
    if (write && !error && register_kind(address) == 1 && address != 12'h000)
      shadow[address] = wdata;
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected_value, input string what);
    logic [31:0] rdata;
    apb_check(0, address, '0, 0, 1, expected_value, 0, what, rdata);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error,
                           input string what);
    logic [31:0] rdata;
    apb_check(1, address, wdata, expect_error, 0, '0, 0, what, rdata);
  endtask

  task automatic apb_read_value(input logic [11:0] address, output logic [31:0] rdata, input string what);
    apb_check(0, address, '0, 0, 0, '0, 0, what, rdata);
  endtask

  // LANE READINESS
  task automatic wait_lanes_ready();
    logic [31:0] status;
    do begin
      apb_read_value(12'h004, status, "lane ready poll");
      if (status[11:4] != 8'hFF && $realtime - core_reset_end_time > 20000 * period_ns + 2000.0) begin
        fail($sformatf("lanes not ready 20,000 cycles after the core reset, STATUS %h", status));
        finish_run();
      end
    end while (status[11:4] != 8'hFF);
  endtask

  task automatic start_stream();
    cpri_go = 1;
    note("CPRI stream starts");
  endtask

  // CPRI PLAYER
  task automatic read_word(input int link, input int fd, inout int gap, output bit valid, output bit hfs,
                           output logic [63:0] data);
    string line;
    int    count;
    valid = 0;
    hfs = 0;
    data = '0;
    if (link_ended[link])
      return;
    if (gap > 0) begin
      gap--;
      return;
    end
    forever begin
      if (!$fgets(line, fd)) begin
        fail($sformatf("cpri%0d.txt ends without an end line", link));
        link_ended[link] = 1;
        return;
      end
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      case (line[0])
        "w": begin
          if ($sscanf(line, "w %h %h", hfs, data) != 2)
            fail($sformatf("cpri%0d.txt: unparsed line '%s'", link, line));
          valid = 1;
          return;
        end
        "g": begin
          if ($sscanf(line, "g %d", count) != 1)
            fail($sformatf("cpri%0d.txt: unparsed line '%s'", link, line));
          if (count > 0) begin
            gap = count - 1;
            return;
          end
        end
        "e": begin
          link_ended[link] = 1;
          return;
        end
        default: begin
          fail($sformatf("cpri%0d.txt: unknown line '%s'", link, line));
          link_ended[link] = 1;
          return;
        end
      endcase
    end
  endtask

  // One slot of lookahead lets the core reset end two cycles before a hyperframe start, so
  // that the hfs word lands on the third clk edge after rst_n rises, the first edge it may be taken.
  initial begin
    int          fd [2];
    int          gap [2];
    bit          valid [2];
    bit          hfs [2];
    logic [63:0] data [2];

    gap = '{0, 0};
    wait (cpri_go);
    for (int link = 0; link < 2; link++) begin
      fd[link] = $fopen($sformatf("%s/cpri%0d.txt", case_dir, link), "r");
      if (fd[link] == 0) begin
        fail($sformatf("cannot open %s/cpri%0d.txt", case_dir, link));
        finish_run();
      end
      read_word(link, fd[link], gap[link], valid[link], hfs[link], data[link]);
    end
    while (!(link_ended[0] && link_ended[1])) begin
      @(negedge clk);
      for (int link = 0; link < 2; link++) begin
        cpri_valid[link] = valid[link];
        cpri_hfs[link]   = valid[link] ? hfs[link] : 1'($urandom);
        cpri_data[link]  = valid[link] ? data[link] : 64'($urandom) << 32 | 64'($urandom);
        read_word(link, fd[link], gap[link], valid[link], hfs[link], data[link]);
      end
      if (slots_played[0] == 0)
        first_slot_time = $realtime;
      slots_played[0]++;
      slots_played[1]++;

      // hfs and data mean nothing without valid
      @(negedge clk);
      cpri_valid = '0;
      cpri_hfs = 2'($urandom);
      if (core_reset_release && valid[0] && hfs[0]) begin
        release_core_reset();
        core_reset_release = 0;
        note("core reset ends two cycles before a hyperframe start on link 0");
      end
      @(negedge clk);
      cpri_hfs = 2'($urandom);
    end
    $fclose(fd[0]);
    $fclose(fd[1]);
    if (core_reset_active) begin
      fail("the stream ended before a hyperframe start could end the core reset");
      release_core_reset();
    end
    stream_done = 1;
    note("CPRI stream ends");
  end

  // LINK MODEL
  // Lock follows the hyperframe rule of the interface, and the symbol ends come from the
  // sample time of the word that carries the last sample of antenna-carrier 3.
  bit          model_lock [2] = '{0, 0};
  bit          model_alarm [2] = '{0, 0};
  int          model_count [2];
  logic [7:0]  model_hfn [2];
  logic [11:0] model_bfn [2];
  longint      model_change [2] = '{0, 0};
  bit          lock_flagged [2] = '{0, 0};
  longint      symbol_end [longint];
  int          slot_now [2] = '{0, 0};
  int          slot_position [2] = '{0, 0};

  function automatic longint end_key(int link, logic [16:0] key);
    return longint'(link) << 17 | longint'(key);
  endfunction

  function automatic void model_word(int link, bit hfs, logic [63:0] data);
    int sample;
    int position;
    int slot;
    int symbol;
    if (!model_lock[link]) begin
      if (hfs) begin
        model_lock[link] = 1;
        model_alarm[link] = 0;
        model_count[link] = 0;
        model_hfn[link] = data[7:0];
        model_bfn[link] = data[19:8];
        model_change[link] = cycle;
      end
    end
    else begin
      model_count[link]++;
      if (model_count[link] == 24576 && hfs) begin
        model_count[link] = 0;
        model_hfn[link] = data[7:0];
        model_bfn[link] = data[19:8];
      end
      else if (model_count[link] == 24576 || hfs) begin
        model_lock[link] = 0;
        model_alarm[link] = 1;
        model_change[link] = cycle;
      end
    end
    if (model_lock[link]) begin
      sample = 8192 * int'(model_hfn[link]) + 32 * (model_count[link] / 96);
      slot_now[link] = sample / 61440;
      slot_position[link] = sample % 61440;
      if (model_count[link] % 96 == 65) begin
        position = (sample + 31) % 61440;
        slot = (sample + 31) / 61440;
        symbol = -1;
        if (position == 4447)
          symbol = 0;
        else if (position >= 4448 && (position - 4448) % 4384 == 4383)
          symbol = 1 + (position - 4448) / 4384;
        if (symbol >= 0)
          symbol_end[end_key(link, {4'(symbol), 5'(slot), model_bfn[link][7:0]})] = cycle;
      end
    end
  endfunction

  // The outputs must follow the model at one fixed latency for each signal, learnt at its first
  // rise, so that even a short wrong drop of lock is seen. Before that a mismatch may last 16 cycles.
  bit          lock_history [2][64];
  bit          alarm_history [2][64];
  int          lock_latency [2] = '{-1, -1};
  int          alarm_latency [2] = '{-1, -1};
  longint      model_lock_rise [2] = '{-1, -1};
  longint      model_alarm_rise [2] = '{-1, -1};
  bit          dut_lock_last [2] = '{0, 0};
  bit          dut_alarm_last [2] = '{0, 0};
  longint      model_reset_cycle = 0;
  bit          reset_last_edge = 1;

  function automatic void check_link_output(int link, bit is_alarm);
    logic   value;
    bit     last;
    bit     now;
    longint rise;
    int     latency;
    bit     expected;
    string  name;
    value = is_alarm ? link_alarm[link] : link_lock[link];
    last = is_alarm ? dut_alarm_last[link] : dut_lock_last[link];
    now = is_alarm ? model_alarm[link] : model_lock[link];
    rise = is_alarm ? model_alarm_rise[link] : model_lock_rise[link];
    latency = is_alarm ? alarm_latency[link] : lock_latency[link];
    name = is_alarm ? "alarm" : "lock";
    if (latency < 0 && value === 1'b1 && !last && rise >= 0) begin
      latency = int'(cycle - rise);
      if (is_alarm)
        alarm_latency[link] = latency;
      else
        lock_latency[link] = latency;
      note($sformatf("link %0d %s follows its hyperframe words after %0d cycles", link, name, latency));
      if (latency < 1 || latency > 16)
        fail($sformatf("link %0d: %s latency of %0d cycles", link, name, latency));
    end
    if (latency >= 1 && latency <= 16) begin
      if (cycle - model_reset_cycle > latency) begin
        expected = is_alarm ? alarm_history[link][(cycle - latency) % 64] : lock_history[link][(cycle - latency) % 64];
        if (value !== expected && !lock_flagged[link]) begin
          fail($sformatf("link %0d: %s %b, expected %b", link, name, value, expected));
          lock_flagged[link] = 1;
        end
        else if (value === expected && !is_alarm)
          lock_flagged[link] = 0;
      end
    end
    else if (value !== now && cycle - model_change[link] > 16 && !lock_flagged[link]) begin
      fail($sformatf("link %0d: %s %b, expected %b", link, name, value, now));
      lock_flagged[link] = 1;
    end
  endfunction

  // TIMED COMMIT REFERENCES
  // A timed commit is placed against one word of a link, which must be the event that the
  // script names: the first word with fewer than 512 samples of the slot left (e), the hfs
  // word that locks the link (l), or the word with the first sample of antenna-carrier 3 in a
  // slot's symbol 0 (s). A word's position is 8192 HFN plus a third of its words into the
  // hyperframe, as three words carry one sample.
  bit          reference_waiting = 0;
  bit          reference_seen = 0;
  int          reference_link = 0;
  int          reference_slot = -1;
  byte         reference_kind = "e";

  function automatic int word_remaining(int link, int count);
    int position;
    position = 8192 * int'(model_hfn[link]) + count / 3;
    return 61440 - position % 61440;
  endfunction

  function automatic void check_reference(int link, bit was_locked);
    int  first_sample;
    bit  good;
    good = 0;
    case (reference_kind)
      "e": good = model_lock[link] && was_locked && model_count[link] > 0
                  && word_remaining(link, model_count[link]) < 512
                  && word_remaining(link, model_count[link] - 1) >= 512;
      "l": good = model_lock[link] && !was_locked;
      "s": begin
        first_sample = 8192 * int'(model_hfn[link]) + 32 * (model_count[link] / 96);
        good = model_lock[link] && model_count[link] % 96 == 51 && first_sample % 61440 == 0;
      end
      default: good = 0;
    endcase
    if (!good)
      fail($sformatf("link %0d word slot %0d is not the event '%c' that a timed commit is placed against",
                     link, reference_slot, reference_kind));
    reference_waiting = 0;
    reference_seen = 1;
  endfunction

  int core_edges = 0;

  always @(posedge clk) begin
    bit was_locked;
    bit was_alarmed;
    if (!rst_n)
      core_edges = 0;
    else if (core_edges < 1000)
      core_edges++;
    for (int link = 0; link < 2; link++) begin
      if (!rst_n || core_edges < 3) begin
        if (model_lock[link] || model_alarm[link])
          model_change[link] = cycle;
        model_lock[link] = 0;
        model_alarm[link] = 0;
        model_reset_cycle = cycle;
      end
      else if (cpri_valid[link]) begin
        was_locked = model_lock[link];
        was_alarmed = model_alarm[link];
        model_word(link, cpri_hfs[link], cpri_data[link]);
        if (!was_locked && model_lock[link])
          model_lock_rise[link] = cycle;
        if (!was_alarmed && model_alarm[link])
          model_alarm_rise[link] = cycle;
        if (was_locked != model_lock[link])
          lock_edges[link]++;
        if (reference_waiting && link == reference_link && slots_played[0] - 1 == reference_slot)
          check_reference(link, was_locked);
      end
      lock_history[link][cycle % 64] = model_lock[link];
      alarm_history[link][cycle % 64] = model_alarm[link];

      if (started && rst_n && !reset_last_edge) begin
        check_link_output(link, 0);
        check_link_output(link, 1);
      end
      dut_lock_last[link] = link_lock[link];
      dut_alarm_last[link] = link_alarm[link];
    end
  end

  // CORE RESET OUTPUTS

  always @(posedge clk) begin
    if (started && reset_last_edge) begin
      if (axis_tvalid !== 1'b0)
        fail("axis_tvalid high in a core reset");
      if (link_lock !== 2'b00 || link_alarm !== 2'b00)
        fail($sformatf("lock %b alarm %b in a core reset", link_lock, link_alarm));
    end
    else if (started) begin
      if ($isunknown({axis_tvalid, link_lock, link_alarm}))
        fail($sformatf("unknown control output: tvalid %b lock %b alarm %b", axis_tvalid, link_lock, link_alarm));
    end
    reset_last_edge <= !rst_n;
  end

  // APB RESET OUTPUTS
  bit apb_reset_last_edge = 1;

  always @(posedge pclk) begin
    if (started && apb_reset_last_edge && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("pready %b pslverr %b in an APB reset", apb_pready, apb_pslverr));
    apb_reset_last_edge <= !presetn;
  end

  // READY PATTERN
  always @(posedge clk) begin
    if (stall_slot >= 0 && !stall_started && slots_played[0] > stall_slot) begin
      stall_started <= 1;
      stall_end <= cycle + 1 + stall_cycles;
      axis_tready <= 1'b0;
      note($sformatf("axis_tready held low for %0d cycles", stall_cycles));
    end
    else if (stall_started && cycle + 1 < stall_end)
      axis_tready <= 1'b0;
    else if (tready_percent < 100)
      axis_tready <= ($urandom_range(99) < tready_percent);
    else
      axis_tready <= 1'b1;
  end

  // PACKET MONITOR
  logic [63:0] packet_data [$];
  logic [7:0]  packet_keep [$];
  bit          packet_open = 0;
  int          packet_lane = -1;
  int          packet_index = -1;
  int          packet_prbs = 0;
  int          packet_length = 0;
  bit          strict_sequence;

  function automatic bit symbol_starts_at(int lane, int index);
    return index == 0 || expected[lane][index - 1].key != expected[lane][index].key;
  endfunction

  // Whole symbols may be missing after an overrun (drops) or after a core reset (gap). The
  // packet found must start its symbol.
  function automatic int find_packet(int lane, logic [16:0] key);
    int index = next_packet[lane];
    int symbols = 0;
    logic [16:0] skip_key;
    if (index < expected[lane].size() && expected[lane][index].key == key)
      return index;
    if (gap_allowed[lane]) begin
      while (index < expected[lane].size() && !(expected[lane][index].key == key && symbol_starts_at(lane, index)))
        index++;
      if (index < expected[lane].size()) begin
        note($sformatf("lane %0d resumes after the reset at %s, %0d packets left out", lane, key_text(key),
                       index - next_packet[lane]));
        return index;
      end
      return -1;
    end
    if (drops_allowed != 0 && index < expected[lane].size() && symbol_starts_at(lane, index)) begin
      while (index < expected[lane].size() && expected[lane][index].key != key) begin
        skip_key = expected[lane][index].key;
        while (index < expected[lane].size() && expected[lane][index].key == skip_key)
          index++;
        symbols++;
      end
      if (index < expected[lane].size()) begin
        dropped[lane] += symbols;
        note($sformatf("lane %0d: %0d symbols left out before %s", lane, symbols, key_text(key)));
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void compare_beat(int number);
    int          position;
    logic [63:0] mask;
    logic [63:0] expected_beat;
    position = expected[packet_lane][packet_index].first_beat + number;
    if (number >= expected[packet_lane][packet_index].beats) begin
      fail($sformatf("lane %0d packet %0d: beat %0d beyond its %0d beats", packet_lane, packet_index, number,
                     expected[packet_lane][packet_index].beats));
      return;
    end
    for (int b = 0; b < 8; b++)
      mask[8 * b +: 8] = {8{expected_keep[position][b]}};
    expected_beat = expected_data[position];
    if (number == 0) begin
      mask[55:48] = strict_sequence ? 8'hFF : 8'h00;
    end
    if (packet_keep[number] !== expected_keep[position] || ((packet_data[number] ^ expected_beat) & mask) != 0
        || $isunknown(packet_data[number] & mask))
      fail($sformatf("lane %0d packet %0d (%s) beat %0d: %h %h, expected %h %h", packet_lane, packet_index,
                     key_text(expected[packet_lane][packet_index].key), number, packet_keep[number],
                     packet_data[number], expected_keep[position], expected_beat));
    beats_compared++;
  endfunction

  // Header fields that the interface fixes, checked apart from the expected bytes.
  function automatic void check_header();
    logic [7:0]  bytes [16];
    int          payload;
    int          start;
    logic signed [9:0] delay;
    for (int b = 0; b < 8; b++) begin
      bytes[b] = packet_data[0][8 * b +: 8];
      bytes[b + 8] = packet_data[1][8 * b +: 8];
    end
    payload = {bytes[2], bytes[3]};
    packet_prbs = (payload - 12) / 28;
    start = {bytes[13][1:0], bytes[14]};
    if (bytes[0] != 8'h10 || bytes[1] != 8'h00 || bytes[7] != 8'h80 || bytes[8] != 8'h10)
      fail($sformatf("lane %0d: header constants %h %h %h %h", packet_lane, bytes[0], bytes[1], bytes[7], bytes[8]));
    if (payload < 40 || (payload - 12) % 28 != 0 || packet_prbs > 273 || start + packet_prbs > 273)
      fail($sformatf("lane %0d: payload size %0d with start PRB %0d", packet_lane, payload, start));
    if (bytes[15] != (packet_prbs > 255 ? 0 : packet_prbs))
      fail($sformatf("lane %0d: numPrbu %0d for %0d PRBs", packet_lane, bytes[15], packet_prbs));
    if (bytes[13][3:2] != 0)
      fail($sformatf("lane %0d: rb or symInc %h", packet_lane, bytes[13]));

    // sectionId is {delay, response, user}, and a response carries no delay
    delay = {bytes[12], bytes[13][7:6]};
    if (bytes[13][5] && (delay != 0 || bytes[13][4]))
      fail($sformatf("lane %0d: response section id %h %h", packet_lane, bytes[12], bytes[13]));
    else if (!bytes[13][5] && delay > 0)
      delays_positive++;
    else if (!bytes[13][5] && delay < 0)
      delays_negative++;
    else if (!bytes[13][5])
      delays_zero++;
    if (bytes[6] != 8'(sequence_count[packet_lane]))
      fail($sformatf("lane %0d: ecpriSeqid %0d, expected %0d", packet_lane, bytes[6], 8'(sequence_count[packet_lane])));
    packet_length = (16 + 28 * packet_prbs + 7) / 8;
  endfunction

  function automatic void close_packet();
    longint key;
    int     link;
    if (packet_data.size() != packet_length)
      fail($sformatf("lane %0d: packet of %0d PRBs ends after %0d beats, expected %0d", packet_lane, packet_prbs,
                     packet_data.size(), packet_length));
    if (axis_tkeep !== (packet_prbs % 2 == 0 ? 8'hFF : 8'h0F))
      fail($sformatf("lane %0d: last tkeep %h for %0d PRBs", packet_lane, axis_tkeep, packet_prbs));
    if (packet_index >= 0) begin
      if (packet_data.size() != expected[packet_lane][packet_index].beats)
        fail($sformatf("lane %0d packet %0d: %0d beats, expected %0d", packet_lane, packet_index,
                       packet_data.size(), expected[packet_lane][packet_index].beats));
      packets_compared++;
      next_packet[packet_lane] = packet_index + 1;
      if (core_resets > 0)
        packets_after_reset++;
      if (stall_started && cycle >= stall_end)
        packets_after_stall++;
      if (dropped[packet_lane] > 0)
        packets_after_drop++;

      // symbol_cycles from the link's last word of the symbol
      link = packet_lane / 4;
      key = end_key(link, expected[packet_lane][packet_index].key);
      if (symbol_end.exists(key)) begin
        symbol_cycles_measured++;
        if (int'(cycle - symbol_end[key]) > symbol_cycles_max)
          symbol_cycles_max = int'(cycle - symbol_end[key]);
      end
      else
        symbol_cycles_unknown++;
    end
    sequence_count[packet_lane]++;
    packet_open = 0;
    packet_data.delete();
    packet_keep.delete();
  endfunction

  function automatic void take_beat();
    int          lane;
    logic [16:0] key;
    last_beat_cycle = cycle;
    packet_data.push_back(axis_tdata);
    packet_keep.push_back(axis_tkeep);
    if (!packet_open) begin
      packet_open = 1;
      packet_index = -1;
      packet_length = 0;
      lane = int'({axis_tdata[39:32], axis_tdata[47:40]});
      if (lane > 7) begin
        fail($sformatf("eAxC ID %0d", lane));
        lane = 0;
      end
      packet_lane = lane;
    end
    if (axis_tkeep !== 8'hFF && !axis_tlast)
      fail($sformatf("lane %0d: tkeep %h before the last beat", packet_lane, axis_tkeep));

    if (packet_data.size() == 2) begin
      check_header();
      key = header_key(packet_data[1]);
      packet_index = find_packet(packet_lane, key);
      if (packet_index < 0)
        fail($sformatf("lane %0d: unexpected packet for %s", packet_lane, key_text(key)));
      else begin
        gap_allowed[packet_lane] = 0;
        compare_beat(0);
        compare_beat(1);
      end
    end
    else if (packet_data.size() > 2 && packet_index >= 0)
      compare_beat(packet_data.size() - 1);
    if (packet_data.size() == packet_length && !axis_tlast)
      fail($sformatf("lane %0d: no axis_tlast on beat %0d, the last of %0d PRBs", packet_lane, packet_length - 1,
                     packet_prbs));

    if (axis_tlast) begin
      if (packet_data.size() < 2)
        fail($sformatf("lane %0d: packet of %0d beats", packet_lane, packet_data.size()));
      close_packet();
    end
  endfunction

  always @(posedge clk) begin
    if (started && rst_n && !reset_last_edge && axis_tvalid === 1'b1 && axis_tready === 1'b1)
      take_beat();
  end

  function automatic bit all_received();
    if (packet_open)
      return 0;
    for (int lane = 0; lane < 8; lane++)
      if (next_packet[lane] < expected[lane].size())
        return 0;
    return 1;
  endfunction

  // CORE RESET
  // A core reset clears the lanes' sequence counts and overrun counters, and every packet in
  // flight is lost, so each lane may resume at any later symbol start.
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1;
    core_reset_start = cycle;
    core_resets++;
    if (packet_open) begin
      packets_cut++;
      note($sformatf("core reset cuts a packet of lane %0d after %0d beats", packet_lane, packet_data.size()));
    end
    packet_open = 0;
    packet_data.delete();
    packet_keep.delete();
    for (int lane = 0; lane < 8; lane++) begin
      sequence_count[lane] = 0;
      dropped[lane] = 0;
      gap_allowed[lane] = 1;
    end
    strict_sequence = 0;
  endtask

  function automatic bit packet_has_room();
    return packet_open && packet_data.size() >= 2 && packet_length - packet_data.size() >= 20;
  endfunction

  task automatic core_reset_test();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;
    int          target;

    note("core reset test starts");
    if (core_reset_packet != 0) begin
      while (!packet_has_room())
        @(negedge pclk);
    end

    if (core_reset_apb != 0) begin
      // the reset lands on the core side before the request can cross
      @(negedge pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b1;
      apb_paddr   = 12'h008;
      apb_pwdata  = 32'd5;
      fork
        assert_core_reset();
      join_none
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 16) begin
          fail("commit waiting in a core reset was not answered within 16 cycles");
          finish_run();
        end
      end
      if (apb_pslverr !== 1'b1)
        fail("commit waiting in a core reset ended without pslverr");
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    else
      assert_core_reset();

    if (core_reset_packet != 0 && packets_cut == 0)
      fail("the core reset did not fall inside a packet");

    // core addresses answer at once with pslverr, shadow registers keep their values
    repeat (6)
      @(negedge pclk);
    apb_transfer(0, 12'h004, '0, 0, rdata, error, waits, aborted);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("STATUS read in a core reset: pslverr %b after %0d wait states", error, waits));
    apb_read(12'h100, shadow.exists(12'h100) ? shadow[12'h100] : '0, "SLOT read in a core reset");

    // The reset ends two cycles before a hyperframe start of link 0, which then locks at once,
    // or else after the hold, and the links lock again at their next hyperframe start.
    while (cycle - core_reset_start < core_reset_hold)
      @(negedge pclk);
    if (core_reset_on_hfs != 0) begin
      core_reset_release = 1;
      @(posedge rst_n);
    end
    else begin
      @(negedge clk);
      release_core_reset();
      note("core reset ends");
    end

    // the waiting commit had no effect
    core_address_after_reset(12'h008, '0, "COMMIT");

    // Commit the shadow table again. A locked link takes it at the next slot, an unlocked one
    // at once and again when it locks.
    if (model_lock[0] || model_lock[1])
      target = (slot_now[0] + (61440 - slot_position[0] >= 2048 ? 1 : 2)) % 20;
    else
      target = slot_now[0];
    apb_write(12'h008, target, 0, "commit after the core reset");
    apb_read_value(12'h008, rdata, "COMMIT read after the core reset");
    if (rdata[4:0] != target)
      fail($sformatf("COMMIT reads %h after a commit of slot %0d", rdata, target));
    note($sformatf("table committed again for slot %0d", target));
  endtask

  // CORE RESET AGAINST AN ANSWER
  // rst_n falls while the core's answer to a core access is on its way to the APB side. A
  // reference access gives the edge at which the access ends, and the same access 113 pclk
  // periods later meets the core clock at the same phase, with rst_n falling a set time before
  // that edge. It must end by the fifth pclk edge after the fall, with pslverr or with the
  // core's own answer.
  task automatic answer_reset_trial(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                    input logic [31:0] expected_value, input real before_ns, input string name);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;
    realtime     setup_edge;
    realtime     end_edge;
    realtime     fall_time;
    int          edges;

    @(negedge pclk);
    setup_edge = $realtime + pclk_ns / 2.0;
    apb_transfer(write, address, wdata, 1, rdata, error, waits, aborted);
    end_edge = setup_edge + (waits + 1) * pclk_ns;
    if (error !== write || (!write && rdata !== expected_value))
      fail($sformatf("%s before the core reset: pslverr %b data %h", name, error, rdata));

    // clear of both clocks' edges
    fall_time = end_edge + 113.0 * pclk_ns - before_ns;
    while (fall_time - period_ns / 2.0 * $floor(fall_time / (period_ns / 2.0)) < 0.1
           || fall_time - period_ns / 2.0 * $floor(fall_time / (period_ns / 2.0)) > period_ns / 2.0 - 0.1)
      fall_time += 0.05;
    while ($realtime + pclk_ns / 2.0 < setup_edge + 113.0 * pclk_ns - 0.01)
      @(negedge pclk);
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        core_reset_active = 1;
        core_reset_start = cycle;
        core_resets++;
      end
    join_none
    apb_transfer(write, address, wdata, 1, rdata, error, waits, aborted);
    end_edge = $realtime - pclk_ns / 2.0;
    edges = int'($ceil((end_edge - fall_time) / pclk_ns));
    note($sformatf("%s with rst_n falling %.1f ns before the reference's end: pslverr %b data %h at pclk edge %0d after the fall",
                   name, before_ns, error, rdata, edges));
    if (rst_n !== 1'b0)
      fail($sformatf("%s ended before rst_n fell", name));
    if (edges > 5)
      fail($sformatf("%s ended at pclk edge %0d after rst_n fell, later than the fifth", name, edges));
    if (write && error !== 1'b1)
      fail($sformatf("%s cut by a core reset: pslverr %b, expected 1", name, error));
    if (!write && error !== 1'b1 && (error !== 1'b0 || rdata !== expected_value))
      fail($sformatf("%s cut by a core reset: pslverr %b data %h, expected pslverr or the core's answer %h", name,
                     error, rdata, expected_value));

    repeat (4)
      @(negedge pclk);
    @(negedge clk);
    release_core_reset();
    wait_core_reset_edges(5);
  endtask

  task automatic answer_reset_test();
    note("core reset against answers in flight");
    answer_reset_trial(1, 12'h008, 32'd27, '0, 33.3, "COMMIT 27");
    answer_reset_trial(1, 12'h008, 32'd27, '0, 23.3, "COMMIT 27");
    wait_lanes_ready();
    answer_reset_trial(0, 12'h004, '0, 32'h0000_0FF0, 33.3, "STATUS");
    wait_lanes_ready();
    answer_reset_trial(0, 12'h004, '0, 32'h0000_0FF0, 23.3, "STATUS");
    wait_lanes_ready();
  endtask

  // APB RESET
  // The reset falls while the core copies the table of a commit. The core finishes the copy,
  // the shadow registers clear, and the bench writes them again from its own record.
  task automatic apb_reset_test(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    logic [31:0] refused;
    logic [31:0] saved [logic [11:0]];

    saved = shadow;
    apb_read_value(12'h00C, refused, "REFUSED before the APB reset");
    note("APB reset during a commit");
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready === 1'b1) begin
      note("the commit was answered in its first access cycle, before the APB reset");
      if (apb_pslverr !== expect_error)
        fail($sformatf("commit before the APB reset: pslverr %b, expected %b", apb_pslverr, expect_error));
    end
    #(apb_reset_delay_ns);
    presetn = 1'b0;
    apb_resets++;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // a write offered during the reset must not land
    @(negedge pclk);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'h100;
    apb_pwdata  = 32'hFFFF_FFFF;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);

    // first cycle after the reset
    release_apb_reset();
    apb_check(0, 12'h100, '0, 0, 1, '0, 1, "SLOT read in the first cycle after the APB reset", rdata);
    foreach (saved[a])
      apb_read(a, '0, "shadow register after the APB reset");
    shadow.delete();

    apb_read_value(12'h008, rdata, "COMMIT read after the APB reset");
    if (!expect_error && rdata[4:0] != wdata[4:0])
      fail($sformatf("COMMIT reads %h after an APB reset during the commit of slot %0d", rdata, wdata[4:0]));

    // the commit was decided once, neither lost nor repeated
    apb_read(12'h00C, refused + (expect_error ? 1 : 0), "REFUSED after the APB reset");

    foreach (saved[a])
      apb_write(a, saved[a], 0, "shadow register written again");
  endtask

  // APB RESET AGAINST A WAITING COMMIT
  // A line 'x TARGET LINK KIND SLOT OFFSET EARLIEST LATEST DELAY' writes COMMIT with its setup edge placed
  // as for a timed commit, and that edge must fall EARLIEST to LATEST cycles after the reference word.
  // presetn falls DELAY clk cycles after the setup edge and is held for four pclk cycles, so the
  // write gets no answer. The shadow registers then read 0, and the packets show which table
  // the core took.
  task automatic reset_commit(input string line, input int line_number);
    int          target;
    int          link;
    byte         kind;
    int          slot;
    int          offset;
    int          earliest;
    int          latest;
    int          delay;
    realtime     reference_time;
    realtime     wanted;
    realtime     setup_edge;
    real         position;
    logic [31:0] rdata;
    logic [31:0] saved [logic [11:0]];

    if ($sscanf(line, "x %d %d %c %d %d %d %d %d", target, link, kind, slot, offset, earliest, latest, delay) != 8) begin
      fail($sformatf("apb.txt line %0d: unparsed", line_number));
      return;
    end
    if (!cpri_go)
      start_stream();
    if (reference_waiting)
      fail($sformatf("link %0d word slot %0d of a timed commit never came", reference_link, reference_slot));
    reference_link = link;
    reference_slot = slot;
    reference_kind = kind;
    reference_seen = 0;
    reference_waiting = 1;
    while (first_slot_time < 0)
      @(negedge pclk);
    reference_time = first_slot_time + 3.0 * period_ns * slot + period_ns / 2.0;
    wanted = reference_time + offset * period_ns;
    if ($realtime + pclk_ns / 2.0 > wanted)
      fail($sformatf("apb.txt line %0d: commit against an APB reset starts late", line_number));
    while ($realtime + pclk_ns / 2.0 < wanted)
      @(negedge pclk);

    setup_edge = $realtime + pclk_ns / 2.0;
    position = (setup_edge - reference_time) / period_ns;
    note($sformatf("commit for slot %0d with its setup edge %.1f cycles after the %c word, presetn falls %0d cycles later",
                   target, position, kind, delay));
    if (position < earliest || position > latest)
      fail($sformatf("apb.txt line %0d: setup edge %.1f cycles after the word, outside %0d to %0d", line_number,
                     position, earliest, latest));
    saved = shadow;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = 12'h008;
    apb_pwdata  = 32'(target);
    commit_writes++;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(setup_edge + delay * period_ns - $realtime);
    presetn = 1'b0;
    apb_resets++;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #(4.0 * pclk_ns);
    @(negedge pclk);
    release_apb_reset();

    apb_check(0, 12'h100, '0, 0, 1, '0, 1, "SLOT read in the first cycle after the APB reset", rdata);
    foreach (saved[a])
      apb_read(a, '0, "shadow register after the APB reset");
    shadow.delete();
  endtask

  // TIMED COMMITS
  // A line 't SERIES TARGET LINK KIND SLOT OFFSET BEFORE AFTER LAG_MIN LAG_MAX LAST' writes COMMIT
  // with its setup phase taken at the first pclk edge at least OFFSET clk cycles after the
  // reference word (word slot SLOT of LINK, event KIND) is taken. The core's rule changes
  // between LAG_MIN and LAG_MAX cycles after that word, and its answer is BEFORE or AFTER that
  // change (w accepted, W refused). The decision falls between the request reaching the core,
  // two clk edges after the setup edge, and one pclk period before the answer, so an outcome is
  // fixed only when that span lies wholly on one side. A series that is refused before its
  // change ends at its first acceptance. Within a series every outcome must agree with one
  // threshold, so the outcomes that are free still show a single cycle of change.
  typedef struct {
    string series;
    real   offset;
    bit    after;
    int    waits;
  } attempt_t;

  attempt_t    attempts [$];
  bit          series_closed [string];
  int          sweep_refused = 0;

  task automatic timed_commit(input string line, input int line_number);
    string       series;
    int          target;
    int          link;
    byte         kind;
    int          slot;
    int          offset;
    byte         earlier;
    byte         later;
    int          lag_min;
    int          lag_max;
    int          last;
    realtime     reference_time;
    realtime     wanted;
    realtime     setup_edge;
    realtime     answer_edge;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;
    bit          outcome_after;
    bit          must_before;
    bit          must_after;
    attempt_t    attempt;
    string       verdict;

    if ($sscanf(line, "t %s %d %d %c %d %d %c %c %d %d %d", series, target, link, kind, slot, offset, earlier,
                later, lag_min, lag_max, last) != 11) begin
      fail($sformatf("apb.txt line %0d: unparsed", line_number));
      return;
    end
    if (series_closed.exists(series))
      return;
    if (!cpri_go)
      start_stream();

    // attempts of a series may share their word, which is checked once
    if (!(reference_link == link && reference_slot == slot && reference_kind == kind)) begin
      if (reference_waiting)
        fail($sformatf("link %0d word slot %0d of a timed commit never came", reference_link, reference_slot));
      reference_link = link;
      reference_slot = slot;
      reference_kind = kind;
      reference_seen = 0;
      reference_waiting = 1;
    end
    while (first_slot_time < 0)
      @(negedge pclk);
    reference_time = first_slot_time + 3.0 * period_ns * slot + period_ns / 2.0;
    wanted = reference_time + offset * period_ns;
    if ($realtime + pclk_ns / 2.0 > wanted)
      note($sformatf("apb.txt line %0d: timed commit starts late, after the access before it", line_number));
    while ($realtime + pclk_ns / 2.0 < wanted)
      @(negedge pclk);
    setup_edge = $realtime + pclk_ns / 2.0;
    apb_transfer(1, 12'h008, 32'(target), 1, rdata, error, waits, aborted);
    answer_edge = $realtime - pclk_ns / 2.0;
    if (aborted || $isunknown(error)) begin
      fail($sformatf("apb.txt line %0d: timed commit without an answer", line_number));
      return;
    end
    if (waits > 16)
      fail($sformatf("apb.txt line %0d: timed commit answered after %0d wait states", line_number, waits));

    outcome_after = (error == (later == "W"));
    if (error != (earlier == "W") && error != (later == "W"))
      fail($sformatf("apb.txt line %0d: timed commit gave pslverr %b", line_number, error));
    must_before = answer_edge - pclk_ns < reference_time + lag_min * period_ns;
    must_after = setup_edge + 2.0 * period_ns >= reference_time + lag_max * period_ns;
    attempt.series = series;
    attempt.offset = (setup_edge - reference_time) / period_ns;
    attempt.after = outcome_after;
    attempt.waits = waits;
    attempts.push_back(attempt);
    verdict = error ? "refused" : "accepted";
    note($sformatf("timed commit %s for slot %0d, setup edge %.1f cycles after the %c word: %s after %0d wait states",
                   series, target, attempt.offset, kind, verdict, waits));
    if (must_before && outcome_after)
      fail($sformatf("apb.txt line %0d: commit decided before the rule changed gave the later outcome", line_number));
    if (must_after && !outcome_after)
      fail($sformatf("apb.txt line %0d: commit decided after the rule changed gave the earlier outcome", line_number));
    if (error)
      sweep_refused++;
    if (earlier == "W" && later == "w" && !error)
      series_closed[series] = 1;
    else if (last != 0 && earlier == "W" && later == "w")
      fail($sformatf("apb.txt line %0d: the series %s was never accepted", line_number, series));
  endtask

  function automatic void check_series();
    real latest_before [string];
    real earliest_after [string];
    foreach (attempts[i]) begin
      if (!attempts[i].after) begin
        if (!latest_before.exists(attempts[i].series) || attempts[i].offset > latest_before[attempts[i].series])
          latest_before[attempts[i].series] = attempts[i].offset;
      end
      else if (!earliest_after.exists(attempts[i].series) || attempts[i].offset < earliest_after[attempts[i].series])
        earliest_after[attempts[i].series] = attempts[i].offset;
    end
    // every series is placed to cross its change, so one that shows a single outcome has moved
    foreach (attempts[i]) begin
      if (!latest_before.exists(attempts[i].series) || !earliest_after.exists(attempts[i].series)) begin
        fail($sformatf("series %s never changed its outcome", attempts[i].series));
        break;
      end
    end
    foreach (latest_before[series]) begin
      if (earliest_after.exists(series)) begin
        note($sformatf("series %s changes between setup edges %.1f and %.1f cycles after its word", series,
                       latest_before[series], earliest_after[series]));
        if (latest_before[series] > earliest_after[series])
          fail($sformatf("series %s: outcomes fit no single threshold", series));
      end
    end
  endfunction

  // SCRIPT PLAYER
  // Core reset and other timed tests run from the wait loops, since the script owns the bus.
  bit core_reset_done = 0;

  task automatic service_tests();
    if (core_reset_slot >= 0 && !core_reset_done && cpri_go && slots_played[0] > core_reset_slot) begin
      core_reset_done = 1;
      core_reset_test();
    end
  endtask

  task automatic wait_slot(int slot);
    while (slots_played[0] <= slot && !stream_done) begin
      @(negedge pclk);
      service_tests();
    end
  endtask

  task automatic play_script();
    string       line;
    int          fd;
    int          line_number = 0;
    int          slot;
    bit          ended = 0;
    logic [11:0] address;
    logic [31:0] data;

    fd = $fopen({case_dir, "/apb.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/apb.txt"});
      finish_run();
    end
    while (!ended && $fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      case (line[0])
        "@": begin
          if ($sscanf(line, "@ %d", slot) != 1)
            fail($sformatf("apb.txt line %0d: unparsed", line_number));
          if (!cpri_go)
            start_stream();
          wait_slot(slot);
        end
        "w", "W": begin
          if ($sscanf(line.substr(1, line.len() - 1), "%h %h", address, data) != 2)
            fail($sformatf("apb.txt line %0d: unparsed", line_number));
          if (address == 12'h008)
            commit_writes++;
          if (address == 12'h008 && commit_writes == apb_reset_commit)
            apb_reset_test(address, data, line[0] == "W");
          else
            apb_write(address, data, line[0] == "W", $sformatf("apb.txt line %0d", line_number));
        end
        "r": begin
          if ($sscanf(line, "r %h %h", address, data) != 2)
            fail($sformatf("apb.txt line %0d: unparsed", line_number));
          if (address == 12'h00C)
            data += 32'(sweep_refused);
          apb_read(address, data, $sformatf("apb.txt line %0d", line_number));
        end
        "t": timed_commit(line, line_number);
        "x": reset_commit(line, line_number);
        "e": ended = 1;
        default: fail($sformatf("apb.txt line %0d: unknown line '%s'", line_number, line));
      endcase
      if (errors > 25)
        finish_run();
    end
    $fclose(fd);
    if (!ended)
      fail("apb.txt has no end line");
    if (apb_reset_commit > 0 && apb_resets == 0)
      fail($sformatf("the script has no commit number %0d for the APB reset", apb_reset_commit));
    if (!cpri_go)
      start_stream();
  endtask

  // MAIN
  task automatic drain_output();
    longint quiet_since;
    while (!stream_done) begin
      @(negedge pclk);
      service_tests();
    end
    if (core_reset_slot >= 0 && !core_reset_done)
      fail("the stream ended before the core reset test");
    quiet_since = cycle;
    while (!all_received()) begin
      @(negedge pclk);
      if (cycle - (last_beat_cycle > quiet_since ? last_beat_cycle : quiet_since) > drain_cycles)
        break;
      if (errors > 25)
        finish_run();
    end
    repeat (300)
      @(negedge pclk);
  endtask

  task automatic final_checks();
    int          symbols;
    logic [31:0] rdata;

    if (packet_open)
      fail($sformatf("lane %0d packet unfinished after %0d beats", packet_lane, packet_data.size()));
    for (int lane = 0; lane < 8; lane++) begin
      if (next_packet[lane] < expected[lane].size()) begin
        if (drops_allowed != 0 && symbol_starts_at(lane, next_packet[lane])) begin
          symbols = 0;
          for (int index = next_packet[lane]; index < expected[lane].size(); index++)
            if (symbol_starts_at(lane, index))
              symbols++;
          dropped[lane] += symbols;
          note($sformatf("lane %0d: the last %0d symbols did not come out", lane, symbols));
        end
        else
          fail($sformatf("lane %0d: %0d of %0d expected packets did not come out", lane,
                         expected[lane].size() - next_packet[lane], expected[lane].size()));
      end
    end

    // every dropped symbol is counted, and nothing else
    for (int lane = 0; lane < 8; lane++)
      apb_read(12'h010 + 12'(4 * lane), dropped[lane], $sformatf("OVERRUN%0d", lane));
    if (drops_allowed != 0) begin
      if (total_dropped() == 0)
        fail("the run meant to drop a symbol, and none was dropped");
      if (lane_drops != "" && lane_drops.len() != 8)
        fail($sformatf("+lane_drops=%s names %0d lanes, expected 8", lane_drops, lane_drops.len()));
      for (int lane = 0; lane < 8 && lane < lane_drops.len(); lane++)
        if (dropped[lane] != lane_drops[lane] - "0")
          fail($sformatf("lane %0d dropped %0d symbols, expected %0d", lane, dropped[lane], lane_drops[lane] - "0"));
      if (stall_slot >= 0 && packets_after_stall == 0)
        fail("no packet came out after the stall");
      if (packets_after_drop == 0)
        fail("no packet was compared after a dropped symbol");
    end
    if (core_reset_slot >= 0 && packets_after_reset == 0)
      fail("no packet came out after the core reset");

    check_series();
    if (ready_unseen) begin
      apb_read_value(12'h004, rdata, "lane ready at the end");
      if (rdata[11:4] != 8'hFF)
        fail($sformatf("the lanes never read ready, STATUS %h", rdata));
    end
    if (reference_waiting)
      fail($sformatf("link %0d word slot %0d of a timed commit never came", reference_link, reference_slot));
    if (flap_link >= 0 && flap_commits == 0)
      fail($sformatf("no commit waited while link %0d's lock flapped", flap_link));

    if (undisturbed() && symbol_cycles_measured > 0)
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    if (symbol_cycles_unknown > 0)
      note($sformatf("%0d packets without a timed symbol end", symbol_cycles_unknown));
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;

    for (int lane = 0; lane < 8; lane++) begin
      next_packet[lane] = 0;
      sequence_count[lane] = 0;
      dropped[lane] = 0;
      gap_allowed[lane] = 0;
    end
    strict_sequence = undisturbed();
    $display("top bench: case %s, tready %0d%%, seed %0d", case_name, tready_percent, seed);
    load_expected();

    // APB reset ends, with an access in its first cycle
    repeat (6)
      @(negedge pclk);
    started = 1;
    release_apb_reset();
    apb_check(0, 12'h000, '0, 0, 1, 32'h4648_4757, 1, "ID in the first cycle after the APB reset", rdata);
    apb_write(12'h030, 32'hFFFF_FFFF, 1, "write to an unlisted address");
    apb_check(0, 12'h030, '0, 1, 0, '0, 0, "read of an unlisted address", rdata);
    apb_check(0, 12'hFFC, '0, 1, 0, '0, 0, "read of an unlisted address", rdata);
    apb_check(0, 12'h114, '0, 1, 0, '0, 0, "read of an unlisted address", rdata);
    apb_read(12'h100, '0, "SLOT after reset");
    apb_transfer(0, 12'h004, '0, 0, rdata, error, waits, aborted);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("STATUS read in a core reset: pslverr %b after %0d wait states", error, waits));

    // core reset ends, then an access before and one just after the APB side sees it
    @(negedge clk);
    release_core_reset();
    core_address_after_reset(12'h004, '0, "STATUS");
    apb_read(12'h008, '0, "COMMIT after reset");
    apb_read(12'h00C, '0, "REFUSED after reset");
    apb_read(12'h010, '0, "OVERRUN0 after reset");

    // The script may read STATUS before its first wait, so the lanes are ready before it
    // starts. A case whose first symbol comes long after its lock can start both at once, to
    // overlap the lanes' twiddle setup, and STATUS reads then leave out the lane ready bits
    // until all eight have been seen set.
    if (early_stream != 0) begin
      ready_unseen = 1;
      start_stream();
    end
    else
      wait_lanes_ready();
    if (answer_reset != 0)
      answer_reset_test();
    play_script();
    drain_output();
    final_checks();
    finish_run();
  end

endmodule
