`timescale 1ns/1ps

module fhgw_lane_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [29:0] in_iq = '0;
  logic        in_sym_start = 1'b0;
  logic [3:0]  in_symbol = '0;
  logic [4:0]  in_slot = '0;
  logic [7:0]  in_frame = '0;
  logic        in_long_cp = 1'b0;
  logic        in_lock = 1'b1;
  logic        cfg_valid = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic [47:0] out_desc;
  logic        status_ready;
  logic        status_overrun;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fhgw_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_iq          (in_iq),
    .in_sym_start   (in_sym_start),
    .in_symbol      (in_symbol),
    .in_slot        (in_slot),
    .in_frame       (in_frame),
    .in_long_cp     (in_long_cp),
    .in_lock        (in_lock),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_desc       (out_desc),
    .status_ready   (status_ready),
    .status_overrun (status_overrun),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  stream_checker #(.WIDTH(114)) u_out_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (out_valid),
    .ready   (out_ready),
    .payload ({out_data, out_first, out_last, out_desc})
  );

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RUN SETTINGS
  string case_name;
  string case_dir;
  int    pace;
  int    burst;
  int    ready_percent;
  longint ready_low_at;
  int    ready_low_cycles;
  int    drops_allowed;
  longint timeout_cycles;
  int    drain_cycles;
  int    seed;
  int    replay;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "lane_dmrs_basic";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    if (!$value$plusargs("pace=%d", pace))
      pace = 9;
    if (!$value$plusargs("burst=%d", burst))
      burst = 1;
    if (!$value$plusargs("ready_percent=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("ready_low_at=%d", ready_low_at))
      ready_low_at = -1;
    if (!$value$plusargs("ready_low_cycles=%d", ready_low_cycles))
      ready_low_cycles = 0;
    if (!$value$plusargs("drops=%d", drops_allowed))
      drops_allowed = 0;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = 4000000;
    if (!$value$plusargs("drain_cycles=%d", drain_cycles))
      drain_cycles = 120000;
    if (!$value$plusargs("replay=%d", replay))
      replay = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  // RUN STATE
  int          errors = 0;
  bit          reset_seen = 0;
  bit          reset_last_edge = 1;
  longint      reset_end_cycle = 0;
  bit          ready_seen = 0;
  bit          ready_late_flagged = 0;
  int          next_section = 0;
  int          beat_in_section = -1;
  int          sections_compared = 0;
  int          beats_compared = 0;
  int          skipped_symbols = 0;
  int          overrun_pulses = 0;
  int          sections_cut = 0;
  int          delays_positive = 0;   // data sections compared, by applied delay
  int          delays_negative = 0;
  int          delays_zero = 0;
  bit          replay_cut = 0;
  longint      last_beat_cycle = 0;
  int          dmrs_cycles_max = -1;
  int          dmrs_measured = 0;
  bit          dmrs_timed [logic [16:0]];

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("lane bench: case %s, %0d sections compared, %0d beats, %0d symbols left out, %0d overrun pulses, %0d cycles",
             case_name, sections_compared, beats_compared, skipped_symbols, overrun_pulses, cycle);
    $display("lane bench: data sections with applied delay above 0 %0d, below 0 %0d, 0 %0d", delays_positive,
             delays_negative, delays_zero);
    if (errors == 0 && sections_compared == 0)
      fail("no section was compared");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk)
    if (errors > 40)
      finish_run();

  // EXPECTED SECTIONS
  typedef struct {
    logic [47:0] desc;
    int          first_beat;
    int          beats;
  } section_t;

  section_t    expected[$];
  logic [63:0] expected_beats[$];
  int          expected_overruns = -1;

  function automatic logic [16:0] symbol_key(logic [47:0] desc);
    return desc[16:0];
  endfunction

  task automatic load_expected();
    string       line;
    int          fd;
    int          line_number = 0;
    int          count;
    bit          ended = 0;
    logic [47:0] desc;
    logic [63:0] beat;
    section_t    section;

    fd = $fopen({case_dir, "/lane_out.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/lane_out.txt"});
      finish_run();
    end
    while (!ended && $fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      case (line[0])
        "d": begin
          if ($sscanf(line, "d %h", desc) != 1)
            fail($sformatf("lane_out.txt line %0d: unparsed", line_number));
          section.desc = desc;
          section.first_beat = expected_beats.size();
          section.beats = 0;
          expected.push_back(section);
        end
        "b": begin
          if ($sscanf(line, "b %h", beat) != 1 || expected.size() == 0)
            fail($sformatf("lane_out.txt line %0d: unparsed", line_number));
          else begin
            expected_beats.push_back(beat);
            expected[expected.size() - 1].beats++;
          end
        end
        "o": begin
          if ($sscanf(line, "o %d", count) != 1)
            fail($sformatf("lane_out.txt line %0d: unparsed", line_number));
          expected_overruns = count;
        end
        "e": ended = 1;
        default: fail($sformatf("lane_out.txt line %0d: unknown line '%s'", line_number, line));
      endcase
    end
    $fclose(fd);
    if (!ended)
      fail("lane_out.txt has no end line");

    // a section of N PRBs is 6N beats
    foreach (expected[i])
      if (expected[i].beats != 6 * int'(expected[i].desc[37:29]) || expected[i].desc[37:29] == 0)
        fail($sformatf("lane_out.txt section %0d: %0d beats for %0d PRBs", i, expected[i].beats,
                       expected[i].desc[37:29]));

    // only rotated data carries a delay
    foreach (expected[i])
      if ((expected[i].desc[18] || !expected[i].desc[19]) && expected[i].desc[47:38] != 0)
        fail($sformatf("lane_out.txt section %0d: delay %0d without rotation", i,
                       $signed(expected[i].desc[47:38])));
    $display("lane bench: %0d expected sections, %0d beats", expected.size(), expected_beats.size());
  endtask

  // STIMULUS PLAYER
  bit          lock_pending = 0;
  logic        lock_next;
  bit          start_pending = 0;
  logic [3:0]  start_symbol;
  logic [4:0]  start_slot;
  logic [7:0]  start_frame;
  logic        start_long_cp;
  longint      stimulus_end_cycle;
  int          burst_fill = 0;

  task automatic next_cycle();
    @(negedge clk);
    rst_n        = 1'b1;
    in_valid     = 1'b0;
    in_sym_start = 1'b0;
    cfg_valid    = 1'b0;
    if (lock_pending) begin
      in_lock = lock_next;
      lock_pending = 0;
    end
    if (cycle > timeout_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_run();
    end
  endtask

  // Inputs toggle at random while the lane is in reset, because no port may take a transfer
  // then and the expected output assumes that none was taken.
  task automatic reset_cycle();
    next_cycle();
    rst_n        = 1'b0;
    in_valid     = 1'($urandom_range(1));
    in_sym_start = 1'($urandom_range(1));
    in_iq        = 30'($urandom);
    in_symbol    = 4'($urandom_range(13));
    in_slot      = 5'($urandom_range(19));
    in_frame     = 8'($urandom);
    in_long_cp   = 1'($urandom_range(1));
    cfg_valid    = 1'($urandom_range(1));
    cfg_addr     = 3'($urandom_range(6));
    cfg_data     = $urandom;
  endtask

  task automatic wait_ready();
    longint start = cycle;
    do begin
      next_cycle();
      if (cycle - start > 40000) begin
        fail("status_ready did not rise");
        finish_run();
      end
    end while (status_ready !== 1'b1);
  endtask

  task automatic play_stimulus();
    string       line;
    int          fd;
    int          line_number = 0;
    int          count;
    bit          ended = 0;
    logic [3:0]  address;
    logic [31:0] data;
    logic [29:0] sample;
    logic [3:0]  symbol;
    logic [7:0]  slot;
    logic [7:0]  frame;
    logic        long_cp;
    int          idle_owed = 0;

    fd = $fopen({case_dir, "/lane_in.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/lane_in.txt"});
      finish_run();
    end
    while (!ended && $fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;

      // The idle cycles after a sample come before the next line, which an "i" line alone may share.
      if (line[0] != "i") begin
        repeat (idle_owed)
          next_cycle();
        idle_owed = 0;
      end

      case (line[0])
        "c": begin
          if ($sscanf(line, "c %h %h", address, data) != 2 || address > 6)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          next_cycle();
          cfg_valid = 1'b1;
          cfg_addr  = address[2:0];
          cfg_data  = data;
        end
        "k": begin
          if ($sscanf(line, "k %d", count) != 1)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          lock_next = (count != 0);
          lock_pending = 1;
        end
        "s": begin
          if ($sscanf(line, "s %h %h %h %h", symbol, slot, frame, long_cp) != 4)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          start_pending = 1;
          start_symbol = symbol;
          start_slot = slot[4:0];
          start_frame = frame;
          start_long_cp = long_cp;
        end
        "x": begin
          if ($sscanf(line, "x %h", sample) != 1)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          next_cycle();
          in_valid = 1'b1;
          in_iq    = sample;
          if (start_pending) begin
            in_sym_start = 1'b1;
            in_symbol    = start_symbol;
            in_slot      = start_slot;
            in_frame     = start_frame;
            in_long_cp   = start_long_cp;
            start_pending = 0;
          end

          // bursts of samples on consecutive cycles, pace cycles per sample on average
          burst_fill++;
          if (burst_fill == burst) begin
            burst_fill = 0;
            idle_owed = burst * (pace - 1);
          end
        end
        "i": begin
          if ($sscanf(line, "i %h %h", address, data) != 2 || address > 6)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          if (idle_owed == 0)
            fail($sformatf("lane_in.txt line %0d: no idle cycle after the sample", line_number));
          next_cycle();
          idle_owed--;
          cfg_valid = 1'b1;
          cfg_addr  = address[2:0];
          cfg_data  = data;
        end
        "g": begin
          if ($sscanf(line, "g %d", count) != 1)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          repeat (count)
            next_cycle();
        end
        "r": begin
          if ($sscanf(line, "r %d", count) != 1)
            fail($sformatf("lane_in.txt line %0d: unparsed", line_number));
          repeat (count)
            reset_cycle();
        end
        "w": wait_ready();
        "e": ended = 1;
        default: fail($sformatf("lane_in.txt line %0d: unknown line '%s'", line_number, line));
      endcase
      if (errors > 25)
        finish_run();
    end
    $fclose(fd);
    repeat (idle_owed)
      next_cycle();
    if (!ended)
      fail("lane_in.txt has no end line");
  endtask

  // READY PATTERN
  // The low window is counted from the first symbol start, so it stays on the same symbols
  // whatever the twiddle table takes after reset.
  longint first_start_cycle = -1;

  always @(posedge clk) begin
    if (ready_low_at >= 0 && first_start_cycle >= 0 && cycle + 1 >= first_start_cycle + ready_low_at
        && cycle + 1 < first_start_cycle + ready_low_at + ready_low_cycles)
      out_ready <= 1'b0;
    else if (ready_percent < 100)
      out_ready <= ($urandom_range(99) < ready_percent);
    else
      out_ready <= 1'b1;
  end

  function automatic bit ready_always_high();
    return ready_percent >= 100 && ready_low_cycles == 0;
  endfunction

  // INPUT MONITOR
  logic [16:0] receiving_key;
  int          receiving_count = 0;
  int          receiving_length = 0;
  longint      last_sample_cycle [logic [16:0]];

  always @(posedge clk) begin
    if (rst_n && in_valid === 1'b1) begin
      if (in_sym_start) begin
        if (first_start_cycle < 0)
          first_start_cycle <= cycle;
        receiving_key <= {in_symbol, in_slot, in_frame};
        receiving_count <= 1;
        receiving_length <= (in_long_cp ? 352 : 288) + 4096;
      end
      else if (receiving_count > 0) begin
        if (receiving_count + 1 == receiving_length) begin
          last_sample_cycle[receiving_key] = cycle;
          receiving_count <= 0;
        end
        else
          receiving_count <= receiving_count + 1;
      end
    end
  end

  // OUTPUT MONITOR

  function automatic bit symbol_starts_at(int index);
    return index == 0 || symbol_key(expected[index - 1].desc) != symbol_key(expected[index].desc);
  endfunction

  // A dropped symbol is left out whole, so skipping may only start at a symbol's first section.
  function automatic void skip_dropped_symbols(logic [47:0] desc);
    int          index = next_section;
    int          symbols = 0;
    logic [16:0] key;
    while (index < expected.size() && symbol_key(expected[index].desc) != symbol_key(desc)
           && symbol_starts_at(index)) begin
      key = symbol_key(expected[index].desc);
      while (index < expected.size() && symbol_key(expected[index].desc) == key)
        index++;
      symbols++;
    end
    if (index < expected.size() && symbol_key(expected[index].desc) == symbol_key(desc)
        && symbol_starts_at(index)) begin
      next_section = index;
      skipped_symbols += symbols;
      if (symbols > 0)
        $display("NOTE cycle %0d: %0d symbols left out before frame %0d slot %0d symbol %0d", cycle,
                 symbols, desc[7:0], desc[12:8], desc[16:13]);
    end
  endfunction

  function automatic void count_delay(logic signed [9:0] delay);
    if (delay > 0)
      delays_positive++;
    else if (delay < 0)
      delays_negative++;
    else
      delays_zero++;
  endfunction

  function automatic void take_beat();
    section_t    section;
    logic [63:0] expected_data;

    last_beat_cycle = cycle;
    if (out_first) begin
      if (beat_in_section >= 0)
        fail($sformatf("out_first inside section %0d after %0d beats", next_section, beat_in_section));
      if (drops_allowed != 0 && next_section < expected.size()
          && symbol_key(expected[next_section].desc) != symbol_key(out_desc))
        skip_dropped_symbols(out_desc);
      if (next_section >= expected.size()) begin
        fail($sformatf("unexpected section, out_desc %h", out_desc));
        beat_in_section = -1;
        return;
      end
      section = expected[next_section];
      if (out_desc !== section.desc)
        fail($sformatf("section %0d: out_desc %h, expected %h", next_section, out_desc, section.desc));
      else if (!out_desc[18])
        count_delay(out_desc[47:38]);
      beat_in_section = 0;
    end
    else if (beat_in_section < 0) begin
      fail($sformatf("beat without out_first outside a section, out_data %h", out_data));
      return;
    end
    section = expected[next_section];
    expected_data = expected_beats[section.first_beat + beat_in_section];
    if (out_data !== expected_data)
      fail($sformatf("section %0d beat %0d: out_data %h, expected %h", next_section, beat_in_section,
                     out_data, expected_data));
    if (out_last !== (beat_in_section == section.beats - 1))
      fail($sformatf("section %0d beat %0d of %0d: out_last %b", next_section, beat_in_section,
                     section.beats, out_last));
    beats_compared++;
    beat_in_section++;
    if (beat_in_section >= section.beats || out_last) begin
      sections_compared++;
      next_section++;
      beat_in_section = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1;
    if (reset_seen && !rst_n && reset_last_edge == 0 && beat_in_section >= 0) begin
      if (replay_cut && next_section == expected.size() - 1) begin
        $display("NOTE cycle %0d: reset cuts the last section after %0d beats, the case plays again", cycle,
                 beat_in_section);
        sections_cut++;
        next_section = 0;
        beat_in_section = -1;
      end
      else
        fail($sformatf("reset cut section %0d after %0d beats", next_section, beat_in_section));
    end
    if (reset_seen && rst_n && reset_last_edge)
      reset_end_cycle <= cycle;

    if (reset_seen && reset_last_edge) begin
      if (out_valid !== 1'b0)
        fail("out_valid high while the lane is in reset");
      if (status_overrun !== 1'b0)
        fail("status_overrun high while the lane is in reset");
      if (status_ready !== 1'b0)
        fail("status_ready high while the lane is in reset");
      ready_seen <= 0;
      ready_late_flagged <= 0;
    end
    else if (reset_seen) begin
      if ($isunknown({out_valid, status_ready, status_overrun}))
        fail($sformatf("unknown control output: out_valid %b status_ready %b status_overrun %b",
                       out_valid, status_ready, status_overrun));

      // twiddle table within 20,000 cycles of the end of reset
      if (status_ready === 1'b1)
        ready_seen <= 1;
      else if (ready_seen)
        fail("status_ready fell outside reset");
      else if (!ready_late_flagged && cycle - reset_end_cycle > 20000) begin
        fail("status_ready not raised within 20,000 cycles of the end of reset");
        ready_late_flagged <= 1;
      end

      if (status_overrun === 1'b1)
        overrun_pulses++;

      // dmrs response latency from the symbol's last sample
      if (out_valid === 1'b1 && out_first === 1'b1 && out_desc[18] === 1'b1
          && !dmrs_timed.exists(symbol_key(out_desc))) begin
        dmrs_timed[symbol_key(out_desc)] = 1;
        if (last_sample_cycle.exists(symbol_key(out_desc))) begin
          dmrs_measured++;
          if (int'(cycle - last_sample_cycle[symbol_key(out_desc)]) > dmrs_cycles_max)
            dmrs_cycles_max = int'(cycle - last_sample_cycle[symbol_key(out_desc)]);
        end
      end

      if (rst_n && out_valid === 1'b1 && out_ready === 1'b1)
        take_beat();
    end
    reset_last_edge <= !rst_n;
  end

  // MAIN
  // The lane leaves a reset as it left the first one, so after a reset in the middle of the
  // last section the case is played again and must give all of its sections once more.
  task automatic replay_after_reset();
    longint start = cycle;
    while (!(next_section == expected.size() - 1 && beat_in_section >= 20)) begin
      next_cycle();
      if (cycle - start > drain_cycles) begin
        fail("the last section did not start before the replay");
        finish_run();
      end
    end
    replay_cut = 1;
    repeat (16)
      reset_cycle();
    if (sections_cut != 1)
      fail("the reset before the replay did not cut the last section");
    play_stimulus();
  endtask

  task automatic drain_output();
    stimulus_end_cycle = cycle;
    while (next_section < expected.size() || beat_in_section >= 0) begin
      next_cycle();
      if (cycle - (last_beat_cycle > stimulus_end_cycle ? last_beat_cycle : stimulus_end_cycle) > drain_cycles)
        break;
      if (errors > 25)
        finish_run();
    end
    repeat (2000)
      next_cycle();
  endtask

  task automatic final_checks();
    int trailing = 0;
    logic [16:0] key;

    if (beat_in_section >= 0)
      fail($sformatf("section %0d unfinished after %0d beats", next_section, beat_in_section));
    else if (next_section < expected.size()) begin
      if (drops_allowed != 0 && symbol_starts_at(next_section)) begin
        for (int index = next_section; index < expected.size(); index++)
          if (symbol_starts_at(index))
            trailing++;
        skipped_symbols += trailing;
        $display("NOTE: the last %0d expected symbols did not come out", trailing);
      end
      else
        fail($sformatf("%0d of %0d expected sections did not come out", expected.size() - next_section,
                       expected.size()));
    end

    if (expected_overruns >= 0 && overrun_pulses != expected_overruns)
      fail($sformatf("%0d overrun pulses, expected %0d", overrun_pulses, expected_overruns));
    if (expected_overruns < 0 && drops_allowed == 0 && overrun_pulses != 0)
      fail($sformatf("%0d overrun pulses, expected none", overrun_pulses));
    if (drops_allowed != 0) begin
      if (overrun_pulses != skipped_symbols)
        fail($sformatf("%0d overrun pulses for %0d symbols left out", overrun_pulses, skipped_symbols));
      if (skipped_symbols == 0)
        fail("the run meant to drop a symbol, and none was dropped");
    end

    if (ready_always_high() && dmrs_measured > 0)
      $display("FIGURE dmrs_cycles %0d", dmrs_cycles_max);
  endtask

  initial begin
    #0;
    $display("lane bench: case %s, pace %0d, bursts of %0d, ready %0d%%, seed %0d", case_name, pace, burst,
             ready_percent, seed);
    load_expected();
    repeat (40)
      reset_cycle();
    play_stimulus();
    if (replay != 0)
      replay_after_reset();
    drain_output();
    final_checks();
    finish_run();
  end

endmodule
