`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;     // bits seen at each scan_out once its chain is full
  localparam realtime HALF_PERIOD = 2.5;

  // SHIFT MODE
  // One 200 MHz test clock drives both clock pins, as the chip does with its divider bypassed.
  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) test_clock = ~test_clock;

  pilotfish_ldpc dut (
    .clk              (test_clock),
    .axi_clk          (test_clock),
    .rst_n            (1'b1),
    .axi_rst_n        (1'b1),
    .llr_valid        (1'b0),
    .llr_data         (64'd0),
    .llr_burst_start  (1'b0),
    .llr_burst_end    (1'b0),
    .llr_profile      (3'd0),
    .out_valid        (),
    .out_ready        (1'b0),
    .out_data         (),
    .out_last         (),
    .out_status_valid (),
    .out_status_ready (1'b0),
    .out_status       (),
    .s_axi_awaddr     (12'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_bresp      (),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (12'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAIN LENGTHS
  logic [31:0] length [CHAINS];
  string lengths_file;

  // PATTERNS
  // Each chain gets its own pseudo-random stream, so that a chain that is one flop too long or
  // too short, or that carries another chain's data, disagrees within a few bits.
  bit pattern [CHAINS][];
  int unsigned state;

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int cycles;
  int failed;
  logic expected;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 'x;
    end
    $readmemh(lengths_file, length);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0) begin
        $fatal(1, "%s gives no length for chain %0d", lengths_file, chain);
      end
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9E3779B9 ^ (chain * 32'h85EBCA6B) | 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge, half a period away from the
    // capturing edge. A chain of L scan flops shows at scan_out the bit applied L cycles
    // earlier, inverted when L is odd, because the flops have QN only.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
            end
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < MARGIN) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown: FAIL", chain, length[chain],
                 mismatches[chain], checked[chain], unknowns[chain]);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits after %0d cycles: pass", chain, length[chain],
                 length[chain][0] ? "inverted" : "true", checked[chain], length[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
