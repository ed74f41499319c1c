// Unit testbench of output_formatter: status order, drop runs, park reads, beats and release.
`timescale 1ns/1ps
module tb_formatter;
  import pilotfish_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         status_push = 1'b0;
  logic [1:0]   status_push_kind = '0;
  logic [2:0]   status_push_profile = '0;
  logic [3:0]   status_push_limit = '0;
  logic [7:0]   status_push_sequence = '0;
  logic         status_room;
  logic         load_start = 1'b0;
  logic         load_slot = 1'b0;
  logic [1:0]   result_valid = 2'b00;
  logic [31:0]  result_status [2];
  logic [1:0]   decided = 2'b00;
  logic [31:0]  decided_status [2];
  logic         park_rd_req;
  logic         park_rd_slot;
  logic [4:0]   park_rd_index;
  logic         park_rd_grant = 1'b0;
  logic         park_rd_valid = 1'b0;
  logic [767:0] park_rd_data = '0;
  logic [1:0]   result_release;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_status_valid;
  logic         out_status_ready = 1'b0;
  logic [31:0]  out_status;
  logic         count_codeword;
  logic         count_failed;
  logic         count_pressure;
  logic         count_dropped;
  logic         count_truncated;

  always #1 clk = !clk;

  output_formatter dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .status_push          (status_push),
    .status_push_kind     (status_push_kind),
    .status_push_profile  (status_push_profile),
    .status_push_limit    (status_push_limit),
    .status_push_sequence (status_push_sequence),
    .status_room          (status_room),
    .load_start           (load_start),
    .load_slot            (load_slot),
    .result_valid         (result_valid),
    .result_status0       (result_status[0]),
    .result_status1       (result_status[1]),
    .decided              (decided),
    .decided_status0      (decided_status[0]),
    .decided_status1      (decided_status[1]),
    .park_rd_req          (park_rd_req),
    .park_rd_slot         (park_rd_slot),
    .park_rd_index        (park_rd_index),
    .park_rd_grant        (park_rd_grant),
    .park_rd_valid        (park_rd_valid),
    .park_rd_data         (park_rd_data),
    .result_release       (result_release),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_last             (out_last),
    .out_status_valid     (out_status_valid),
    .out_status_ready     (out_status_ready),
    .out_status           (out_status),
    .count_codeword       (count_codeword),
    .count_failed         (count_failed),
    .count_pressure       (count_pressure),
    .count_dropped        (count_dropped),
    .count_truncated      (count_truncated)
  );

  localparam int DECODED = 0;
  localparam int DROPPED = 1;
  localparam int TRUNCATED = 2;

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  function automatic logic info_bit(input int sequence_number, input int index);
    logic [31:0] mixed;
    mixed = 32'(sequence_number) * 32'd2246822519 + 32'(index) * 32'd2654435761;
    return mixed[17];
  endfunction

  // EXPECTED STATUS WORDS, by sequence number
  logic [31:0] status_by_sequence [int];
  int          kind_by_sequence [int];
  int          profile_by_sequence [int];
  int          decoded_order [$];         // sequence numbers of decoded codewords
  int          pushed = 0;
  int          words_seen = 0;
  int          beats_seen = 0;
  int          expect_codeword = 0;
  int          expect_failed = 0;
  int          expect_pressure = 0;
  int          expect_dropped = 0;
  int          expect_truncated = 0;
  int          seen_codeword = 0;
  int          seen_failed = 0;
  int          seen_pressure = 0;
  int          seen_dropped = 0;
  int          seen_truncated = 0;
  int          beat_index = 0;
  logic        data_complete [int];      // all beats of the codeword taken

  function automatic logic [31:0] plain_word(input int sequence_number, input int kind, input int profile,
                                             input int limit);
    return {8'(sequence_number), 4'(limit), kind == TRUNCATED, kind == DROPPED, 3'b000, 3'(profile), 12'd0};
  endfunction

  logic room_during_push;

  task automatic push(input int kind, input int profile, input int limit);
    @(negedge clk);
    status_push = 1'b1;
    #0.5;
    room_during_push = status_room;
    status_push_kind = 2'(kind);
    status_push_profile = 3'(profile);
    status_push_limit = 4'(limit);
    status_push_sequence = 8'(pushed);
    kind_by_sequence[pushed] = kind;
    profile_by_sequence[pushed] = profile;
    if (kind == DECODED) begin
      decoded_order.push_back(pushed);
    end else begin
      status_by_sequence[pushed] = plain_word(pushed, kind, profile, limit);
    end
    pushed++;
    @(negedge clk);
    status_push = 1'b0;
  endtask

  // STATUS CHANNEL CHECK
  always @(negedge clk) begin
    if (!rst) begin
      if (count_codeword) seen_codeword++;
      if (count_failed) seen_failed++;
      if (count_pressure) seen_pressure++;
      if (count_dropped) seen_dropped++;
      if (count_truncated) seen_truncated++;
      if (out_status_valid && out_status_ready) begin
        int expected_sequence;
        expected_sequence = words_seen;
        if (int'(out_status[31:24]) != expected_sequence % 256) begin
          fail($sformatf("status word for sequence %0d, expected %0d", out_status[31:24], expected_sequence));
        end else if (!status_by_sequence.exists(expected_sequence)) begin
          fail($sformatf("status word for sequence %0d before its result", expected_sequence));
        end else if (status_by_sequence[expected_sequence] != out_status) begin
          fail($sformatf("status word %h, expected %h", out_status, status_by_sequence[expected_sequence]));
        end else begin
          logic [31:0] w;
          w = out_status;
          if (!w[18] && !w[19]) begin
            expect_codeword++;
            if (!w[16]) expect_failed++;
          end
          if (w[17]) expect_pressure++;
          if (w[18]) expect_dropped++;
          if (w[19]) expect_truncated++;
        end
        words_seen++;
      end
    end
  end

  // DATA CHANNEL CHECK
  always @(negedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (decoded_order.size() == 0) begin
        fail("data beat with no decoded codeword");
      end else begin
        int sequence_number;
        int beats;
        logic [63:0] expected;
        sequence_number = decoded_order[0];
        beats = int'(profile_beats(3'(profile_by_sequence[sequence_number])));
        for (int b = 0; b < 64; b++) begin
          expected[b] = info_bit(sequence_number, 64 * beat_index + b);
        end
        if (out_data != expected) begin
          fail($sformatf("sequence %0d beat %0d is %h, expected %h", sequence_number, beat_index, out_data,
                         expected));
        end
        if (out_last != (beat_index == beats - 1)) begin
          fail($sformatf("sequence %0d beat %0d last %0b", sequence_number, beat_index, out_last));
        end
        beats_seen++;
        beat_index++;
        if (beat_index == beats) begin
          beat_index = 0;
          data_complete[sequence_number] = 1'b1;
          void'(decoded_order.pop_front());
        end
      end
    end
  end

  // FAKE DECODE CORE
  // Decoded codewords are loaded in sequence order into whichever slot is free, slot 0 first,
  // and are decided after a random time, so the slots finish in either order. As in the
  // scheduler, a decided slot publishes its status at once and then parks into its own park
  // area, which holds one result until it is released. A decided slot waits while its park
  // area is held, parks over a few cycles once it is free, and can then load again.
  int          waiting [$];               // decoded codewords not yet in a slot
  int          slot_sequence [2];
  logic        slot_held [2];
  int          slot_timer [2];
  int          park_timer [2];
  int          delay_by_sequence [int];   // decode time instead of a random one
  int          both_full = 0;             // cycles with both slots decided on a held park area
  int          park_sequence [2];
  int          words_read [2];
  int          grant_timer = 0;
  logic [1:0]  grant_pipe = 2'b00;
  logic        grant_slot [2];
  int          grant_index [2];
  int          max_delay = 40;
  int          load_gap = 0;
  int          slow_slot = -1;            // decodes four times longer
  int          last_loaded_slot = -1;
  int          same_slot_twice = 0;       // consecutive decoded codewords in one slot
  int          longest_lead = 0;

  initial begin
    slot_held[0] = 1'b0;
    slot_held[1] = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst) begin
      // park word two cycles after its grant
      park_rd_valid = grant_pipe[1];
      if (grant_pipe[1]) begin
        for (int i = 0; i < 768; i++) begin
          park_rd_data[i] = info_bit(park_sequence[grant_slot[1]], 768 * grant_index[1] + i);
        end
        words_read[grant_slot[1]]++;
      end
      grant_pipe[1] = grant_pipe[0];
      grant_slot[1] = grant_slot[0];
      grant_index[1] = grant_index[0];
      park_rd_grant = 1'b0;
      if (park_rd_req && grant_timer == 0) begin
        park_rd_grant = 1'b1;
        grant_slot[0] = park_rd_slot;
        grant_index[0] = int'(park_rd_index);
        if (!result_valid[park_rd_slot]) begin
          fail("park read of a slot without a result");
        end
        grant_timer = $urandom_range(0, 3);
      end else if (park_rd_req) begin
        grant_timer--;
      end
      grant_pipe[0] = park_rd_grant;

      // release of a park area
      for (int s = 0; s < 2; s++) begin
        if (result_release[s]) begin
          int words;
          words = int'(profile_park_words(3'(profile_by_sequence[park_sequence[s]])));
          if (!result_valid[s]) begin
            fail($sformatf("release of slot %0d without a result", s));
          end
          if (words_read[s] != words) begin
            fail($sformatf("slot %0d released after %0d of %0d park words", s, words_read[s], words));
          end
          result_valid[s] = 1'b0;
        end
      end

      // load, one at a time, never into a slot that parks in the same cycle
      load_start = 1'b0;
      if (load_gap != 0) begin
        load_gap--;
      end else if ((!slot_held[0] || !slot_held[1]) && waiting.size() != 0) begin
        int s;
        s = slot_held[0] ? 1 : 0;
        load_start = 1'b1;
        load_slot = 1'(s);
        slot_held[s] = 1'b1;
        slot_sequence[s] = waiting.pop_front();
        slot_timer[s] = $urandom_range(1, max_delay) * (s == slow_slot ? 4 : 1);
        if (delay_by_sequence.exists(slot_sequence[s])) begin
          slot_timer[s] = delay_by_sequence[slot_sequence[s]];
        end
        load_gap = $urandom_range(2, 6);
        if (s == last_loaded_slot) begin
          same_slot_twice++;
        end
        last_loaded_slot = s;
      end

      // decode, decide and park
      for (int s = 0; s < 2; s++) begin
        if (slot_held[s] && slot_timer[s] != 0) begin
          slot_timer[s]--;
        end else if (slot_held[s] && !decided[s]) begin
          logic [31:0] w;
          int sequence_number;
          sequence_number = slot_sequence[s];
          w = {$urandom} & 32'h0003_0fff;      // pass, pressure, iterations, row groups
          w[31:24] = 8'(sequence_number);
          w[23:20] = 4'($urandom_range(1, 10));
          w[14:12] = 3'(profile_by_sequence[sequence_number]);
          status_by_sequence[sequence_number] = w;
          decided_status[s] = w;
          decided[s] = 1'b1;
          park_timer[s] = $urandom_range(2, 12);
        end else if (decided[s] && !result_valid[s] && park_timer[s] != 0) begin
          park_timer[s]--;
        end else if (decided[s] && !result_valid[s]) begin
          result_status[s] = decided_status[s];
          result_valid[s] = 1'b1;
          park_sequence[s] = slot_sequence[s];
          words_read[s] = 0;
          decided[s] = 1'b0;
          slot_held[s] = 1'b0;
        end
      end
      if (decided == 2'b11 && result_valid == 2'b11) begin
        both_full++;
      end
    end
  end

  // SATURATED RUN
  // A narrow count shows the limit of a run. Once the queue is full and its last run is at
  // its top, a drop gets no status word, and later words keep their own sequence numbers.
  localparam int NARROW_BITS = 3;
  localparam int NARROW_HELD = 1 + 16 * (2 ** NARROW_BITS - 1);   // port word and full queue

  logic        narrow_push = 1'b0;
  logic [7:0]  narrow_push_sequence = '0;
  logic        narrow_room;
  logic [1:0]  narrow_release;
  logic        narrow_read_req;
  logic        narrow_read_slot;
  logic [4:0]  narrow_read_index;
  logic        narrow_valid;
  logic [63:0] narrow_data;
  logic        narrow_last;
  logic        narrow_status_valid;
  logic        narrow_status_ready = 1'b0;
  logic [31:0] narrow_status;
  logic [4:0]  narrow_counts;
  int          narrow_pushed = 0;
  int          narrow_words = 0;
  int          narrow_expected [$];

  output_formatter #(.RUN_BITS(NARROW_BITS)) narrow (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .status_push          (narrow_push),
    .status_push_kind     (2'(DROPPED)),
    .status_push_profile  (3'd2),
    .status_push_limit    (4'd6),
    .status_push_sequence (narrow_push_sequence),
    .status_room          (narrow_room),
    .load_start           (1'b0),
    .load_slot            (1'b0),
    .result_valid         (2'b00),
    .result_status0       (32'd0),
    .result_status1       (32'd0),
    .decided              (2'b00),
    .decided_status0      (32'd0),
    .decided_status1      (32'd0),
    .park_rd_req          (narrow_read_req),
    .park_rd_slot         (narrow_read_slot),
    .park_rd_index        (narrow_read_index),
    .park_rd_grant        (1'b0),
    .park_rd_valid        (1'b0),
    .park_rd_data         (768'd0),
    .result_release       (narrow_release),
    .out_valid            (narrow_valid),
    .out_ready            (1'b0),
    .out_data             (narrow_data),
    .out_last             (narrow_last),
    .out_status_valid     (narrow_status_valid),
    .out_status_ready     (narrow_status_ready),
    .out_status           (narrow_status),
    .count_codeword       (narrow_counts[0]),
    .count_failed         (narrow_counts[1]),
    .count_pressure       (narrow_counts[2]),
    .count_dropped        (narrow_counts[3]),
    .count_truncated      (narrow_counts[4])
  );

  task automatic narrow_drop();
    @(negedge clk);
    narrow_push = 1'b1;
    narrow_push_sequence = 8'(narrow_pushed);
    narrow_pushed++;
    @(negedge clk);
    narrow_push = 1'b0;
  endtask

  always @(negedge clk) begin
    if (!rst && narrow_status_valid && narrow_status_ready) begin
      if (narrow_expected.size() == 0) begin
        fail($sformatf("narrow queue: status word %h for a codeword that has none", narrow_status));
      end else if (narrow_status != plain_word(narrow_expected[0], DROPPED, 2, 6)) begin
        fail($sformatf("narrow queue: status word %h, expected %h", narrow_status,
                       plain_word(narrow_expected[0], DROPPED, 2, 6)));
        void'(narrow_expected.pop_front());
      end else begin
        void'(narrow_expected.pop_front());
      end
      narrow_words++;
    end
    if (!rst && narrow_valid) begin
      fail("narrow queue: data beat without a decoded codeword");
    end
  end

  // The first drop goes to the port at once. The queue then holds 16 full runs, and the
  // five drops after that have no status word.
  task automatic narrow_test();
    for (int n = 0; n < NARROW_HELD + 5; n++) begin
      if (n < NARROW_HELD) begin
        narrow_expected.push_back(n);
      end
      narrow_drop();
    end
    if (narrow_room) begin
      fail("narrow queue: room in a full queue");
    end
    narrow_status_ready = 1'b1;
    repeat (2 * NARROW_HELD + 20) @(negedge clk);
    for (int n = 0; n < 10; n++) begin
      narrow_expected.push_back(narrow_pushed);
      narrow_drop();
    end
    repeat (20) @(negedge clk);
    if (narrow_expected.size() != 0) begin
      fail($sformatf("narrow queue: %0d status words missing after %0d", narrow_expected.size(), narrow_words));
    end
  endtask

  // STIMULUS
  // The framer takes the two channels at random, or in one of the orders that the interface
  // allows at its bounds: a status word only once the data of the codeword DATA_LEAD later
  // is in, or a codeword's data only once the status word of the codeword STATUS_LEAD later
  // is in.
  localparam int FREE_ORDER = 0;
  localparam int STATUS_AFTER_DATA = 1;
  localparam int DATA_AFTER_STATUS = 2;
  localparam int DATA_LEAD = 13;
  localparam int STATUS_LEAD = 3;

  int status_lead = STATUS_LEAD;

  int ready_percent = 70;
  int status_ready_percent = 60;
  int framer_order = FREE_ORDER;
  int order_end = 0;                      // first sequence number after the ordered codewords

  always @(negedge clk) begin
    case (framer_order)
      STATUS_AFTER_DATA: begin
        out_ready = 1'b1;
        out_status_ready = words_seen + DATA_LEAD >= order_end || data_complete.exists(words_seen + DATA_LEAD);
      end
      DATA_AFTER_STATUS: begin
        out_status_ready = 1'b1;
        out_ready = decoded_order.size() != 0
                 && (words_seen > decoded_order[0] + status_lead || decoded_order[0] + status_lead >= order_end);
      end
      default: begin
        out_ready = $urandom_range(1, 100) <= ready_percent;
        out_status_ready = $urandom_range(1, 100) <= status_ready_percent;
      end
    endcase
  end

  // the status entry is pushed before the codeword can be loaded
  task automatic decoded(input int profile);
    int sequence_number;
    sequence_number = pushed;
    push(DECODED, profile, 0);
    waiting.push_back(sequence_number);
  endtask

  // A codeword starts normally only while the status queue has room, as in the assembler.
  task automatic start(input int kind, input int profile);
    @(negedge clk);
    if (status_room && kind == DECODED) begin
      decoded(profile);
    end else if (status_room) begin
      push(kind, profile, 2);
    end else begin
      push(DROPPED, 7, 0);
    end
  endtask

  task automatic status_ahead(input int lead, input int longest_gap);
    framer_order = DATA_AFTER_STATUS;
    status_lead = lead;
    max_delay = 60;
    same_slot_twice = 0;
    both_full = 0;
    order_end = pushed + 60;
    for (int n = 0; n < 60; n++) begin
      slow_slot = n < 30 ? 1 : -1;
      case ($urandom_range(0, 9))
        0: push(DROPPED, 7, 0);
        1: start(TRUNCATED, 5);
        default: start(DECODED, $urandom_range(0, 7));
      endcase
      repeat ($urandom_range(0, longest_gap)) @(negedge clk);
    end
    wait_idle(100000);
    slow_slot = -1;
    framer_order = FREE_ORDER;
    max_delay = 40;
  endtask

  task automatic wait_idle(input int limit);
    int guard;
    guard = 0;
    while ((words_seen != pushed || decoded_order.size() != 0) && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (words_seen != pushed || decoded_order.size() != 0) begin
      fail($sformatf("stuck: %0d of %0d status words, %0d codewords of data left", words_seen, pushed,
                     decoded_order.size()));
    end
  endtask

  initial begin
    void'($urandom(5));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // MIXED ORDER, slots finishing in either order
    decoded(7);
    decoded(6);
    push(DROPPED, 7, 3);
    push(DROPPED, 7, 3);
    push(DROPPED, 7, 3);
    push(TRUNCATED, 7, 3);
    decoded(0);
    push(DROPPED, 2, 5);
    push(DROPPED, 4, 5);
    decoded(5);
    decoded(7);
    decoded(4);
    push(TRUNCATED, 1, 8);
    wait_idle(20000);

    // RUNS: drops joining the run whose words are going out
    for (int n = 0; n < 40; n++) begin
      push(DROPPED, 3, 10);
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    decoded(6);
    for (int n = 0; n < 5; n++) begin
      push(DROPPED, 3, 10);
    end
    wait_idle(20000);

    // STATUS STALL: data runs ahead, the queue fills and status_room falls. Entries other
    // than drops are pushed only while there is room, as the assembler does.
    status_ready_percent = 0;
    decoded(7);
    decoded(7);
    while (!out_status_valid) begin
      @(negedge clk);
    end
    // the room seen in a push cycle already counts that push
    forever begin
      @(negedge clk);
      if (!status_room) begin
        break;
      end
      push(TRUNCATED, 6, 2);
      #0.5;
      if (room_during_push != status_room) begin
        fail("status room in a push cycle does not count the push");
      end
    end
    push(DROPPED, 6, 2);
    // a full queue takes a drop of another profile into its last run
    push(DROPPED, 1, 4);
    status_by_sequence[pushed - 1] = plain_word(pushed - 1, DROPPED, 6, 2);
    repeat (200) @(negedge clk);
    if (decoded_order.size() != 0) begin
      fail("data channel waited for the status channel");
    end
    status_ready_percent = 60;
    wait_idle(20000);

    // DATA STALL: status words still go out for results that are parked
    ready_percent = 0;
    push(DROPPED, 0, 1);
    decoded(7);
    decoded(7);
    push(TRUNCATED, 0, 1);
    repeat (300) @(negedge clk);
    if (words_seen != pushed) begin
      fail("status channel waited for the data channel");
    end
    ready_percent = 70;
    wait_idle(20000);

    // DATA AHEAD OF STATUS: every status word waits for the data of the codeword DATA_LEAD
    // later, which must still start normally.
    framer_order = STATUS_AFTER_DATA;
    max_delay = 8;
    order_end = pushed + 60;
    while (pushed < order_end) begin
      int lead;
      lead = pushed - words_seen;
      @(negedge clk);
      if (!status_room) begin
        if (lead <= DATA_LEAD) begin
          fail($sformatf("codeword %0d dropped while status word %0d waits", pushed, words_seen));
        end
        data_complete[pushed] = 1'b1;
        push(DROPPED, 7, 0);
      end else begin
        decoded($urandom_range(0, 7));
        repeat ($urandom_range(0, 20)) @(negedge clk);
      end
      if (lead > longest_lead) begin
        longest_lead = lead;
      end
    end
    wait_idle(100000);
    if (longest_lead < DATA_LEAD) begin
      fail($sformatf("data ran only %0d codewords ahead of status", longest_lead));
    end
    framer_order = FREE_ORDER;

    // STATUS AHEAD OF DATA: a codeword's data waits for its own status word, with one slot
    // slowed so that the other often decodes two codewords in a row.
    status_ahead(0, 300);
    if (same_slot_twice == 0) begin
      fail("no slot decoded two codewords in a row");
    end

    // STATUS AHEAD OF DATA AT THE BOUND: both slots end up holding a parked and a decided
    // codeword, and the status word of the fourth of them is still taken.
    status_ahead(STATUS_LEAD, 30);
    if (both_full == 0) begin
      fail("the slots never held four codewords at once");
    end

    // SEQUENCE WRAP: codeword a decodes slowly in slot 0, 255 drops follow, and a + 256,
    // which has the same 8-bit sequence number, is parked first in slot 1. Its data must
    // still go out after that of a.
    begin
      int wrapped;
      wrapped = pushed;
      delay_by_sequence[wrapped] = 3000;
      decoded(7);
      for (int n = 0; n < 255; n++) begin
        push(DROPPED, 4, 6);
      end
      delay_by_sequence[pushed] = 5;
      decoded(3);
      while (!result_valid[1]) begin
        @(negedge clk);
      end
      if (result_valid[0] || park_sequence[1] != wrapped + 256) begin
        fail("sequence wrap: codeword a + 256 was not parked first in slot 1");
      end
      wait_idle(20000);
    end

    // LONG DROP RUN: with the status channel held and two entries no longer free, more
    // codewords are dropped than a 16-bit count holds. All of them get their status word.
    status_ready_percent = 0;
    forever begin
      @(negedge clk);
      if (!status_room) begin
        break;
      end
      push(TRUNCATED, 5, 9);
    end
    for (int n = 0; n < 65600; n++) begin
      push(DROPPED, 5, 9);
    end
    status_ready_percent = 60;
    wait_idle(200000);

    // SATURATED RUN
    narrow_test();

    repeat (4) @(negedge clk);
    if (seen_codeword != expect_codeword || seen_failed != expect_failed || seen_pressure != expect_pressure
        || seen_dropped != expect_dropped || seen_truncated != expect_truncated) begin
      fail($sformatf("counter pulses %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", seen_codeword, seen_failed,
                     seen_pressure, seen_dropped, seen_truncated, expect_codeword, expect_failed, expect_pressure,
                     expect_dropped, expect_truncated));
    end
    if (expect_pressure == 0) begin
      fail("no status word with the pressure flag was taken");
    end
    if (errors == 0) begin
      $display("formatter: %0d status words and %0d data beats checked", words_seen, beats_seen);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
