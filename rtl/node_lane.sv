// One check row of a row group: offset min-sum record, VC and APP update for both slots.
module node_lane (
  input  logic       clk,

  // GATED CLOCKS, ONE PER SLOT
  input  logic [1:0] min1_clk,             // next record, word 0
  input  logic [1:0] min2_clk,             // next record, word 1
  input  logic [1:0] index_clk,            // next record, word 2
  input  logic [1:0] index_high_clk,       // next record, word 8
  input  logic [1:0] sign_next_clk,        // next sign word
  input  logic [1:0] record_clk,           // next record into use
  input  logic [1:0] sign_clk,             // next sign word into use
  input  logic [1:0] accumulate_clk,       // stage 5 of the slot
  input  logic [1:0] final_clk,            // stage 6 of the slot's last edge
  input  logic [1:0] pack_clk,             // stage 7 of the slot

  // CHECK MEMORY
  input  logic [3:0] check_rd_a,
  input  logic [3:0] check_rd_b,
  input  logic [2:0] check_select_a,
  input  logic [2:0] check_select_b,
  output logic [3:0] check_wr_a,
  output logic [3:0] check_wr_b,

  // STAGE 3, OLD MESSAGE
  input  logic       cv_slot,
  input  logic [4:0] cv_edge,
  input  logic [1:0] cv_position,
  input  logic       cv_zero,              // first iteration

  // STAGE 4, VC
  input  logic [5:0] app_in,
  output logic [5:0] vc_out,

  // STAGE 5, RECORD UPDATE
  input  logic       update_slot,
  input  logic [4:0] update_edge,
  input  logic       update_first,
  input  logic       parity_only,

  // STAGE 6
  input  logic [1:0] finalize,

  // STAGE 7, APP UPDATE
  input  logic       write_valid,
  input  logic       write_slot,
  input  logic [4:0] write_edge,
  input  logic [1:0] write_position,
  input  logic       write_first,          // first edge of a sign word
  input  logic [5:0] vc_in,
  output logic [5:0] app_out,

  output logic [1:0] group_ok
);

  localparam logic [3:0] MAGNITUDE_MAX = 4'd15;

  // VIEWS OF THE PER-SLOT REGISTERS
  logic [3:0] min1_current [2];
  logic [3:0] min2_current [2];
  logic [4:0] index_current [2];
  logic [3:0] sign_current [2];
  logic [3:0] min1_sum [2];
  logic [3:0] min2_sum [2];
  logic [4:0] index_sum [2];
  logic [3:0] min1_final [2];
  logic [3:0] min2_final [2];
  logic [4:0] index_final [2];
  logic       sign_final [2];
  logic [3:0] check_rd [2];
  logic [2:0] check_select [2];
  logic [3:0] check_wr [2];

  assign check_rd[0] = check_rd_a;
  assign check_rd[1] = check_rd_b;
  assign check_select[0] = check_select_a;
  assign check_select[1] = check_select_b;
  assign check_wr_a = check_wr[0];
  assign check_wr_b = check_wr[1];

  // SHARED STAGE SIGNALS
  logic [3:0] magnitude;                   // stage 5
  logic [3:0] min1_base;
  logic [3:0] min2_base;
  logic [4:0] index_base;
  logic       vc_sign;
  logic       read_sign;
  logic       new_sign;                    // stage 7
  logic       clean_new;

  // PER-SLOT REGISTERS
  // Registers ending in _n hold the complement of their value. The flops have only an
  // inverted output, so a register that copies another, or feeds logic that needs the
  // true value, is stored inverted to save an inverter a bit.
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [3:0] min1_next;
    logic [3:0] min2_next;
    logic [3:0] index_next;
    logic       index_next_high;
    logic [3:0] sign_next;
    logic [3:0] min1_used_n;
    logic [3:0] min2_used_n;
    logic [4:0] index_used_n;
    logic [3:0] sign_used_n;
    logic [3:0] min1_new;                  // record being built
    logic [3:0] min2_new;
    logic [4:0] index_new;
    logic       sign_new;                  // XOR of the VC signs
    logic       parity_new;                // XOR of the APP signs as read
    logic       clean_read;
    logic [3:0] min1_done_n;
    logic [3:0] min2_done_n;
    logic [4:0] index_done_n;
    logic       sign_done_n;
    logic [3:0] signs_out_n;               // check signs of the sign word being written
    logic       flag;

    // record words from the check memory
    always_ff @(posedge min1_clk[s]) begin
      min1_next <= check_rd[s];
    end

    always_ff @(posedge min2_clk[s]) begin
      min2_next <= check_rd[s];
    end

    always_ff @(posedge index_clk[s]) begin
      index_next <= check_rd[s];
    end

    always_ff @(posedge index_high_clk[s]) begin
      index_next_high <= check_rd[s][0];
    end

    always_ff @(posedge sign_next_clk[s]) begin
      sign_next <= check_rd[s];
    end

    // into use at stage 2 of the first edge of a group or of a sign word
    always_ff @(posedge record_clk[s]) begin
      min1_used_n <= ~min1_next;
      min2_used_n <= ~min2_next;
      index_used_n <= ~{index_next_high, index_next};
    end

    always_ff @(posedge sign_clk[s]) begin
      sign_used_n <= ~sign_next;
    end

    // stage 5, two minima, signs and parity
    always_ff @(posedge accumulate_clk[s]) begin
      if (magnitude < min1_base) begin
        min1_new <= magnitude;
        min2_new <= min1_base;
        index_new <= update_edge;
      end else begin
        min1_new <= min1_base;
        min2_new <= (magnitude < min2_base) ? magnitude : min2_base;
        index_new <= index_base;
      end
      sign_new <= (!update_first && sign_new) ^ vc_sign;
      parity_new <= (!update_first && parity_new) ^ read_sign;
      clean_read <= (update_first || clean_read) && (parity_only || read_sign == vc_sign);
    end

    // stage 6, finalize
    always_ff @(posedge final_clk[s]) begin
      min1_done_n <= ~min1_new;
      min2_done_n <= ~min2_new;
      index_done_n <= ~index_new;
      sign_done_n <= ~sign_new;
    end

    // stage 7, check signs of the written edges
    always_ff @(posedge pack_clk[s]) begin
      for (int b = 0; b < 4; b++) begin
        if (write_position == 2'(b)) begin
          signs_out_n[b] <= !new_sign;
        end else if (write_first) begin
          signs_out_n[b] <= 1'b1;
        end
      end
    end

    // Parity and the read side's cleanness are taken at the finalize, the write side
    // is folded in edge by edge.
    always_ff @(posedge clk) begin
      if (finalize[s]) begin
        flag <= !parity_new && clean_read;
      end else if (write_valid && write_slot == 1'(s)) begin
        flag <= flag && clean_new;
      end
    end

    assign min1_current[s] = ~min1_used_n;
    assign min2_current[s] = ~min2_used_n;
    assign index_current[s] = ~index_used_n;
    assign sign_current[s] = ~sign_used_n;
    assign min1_sum[s] = min1_new;
    assign min2_sum[s] = min2_new;
    assign index_sum[s] = index_new;
    assign min1_final[s] = ~min1_done_n;
    assign min2_final[s] = ~min2_done_n;
    assign index_final[s] = ~index_done_n;
    assign sign_final[s] = ~sign_done_n;
    assign group_ok[s] = flag;
    assign check_wr[s] = check_word(check_select[s], min1_final[s], min2_final[s], index_final[s], ~signs_out_n);
  end

  // STAGE 3, OLD MESSAGE
  logic [3:0] old_min;
  logic [3:0] old_magnitude;
  logic       old_sign;
  logic [4:0] cv_old_n;                    // sign, magnitude
  logic [4:0] cv_old;

  assign old_min = (cv_edge == index_current[cv_slot]) ? min2_current[cv_slot] : min1_current[cv_slot];
  assign old_magnitude = (old_min == 4'd0) ? 4'd0 : old_min - 4'd1;
  assign old_sign = sign_current[cv_slot][cv_position];

  always_ff @(posedge clk) begin
    cv_old_n <= cv_zero ? 5'h1F : ~{old_sign, old_magnitude};
  end

  assign cv_old = ~cv_old_n;

  // STAGE 4, VC = APP - CVold
  logic signed [6:0] vc_wide;
  logic        [5:0] vc_n;
  logic              read_sign_n;
  logic        [5:0] vc;

  assign vc_wide = cv_old[4] ? 7'(signed'(app_in)) + 7'(cv_old[3:0]) : 7'(signed'(app_in)) - 7'(cv_old[3:0]);

  always_ff @(posedge clk) begin
    vc_n <= ~saturate(vc_wide);
    read_sign_n <= ~app_in[5];
  end

  assign vc = ~vc_n;
  assign read_sign = ~read_sign_n;
  assign vc_out = vc;

  // STAGE 5, MAGNITUDE AND BASE OF THE COMPARISON
  logic [4:0] vc_abs;

  assign vc_sign = vc[5];
  assign vc_abs = vc_sign ? 5'(-vc) : vc[4:0];
  assign magnitude = vc_abs[4] ? MAGNITUDE_MAX : vc_abs[3:0];
  assign min1_base = update_first ? MAGNITUDE_MAX : min1_sum[update_slot];
  assign min2_base = update_first ? MAGNITUDE_MAX : min2_sum[update_slot];
  assign index_base = update_first ? 5'd0 : index_sum[update_slot];

  // STAGE 7, CVnew AND APP = VC + CVnew
  logic        [3:0] new_min;
  logic        [3:0] new_magnitude;
  logic signed [6:0] app_wide;
  logic        [5:0] app_new;

  assign new_sign = sign_final[write_slot] ^ vc_in[5];
  assign new_min = (write_edge == index_final[write_slot]) ? min2_final[write_slot] : min1_final[write_slot];
  assign new_magnitude = (new_min == 4'd0) ? 4'd0 : new_min - 4'd1;
  assign app_wide = new_sign ? 7'(signed'(vc_in)) - 7'(new_magnitude) : 7'(signed'(vc_in)) + 7'(new_magnitude);
  assign app_new = saturate(app_wide);
  // Saturation keeps the sign, so the flag takes it from the sum.
  assign clean_new = app_wide[6] == vc_in[5];

  always_ff @(posedge clk) begin
    app_out <= app_new;
  end

  function automatic logic [5:0] saturate(input logic signed [6:0] value);
    if (value > 7'sd31) begin
      return 6'd31;
    end else if (value < -7'sd31) begin
      return 6'h21;
    end else begin
      return value[5:0];
    end
  endfunction

  // Word 0 min1, 1 min2, 2 idx bits 3..0, 3 to 7 signs, 8 signs 20 to 22 over idx bit 4.
  function automatic logic [3:0] check_word(input logic [2:0] select, input logic [3:0] min1, input logic [3:0] min2, input logic [4:0] index, input logic [3:0] signs);
    case (select)
      3'd0: return min1;
      3'd1: return min2;
      3'd2: return index[3:0];
      3'd3: return signs;
      default: return {signs[3:1], index[4]};
    endcase
  endfunction

endmodule
