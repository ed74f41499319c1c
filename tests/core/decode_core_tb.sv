// Decode-core testbench: codewords through the load port, parked results against the model.
module decode_core_tb;
  import pilotfish_pkg::*;

  localparam int WORD_BITS = 768;
  localparam int APP_WORDS = 138;
  localparam int PARK_WORDS = 19;
  localparam int CRC_WORDS = 10;
  localparam int BLOCK = 1 + APP_WORDS + PARK_WORDS + CRC_WORDS;
  localparam int CASES = 19;
  localparam int TIMEOUT = 200000;

  // case blocks of the vector file
  localparam int CONVERGING_A = 0;
  localparam int CONVERGING_B = 1;
  localparam int CLEAN_LIMIT_1 = 2;
  localparam int FAILING_LIMIT_2 = 3;
  localparam int PRESSURE = 4;
  localparam int CONVERGING_C = 5;
  localparam int STUCK = 6;
  localparam int LINE_FULL = 7;               // nine of profile 0
  localparam int LINE_PROFILE_3 = 16;
  localparam int LINE_PROFILE_5 = 17;
  localparam int LINE_PROFILE_7 = 18;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                phase;
  logic [7:0]          fill_mark = 8'd200;
  logic [1:0]          slot_free;
  logic                load_start = 1'b0;
  logic                load_slot = 1'b0;
  logic [2:0]          load_profile = '0;
  logic [3:0]          load_limit = '0;
  logic [7:0]          load_sequence = '0;
  logic                load_wr_en = 1'b0;
  logic [7:0]          load_wr_addr = '0;
  logic [WORD_BITS-1:0] load_wr_data = '0;
  logic                load_done = 1'b0;
  logic                cw_waiting = 1'b0;
  logic [8:0]          ib_fill = '0;
  logic [1:0]          result_valid;
  logic [31:0]         result_status0;
  logic [31:0]         result_status1;
  logic                park_rd_req = 1'b0;
  logic                park_rd_slot = 1'b0;
  logic [4:0]          park_rd_index = '0;
  logic                park_rd_grant;
  logic                park_rd_valid;
  logic [WORD_BITS-1:0] park_rd_data;
  logic [1:0]          result_release = '0;
  logic [1:0]          slot_busy;

  decode_core dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .phase               (phase),
    .fill_mark           (fill_mark),
    .slot_free           (slot_free),
    .load_start          (load_start),
    .load_slot           (load_slot),
    .load_profile        (load_profile),
    .load_limit          (load_limit),
    .load_sequence       (load_sequence),
    .load_wr_en          (load_wr_en),
    .load_wr_addr        (load_wr_addr),
    .load_wr_data        (load_wr_data),
    .load_done           (load_done),
    .cw_waiting          (cw_waiting),
    .ib_fill             (ib_fill),
    .result_valid        (result_valid),
    .result_status0      (result_status0),
    .result_status1      (result_status1),
    .park_rd_req         (park_rd_req),
    .park_rd_slot        (park_rd_slot),
    .park_rd_index       (park_rd_index),
    .park_rd_grant       (park_rd_grant),
    .park_rd_valid       (park_rd_valid),
    .park_rd_data        (park_rd_data),
    .result_release      (result_release),
    .slot_busy           (slot_busy)
  );

  always #1 clk = !clk;

  // VECTORS
  logic [WORD_BITS-1:0] vectors [CASES * BLOCK];
  string                path;
  string                test;
  int                   errors = 0;
  int                   cycles = 0;
  int                   raised = 0;
  int                   flagged = 0;
  int                   status_groups = 0;
  logic [1:0]           stop_seen = 2'b00;

  // Every rise of a slot's pressure stop is a raise of the condition.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    stop_seen <= {dut.u_scheduler.pressure_stop[1], dut.u_scheduler.pressure_stop[0]};
    for (int s = 0; s < 2; s++) begin
      if (!rst && dut.u_scheduler.pressure_stop[s] && !stop_seen[s]) begin
        raised <= raised + 1;
        $display("pressure stop of slot %0d at cycle %0d after %0d row groups", s, cycles,
                 dut.u_scheduler.row_groups[s]);
      end
    end
    if (cycles > TIMEOUT) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycles);
      $finish;
    end
  end

  // ROW-GROUP LATENCY
  // From the stage-0 read of a group's last edge at the macros to the macro write of
  // the group's first updated word. A group is tagged with that word's address when
  // its first write leaves the scheduler, and the first macro write of the address in
  // the slot's bank after that ends the measurement.
  localparam int LATENCY_BOUND = 11;

  typedef struct packed {
    logic        known;
    logic [7:0]  address;
    logic [4:0]  group;
    logic [31:0] read_cycle;
  } group_read_t;

  group_read_t group_reads [2][$];
  int          latency_worst = 0;
  int          latency_groups = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        logic [2:0] bank_writes;
        bank_writes = (s == 0) ? dut.u_app.wr_en_a : dut.u_app.wr_en_b;

        // first write at the macros
        if (bank_writes != 3'b000 && group_reads[s].size() != 0 && group_reads[s][0].known
            && group_reads[s][0].address == dut.u_app.wr_addr) begin
          int latency;
          latency = cycles - int'(group_reads[s][0].read_cycle);
          latency_groups++;
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency > LATENCY_BOUND) begin
            $display("ERROR slot %0d row group %0d: latency %0d cycles, bound %0d", s, group_reads[s][0].group,
                     latency, LATENCY_BOUND);
            errors++;
          end
          void'(group_reads[s].pop_front());
        end

        // first write leaving the scheduler
        if (dut.u_scheduler.app_wr_en && dut.u_scheduler.wp10_slot == 1'(s)) begin
          foreach (group_reads[s][k]) begin
            if (!group_reads[s][k].known) begin
              if (group_reads[s][k].group == dut.u_scheduler.wp10_group) begin
                group_reads[s][k].known = 1'b1;
                group_reads[s][k].address = dut.u_scheduler.app_wr_addr;
              end
              break;
            end
          end
        end

        // last-edge read at the macros
        if (dut.u_scheduler.rp0_valid && dut.u_scheduler.rp0_kind == 2'd0 && dut.u_scheduler.rp0_last
            && dut.u_scheduler.rp0_slot == 1'(s) && (dut.u_scheduler.app_rd_en_a || dut.u_scheduler.app_rd_en_b)) begin
          group_reads[s].push_back('{known: 1'b0, address: 8'd0, group: dut.u_scheduler.rp0_group,
                                     read_cycle: 32'(cycles)});
        end

        // A load starts a new codeword. Groups read after an early stop are never
        // written, but a known group must have reached the macros.
        if (load_start && load_slot == 1'(s)) begin
          latency_flush(s);
        end
      end
    end
  end

  function automatic void latency_flush(input int slot);
    foreach (group_reads[slot][k]) begin
      if (group_reads[slot][k].known) begin
        $display("ERROR slot %0d row group %0d: first write never reached the macros", slot, group_reads[slot][k].group);
        errors++;
      end
    end
    group_reads[slot].delete();
  endfunction

  // A core reset ends the codewords in the slots without a status word, so the row groups
  // timed before it are forgotten.
  function automatic void latency_reset();
    for (int s = 0; s < 2; s++) begin
      group_reads[s].delete();
    end
    latency_groups = 0;
  endfunction

  function automatic logic [WORD_BITS-1:0] header(input int index);
    return vectors[index * BLOCK];
  endfunction

  function automatic logic [31:0] expected_status(input int index);
    logic [WORD_BITS-1:0] word;
    word = header(index);
    return word[63:32];
  endfunction

  function automatic logic [31:0] crc_after(input int index, input int groups);
    logic [WORD_BITS-1:0] word;
    word = vectors[index * BLOCK + 1 + APP_WORDS + PARK_WORDS + (groups - 1) / 24];
    return word[32 * ((groups - 1) % 24) +: 32];
  endfunction

  // LOAD PORT
  // Words go out on the slot's write parity (slot A odd), as the loader drives them.
  task automatic load(input int index, input logic slot);
    logic [WORD_BITS-1:0] word;
    int                   columns;
    word = header(index);
    columns = int'(profile_columns(word[2:0]));
    while (!slot_free[slot]) begin
      @(negedge clk);
    end
    load_start = 1'b1;
    load_slot = slot;
    load_profile = word[2:0];
    load_limit = word[7:4];
    load_sequence = word[15:8];
    @(negedge clk);
    load_start = 1'b0;
    for (int a = 0; a < APP_WORDS; a++) begin
      if (a < 2 * columns || a >= PARITY_WORD) begin
        while (phase != !slot) begin
          @(negedge clk);
        end
        load_wr_en = 1'b1;
        load_wr_addr = 8'(a);
        load_wr_data = vectors[index * BLOCK + 1 + a];
        @(negedge clk);
        load_wr_en = 1'b0;
      end
    end
    load_done = 1'b1;
    @(negedge clk);
    load_done = 1'b0;
  endtask

  // RESULT PORT
  task automatic wait_result(input logic slot);
    while (!result_valid[slot]) begin
      @(negedge clk);
    end
  endtask

  // With paced set, park words are read as the output formatter reads them with out_ready
  // held high: the request a cycle after the result shows, 12 beats of 64 bits a word, and
  // the park area released two cycles after the last word arrives, while its beats go out.
  localparam int BEATS_PER_WORD = 12;

  bit paced = 1'b0;

  task automatic read_park(input logic slot, input logic [2:0] profile, output logic [WORD_BITS-1:0] park [PARK_WORDS]);
    int words;
    int beats;
    int word_beats;
    words = int'(profile_park_words(profile));
    beats = int'(profile_beats(profile));
    if (paced) begin
      @(negedge clk);
    end
    for (int p = 0; p < words; p++) begin
      park_rd_req = 1'b1;
      park_rd_slot = slot;
      park_rd_index = 5'(p);
      @(negedge clk);
      while (!park_rd_grant) begin
        @(negedge clk);
      end
      park_rd_req = 1'b0;
      repeat (2) @(negedge clk);
      if (!park_rd_valid) begin
        $display("ERROR park word %0d of slot %0d not valid two cycles after its grant", p, slot);
        errors++;
      end
      park[p] = park_rd_data;

      if (paced) begin
        word_beats = (beats > BEATS_PER_WORD) ? BEATS_PER_WORD : beats;
        beats -= word_beats;
        if (p == words - 1) begin
          repeat (2) @(negedge clk);
          release_slot(slot);
          repeat (word_beats - 2) @(negedge clk);
        end else begin
          repeat (word_beats + 1) @(negedge clk);
        end
      end
    end
  endtask

  task automatic release_slot(input logic slot);
    result_release[slot] = 1'b1;
    @(negedge clk);
    result_release[slot] = 1'b0;
  endtask

  function automatic logic [31:0] crc32(input logic [WORD_BITS-1:0] park [PARK_WORDS], input int bytes);
    logic [31:0] crc;
    logic [7:0]  data;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < bytes; k++) begin
      data = park[k / 96][8 * (k % 96) +: 8];
      crc = crc ^ {24'd0, data};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Status and every park word against the model.
  task automatic check_result(input int index, input logic slot);
    logic [WORD_BITS-1:0] park [PARK_WORDS];
    logic [31:0]          status;
    int                   words;
    wait_result(slot);
    status = slot ? result_status1 : result_status0;
    words = int'(profile_park_words(header(index)[2:0]));
    read_park(slot, header(index)[2:0], park);
    if (status !== expected_status(index)) begin
      $display("ERROR case %0d: status %08h, model %08h", index, status, expected_status(index));
      errors++;
    end
    for (int p = 0; p < words; p++) begin
      if (park[p] !== vectors[index * BLOCK + 1 + APP_WORDS + p]) begin
        $display("ERROR case %0d: park word %0d differs from the model: %h", index, p, park[p]);
        errors++;
      end
    end
    $display("case %0d slot %0d: status %08h, %0d park words checked at cycle %0d", index, slot, status, words, cycles);
    count_status(status);
    if (!paced) begin
      release_slot(slot);
    end
  endtask

  // A pressure-stopped codeword against the model cut at the same row group.
  task automatic check_pressure(input int index, input logic slot);
    logic [WORD_BITS-1:0] park [PARK_WORDS];
    logic [31:0]          status;
    logic [31:0]          model;
    int                   groups;
    int                   bytes;
    wait_result(slot);
    status = slot ? result_status1 : result_status0;
    model = expected_status(index);
    groups = int'(status[7:0]);
    bytes = int'(profile_info_bits(header(index)[2:0])) / 8;
    read_park(slot, header(index)[2:0], park);
    if (groups == 0 || status[17:16] != 2'b10 || status[11:8] != 4'((groups + 23) / 24) || status[31:20] != model[31:20] || status[15:12] != model[15:12]) begin
      $display("ERROR case %0d: pressure status %08h after %0d row groups", index, status, groups);
      errors++;
    end else if (crc32(park, bytes) !== crc_after(index, groups)) begin
      $display("ERROR case %0d: output CRC %08h after %0d row groups, model %08h", index, crc32(park, bytes), groups, crc_after(index, groups));
      errors++;
    end
    $display("case %0d slot %0d: pressure stop after %0d row groups, status %08h", index, slot, groups, status);
    count_status(status);
    if (!paced) begin
      release_slot(slot);
    end
  endtask

  function automatic void count_status(input logic [31:0] status);
    status_groups += int'(status[7:0]);
    if (status[17]) begin
      flagged++;
    end
  endfunction

  // INPUT PRESSURE
  // A complete codeword waits and the input buffer is above the mark of 200.
  task automatic press(input logic on);
    cw_waiting = on;
    ib_fill = on ? 9'd250 : 9'd0;
  endtask

  // Pressure from the cycle of a slot's early stop until that slot is free.
  task automatic press_at_stop(input logic slot);
    while (!(dut.u_scheduler.stop_now && dut.u_scheduler.decide_slot == slot)) begin
      @(negedge clk);
    end
    press(1'b1);
    while (!slot_free[slot]) begin
      @(negedge clk);
    end
    press(1'b0);
  endtask

  // Pressure while the group that ends a converging codeword early is in flight.
  task automatic press_in_flight(input int index, input logic slot);
    int groups;
    groups = int'(expected_status(index) & 32'hFF);
    while (!(dut.u_scheduler.row_groups[slot] == 8'(groups - 1) && dut.u_scheduler.in_flight[slot] != 2'd0)) begin
      @(negedge clk);
    end
    press(1'b1);
    while (!slot_free[slot]) begin
      @(negedge clk);
    end
    press(1'b0);
  endtask

  task automatic wait_park_wait(input logic slot);
    while (dut.u_scheduler.state[slot] != dut.u_scheduler.PARK_WAIT) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_decoding(input logic slot, input string what);
    if (dut.u_scheduler.state[slot] != dut.u_scheduler.DECODE) begin
      $display("ERROR %s: slot %0d is not in decode", what, slot);
      errors++;
    end
  endtask

  task automatic expect_pressure(input int raises, input int flags, input string what);
    $display("%s: %0d pressure stops raised, %0d status words with the pressure flag", what, raised, flagged);
    if (raised != raises || flagged != flags) begin
      $display("ERROR %s: expected %0d raised and %0d flagged", what, raises, flags);
      errors++;
    end
    raised = 0;
    flagged = 0;
  endtask

  // LINE-RATE MODEL
  // Input buffer, loader and output formatter around the core for bursts of one codeword
  // each at 8.434 LLRs a cycle, with credit in units of 1/295 LLR. Cycles count from the
  // front end's payload output, which follows the LLR input by a fixed four cycles.
  localparam int LINE_CODEWORDS = 13;
  localparam int LINE_NOISE = 3;
  localparam int RATE_STEP = 2488;
  localparam int BEAT_STEP = 16 * 295;
  localparam int GUARD_LLRS = 64;
  localparam int DELIMITER_LLRS = 64;
  localparam int BUFFER_WORDS = 256;

  typedef struct {
    int cycle;                                  // first cycle that shows the change
    int fill;
    int missing;                                // words a dropped codeword would hold
  } fill_change_t;

  int           line_cases [LINE_CODEWORDS];
  bit           line_active = 1'b0;
  int           line_credit;
  int           line_burst = 0;
  int           line_beat = 0;                  // input beat of the burst
  int           line_column;
  int           line_column_slot;
  int           line_fill = 0;
  int           line_missing = 0;
  int           line_fill_peak = 0;
  int           line_demand_peak = 0;
  int           line_drops = 0;
  int           line_allocated [LINE_CODEWORDS];
  int           line_complete [LINE_CODEWORDS]; // first cycle it waits, -1 before
  int           line_start [LINE_CODEWORDS];    // cycle of its load start, -1 before
  bit           line_dropped [LINE_CODEWORDS];
  logic         line_slot [LINE_CODEWORDS];
  fill_change_t fill_changes [$];

  // The delimiter ends at a different LLR position of the beat in every burst.
  function automatic int preamble_llrs(input int burst);
    return 256 + (5 * burst) % 16;
  endfunction

  always @(negedge clk) begin
    if (line_active) begin
      line_cycle();
    end
  end

  function automatic void line_cycle();
    logic [2:0] profile;
    int         first;
    int         waiting;

    // buffer changes due now
    for (int k = fill_changes.size() - 1; k >= 0; k--) begin
      if (fill_changes[k].cycle <= cycles) begin
        line_fill += fill_changes[k].fill;
        line_missing += fill_changes[k].missing;
        fill_changes.delete(k);
      end
    end

    // input beat
    line_credit += RATE_STEP;
    if (line_burst < LINE_CODEWORDS && line_credit >= BEAT_STEP) begin
      line_credit -= BEAT_STEP;
      profile = header(line_cases[line_burst])[2:0];
      first = (preamble_llrs(line_burst) + DELIMITER_LLRS - 1) / 16 + 1;
      if (line_beat >= first) begin
        payload_beat(line_burst, line_beat - first, profile);
      end
      line_beat++;
      if (line_beat == first + int'(profile_length(profile)) / 16) begin
        line_burst++;
        line_beat = 0;
        line_credit -= GUARD_LLRS * 295;
      end
    end

    // buffer outputs
    waiting = 0;
    for (int n = 0; n < LINE_CODEWORDS; n++) begin
      if (!line_dropped[n] && line_complete[n] >= 0 && line_complete[n] <= cycles
          && !(line_start[n] >= 0 && line_start[n] <= cycles)) begin
        waiting++;
      end
    end
    ib_fill = 9'(line_fill);
    cw_waiting = waiting != 0;
    if (line_fill > line_fill_peak) begin
      line_fill_peak = line_fill;
    end
    if (line_fill + line_missing > line_demand_peak) begin
      line_demand_peak = line_fill + line_missing;
    end
  endfunction

  // A column's two words are allocated at its first beat for column 1, else at the end of
  // its low half, and show in the fill two cycles later. The drop on a full status queue
  // is left out, because it holds at most a few codewords here.
  function automatic void payload_beat(input int n, input int beat, input logic [2:0] profile);
    int last_column;
    int split;
    int last_slot;
    bit column_done;
    bit allocate;
    int complete;

    if (beat == 0) begin
      line_column = 1;
      line_column_slot = 8;
    end
    last_column = int'(profile_columns(profile)) - 1;
    split = int'(profile_info_bits(profile)) / 16 % 16;
    last_slot = (line_column == last_column && split != 0) ? split - 1 : 15;
    column_done = line_column_slot == last_slot;
    allocate = beat == 0 || (line_column_slot < 8 && (line_column_slot == 7 || column_done));

    // drop, with the words written so far given back
    if (allocate && !line_dropped[n] && line_fill > BUFFER_WORDS - 2) begin
      $display("ERROR codeword %0d dropped at cycle %0d: fill %0d words with %0d of its %0d written", n, cycles,
               line_fill, line_allocated[n], int'(profile_buffer_words(profile)));
      errors++;
      line_drops++;
      line_dropped[n] = 1'b1;
      fill_changes.push_back('{cycle: cycles + 2, fill: -line_allocated[n], missing: line_allocated[n]});
    end

    if (allocate && line_dropped[n]) begin
      fill_changes.push_back('{cycle: cycles + 2, fill: 0, missing: 2});
    end else if (allocate) begin
      fill_changes.push_back('{cycle: cycles + 2, fill: 2, missing: 0});
      line_allocated[n] += 2;
    end

    // The last write of the codeword goes out on the second even cycle after its beat,
    // and the codeword queue shows it three cycles after that.
    if (beat == int'(profile_length(profile)) / 16 - 1) begin
      complete = (phase ? cycles + 1 : cycles + 2) + 4;
      if (line_dropped[n]) begin
        fill_changes.push_back('{cycle: complete, fill: 0, missing: -int'(profile_buffer_words(profile))});
      end else begin
        line_complete[n] = complete;
      end
    end

    if (column_done) begin
      line_column = (line_column == last_column) ? INFO_COLUMNS : line_column + 1;
      line_column_slot = 0;
    end else begin
      line_column_slot++;
    end
  endfunction

  // Oldest complete codeword into a free slot, slot A first. The input buffer decides in
  // this cycle and starts the load in the next. It reads a word on every odd cycle from
  // the start, except the two of column 0, and each read shows in the fill a cycle later.
  // The load task writes the words two to four cycles sooner than the buffer's read
  // pipeline would, so the core starts each decode that much early.
  task automatic line_loader();
    for (int n = 0; n < LINE_CODEWORDS; n++) begin
      logic slot;
      int   reads_from;
      int   words;
      while (!line_dropped[n] && !(line_complete[n] >= 0 && line_complete[n] <= cycles && slot_free != 2'b00)) begin
        @(negedge clk);
      end
      if (line_dropped[n]) begin
        continue;
      end

      slot = !slot_free[0];
      line_slot[n] = slot;
      line_start[n] = cycles + 1;
      reads_from = (phase ? cycles + 2 : cycles + 1) + 5;
      words = int'(profile_buffer_words(header(line_cases[n])[2:0]));
      for (int k = 0; k < words; k++) begin
        fill_changes.push_back('{cycle: reads_from + 2 * k, fill: -1, missing: 0});
      end
      $display("codeword %0d: slot %0d loads at cycle %0d, fill %0d words", n, slot, line_start[n], line_fill);
      @(negedge clk);
      load(line_cases[n], slot);
    end
  endtask

  // Results in codeword order, as the formatter sends them.
  task automatic line_output();
    for (int n = 0; n < LINE_CODEWORDS; n++) begin
      while (!line_dropped[n] && line_start[n] < 0) begin
        @(negedge clk);
      end
      if (line_dropped[n]) begin
        continue;
      end
      if (n == LINE_NOISE) begin
        check_pressure(line_cases[n], line_slot[n]);
      end else begin
        check_result(line_cases[n], line_slot[n]);
      end
    end
  endtask

  // TESTS
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/core/vectors.hex";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "pair";
    end
    $readmemh(path, vectors);
    // From random initial values the macros' enables are unknown until the first edge of
    // the reset, so their checks start with the first cycle out of reset.
    $assertoff;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $asserton;
    @(negedge clk);

    case (test)
      // two full-length codewords side by side, read out while the other decodes
      "pair": begin
        load(CONVERGING_A, 1'b0);
        load(CONVERGING_B, 1'b1);
        check_result(CONVERGING_A, 1'b0);
        check_result(CONVERGING_B, 1'b1);
      end

      // parity passes at limits 1 and 2; slot A decodes its next codeword while its
      // first result is unsent, and parks it only after the release
      "limits": begin
        load(CLEAN_LIMIT_1, 1'b0);
        load(FAILING_LIMIT_2, 1'b1);
        wait_result(1'b0);
        load(CONVERGING_C, 1'b0);
        repeat (3000) @(negedge clk);
        if (!slot_busy[0] || result_status0 !== expected_status(CLEAN_LIMIT_1)) begin
          $display("ERROR slot A did not wait with its first result parked");
          errors++;
        end
        check_result(CLEAN_LIMIT_1, 1'b0);
        check_result(FAILING_LIMIT_2, 1'b1);
        check_result(CONVERGING_C, 1'b0);
      end

      // a codeword waits with the buffer above its mark: the older slot stops
      "pressure": begin
        load(PRESSURE, 1'b0);
        load(CONVERGING_B, 1'b1);
        repeat (800) @(negedge clk);
        cw_waiting = 1'b1;
        ib_fill = 9'd250;
        repeat (20) @(negedge clk);
        cw_waiting = 1'b0;
        ib_fill = 9'd0;
        fork
          check_pressure(PRESSURE, 1'b0);
          begin
            wait_result(1'b1);
            @(negedge clk);
          end
        join
        check_result(CONVERGING_B, 1'b1);
        expect_pressure(1, 1, "pressure");
      end

      // no pressure stop is raised in the cycle of either slot's early stop; one raised
      // while the older slot's last group is in flight gives way to its early stop
      "race": begin
        load(PRESSURE, 1'b0);
        load(CONVERGING_A, 1'b1);
        press_at_stop(1'b1);
        check_result(PRESSURE, 1'b0);
        check_result(CONVERGING_A, 1'b1);
        expect_pressure(0, 0, "younger slot stops early");

        load(CONVERGING_A, 1'b0);
        load(PRESSURE, 1'b1);
        press_at_stop(1'b0);
        check_result(CONVERGING_A, 1'b0);
        check_result(PRESSURE, 1'b1);
        expect_pressure(0, 0, "older slot stops early");

        load(CONVERGING_A, 1'b0);
        load(PRESSURE, 1'b1);
        press_in_flight(CONVERGING_A, 1'b0);
        check_result(CONVERGING_A, 1'b0);
        check_result(PRESSURE, 1'b1);
        expect_pressure(1, 0, "older slot's early stop in flight");
      end

      // slot B has parked a codeword younger than slot A's and waits with the next one,
      // so only a pressure stop of slot A lets the input go on
      "blocked": begin
        load(STUCK, 1'b0);
        load(CONVERGING_A, 1'b1);
        wait_result(1'b1);
        load(CONVERGING_B, 1'b1);
        wait_park_wait(1'b1);
        expect_decoding(1'b0, "blocked");
        press(1'b1);
        check_pressure(STUCK, 1'b0);
        press(1'b0);
        check_result(CONVERGING_A, 1'b1);
        check_result(CONVERGING_B, 1'b1);
        expect_pressure(1, 1, "blocked");
      end

      // slot A waits only because its older result is not read out: no stop
      "held": begin
        load(CONVERGING_A, 1'b0);
        load(STUCK, 1'b1);
        wait_result(1'b0);
        load(CONVERGING_B, 1'b0);
        wait_park_wait(1'b0);
        expect_decoding(1'b1, "held");
        press(1'b1);
        repeat (2000) @(negedge clk);
        expect_decoding(1'b1, "held");
        press(1'b0);
        check_result(CONVERGING_A, 1'b0);
        check_result(CONVERGING_B, 1'b0);
        check_result(STUCK, 1'b1);
        expect_pressure(0, 0, "held");
      end

      // slot A runs its parity pass at the limit while slot B decodes: the stop ends the
      // parity pass, and slot A's output is the model's after all 240 row groups
      "limit_end": begin
        load(PRESSURE, 1'b0);
        load(STUCK, 1'b1);
        while (dut.u_scheduler.state[0] != dut.u_scheduler.PARITY) begin
          @(negedge clk);
        end
        expect_decoding(1'b1, "limit end");
        press(1'b1);
        while (!dut.u_scheduler.pressure_stop[0] && !slot_free[0]) begin
          @(negedge clk);
        end
        press(1'b0);
        check_pressure(PRESSURE, 1'b0);
        check_result(STUCK, 1'b1);
        expect_pressure(1, 1, "limit end");
      end

      // a core reset while slot A's parity pass has a row group read and not yet checked,
      // then a pressure stop during slot A's next parity pass: the stop must still end that
      // pass at a row-group boundary, and both results come out
      "parity_reset": begin
        load(FAILING_LIMIT_2, 1'b0);
        while (!(dut.u_scheduler.state[0] == dut.u_scheduler.PARITY && dut.u_scheduler.rp0_valid
                 && dut.u_scheduler.rp0_kind == dut.u_scheduler.KIND_PARITY && dut.u_scheduler.rp0_last && dut.u_scheduler.rp0_slot == 1'b0)) begin
          @(negedge clk);
        end
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        latency_reset();
        @(negedge clk);
        load(FAILING_LIMIT_2, 1'b0);
        load(STUCK, 1'b1);
        while (dut.u_scheduler.state[0] != dut.u_scheduler.PARITY) begin
          @(negedge clk);
        end
        expect_decoding(1'b1, "parity reset");
        press(1'b1);
        while (!dut.u_scheduler.pressure_stop[0] && !slot_free[0]) begin
          @(negedge clk);
        end
        press(1'b0);
        check_pressure(FAILING_LIMIT_2, 1'b0);
        check_result(STUCK, 1'b1);
        expect_pressure(1, 1, "parity reset");
      end

      // one-codeword bursts at line rate, the fourth never converging: its pressure stop
      // must come early enough that no codeword behind it is dropped
      "line_rate": begin
        line_cases = '{LINE_FULL, LINE_FULL + 1, LINE_FULL + 2, STUCK, LINE_PROFILE_3, LINE_FULL + 3,
                       LINE_PROFILE_7, LINE_FULL + 4, LINE_FULL + 5, LINE_PROFILE_5, LINE_FULL + 6,
                       LINE_FULL + 7, LINE_FULL + 8};
        line_complete = '{default: -1};
        line_start = '{default: -1};
        line_credit = BEAT_STEP - RATE_STEP - GUARD_LLRS * 295;
        fill_mark = 8'd224;
        paced = 1'b1;
        line_active = 1'b1;
        fork
          line_loader();
          line_output();
        join
        line_active = 1'b0;
        $display("line rate: largest fill %0d of %0d words, %0d with the words of dropped codewords", line_fill_peak,
                 BUFFER_WORDS, line_demand_peak);
        if (line_drops != 0) begin
          $display("ERROR line rate: %0d dropped, the input buffer is %0d words short", line_drops,
                   line_demand_peak - BUFFER_WORDS);
          errors++;
        end
        expect_pressure(1, 1, "line rate");
      end

      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase

    repeat (20) @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      latency_flush(s);
    end
    $display("row-group latency: worst %0d cycles over %0d row groups, bound %0d", latency_worst, latency_groups,
             LATENCY_BOUND);
    if (latency_groups == 0 || latency_groups != status_groups) begin
      $display("ERROR %0d row groups timed, %0d in the status words", latency_groups, status_groups);
      errors++;
    end
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
