// Unit testbench of codeword_assembler and input_buffer: columns, fill values, drops and loads.
`timescale 1ns/1ps
module tb_assembler;
  import pilotfish_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         phase;
  logic         pay_valid = 1'b0;
  logic [63:0]  pay_data = '0;
  logic         pay_start = 1'b0;
  logic         pay_end = 1'b0;
  logic [2:0]   pay_profile = '0;
  logic [3:0]   pay_limit = '0;
  logic [8:0]   ib_tail;
  logic         ib_room;
  logic         ib_alloc;
  logic         ib_wr_en;
  logic         ib_wr_high;
  logic [7:0]   ib_wr_addr;
  logic [255:0] ib_wr_data;
  logic         ib_rewind;
  logic [8:0]   ib_rewind_addr;
  logic         cw_push;
  logic [2:0]   cw_push_profile;
  logic [3:0]   cw_push_limit;
  logic [7:0]   cw_push_sequence;
  logic         status_room = 1'b1;
  logic         status_push;
  logic [1:0]   status_push_kind;
  logic [2:0]   status_push_profile;
  logic [3:0]   status_push_limit;
  logic [7:0]   status_push_sequence;
  logic [1:0]   slot_free = 2'b00;
  logic         load_start;
  logic         load_slot;
  logic [2:0]   load_profile;
  logic [3:0]   load_limit;
  logic [7:0]   load_sequence;
  logic         load_wr_en;
  logic [7:0]   load_wr_addr;
  logic [767:0] load_wr_data;
  logic         load_done;
  logic         cw_waiting;
  logic [8:0]   ib_fill;

  always #1 clk = !clk;

  always_ff @(posedge clk) begin
    phase <= rst ? 1'b0 : !phase;
  end

  codeword_assembler u_assembler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .phase                (phase),
    .pay_valid            (pay_valid),
    .pay_data             (pay_data),
    .pay_start            (pay_start),
    .pay_end              (pay_end),
    .pay_profile          (pay_profile),
    .pay_limit            (pay_limit),
    .ib_tail              (ib_tail),
    .ib_room              (ib_room),
    .ib_alloc             (ib_alloc),
    .ib_wr_en             (ib_wr_en),
    .ib_wr_high           (ib_wr_high),
    .ib_wr_addr           (ib_wr_addr),
    .ib_wr_data           (ib_wr_data),
    .ib_rewind            (ib_rewind),
    .ib_rewind_addr       (ib_rewind_addr),
    .cw_push              (cw_push),
    .cw_push_profile      (cw_push_profile),
    .cw_push_limit        (cw_push_limit),
    .cw_push_sequence     (cw_push_sequence),
    .status_room          (status_room),
    .status_push          (status_push),
    .status_push_kind     (status_push_kind),
    .status_push_profile  (status_push_profile),
    .status_push_limit    (status_push_limit),
    .status_push_sequence (status_push_sequence)
  );

  input_buffer u_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .phase            (phase),
    .ib_alloc         (ib_alloc),
    .ib_wr_en         (ib_wr_en),
    .ib_wr_high       (ib_wr_high),
    .ib_wr_addr       (ib_wr_addr),
    .ib_wr_data       (ib_wr_data),
    .ib_rewind        (ib_rewind),
    .ib_rewind_addr   (ib_rewind_addr),
    .ib_tail          (ib_tail),
    .ib_room          (ib_room),
    .cw_push          (cw_push),
    .cw_push_profile  (cw_push_profile),
    .cw_push_limit    (cw_push_limit),
    .cw_push_sequence (cw_push_sequence),
    .slot_free        (slot_free),
    .load_start       (load_start),
    .load_slot        (load_slot),
    .load_profile     (load_profile),
    .load_limit       (load_limit),
    .load_sequence    (load_sequence),
    .load_wr_en       (load_wr_en),
    .load_wr_addr     (load_wr_addr),
    .load_wr_data     (load_wr_data),
    .load_done        (load_done),
    .cw_waiting       (cw_waiting),
    .ib_fill          (ib_fill)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // CODEWORD CONTENT
  // LLR i of the transmitted codeword with sequence number s, from -7 to 7.
  function automatic int llr_value(input int sequence_number, input int index);
    int mixed;
    mixed = (sequence_number * 7919 + index * 2654435 + (index >> 3) * 97) & 32'h7fffffff;
    return (mixed % 15) - 7;
  endfunction

  // Mother-code value of variable v of column c, as the loader must write it.
  function automatic int mother_value(input int sequence_number, input int profile, input int c,
                                      input int v);
    int k;
    int bit_index;
    k = profile_info_bits(3'(profile));
    bit_index = 256 * c + v;
    if (bit_index < 384) begin
      return 0;
    end
    if (bit_index < k) begin
      return llr_value(sequence_number, bit_index - 384);
    end
    if (bit_index < 14592) begin
      return 7;
    end
    return llr_value(sequence_number, k - 384 + bit_index - 14592);
  endfunction

  // STATUS AND LOAD EXPECTATIONS
  typedef struct {
    int kind;
    int sequence_number;
    int profile;
    int limit;
  } event_t;

  event_t status_expected [$];
  event_t load_expected [$];
  int status_seen = 0;
  int loads_checked = 0;
  int words_checked = 0;

  always @(negedge clk) begin
    if (!rst && status_push) begin
      status_seen++;
      if (status_expected.size() == 0) begin
        fail($sformatf("unexpected status kind %0d sequence %0d", status_push_kind, status_push_sequence));
      end else begin
        event_t e;
        e = status_expected.pop_front();
        if (e.kind != int'(status_push_kind) || e.sequence_number != int'(status_push_sequence)
            || e.profile != int'(status_push_profile) || e.limit != int'(status_push_limit)) begin
          fail($sformatf("status kind %0d sequence %0d profile %0d limit %0d, expected %0d %0d %0d %0d",
                         status_push_kind, status_push_sequence, status_push_profile, status_push_limit,
                         e.kind, e.sequence_number, e.profile, e.limit));
        end
      end
    end
  end

  // FAKE DECODE CORE
  // Takes a load, checks every APP word against the mother-code placement, and keeps the
  // slot busy until the stimulus frees it.
  logic        loading = 1'b0;
  logic        auto_free = 1'b1;        // a slot is free again once loaded
  logic        current_slot;
  event_t      current;
  int          next_word;
  int          word_list [$];

  function automatic void word_order(input int profile);
    word_list.delete();
    for (int a = 0; a < 2 * profile_columns(3'(profile)); a++) begin
      word_list.push_back(a);
    end
    for (int a = 114; a < 138; a++) begin
      word_list.push_back(a);
    end
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (load_start) begin
        if (loading) begin
          fail("load started during a load");
        end
        if (!slot_free[load_slot]) begin
          fail("load started on a busy slot");
        end
        if (slot_free == 2'b11 && load_slot) begin
          fail("slot B loaded while slot A is free");
        end
        slot_free[load_slot] = 1'b0;
        loading = 1'b1;
        current_slot = load_slot;
        current.sequence_number = load_sequence;
        current.profile = load_profile;
        current.limit = load_limit;
        word_order(load_profile);
        next_word = 0;
        if (load_expected.size() == 0) begin
          fail($sformatf("unexpected load of sequence %0d", load_sequence));
        end else begin
          event_t e;
          e = load_expected.pop_front();
          if (e.sequence_number != int'(load_sequence) || e.profile != int'(load_profile)
              || e.limit != int'(load_limit)) begin
            fail($sformatf("load of sequence %0d profile %0d limit %0d, expected %0d %0d %0d",
                           load_sequence, load_profile, load_limit, e.sequence_number, e.profile, e.limit));
          end
        end
      end
      if (load_wr_en) begin
        // phase is the parity of the current cycle
        if (phase != (current_slot ? 1'b0 : 1'b1)) begin
          fail($sformatf("slot %0d written on the wrong parity", current_slot));
        end
        if (!loading || next_word >= word_list.size()) begin
          fail("load write outside a load");
        end else begin
          int address;
          address = word_list[next_word];
          next_word++;
          if (int'(load_wr_addr) != address) begin
            fail($sformatf("load wrote word %0d, expected %0d", load_wr_addr, address));
          end
          for (int i = 0; i < 128; i++) begin
            int expected;
            int got;
            expected = mother_value(current.sequence_number, current.profile, address / 2, 2 * i + address % 2);
            got = int'($signed(load_wr_data[6 * i +: 6]));
            if (expected != got) begin
              fail($sformatf("sequence %0d word %0d entry %0d is %0d, expected %0d",
                             current.sequence_number, address, i, got, expected));
              break;
            end
          end
          words_checked++;
        end
      end
      if (load_done) begin
        if (!loading || next_word != word_list.size()) begin
          fail($sformatf("load done after %0d of %0d words", next_word, word_list.size()));
        end else begin
          loads_checked++;
        end
        loading = 1'b0;
        if (auto_free) begin
          slot_free[current_slot] = 1'b1;
        end
      end
    end
  end

  // STIMULUS
  int next_sequence = 0;

  task automatic send_beat(input logic [63:0] data, input logic start, input logic last,
                           input int profile, input int limit, input int idle);
    repeat (idle) begin
      @(negedge clk);
      pay_valid = 1'b0;
      pay_start = 1'b0;
      pay_end = 1'b0;
      pay_data = {$urandom, $urandom};
    end
    @(negedge clk);
    pay_valid = 1'b1;
    pay_data = data;
    pay_start = start;
    pay_end = last;
    pay_profile = 3'(profile);
    pay_limit = 4'(limit);
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pay_valid = 1'b0;
      pay_start = 1'b0;
      pay_end = 1'b0;
    end
  endtask

  localparam int DECODED = 0;
  localparam int DROPPED = 1;
  localparam int TRUNCATED = 2;

  // A burst of whole codewords of one profile, the last one cut after tail beats if tail is
  // not 0. Kinds give the expected fate of each codeword in order.
  task automatic send_burst(input int profile, input int limit, input int count, input int tail,
                            input int kinds [$], input int gap);
    int beats;
    int total;
    int sent;
    beats = int'(profile_length(3'(profile))) / 16;
    total = count + (tail != 0 ? 1 : 0);
    sent = 0;
    for (int n = 0; n < total; n++) begin
      event_t e;
      int length;
      e.kind = kinds[n];
      e.sequence_number = next_sequence % 256;
      e.profile = profile;
      e.limit = limit;
      status_expected.push_back(e);
      if (e.kind == DECODED) begin
        load_expected.push_back(e);
      end
      length = n < count ? beats : tail;
      for (int b = 0; b < length; b++) begin
        logic [63:0] data;
        for (int k = 0; k < 16; k++) begin
          data[4 * k +: 4] = 4'(llr_value(e.sequence_number, 16 * b + k));
        end
        sent++;
        send_beat(data, sent == 1, n == total - 1 && b == length - 1, profile, limit,
                  gap != 0 ? $urandom_range(0, gap) : 0);
      end
      next_sequence++;
    end
    quiet(1);
  endtask

  task automatic wait_loads();
    int guard;
    guard = 0;
    while ((load_expected.size() != 0 || loading) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (load_expected.size() != 0) begin
      fail($sformatf("%0d loads missing", load_expected.size()));
    end
  endtask

  task automatic free_slots();
    @(negedge clk);
    slot_free = 2'b11;
  endtask

  initial begin
    int kinds [$];
    void'($urandom(11));
    repeat (4) @(negedge clk);
    rst = 1'b0;
    quiet(4);

    // PROFILE 0 back to back, loaded into slot A
    slot_free = 2'b01;
    kinds = '{DECODED};
    send_burst(0, 10, 1, 0, kinds, 0);
    wait_loads();

    // PROFILE 4, loaded into slot B: column 28 is half shortened. Back to back, then with
    // gaps, starting on both cycle parities.
    slot_free = 2'b10;
    kinds = '{DECODED, DECODED};
    send_burst(4, 3, 2, 0, kinds, 0);
    quiet(2);
    slot_free = 2'b11;
    wait_loads();
    quiet(1);
    kinds = '{DECODED};
    send_burst(4, 0, 1, 0, kinds, 0);
    send_burst(4, 15, 1, 0, kinds, 2);
    wait_loads();

    // DROP: both slots busy, 8 codewords of profile 7 fill 240 words, the next two find
    // the buffer full and give their words back, and the cut one is truncated.
    slot_free = 2'b00;
    auto_free = 1'b0;
    kinds = '{DECODED, DECODED, DECODED, DECODED, DECODED, DECODED, DECODED, DECODED,
              DROPPED, DROPPED, TRUNCATED};
    send_burst(7, 1, 10, 20, kinds, 0);
    quiet(20);
    if (ib_fill != 9'd240) begin
      fail($sformatf("fill %0d after the drops, expected 240", ib_fill));
    end
    auto_free = 1'b1;
    free_slots();
    wait_loads();

    // REWIND: the next codeword lands after the dropped ones were given back
    kinds = '{DECODED, DECODED};
    send_burst(6, 7, 2, 0, kinds, 1);
    slot_free = 2'b11;
    wait_loads();

    // STATUS ROOM: a codeword that starts without status room is dropped whole
    status_room = 1'b0;
    kinds = '{DROPPED};
    send_burst(5, 2, 1, 0, kinds, 0);
    status_room = 1'b1;
    kinds = '{DECODED, TRUNCATED};
    send_burst(1, 9, 1, 1, kinds, 0);
    slot_free = 2'b11;
    wait_loads();
    quiet(20);

    if (ib_fill != 9'd0) begin
      fail($sformatf("fill %0d at the end, expected 0", ib_fill));
    end
    if (status_expected.size() != 0) begin
      fail($sformatf("%0d status entries missing", status_expected.size()));
    end
    if (loads_checked != 16) begin
      fail($sformatf("%0d loads checked, expected 16", loads_checked));
    end
    if (errors == 0) begin
      $display("assembler: %0d loads and %0d APP words checked, %0d status entries", loads_checked,
               words_checked, status_seen);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
