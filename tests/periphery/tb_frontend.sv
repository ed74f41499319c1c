// Unit testbench of burst_frontend: delimiter at every offset, window, threshold and resets.
`timescale 1ns/1ps
module tb_frontend;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  sync = 2'b00;
  logic        rst;
  logic        axi_in_reset = 1'b0;
  logic        llr_valid = 1'b0;
  logic [63:0] llr_data = '0;
  logic        llr_burst_start = 1'b0;
  logic        llr_burst_end = 1'b0;
  logic [2:0]  llr_profile = '0;
  logic        enable = 1'b1;
  logic [63:0] pattern = 64'hb2f16c3a945e0da7;
  logic [6:0]  threshold = 7'd8;
  logic [7:0]  window = 8'd64;
  logic [3:0]  limit = 4'd10;
  logic        pay_valid;
  logic [63:0] pay_data;
  logic        pay_start;
  logic        pay_end;
  logic [2:0]  pay_profile;
  logic [3:0]  pay_limit;
  logic        no_delimiter;

  always #1 clk = !clk;

  // two-flop reset synchronizer, as at the top
  always_ff @(posedge clk) begin
    sync <= {sync[0], rst_n};
  end
  assign rst = !sync[1];

  burst_frontend dut (
    .clk             (clk),
    .rst             (rst),
    .axi_in_reset    (axi_in_reset),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .llr_burst_start (llr_burst_start),
    .llr_burst_end   (llr_burst_end),
    .llr_profile     (llr_profile),
    .enable          (enable),
    .delim_pattern   (pattern),
    .delim_threshold (threshold),
    .delim_window    (window),
    .iteration_limit (limit),
    .pay_valid       (pay_valid),
    .pay_data        (pay_data),
    .pay_start       (pay_start),
    .pay_end         (pay_end),
    .pay_profile     (pay_profile),
    .pay_limit       (pay_limit),
    .no_delimiter    (no_delimiter)
  );

  // EXPECTED OUTPUT
  typedef struct {
    logic        valid;
    logic [63:0] data;
    logic        start;
    logic        last;
    logic [2:0]  profile;
    logic [3:0]  limit;
  } record_t;

  record_t expected [$];
  int errors = 0;
  int checked_beats = 0;
  int no_delimiter_seen = 0;
  int no_delimiter_expected = 0;
  int seed = 7;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst) begin
      // nothing is judged in reset
    end else begin
      if (no_delimiter) begin
        no_delimiter_seen++;
      end
      if (pay_valid || pay_end) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output valid %0b end %0b data %h", pay_valid, pay_end, pay_data));
        end else begin
          record_t r;
          r = expected.pop_front();
          if (r.valid != pay_valid || r.last != pay_end) begin
            fail($sformatf("valid/end %0b/%0b, expected %0b/%0b", pay_valid, pay_end, r.valid, r.last));
          end
          if (r.valid && pay_valid) begin
            checked_beats++;
            if (r.data != pay_data) begin
              fail($sformatf("data %h, expected %h", pay_data, r.data));
            end
            if (r.start != pay_start) begin
              fail($sformatf("start %0b, expected %0b", pay_start, r.start));
            end
            if (pay_start && (pay_profile != r.profile || pay_limit != r.limit)) begin
              fail($sformatf("profile/limit %0d/%0d, expected %0d/%0d", pay_profile, pay_limit,
                             r.profile, r.limit));
            end
          end
        end
      end
    end
  end

  // STIMULUS
  function automatic logic [3:0] random_llr();
    return 4'($urandom_range(0, 15));
  endfunction

  function automatic logic [3:0] saturate(input logic [3:0] value);
    return value == 4'b1000 ? 4'b1001 : value;
  endfunction

  // one beat at the next edge, with idle cycles before it
  task automatic beat(input logic [63:0] data, input logic start, input logic last,
                      input logic [2:0] profile, input int idle);
    repeat (idle) begin
      @(negedge clk);
      llr_valid = 1'b0;
      llr_data = {$urandom, $urandom};
      llr_burst_start = $urandom_range(0, 1);
      llr_burst_end = $urandom_range(0, 1);
    end
    @(negedge clk);
    llr_valid = 1'b1;
    llr_data = data;
    llr_burst_start = start;
    llr_burst_end = last;
    llr_profile = profile;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      llr_valid = 1'b0;
    end
  endtask

  localparam int FOUND = 0;
  localparam int MISSED = 1;
  localparam int IGNORED = 2;

  // A burst of preamble, delimiter with bit errors, and payload, in whole beats. The outcome
  // says whether payload beats, a missing delimiter or nothing at all is expected.
  task automatic burst(input int preamble, input int payload, input int flips, input int outcome,
                       input logic [2:0] profile, input logic send_end, input logic gaps);
    logic [3:0] llr [$];
    logic [63:0] positions;
    int first_payload;

    for (int i = 0; i < preamble; i++) begin
      llr.push_back(random_llr());
    end
    positions = '0;
    while ($countones(positions) < flips) begin
      positions[$urandom_range(0, 63)] = 1'b1;
    end
    for (int b = 0; b < 64; b++) begin
      logic [2:0] magnitude;
      logic sign;
      magnitude = 3'($urandom_range(1, 7));
      sign = pattern[b] ^ positions[b];
      llr.push_back(sign ? 4'(-int'(magnitude)) : {1'b0, magnitude});
    end
    first_payload = llr.size();
    for (int i = 0; i < payload; i++) begin
      llr.push_back(random_llr());
    end
    while (llr.size() % 16 != 0) begin
      llr.push_back(random_llr());
    end
    send_llrs(llr, first_payload, outcome, profile, send_end, gaps);
  endtask

  // Sends whole beats and queues what must come out of them.
  task automatic send_llrs(input logic [3:0] llr [$], input int first_payload, input int outcome,
                           input logic [2:0] profile, input logic send_end, input logic gaps);
    int total;
    int beats;
    int full;
    logic [3:0] expected_limit;

    total = llr.size();
    beats = total / 16;

    expected_limit = limit == 4'd0 ? 4'd1 : (limit > 4'd10 ? 4'd10 : limit);
    full = (total - first_payload) / 16;
    if (outcome == FOUND) begin
      for (int m = 0; m < full; m++) begin
        record_t r;
        r.valid = 1'b1;
        r.start = m == 0;
        r.last = send_end && m == full - 1;
        r.profile = profile;
        r.limit = expected_limit;
        for (int k = 0; k < 16; k++) begin
          r.data[4 * k +: 4] = saturate(llr[first_payload + 16 * m + k]);
        end
        expected.push_back(r);
      end
    end else if (outcome == MISSED) begin
      no_delimiter_expected++;
    end

    for (int n = 0; n < beats; n++) begin
      logic [63:0] data;
      for (int k = 0; k < 16; k++) begin
        data[4 * k +: 4] = llr[16 * n + k];
      end
      beat(data, n == 0, send_end && n == beats - 1, profile, gaps ? $urandom_range(0, 2) : 0);
    end
  endtask

  task automatic drain();
    idle_cycles(12);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected outputs missing", expected.size()));
      expected.delete();
    end
  endtask

  initial begin
    void'($urandom(seed));

    // RESET: a start beat at edge k + 1 is lost
    repeat (4) @(negedge clk);
    rst_n = 1'b1;                       // sampled high at edge k
    @(negedge clk);                     // beat driven here is at edge k + 1
    llr_valid = 1'b1;
    llr_burst_start = 1'b1;
    llr_burst_end = 1'b0;
    llr_data = '0;
    begin
      // rest of a burst that would match; nothing may come out of it
      logic [63:0] data;
      for (int n = 1; n < 10; n++) begin
        for (int k = 0; k < 16; k++) begin
          int index;
          index = 16 * n + k - 16;
          data[4 * k +: 4] = (index >= 0 && index < 64) ? (pattern[index] ? 4'hf : 4'h1) : 4'h3;
        end
        beat(data, 1'b0, n == 9, 3'd0, 0);
      end
    end
    drain();

    // RESET: a start beat at edge k + 2 is taken
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    llr_valid = 1'b0;
    burst(0, 64, 0, FOUND, 3'd2, 1'b1, 1'b0);
    drain();

    // DELIMITER AT EVERY OFFSET
    for (int preamble = 1; preamble <= 40; preamble++) begin
      limit = 4'(preamble % 16);
      burst(preamble, 48 + preamble, preamble % 9, FOUND, 3'(preamble % 8), 1'b1, preamble % 3 == 0);
      idle_cycles(preamble % 4);
    end
    drain();

    // THRESHOLD
    limit = 4'd5;
    burst(20, 64, 9, MISSED, 3'd1, 1'b1, 1'b0);
    threshold = 7'd9;
    burst(20, 64, 9, FOUND, 3'd1, 1'b1, 1'b0);
    threshold = 7'd0;
    burst(33, 64, 0, FOUND, 3'd3, 1'b1, 1'b0);
    threshold = 7'd8;
    drain();

    // EARLIEST MATCH: a period-2 pattern matches at two positions of one beat
    begin
      logic [3:0] llr [$];
      pattern = 64'h5555555555555555;
      threshold = 7'd0;
      for (int i = 0; i < 21; i++) begin
        llr.push_back(4'd2);
      end
      for (int i = 0; i < 72; i++) begin
        llr.push_back(i % 2 == 0 ? 4'hd : 4'h3);
      end
      for (int i = 0; i < 67; i++) begin
        llr.push_back(random_llr());
      end
      send_llrs(llr, 21 + 64, FOUND, 3'd1, 1'b1, 1'b0);
      pattern = 64'hb2f16c3a945e0da7;
      threshold = 7'd8;
    end
    drain();

    // WINDOW: the delimiter must end within the first window beats
    window = 8'd6;
    burst(32, 64, 0, FOUND, 3'd4, 1'b1, 1'b0);   // ends in beat 5
    burst(33, 64, 0, MISSED, 3'd4, 1'b1, 1'b0);   // ends in beat 6
    window = 8'd64;
    drain();

    // START WHILE OPEN: the open burst ends before the start beat
    burst(5, 100, 0, FOUND, 3'd5, 1'b0, 1'b0);
    begin
      record_t r;
      r.valid = 1'b0;
      r.last = 1'b1;
      expected.push_back(r);
    end
    burst(7, 70, 0, FOUND, 3'd6, 1'b1, 1'b1);
    drain();

    // ENABLE: a burst that starts while disabled is ignored
    enable = 1'b0;
    burst(3, 64, 0, IGNORED, 3'd0, 1'b1, 1'b0);
    enable = 1'b1;
    drain();

    // AXI RESET: the open burst ends, beats are ignored until the next start
    burst(9, 200, 0, FOUND, 3'd7, 1'b0, 1'b0);
    idle_cycles(2);
    axi_in_reset = 1'b1;
    begin
      record_t r;
      r.valid = 1'b0;
      r.last = 1'b1;
      expected.push_back(r);
    end
    repeat (3) beat({$urandom, $urandom}, 1'b0, 1'b0, 3'd7, 0);
    axi_in_reset = 1'b0;
    repeat (5) beat({$urandom, $urandom}, 1'b0, 1'b0, 3'd7, 0);
    beat({$urandom, $urandom}, 1'b0, 1'b1, 3'd7, 0);
    burst(11, 64, 0, FOUND, 3'd2, 1'b1, 1'b0);
    drain();

    // SPANS INSIDE THE BURST: the last sign of the burst before, with the first 63 of this
    // one, would match
    begin
      logic [3:0] llr [$];
      for (int i = 0; i < 63; i++) begin
        llr.push_back(random_llr());
      end
      llr.push_back(pattern[0] ? 4'hf : 4'h1);
      // closed by the next start while searching, so counted
      send_llrs(llr, 64, MISSED, 3'd0, 1'b0, 1'b0);
      llr.delete();
      for (int i = 1; i < 64; i++) begin
        llr.push_back(pattern[i] ? 4'hf : 4'h1);
      end
      for (int i = 0; i < 17; i++) begin
        llr.push_back(4'h1);
      end
      no_delimiter_expected++;
      send_llrs(llr, 80, IGNORED, 3'd0, 1'b1, 1'b0);
    end
    drain();

    // NO DELIMITER, burst ends early
    burst(0, 0, 64, MISSED, 3'd0, 1'b1, 1'b0);
    drain();

    if (no_delimiter_seen != no_delimiter_expected) begin
      fail($sformatf("%0d bursts counted without a delimiter, expected %0d", no_delimiter_seen,
                     no_delimiter_expected));
    end
    if (checked_beats < 200) begin
      fail($sformatf("only %0d payload beats checked", checked_beats));
    end
    if (errors == 0) begin
      $display("frontend: %0d payload beats checked, %0d bursts without a delimiter", checked_beats,
               no_delimiter_seen);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
