`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime PERIOD = 0.678;
  localparam int RESET_CYCLES = 16;        // core cycles with both reset pins low
  localparam int RESET_LATENCY = 3;        // edges of a held reset before its outputs are known
  localparam int IDLE_CYCLES = 400;
  localparam int BURST_TIMEOUT = 20000;
  localparam int AXI_TIMEOUT = 100;
  localparam int TAIL_CYCLES = 200;
  localparam logic [63:0] DELIMITER = 64'hB2F16C3A945E0DA7;
  localparam int PROFILE = 7;
  localparam int CODEWORD_BEATS = (1024 + 2688) / 16;
  localparam int DATA_BEATS = 1024 / 64;
  localparam logic [3:0] PLUS_SEVEN = 4'h7;
  localparam logic [3:0] MINUS_SEVEN = 4'h9;

  // CLOCKS
  // axi_clk toggles in the step where clk rises, so it is clk / 2 with rising edges aligned.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // PORTS
  // Every input is known from time 0. Ready inputs idle low, so that an unknown valid is held
  // rather than flushed by a transfer.
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic [63:0] llr_data = '0;
  logic        llr_burst_start = 1'b0;
  logic        llr_burst_end = 1'b0;
  logic [2:0]  llr_profile = '0;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [63:0] out_data;
  wire         out_last;
  wire         out_status_valid;
  logic        out_status_ready = 1'b0;
  wire  [31:0] out_status;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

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
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 9;
  localparam int CORE_OUTPUTS = 3;         // the first three are on clk, the rest on axi_clk

  string names [OUTPUTS] = '{"out_valid", "out_last", "out_status_valid", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                             "scan_out"};

  function automatic logic value_of(input int index);
    case (index)
      0: return out_valid;
      1: return out_last;
      2: return out_status_valid;
      3: return s_axi_awready;
      4: return s_axi_wready;
      5: return s_axi_bvalid;
      6: return s_axi_arready;
      7: return s_axi_rvalid;
      default: return ^scan_out;
    endcase
  endfunction

  // CHECKER
  // The outputs are registers, so they are sampled on the falling edge of clk. While a
  // domain's reset is held they must be known once RESET_LATENCY of its edges have passed.
  // After release they must be known from the edge before k + 2 of clk and k + 3 of axi_clk,
  // where k is the first edge that samples the pin high, so that they are known at those edges.
  int core_edges_low = 0;
  int axi_edges_low = 0;
  int core_edges_high = -1;
  int axi_edges_high = -1;
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  bit running = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_low++;
    end else begin
      core_edges_high++;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_edges_low++;
    end else begin
      axi_edges_high++;
    end
  end

  always @(negedge clk) begin
    bit core_known;
    bit axi_known;
    core_known = !rst_n ? core_edges_low >= RESET_LATENCY : core_edges_high >= 1;
    axi_known = !axi_rst_n ? axi_edges_low >= RESET_LATENCY : axi_edges_high >= 2;
    if (running) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (index < CORE_OUTPUTS ? core_known : axi_known) begin
          samples[index]++;
          if ($isunknown(value_of(index))) begin
            unknowns[index]++;
            if (unknowns[index] <= 3) begin
              $display("%t: %s is %b", $realtime, names[index], value_of(index));
            end
          end
        end
      end
    end
  end

  // TRAFFIC
  int status_words = 0;
  int data_beats = 0;
  bit write_done = 1'b0;
  bit read_done = 1'b0;
  logic [31:0] read_value;

  always @(posedge clk) begin
    if (rst_n && out_status_valid === 1'b1 && out_status_ready) begin
      status_words++;
      $display("%t: status word %08h", $realtime, out_status);
    end
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      data_beats++;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_beat(input logic [63:0] data, input bit start, input bit last);
    llr_valid = 1'b1;
    llr_data = data;
    llr_burst_start = start;
    llr_burst_end = last;
    llr_profile = start ? 3'(PROFILE) : 3'd0;
    @(negedge clk);
    llr_valid = 1'b0;
    llr_data = '0;
    llr_burst_start = 1'b0;
    llr_burst_end = 1'b0;
    llr_profile = 3'd0;
  endtask

  // The delimiter's signs come first, bit 0 earliest, then one all-zero codeword of profile 7
  // at +7 an LLR.
  task automatic send_burst();
    logic [63:0] beat;
    for (int index = 0; index < 4; index++) begin
      for (int k = 0; k < 16; k++) begin
        beat[4*k +: 4] = DELIMITER[16*index + k] ? MINUS_SEVEN : PLUS_SEVEN;
      end
      send_beat(beat, index == 0, 1'b0);
    end
    for (int index = 0; index < CODEWORD_BEATS; index++) begin
      send_beat({16{PLUS_SEVEN}}, 1'b0, index == CODEWORD_BEATS - 1);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!response_done && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      response_done = s_axi_bvalid === 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_done = response_done;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    value = 'x;
    while (!data_done && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      address_done |= s_axi_arvalid && s_axi_arready === 1'b1;
      data_done = s_axi_rvalid === 1'b1;
      if (data_done) value = s_axi_rdata;
      @(negedge clk);
      if (address_done) s_axi_arvalid = 1'b0;
      waited++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_done = data_done;
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void result(input string name, input bit good, input string text);
    if (good) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s: %s: %s", name, text, good ? "pass" : "FAIL");
  endfunction

  // SEQUENCE
  initial begin
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    idle(IDLE_CYCLES);

    // A register write and read go with the burst, and the framer takes everything.
    out_ready = 1'b1;
    out_status_ready = 1'b1;
    fork
      send_burst();
      begin
        axi_write(12'h014, 32'h0000_E002);
        axi_read(12'h000, read_value);
      end
    join
    for (int waited = 0; waited < BURST_TIMEOUT && status_words == 0; waited++) begin
      @(negedge clk);
    end
    idle(TAIL_CYCLES);
    out_ready = 1'b0;
    out_status_ready = 1'b0;
    idle(TAIL_CYCLES);
    running = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      result(names[index], unknowns[index] == 0 && samples[index] > IDLE_CYCLES,
             $sformatf("unknown at %0d of %0d edges", unknowns[index], samples[index]));
    end
    result("burst", status_words == 1 && data_beats == DATA_BEATS,
           $sformatf("%0d status words, %0d data beats", status_words, data_beats));
    result("registers", write_done && read_done && read_value === 32'h50464C44,
           $sformatf("write %s, ID reads %08h", write_done ? "answered" : "not answered", read_value));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset X check: %0d failed", failed);
    end
    $finish;
  end

endmodule
