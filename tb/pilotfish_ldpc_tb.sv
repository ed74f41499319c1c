`timescale 1ns/1ps
module pilotfish_ldpc_tb;
  import pilotfish_tb_pkg::*;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int MAX_ENTRIES = 4096;
  localparam int LOG_DEPTH = 1 << 16;
  localparam int ERROR_LIMIT = 40;
  localparam int RESET_LATENCY = 3;     // edges of a reset before outputs must be quiet

  // CLOCKS
  // axi_clk toggles in the same step as the rising edge of clk, so it is exactly
  // clk / 2 with rising edges aligned and no delta between the two.
  real period_ns = 0.678;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PORTS
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic [63:0] llr_data = '0;
  logic        llr_burst_start = 1'b0;
  logic        llr_burst_end = 1'b0;
  logic [2:0]  llr_profile = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_status_valid;
  logic        out_status_ready = 1'b0;
  logic [31:0] out_status;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pilotfish_ldpc dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_burst_start  (llr_burst_start),
    .llr_burst_end    (llr_burst_end),
    .llr_profile      (llr_profile),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_status_valid (out_status_valid),
    .out_status_ready (out_status_ready),
    .out_status       (out_status),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REPORTING
  string test_name = "workload";
  string cases_dir = "tests/cases/bench";
  int errors = 0;
  longint unsigned watchdog_cycles = 200000;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[cycle %0d] ERROR %s", cycle, text);
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("BENCH FAIL %s", test_name);
      $fatal(1, "BENCH FAIL %s", test_name);
    end
    forever @(posedge clk);
  endtask

  initial begin : watchdog
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    report_pending();
    end_run();
  end

  // RUN STATE
  logic [63:0] expect_mem [EXPECT_DEPTH];
  int entry_base [MAX_ENTRIES];
  int entry_count = 0;
  int no_delimiter_expected = 0;
  logic [79:0] stim [STIM_DEPTH];
  int stim_index = 0;
  int idle_left = 0;
  bit gap_taken = 1'b0;
  bit stim_running = 1'b0;
  bit stim_done = 1'b0;
  int marker_seen = 0;
  int wait_released = 0;
  int command_request = -1;
  int command_done = -1;
  longint unsigned stim_start_cycle = 0;
  int next_entry = 0;
  int checked_codewords = 0;
  longint unsigned checked_bits = 0;
  int checked_status = 0;
  int tally_decoded = 0;                 // counters since the last core reset
  int tally_failed = 0;
  int tally_pressure = 0;
  int tally_dropped = 0;
  int tally_truncated = 0;
  longint unsigned tally_llrs = 0;
  int run_dropped = 0;                   // over the whole run
  int run_pressure = 0;
  int run_truncated = 0;

  // EXPECTATIONS
  task automatic load_cases();
    string path;
    int index;
    logic [63:0] word;
    path = {cases_dir, "/", test_name, ".exp"};
    $readmemh(path, expect_mem);
    path = {cases_dir, "/", test_name, ".stim"};
    $readmemh(path, stim);

    word = expect_mem[0];
    if (word[63:56] !== EXPECT_HEADER) begin
      fail($sformatf("%s/%s.exp has no header", cases_dir, test_name));
      end_run();
    end
    no_delimiter_expected = int'(word[47:32]);
    index = 1;
    while (expect_mem[index][63:56] === EXPECT_ENTRY && entry_count < MAX_ENTRIES) begin
      logic [63:0] info = expect_mem[index + 1];
      entry_base[entry_count] = index;
      entry_count++;
      index += 2 + int'(info[63:48]) + int'(info[47:32]);
    end
    if (expect_mem[index][63:56] !== EXPECT_END || entry_count != int'(word[31:0])) begin
      fail($sformatf("%s.exp: %0d entries parsed, header says %0d", test_name, entry_count, word[31:0]));
      end_run();
    end
  endtask

  function automatic logic [31:0] entry_status(input int entry);
    return expect_mem[entry_base[entry]][31:0];
  endfunction

  function automatic logic [7:0] entry_flags(input int entry);
    return expect_mem[entry_base[entry]][55:48];
  endfunction

  function automatic int entry_segment(input int entry);
    return int'(expect_mem[entry_base[entry]][47:40]);
  endfunction

  // LLR SOURCE

  task automatic llr_idle();
    llr_valid = 1'b0;
    llr_data = {$urandom, $urandom};
    llr_burst_start = 1'($urandom);
    llr_burst_end = 1'($urandom);
    llr_profile = 3'($urandom);
  endtask

  task automatic source_step();
    logic [79:0] line;
    if (idle_left > 0) begin
      idle_left--;
      llr_idle();
      return;
    end
    forever begin
      line = stim[stim_index];
      case (line[79:76])
        STIM_BEAT: begin
          if (!gap_taken && line[67:64] != 0) begin
            gap_taken = 1'b1;
            idle_left = int'(line[67:64]) - 1;
            llr_idle();
            return;
          end
          gap_taken = 1'b0;
          llr_valid = 1'b1;
          llr_burst_start = line[75];
          llr_burst_end = line[74];
          llr_profile = line[70:68];
          llr_data = line[63:0];
          stim_index++;
          return;
        end
        STIM_IDLE: begin
          stim_index++;
          if (line[63:0] != 0) begin
            idle_left = int'(line[31:0]) - 1;
            llr_idle();
            return;
          end
        end
        STIM_MARK: begin
          marker_seen = int'(line[15:0]);
          stim_index++;
        end
        STIM_WAIT: begin
          marker_seen = int'(line[15:0]);
          if (wait_released < int'(line[15:0])) begin
            llr_idle();
            return;
          end
          stim_index++;
        end
        STIM_WRITE, STIM_READ, STIM_DRAIN: begin
          if (command_done != stim_index) begin
            command_request = stim_index;
            llr_idle();
            return;
          end
          stim_index++;
        end
        STIM_END: begin
          stim_done = 1'b1;
          llr_idle();
          return;
        end
        default: begin
          fail($sformatf("stimulus line %0d has kind %h", stim_index, line[79:76]));
          stim_done = 1'b1;
          llr_idle();
          return;
        end
      endcase
    end
  endtask

  initial begin : llr_source
    wait (stim_running);
    forever begin
      @(negedge clk);
      if (stim_done)
        llr_idle();
      else
        source_step();
    end
  end

  task automatic start_stimulus();
    stim_start_cycle = cycle;
    stim_running = 1'b1;
  endtask

  // release a WAIT in the active region of a rising edge, so the next line is
  // driven on the falling edge after it and sampled on the following edge
  task automatic release_wait(input int id);
    wait_released = id;
  endtask

  // COMMANDS FROM THE STIMULUS
  initial begin : commands
    forever begin
      logic [79:0] line;
      logic [31:0] value;
      wait (command_request != command_done);
      line = stim[command_request];
      case (line[79:76])
        STIM_WRITE:
          axi_write(line[43:32], line[31:0], line[47:44]);
        STIM_READ: begin
          axi_read(line[75:64], value);
          if ((value & line[63:32]) != line[31:0])
            fail($sformatf("register %03h read %08h, expected %08h under mask %08h",
                           line[75:64], value, line[31:0], line[63:32]));
        end
        default: begin
          while (next_entry < int'(line[31:0]) && !stim_done)
            @(posedge clk);
          repeat (8) @(posedge clk);
        end
      endcase
      command_done = command_request;
    end
  end

  // FRAMER
  bit data_hold = 1'b0;
  bit status_hold = 1'b0;
  int ready_percent = 100;

  initial begin : framer
    forever begin
      @(negedge clk);
      out_ready = !data_hold && ($urandom_range(99) < ready_percent);
      out_status_ready = !status_hold && ($urandom_range(99) < ready_percent);
    end
  end

  // OUTPUT MONITOR
  bit monitor_on = 1'b0;
  logic [63:0] data_log [LOG_DEPTH];
  int data_log_count = 0;
  int record_first = 0;
  int record_beats = 0;
  logic [31:0] record_crc = 32'hFFFF_FFFF;
  int data_first[$];
  int data_beats_queue[$];
  logic [31:0] data_crc_queue[$];
  logic [31:0] status_queue[$];
  int status_handshakes = 0;
  int data_records = 0;
  int core_reset_edges = 0;
  bit data_waiting = 1'b0;
  bit status_waiting = 1'b0;
  logic [64:0] data_held;
  logic [31:0] status_held;
  longint unsigned last_output_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (!rst_n && core_reset_edges > RESET_LATENCY && (out_valid !== 1'b0 || out_status_valid !== 1'b0))
      fail($sformatf("out_valid %b, out_status_valid %b while rst_n is low", out_valid, out_status_valid));

    if (monitor_on && rst_n) begin
      if ($isunknown({out_valid, out_status_valid}))
        fail("out_valid or out_status_valid unknown");
      if (out_valid === 1'b1 && $isunknown({out_last, out_data}))
        fail("out_data or out_last unknown with out_valid");
      if (out_status_valid === 1'b1 && $isunknown(out_status))
        fail("out_status unknown with out_status_valid");

      // valid and payload hold until taken
      if (data_waiting && (out_valid !== 1'b1 || {out_last, out_data} !== data_held))
        fail("data beat withdrawn or changed before out_ready");
      if (status_waiting && (out_status_valid !== 1'b1 || out_status !== status_held))
        fail("status word withdrawn or changed before out_status_ready");
      data_waiting = out_valid && !out_ready;
      status_waiting = out_status_valid && !out_status_ready;
      data_held = {out_last, out_data};
      status_held = out_status;

      if (out_status_valid && out_status_ready) begin
        status_queue.push_back(out_status);
        status_handshakes++;
        last_output_cycle = cycle;
      end

      if (out_valid && out_ready) begin
        data_log[data_log_count % LOG_DEPTH] = out_data;
        data_log_count++;
        record_beats++;
        record_crc = crc32_beat(record_crc, out_data);
        last_output_cycle = cycle;
        if (out_last) begin
          data_first.push_back(record_first);
          data_beats_queue.push_back(record_beats);
          data_crc_queue.push_back(~record_crc);
          data_records++;
          record_first = data_log_count;
          record_beats = 0;
          record_crc = 32'hFFFF_FFFF;
        end else if (record_beats > data_beats(0)) begin
          fail($sformatf("data record longer than %0d beats without out_last", data_beats(0)));
          record_beats = 0;
        end
      end

      score();
    end else begin
      data_waiting = 1'b0;
      status_waiting = 1'b0;
    end
  end

  // SCOREBOARD

  function automatic void score();
    while (status_queue.size() != 0) begin
      logic [31:0] got = status_queue[0];
      bit with_data = !status_dropped(got) && !status_truncated(got);
      int first = -1;
      int beats = 0;
      logic [31:0] crc = '0;
      if (next_entry >= entry_count) begin
        fail($sformatf("status word %s beyond the %0d expected", status_text(got), entry_count));
        void'(status_queue.pop_front());
        continue;
      end
      if (with_data && data_first.size() == 0)
        break;
      void'(status_queue.pop_front());
      if (with_data) begin
        first = data_first.pop_front();
        beats = data_beats_queue.pop_front();
        crc = data_crc_queue.pop_front();
      end
      check_entry(next_entry, got, first, beats, crc);
      next_entry++;
    end
  endfunction

  function automatic void check_entry(input int entry, input logic [31:0] got, input int first,
                                      input int beats, input logic [31:0] crc);
    int base = entry_base[entry];
    logic [63:0] info = expect_mem[base + 1];
    logic [31:0] expected = entry_status(entry);
    logic [7:0] flags = entry_flags(entry);
    int expected_beats = int'(info[63:48]);
    int replays = int'(info[47:32]);
    string where;
    where = $sformatf("entry %0d (sequence %0d)", entry, status_sequence(expected));
    checked_status++;

    // fields every status word has
    if (status_sequence(got) != status_sequence(expected) || status_profile(got) != status_profile(expected))
      fail($sformatf("%s: status %s, expected %s", where, status_text(got), status_text(expected)));
    if (status_limit(got) != status_limit(expected) && !(flags[ANY_LIMIT] && status_limit(got) == 10))
      fail($sformatf("%s: limit %0d, expected %0d", where, status_limit(got), status_limit(expected)));
    if (got[15] !== 1'b0)
      fail($sformatf("%s: reserved bit 15 set in %08h", where, got));

    if (status_dropped(got)) begin
      tally_dropped++;
      run_dropped++;
      if (!flags[MAY_DROP])
        fail($sformatf("%s: dropped, status %s, expected %s", where, status_text(got), status_text(expected)));
      if (got[11:0] != 0 || got[17:16] != 0 || got[19])
        fail($sformatf("%s: dropped status %s has decode fields set", where, status_text(got)));
      return;
    end

    if (flags[ANY_LIMIT])
      $display("%s: truncated by the AXI reset, limit field %0d (burst %0d, reset value 10)",
               where, status_limit(got), status_limit(expected));

    if (status_truncated(got) || status_truncated(expected)) begin
      if (status_truncated(got)) begin
        tally_truncated++;
        run_truncated++;
      end
      if (got[19:16] != expected[19:16] || got[11:0] != expected[11:0])
        fail($sformatf("%s: status %s, expected %s", where, status_text(got), status_text(expected)));
      return;
    end

    tally_decoded++;
    tally_llrs += longint'(codeword_llrs(status_profile(got)));
    if (!status_pass(got))
      tally_failed++;
    if (beats != data_beats(status_profile(expected)))
      fail($sformatf("%s: %0d data beats, expected %0d", where, beats, data_beats(status_profile(expected))));

    if (status_pressure(got)) begin
      int stop = status_row_groups(got);
      bit found = 1'b0;
      tally_pressure++;
      run_pressure++;
      $display("%s: pressure stop after %0d row groups, natural end at %0d", where, stop, status_row_groups(expected));
      if (!flags[MAY_PRESSURE] && !flags[MUST_PRESSURE])
        fail($sformatf("%s: pressure stop %s where none is allowed (natural %s)",
                       where, status_text(got), status_text(expected)));
      if (status_pass(got) || got[19:18] != 0 || status_iterations(got) != (stop + 23) / 24)
        fail($sformatf("%s: pressure-stopped status %s is inconsistent", where, status_text(got)));
      if (stop > status_row_groups(expected))
        fail($sformatf("%s: pressure stop after %0d row groups, natural end at %0d",
                       where, stop, status_row_groups(expected)));
      for (int i = 0; i < replays; i++) begin
        logic [63:0] replay = expect_mem[base + 2 + expected_beats + i];
        if (int'(replay[39:32]) == stop) begin
          found = 1'b1;
          if (replay[31:0] !== crc)
            fail($sformatf("%s: output after %0d row groups has CRC %08h, model %08h", where, stop, crc, replay[31:0]));
        end
      end
      if (!found)
        fail($sformatf("%s: no replay entry for %0d row groups", where, stop));
      checked_codewords++;
      checked_bits += 64 * longint'(beats);
      return;
    end

    if (flags[MUST_PRESSURE])
      fail($sformatf("%s: expected a pressure stop, status %s", where, status_text(got)));
    if (got !== expected)
      fail($sformatf("%s: status %s, expected %s", where, status_text(got), status_text(expected)));
    if (beats == expected_beats) begin
      int wrong = 0;
      for (int i = 0; i < beats; i++) begin
        logic [63:0] value = data_log[(first + i) % LOG_DEPTH];
        logic [63:0] model = expect_mem[base + 2 + i];
        if (value !== model) begin
          if (wrong == 0)
            fail($sformatf("%s: beat %0d is %016h, expected %016h", where, i, value, model));
          wrong++;
        end
      end
      if (wrong != 0 || crc !== info[31:0])
        fail($sformatf("%s: %0d of %0d beats differ, CRC %08h, expected %08h", where, wrong, beats, crc, info[31:0]));
    end
    checked_codewords++;
    checked_bits += 64 * longint'(beats);
  endfunction

  // after a core reset, outputs still queued are gone and the run goes on with the given segment
  function automatic void flush_to_segment(input int segment);
    status_queue.delete();
    data_first.delete();
    data_beats_queue.delete();
    data_crc_queue.delete();
    record_first = data_log_count;
    record_beats = 0;
    record_crc = 32'hFFFF_FFFF;
    while (next_entry < entry_count && entry_segment(next_entry) < segment)
      next_entry++;
    tally_decoded = 0;
    tally_failed = 0;
    tally_pressure = 0;
    tally_dropped = 0;
    tally_truncated = 0;
    tally_llrs = 0;
  endfunction

  function automatic void report_pending();
    $display("pending: entry %0d of %0d, %0d status words and %0d data records unmatched, stimulus line %0d%s",
             next_entry, entry_count, status_queue.size(), data_first.size(), stim_index,
             stim_done ? " (done)" : "");
  endfunction

  // AXI MASTER
  // Inputs change on the falling edge of clk after a rising edge of axi_clk,
  // and handshakes are judged on the rising edges of axi_clk.
  semaphore axi_lock = new(1);
  localparam int AXI_TIMEOUT = 2000;

  task automatic axi_align();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes = 4'hF);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    axi_lock.get(1);
    axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      waited++;
    end
    if (!(address_done && data_done)) begin
      fail($sformatf("AXI write of %03h not taken (address %b, data %b)", address, address_done, data_done));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    axi_take_response(address);
    axi_lock.put(1);
  endtask

  task automatic axi_take_response(input logic [11:0] address);
    int waited = 0;
    s_axi_bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (s_axi_bvalid)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write of %03h got no response", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    axi_lock.get(1);
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    value = 'x;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready) begin
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        break;
      end
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h not accepted", address));
        break;
      end
    end
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid) begin
        value = s_axi_rdata;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h got no data", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    axi_lock.put(1);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] got;
    axi_read(address, got);
    if (got !== value)
      fail($sformatf("register %03h%s reads %08h, expected %08h", address, what, got, value));
  endtask

  // AXI MONITOR
  int axi_reset_edges = 0;
  bit bvalid_waiting = 1'b0;
  bit rvalid_waiting = 1'b0;
  logic [31:0] rdata_held;
  int write_responses = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n)
      axi_reset_edges++;
    else
      axi_reset_edges = 0;
    if (!axi_rst_n && axi_reset_edges > RESET_LATENCY
        && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid high while axi_rst_n is low: aw %b w %b ar %b b %b r %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (monitor_on && axi_rst_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (bvalid_waiting && !s_axi_bvalid)
        fail("BVALID withdrawn before BREADY");
      if (rvalid_waiting && (!s_axi_rvalid || s_axi_rdata !== rdata_held))
        fail("RVALID withdrawn or RDATA changed before RREADY");
      if (s_axi_bvalid && s_axi_bresp !== 2'b00)
        fail($sformatf("BRESP %b", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp !== 2'b00)
        fail($sformatf("RRESP %b", s_axi_rresp));
      if (s_axi_bvalid && s_axi_bready)
        write_responses++;
      bvalid_waiting = s_axi_bvalid && !s_axi_bready;
      rvalid_waiting = s_axi_rvalid && !s_axi_rready;
      rdata_held = s_axi_rdata;
    end else begin
      bvalid_waiting = 1'b0;
      rvalid_waiting = 1'b0;
    end
  end

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    monitor_on = 1'b1;
  endtask

  // RUN STEPS
  task automatic wait_stimulus();
    wait (stim_done);
  endtask

  task automatic wait_outputs();
    while (next_entry < entry_count)
      @(posedge clk);
    repeat (400) @(posedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (16) @(posedge clk);
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[1:0] != 0 && polls < 1000);
    if (status[1:0] != 0)
      fail($sformatf("slots still busy (STATUS %08h) with no codeword left", status));
  endtask

  task automatic read_counter(input logic [11:0] address, input string name, input int expected);
    logic [31:0] got;
    axi_read(address, got);
    if (got != expected)
      fail($sformatf("%s counter is %0d, expected %0d", name, got, expected));
  endtask

  task automatic check_counters();
    read_counter(REG_CODEWORDS, "CODEWORDS", tally_decoded);
    read_counter(REG_FAILED, "FAILED", tally_failed);
    read_counter(REG_PRESSURE, "PRESSURE", tally_pressure);
    read_counter(REG_DROPPED, "DROPPED", tally_dropped);
    read_counter(REG_TRUNCATED, "TRUNCATED", tally_truncated);
    read_counter(REG_NO_DELIMITER, "NO_DELIMITER", no_delimiter_expected);
  endtask

  task automatic finish_run();
    wait_stimulus();
    wait_outputs();
    if (status_queue.size() != 0 || data_first.size() != 0 || record_beats != 0) begin
      fail($sformatf("%0d status words, %0d data records and %0d beats left over",
                     status_queue.size(), data_first.size(), record_beats));
    end
    check_counters();
    $display("SCORE %s: %0d status words, %0d codewords and %0d bits checked bit-exact, %0d dropped, %0d pressure stops, %0d truncated, %0d cycles",
             test_name, checked_status, checked_codewords, checked_bits, run_dropped, run_pressure,
             run_truncated, cycle);
    end_run();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] occupancy_start;
    logic [31:0] occupancy_end;
    real figure;
    axi_read(REG_OCCUPANCY, occupancy_start);
    start_stimulus();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_stimulus();
    wait_outputs();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    wait_idle();
    axi_read(REG_OCCUPANCY, occupancy_end);
    if (tally_llrs == 0) begin
      fail("no codeword decoded");
    end else begin
      figure = (real'(occupancy_end - occupancy_start) / 2.0) * 17280.0 / real'(tally_llrs);
      $display("workload: %0d codewords, %0d codeword bits received, %0d slot-cycles, %0d cycles of traffic",
               tally_decoded, tally_llrs, occupancy_end - occupancy_start, last_output_cycle - stim_start_cycle);
      $display("FIGURE cycles_per_codeword %0d", longint'(figure + 0.5));
    end
    $display("workload: %0d pressure stops, %0d dropped", tally_pressure, tally_dropped);
    if (tally_pressure != 0)
      fail($sformatf("%0d pressure stops in the workload", tally_pressure));
    finish_run();
  endtask

  // RUN: PROFILES
  // one line-rate burst a profile; the stimulus waits after each burst for the
  // run to read OCCUPANCY
  task automatic run_profiles();
    logic [31:0] occupancy_start;
    logic [31:0] occupancy_end;
    int decoded_start;
    longint unsigned llrs_start;
    start_stimulus();
    for (int id = 1; id <= 8; id++) begin
      axi_read(REG_OCCUPANCY, occupancy_start);
      decoded_start = tally_decoded;
      llrs_start = tally_llrs;
      wait (marker_seen >= id || stim_done);
      wait_idle();
      axi_read(REG_OCCUPANCY, occupancy_end);
      if (tally_decoded > decoded_start) begin
        int count = tally_decoded - decoded_start;
        int profile = status_profile(entry_status(next_entry - 1));
        real per_codeword = real'(occupancy_end - occupancy_start) / 2.0 / real'(count);
        real arrival = real'(codeword_llrs(profile)) * 1.475 / 12.44;
        $display("profile %0d: %0d codewords, %0d cycles of decode a codeword, one arrives every %0d cycles at line rate",
                 profile, count, longint'(per_codeword + 0.5), longint'(arrival + 0.5));
      end
      @(posedge clk);
      release_wait(id);
    end
    finish_run();
  endtask

  // RUN: STALL
  // The framer holds both channels over two stretches of the stimulus, so
  // that two runs of drops form, then holds the status channel alone.
  int drop_runs = 0;
  bit last_dropped = 1'b0;

  always @(posedge clk)
    if (monitor_on && out_status_valid && out_status_ready) begin
      if (status_dropped(out_status) && !last_dropped) begin
        drop_runs++;
        $display("drop run %0d starts at sequence %0d", drop_runs, status_sequence(out_status));
      end
      last_dropped = status_dropped(out_status);
    end

  task automatic run_stall();
    int records;
    int statuses;
    logic [31:0] dropped;
    data_hold = 1'b1;
    status_hold = 1'b1;
    start_stimulus();
    wait (marker_seen >= 1);
    data_hold = 1'b0;
    status_hold = 1'b0;
    repeat (1500) @(posedge clk);
    data_hold = 1'b1;
    status_hold = 1'b1;
    // DROPPED counts taken status words, and none move while both channels are held
    wait (marker_seen >= 2);
    axi_read(REG_DROPPED, dropped);
    $display("stall: DROPPED reads %0d with %0d dropped status words taken and the status channel held",
             dropped, tally_dropped);
    if (dropped != tally_dropped)
      fail($sformatf("DROPPED reads %0d with %0d dropped status words taken", dropped, tally_dropped));

    // status channel held alone: the data channel must run ahead
    data_hold = 1'b0;
    records = data_records;
    statuses = status_handshakes;
    repeat (2000) @(posedge clk);
    if (data_records == records)
      fail("no data record sent while only out_status_ready was held low");
    if (status_handshakes != statuses)
      fail("status word taken while out_status_ready was low");
    status_hold = 1'b0;

    wait_stimulus();
    wait_outputs();
    $display("stall: %0d codewords dropped in %0d runs", run_dropped, drop_runs);
    if (run_dropped < 14 || drop_runs < 2)
      fail($sformatf("%0d drops in %0d runs, at least 14 in 2 runs expected", run_dropped, drop_runs));
    finish_run();
  endtask

  // RUN: RESETS
  task automatic core_reset_pulse(input int low_cycles);
    logic [31:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_LATENCY + 1) @(posedge clk);
    axi_read(REG_CODEWORDS, value);
    if (value != 0)
      fail($sformatf("CODEWORDS reads %0d while rst_n is low", value));
    axi_read(REG_OCCUPANCY, value);
    if (value != 0)
      fail($sformatf("OCCUPANCY reads %0d while rst_n is low", value));
    axi_read(REG_DECODE_CFG, value);
    if (value != 32'h0000_E004)
      fail($sformatf("DECODE_CFG reads %08h while rst_n is low, the setting must be kept", value));
    repeat (low_cycles) @(posedge clk);
  endtask

  // release rst_n so that edge k is the next rising edge, then free the
  // stimulus so that its next beat is sampled at edge k + offset
  task automatic core_reset_release(input int offset, input int id, input int segment);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    flush_to_segment(segment);
    repeat (offset - 1) @(posedge clk);
    release_wait(id);
  endtask

  task automatic axi_reset_enter();
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (RESET_LATENCY + 3) @(posedge axi_clk);
  endtask

  // the rising edge of axi_rst_n is placed so that edge k is the next rising
  // edge of axi_clk; the channels held valid must be taken at k + accept_edge
  // and not before
  task automatic axi_reset_release(input bit write, input logic [11:0] address, input logic [31:0] value,
                                   output logic [31:0] read_value, input int accept_edge = 3);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    axi_lock.get(1);
    @(posedge axi_clk);
    @(negedge clk);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    @(posedge axi_clk);
    @(negedge clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    for (int edge_index = 0; edge_index < 8 && !(write ? address_done && data_done : address_done); edge_index++) begin
      bit taken_address;
      bit taken_data;
      @(posedge axi_clk);
      taken_address = write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready;
      taken_data = write && s_axi_wvalid && s_axi_wready;
      if (edge_index < accept_edge && (taken_address || taken_data))
        fail($sformatf("AXI %s taken at axi_clk edge k + %0d after axi_rst_n", write ? "write" : "read", edge_index));
      if (edge_index == accept_edge && !(taken_address && (taken_data || !write)))
        fail($sformatf("AXI %s not taken at axi_clk edge k + %0d (address %b, data %b)", write ? "write" : "read",
                       accept_edge, taken_address, taken_data));
      address_done |= taken_address;
      data_done |= taken_data;
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (write) begin
      axi_take_response(address);
    end else begin
      int waited = 0;
      while (waited < AXI_TIMEOUT) begin
        waited++;
        @(posedge axi_clk);
        if (s_axi_rvalid)
          break;
      end
      read_value = s_axi_rdata;
      @(negedge clk);
      s_axi_rready = 1'b0;
    end
    axi_lock.put(1);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    start_stimulus();

    // core reset in mid-traffic, then a burst start at k + 1 that must be lost
    wait (marker_seen >= 1);
    while (status_handshakes == 0)
      @(posedge clk);
    core_reset_pulse(24);
    core_reset_release(1, 1, 1);

    // core reset again, and a burst start at k + 2 that must be taken
    wait (marker_seen >= 2);
    repeat (4000) @(posedge clk);
    core_reset_pulse(8);
    core_reset_release(2, 2, 2);

    // AXI reset in mid-burst; a read held from before the release is taken at k + 3
    wait (marker_seen >= 3);
    axi_reset_enter();
    axi_reset_release(1'b0, REG_DECODE_CFG, 0, value);
    if (value !== DECODE_CFG_RESET)
      fail($sformatf("DECODE_CFG read at k + 3 after axi_rst_n is %08h, expected %08h", value, DECODE_CFG_RESET));
    expect_register(REG_DELIM_CFG, DELIM_CFG_RESET, " after axi_rst_n");
    expect_register(REG_DELIM_LO, DELIM_LO_RESET, " after axi_rst_n");
    expect_register(REG_CONTROL, CONTROL_RESET, " after axi_rst_n");

    // AXI reset in a burst's delimiter search; a write held from before the
    // release is taken at k + 3
    wait (marker_seen >= 4);
    axi_reset_enter();
    axi_reset_release(1'b1, REG_DECODE_CFG, 32'h0000_E005, value);
    expect_register(REG_DECODE_CFG, 32'h0000_E005, " written at k + 3");
    wait (marker_seen >= 5);
    @(posedge clk);
    release_wait(5);
    finish_run();
  endtask

  // RUN: AXI
  task automatic run_axi();
    logic [31:0] value;
    int responses;

    // reset values, identifier and unlisted addresses
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_DELIM_LO, DELIM_LO_RESET);
    expect_register(REG_DELIM_HI, DELIM_HI_RESET);
    expect_register(REG_DELIM_CFG, DELIM_CFG_RESET);
    expect_register(REG_DECODE_CFG, DECODE_CFG_RESET);
    expect_register(REG_STATUS, 32'h0);
    for (logic [11:0] address = REG_CODEWORDS; address <= REG_OCCUPANCY; address += 4)
      expect_register(address, 32'h0);
    expect_register(12'h01C, 32'h0);
    expect_register(12'h03C, 32'h0);
    expect_register(12'hFFC, 32'h0);
    axi_write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, " after a write");
    axi_write(12'h01C, 32'hFFFF_FFFF);
    expect_register(12'h01C, 32'h0, " after a write");
    axi_write(REG_CODEWORDS, 32'h0000_0055);
    expect_register(REG_CODEWORDS, 32'h0, " after a write");

    // byte strobes
    axi_write(REG_DELIM_LO, 32'hFFFF_FFFF, 4'b0101);
    expect_register(REG_DELIM_LO, DELIM_LO_RESET | 32'h00FF_00FF, " after strobes 0101");
    axi_write(REG_DELIM_LO, 32'h0000_0000, 4'b1000);
    expect_register(REG_DELIM_LO, (DELIM_LO_RESET | 32'h00FF_00FF) & 32'h00FF_FFFF, " after strobes 1000");
    axi_write(REG_DELIM_LO, DELIM_LO_RESET);
    axi_write(REG_DECODE_CFG, 32'h0000_0003, 4'b0001);
    expect_register(REG_DECODE_CFG, 32'h0000_E003, " after strobe 0001");
    axi_write(REG_DECODE_CFG, DECODE_CFG_RESET);

    // address before data, data before address, each written once
    responses = write_responses;
    axi_split_write(REG_DECODE_CFG, 32'h0000_E007, 1'b1, 5);
    expect_register(REG_DECODE_CFG, 32'h0000_E007, " after AW before W");
    axi_split_write(REG_DECODE_CFG, 32'h0000_E006, 1'b0, 5);
    expect_register(REG_DECODE_CFG, 32'h0000_E006, " after W before AW");
    if (write_responses - responses != 2)
      fail($sformatf("%0d write responses for two split writes", write_responses - responses));

    // a second write waits until the first response is taken
    axi_second_write();

    // read and write of one register in the same cycle
    axi_read_write_together(REG_DECODE_CFG, 32'h0000_E009, value);
    if (value !== 32'h0000_E005)
      fail($sformatf("read beside a write of DECODE_CFG returned %08h, expected the old %08h", value, 32'h0000_E005));
    expect_register(REG_DECODE_CFG, 32'h0000_E009, " after the write beside a read");
    axi_write(REG_DECODE_CFG, DECODE_CFG_RESET);

    // bursts with register writes from the stimulus
    start_stimulus();
    wait (marker_seen >= 1);
    axi_read(REG_STATUS, value);
    if (value[1:0] == 2'b00)
      fail($sformatf("STATUS %08h shows no slot busy during a decode", value));
    finish_run();
  endtask

  task automatic axi_split_write(input logic [11:0] address, input logic [31:0] value, input bit address_first,
                                 input int gap);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    axi_lock.get(1);
    axi_align();
    if (address_first) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end else begin
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid && !(address_done && data_done))
        fail("BVALID before both address and data were taken");
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      waited++;
      if (waited == gap) begin
        if (address_first) begin
          s_axi_wdata = value;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = !data_done;
        end else begin
          s_axi_awaddr = address;
          s_axi_awvalid = !address_done;
        end
      end
    end
    axi_take_response(address);
    axi_lock.put(1);
  endtask

  task automatic axi_second_write();
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;
    axi_lock.get(1);
    axi_align();
    s_axi_awaddr = REG_DECODE_CFG;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_E004;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (!(address_taken && data_taken) && waited < AXI_TIMEOUT) begin
      waited++;
      @(posedge axi_clk);
      address_taken |= s_axi_awready;
      data_taken |= s_axi_wready;
      @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end

    // second write offered while the first response is held
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_E005;
    s_axi_wvalid = 1'b1;
    repeat (12) begin
      @(posedge axi_clk);
      if (s_axi_awready || s_axi_wready)
        fail("second write taken before the first write response");
      @(negedge clk);
    end
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    if (!s_axi_bvalid)
      fail("first write response not valid");
    @(negedge clk);
    s_axi_bready = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < AXI_TIMEOUT) begin
      waited++;
      @(posedge axi_clk);
      address_taken |= s_axi_awvalid && s_axi_awready;
      data_taken |= s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    axi_take_response(REG_DECODE_CFG);
    axi_lock.put(1);
    expect_register(REG_DECODE_CFG, 32'h0000_E005, " after the second write");
  endtask

  task automatic axi_read_write_together(input logic [11:0] address, input logic [31:0] value,
                                         output logic [31:0] read_value);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit read_address_done = 1'b0;
    bit read_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    axi_lock.get(1);
    axi_align();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    read_value = 'x;
    while (!(address_done && data_done && read_done && response_done) && waited < AXI_TIMEOUT) begin
      waited++;
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready)
        response_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready)
        read_address_done = 1'b1;
      if (s_axi_rvalid && s_axi_rready && !read_done) begin
        read_done = 1'b1;
        read_value = s_axi_rdata;
      end
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (read_address_done)
        s_axi_arvalid = 1'b0;
    end
    if (!(address_done && data_done && read_done && response_done))
      fail($sformatf("read beside a write of %03h did not complete", address));
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    axi_lock.put(1);
    repeat (4) @(posedge axi_clk);
  endtask

  // RUN: REVIEW
  // OCCUPANCY must count slot-cycles only, so that the workload figure leaves
  // out guard time and drain
  task automatic run_review();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    start_stimulus();
    wait (marker_seen >= 1);
    wait_idle();
    axi_read(REG_OCCUPANCY, first);
    repeat (3000) @(posedge clk);
    axi_read(REG_OCCUPANCY, second);
    axi_read(REG_STATUS, status);
    if (first == 0)
      fail("OCCUPANCY is 0 after decodes");
    if (second != first)
      fail($sformatf("OCCUPANCY grew from %0d to %0d with both slots free", first, second));
    if (status[1:0] != 0)
      fail($sformatf("STATUS %08h shows a busy slot with no codeword", status));
    @(posedge clk);
    release_wait(1);
    finish_run();
  endtask

  // RUN: LIMITS
  // Each slot-symmetry case in the stimulus has three waits: before a
  // non-converging codeword sent alone, before the same codeword sent twice
  // in one burst, and after it. OCCUPANCY is read at each wait with both
  // slots free. The pair must fill both slots at once and add twice the
  // lone codeword's slot-cycles, to within one cycle for each codeword.
  localparam int SYMMETRY_TOLERANCE = 2;

  task automatic run_limits();
    int waits = 0;
    logic [31:0] occupancy [3];
    logic [31:0] status;
    bit both_busy;
    int alone;
    int pair;
    for (int i = 0; i < STIM_DEPTH && stim[i][79:76] !== STIM_END; i++)
      if (stim[i][79:76] === STIM_WAIT)
        waits++;
    if (waits == 0 || waits % 3 != 0)
      fail($sformatf("limits stimulus has %0d waits, expected three for each symmetry case", waits));
    start_stimulus();
    for (int id = 1; id <= waits; id++) begin
      wait (marker_seen >= id);
      wait_idle();
      axi_read(REG_OCCUPANCY, occupancy[(id - 1) % 3]);
      @(posedge clk);
      release_wait(id);
      if (id % 3 == 2) begin
        both_busy = 1'b0;
        while (!both_busy && marker_seen < id + 1) begin
          axi_read(REG_STATUS, status);
          both_busy |= status[1:0] == 2'b11;
        end
      end
      if (id % 3 == 0) begin
        alone = int'(occupancy[1] - occupancy[0]);
        pair = int'(occupancy[2] - occupancy[1]);
        $display("limits: symmetry case %0d, %0d slot-cycles alone, %0d for the pair, %0d against twice alone",
                 id / 3, alone, pair, pair - 2 * alone);
        if (!both_busy)
          fail($sformatf("symmetry case %0d: the pair never had both slots busy", id / 3));
        if (alone == 0 || pair - 2 * alone > SYMMETRY_TOLERANCE || 2 * alone - pair > SYMMETRY_TOLERANCE)
          fail($sformatf("symmetry case %0d: the pair added %0d slot-cycles, the codeword alone %0d",
                         id / 3, pair, alone));
      end
    end
    finish_run();
  endtask

  // RUN: BYPASS
  // scan_mode is 1 from before the first reset, so each reset pin reaches its
  // domain without the synchronizer's two edges
  task automatic run_bypass();
    logic [31:0] value;
    axi_write(REG_DECODE_CFG, 32'h0000_E005);
    axi_reset_enter();
    axi_reset_release(1'b0, REG_DECODE_CFG, 0, value, 1);
    if (value !== DECODE_CFG_RESET)
      fail($sformatf("DECODE_CFG read at k + 1 after axi_rst_n in scan mode is %08h, expected %08h",
                     value, DECODE_CFG_RESET));
    start_stimulus();
    finish_run();
  endtask

  // RUN: GENERIC
  task automatic run_generic();
    start_stimulus();
    finish_run();
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    $display("test %s, clk period %0.3f ns, cases from %s", test_name, period_ns, cases_dir);
    load_cases();

    // about two and a half times each run's length on the RTL
    case (test_name)
      "workload": watchdog_cycles = 75000;
      "profiles": watchdog_cycles = 120000;
      "framing": watchdog_cycles = 35000;
      "stall": watchdog_cycles = 65000;
      "limits": watchdog_cycles = 85000;
      "hard_line_rate": watchdog_cycles = 60000;
      "resets": watchdog_cycles = 40000;
      "axi": watchdog_cycles = 25000;
      "review": watchdog_cycles = 45000;
      "pressure": watchdog_cycles = 40000;
      "lanes": watchdog_cycles = 150000;
      "bypass": watchdog_cycles = 10000;
      default: watchdog_cycles = 10000;
    endcase

    scan_mode = test_name == "bypass";
    reset_both();
    case (test_name)
      "workload": run_workload();
      "profiles": run_profiles();
      "stall": run_stall();
      "resets": run_resets();
      "axi": begin
        ready_percent = 60;
        run_axi();
      end
      "review": run_review();
      "framing": begin
        ready_percent = 60;
        run_generic();
      end
      "limits": run_limits();
      "bypass": run_bypass();
      "hard_line_rate", "pressure", "lanes": run_generic();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
