// Burst framing, delimiter search and payload realignment of the LLR input.
module burst_frontend (
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_in_reset,

  // LLR INPUT
  input  logic        llr_valid,
  input  logic [63:0] llr_data,
  input  logic        llr_burst_start,
  input  logic        llr_burst_end,
  input  logic [2:0]  llr_profile,

  // SETTINGS
  input  logic        enable,
  input  logic [63:0] delim_pattern,
  input  logic [6:0]  delim_threshold,
  input  logic [7:0]  delim_window,
  input  logic [3:0]  iteration_limit,

  // PAYLOAD
  output logic        pay_valid,
  output logic [63:0] pay_data,
  output logic        pay_start,
  output logic        pay_end,
  output logic [2:0]  pay_profile,
  output logic [3:0]  pay_limit,

  output logic        no_delimiter
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [5:0] sum;
    sum = 6'd0;
    for (int i = 0; i < 32; i++) begin
      sum = sum + 6'(bits[i]);
    end
    return sum;
  endfunction

  function automatic logic [3:0] clamp_limit(input logic [3:0] limit);
    if (limit == 4'd0) begin
      return 4'd1;
    end
    if (limit > 4'd10) begin
      return 4'd10;
    end
    return limit;
  endfunction

  // INPUT REGISTERS
  // A beat is taken only when neither domain is in reset, so the first beat accepted after
  // rst_n rises is the one at the first edge where rst is low, edge k + 2 behind the
  // two-flop reset synchronizer.
  logic        accept;
  logic        in_valid;
  logic        in_abort;                // AXI domain in reset, ends any open burst
  logic        in_start;
  logic        in_end;
  logic [63:0] in_data;

  logic        set_enable;              // settings of the latest start beat
  logic [63:0] set_pattern;
  logic [6:0]  set_threshold;
  logic [7:0]  set_window;
  logic [2:0]  set_profile;
  logic [3:0]  set_limit;

  assign accept = llr_valid && !axi_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= accept;
      in_abort <= axi_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    in_start <= llr_burst_start;
    in_end <= llr_burst_end;
    in_data <= llr_data;
    if (accept && llr_burst_start) begin
      set_enable <= enable;
      set_pattern <= delim_pattern;
      set_threshold <= delim_threshold;
      set_window <= delim_window;
      set_profile <= llr_profile;
      set_limit <= clamp_limit(iteration_limit);
    end
  end

  // BURST TRACKING
  logic        burst_open;
  logic [7:0]  beat_count;              // beats of the open burst, saturating
  logic [62:0] history;                 // signs of the burst, oldest in bit 0
  logic        beat_first;
  logic        beat_taken;
  logic        beat_close;
  logic [7:0]  beat_index;
  logic [78:0] signs;
  logic [15:0] full_mask;
  logic [63:0] beat_data;

  assign beat_first = in_valid && in_start && set_enable;
  assign beat_taken = in_valid && (in_start ? set_enable : burst_open);
  assign beat_close = in_abort || (in_valid && in_start);
  assign beat_index = beat_first ? 8'd0 : beat_count;

  always_comb begin
    signs[62:0] = history;
    for (int k = 0; k < 16; k++) begin
      signs[63 + k] = in_data[4 * k + 3];
    end
  end

  // A position matches only once 64 LLRs of the burst are in its window.
  always_comb begin
    if (beat_index >= 8'd4) begin
      full_mask = 16'hffff;
    end else if (beat_index == 8'd3) begin
      full_mask = 16'h8000;
    end else begin
      full_mask = 16'h0000;
    end
  end

  // an LLR of -8 is taken as -7
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (in_data[4 * k +: 4] == 4'b1000) begin
        beat_data[4 * k +: 4] = 4'b1001;
      end else begin
        beat_data[4 * k +: 4] = in_data[4 * k +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_open <= 1'b0;
    end else if (in_abort) begin
      burst_open <= 1'b0;
    end else if (in_valid) begin
      burst_open <= beat_taken && !in_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      history <= signs[78:16];
      if (beat_index != 8'hff) begin
        beat_count <= beat_index + 8'd1;
      end else begin
        beat_count <= beat_index;
      end
    end
  end

  // STAGE A: PARTIAL DISTANCES
  logic        a_valid;
  logic        a_close;
  logic        a_first;
  logic        a_last;
  logic        a_in_window;
  logic        a_window_over;
  logic [15:0] a_mask;
  logic [63:0] a_data;
  logic [5:0]  a_partial [16][2];     // distances of the low and high 32 pattern bits
  logic [6:0]  a_threshold;
  logic [2:0]  a_profile;
  logic [3:0]  a_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_close <= 1'b0;
    end else begin
      a_valid <= beat_taken;
      a_close <= beat_close;
    end
  end

  always_ff @(posedge clk) begin
    a_first <= beat_first;
    a_last <= in_end;
    a_in_window <= beat_index < set_window;
    a_window_over <= {1'b0, beat_index} + 9'd1 >= {1'b0, set_window};
    a_mask <= full_mask;
    a_data <= beat_data;
    for (int k = 0; k < 16; k++) begin
      for (int q = 0; q < 2; q++) begin
        a_partial[k][q] <= popcount32(signs[k + 32 * q +: 32] ^ set_pattern[32 * q +: 32]);
      end
    end
    if (beat_first) begin
      a_threshold <= set_threshold;
      a_profile <= set_profile;
      a_limit <= set_limit;
    end
  end

  // STAGE B: DISTANCE AND THRESHOLD
  logic        b_valid;
  logic        b_close;
  logic        b_first;
  logic        b_last;
  logic        b_window_over;
  logic [15:0] b_match;
  logic [63:0] b_data;
  logic [2:0]  b_profile;
  logic [3:0]  b_limit;
  logic [6:0]  distance [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      distance[k] = 7'(a_partial[k][0]) + 7'(a_partial[k][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_close <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_close <= a_close;
    end
  end

  always_ff @(posedge clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_window_over <= a_window_over;
    b_data <= a_data;
    for (int k = 0; k < 16; k++) begin
      b_match[k] <= a_in_window && a_mask[k] && distance[k] <= a_threshold;
    end
    if (a_valid && a_first) begin
      b_profile <= a_profile;
      b_limit <= a_limit;
    end
  end

  // STAGE C: BURST STATE AND REALIGNMENT
  logic [1:0]   mode;
  logic [3:0]   offset;                 // position of the delimiter's last LLR
  logic [63:0]  hold;                   // previous beat of the burst
  logic         started;                // pay_start was sent for this burst
  logic [2:0]   burst_profile;
  logic [3:0]   burst_limit;
  logic [1:0]   missed_pending;         // bursts without a delimiter not yet pulsed
  logic [3:0]   earliest;
  logic [127:0] joined;
  logic [1:0]   mode_open;
  logic [1:0]   mode_beat;
  logic [1:0]   missed;
  logic [2:0]   missed_total;
  logic         emit;

  always_comb begin
    earliest = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (b_match[k]) begin
        earliest = 4'(k);
      end
    end
  end

  assign joined = {b_data, hold};
  assign mode_open = b_close ? IDLE : mode;
  assign mode_beat = b_first ? SEARCH : mode_open;
  assign emit = b_valid && mode_beat == PAYLOAD;

  always_comb begin
    missed = 2'd0;
    if (b_close && mode == SEARCH) begin
      missed = missed + 2'd1;
    end
    if (b_valid && mode_beat == SEARCH && b_match == 16'd0 && (b_window_over || b_last)) begin
      missed = missed + 2'd1;
    end
  end

  assign missed_total = 3'(missed_pending) + 3'(missed);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      missed_pending <= 2'd0;
      no_delimiter <= 1'b0;
    end else begin
      mode <= mode_open;
      if (b_valid) begin
        case (mode_beat)
          SEARCH: begin
            if (b_match != 16'd0) begin
              mode <= b_last ? IDLE : PAYLOAD;
            end else if (b_window_over || b_last) begin
              mode <= b_last ? IDLE : DISCARD;
            end else begin
              mode <= SEARCH;
            end
          end
          default: begin
            mode <= b_last ? IDLE : mode_beat;
          end
        endcase
      end
      no_delimiter <= missed_total != 3'd0;
      if (missed_total == 3'd0) begin
        missed_pending <= 2'd0;
      end else if (missed_total > 3'd3) begin
        missed_pending <= 2'd3;
      end else begin
        missed_pending <= 2'(missed_total - 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      hold <= b_data;
      if (b_first) begin
        burst_profile <= b_profile;
        burst_limit <= b_limit;
      end
      if (mode_beat == SEARCH) begin
        offset <= earliest;
        started <= 1'b0;
      end
    end
    if (emit) begin
      started <= 1'b1;
    end
  end

  // PAYLOAD OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      pay_valid <= 1'b0;
      pay_start <= 1'b0;
      pay_end <= 1'b0;
    end else begin
      pay_valid <= emit;
      pay_start <= emit && !started;
      pay_end <= (b_close && mode == PAYLOAD && started) || (emit && b_last);
    end
  end

  always_ff @(posedge clk) begin
    pay_data <= joined[4 * offset + 4 +: 64];
    if (emit && !started) begin
      pay_profile <= burst_profile;
      pay_limit <= burst_limit;
    end
  end

endmodule
