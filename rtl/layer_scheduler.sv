// Slot control and row-group schedule of the two codewords in decode.
module layer_scheduler
  import pilotfish_pkg::*;
#(
  parameter int COPIES = 8                     // lane groups served by copies of stage 7
)
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  output logic            phase,

  // SETTINGS
  input  logic [7:0]      fill_mark,

  // LOAD PORT
  output logic [1:0]      slot_free,
  input  logic            load_start,
  input  logic            load_slot,
  input  logic [2:0]      load_profile,
  input  logic [3:0]      load_limit,
  input  logic [7:0]      load_sequence,
  input  logic            load_done,
  input  logic            cw_waiting,
  input  logic [8:0]      ib_fill,

  // RESULT PORT
  output logic [1:0]      result_valid,
  output logic [31:0]     result_status0,
  output logic [31:0]     result_status1,
  output logic [1:0]      decided,              // slot's status word is final
  output logic [31:0]     decided_status0,
  output logic [31:0]     decided_status1,
  input  logic            park_rd_req,
  input  logic            park_rd_slot,
  input  logic [4:0]      park_rd_index,
  output logic            park_rd_grant,
  output logic            park_rd_valid,
  input  logic [1:0]      result_release,
  output logic [1:0]      slot_busy,

  // APP READ, STAGE 0
  output logic            app_rd_en_a,
  output logic            app_rd_en_b,
  output logic [7:0]      app_rd_addr,

  // ROTATOR, STAGE 2
  output logic [6:0]      rotate_amount,

  // LANES
  output logic [1:0]      record_enable,        // stage 2
  output logic [1:0]      sign_enable,          // stage 2
  output logic            cv_slot,              // stage 3
  output logic [4:0]      cv_edge,
  output logic [1:0]      cv_position,
  output logic            cv_zero,
  output logic [1:0]      accumulate_enable,    // stage 5
  output logic            update_slot,
  output logic [4:0]      update_edge,
  output logic            update_first,
  output logic            parity_only,
  output logic [1:0]      finalize,             // stage 6
  output logic            write_valid,          // stage 7
  output logic [COPIES-1:0]      write_slot,
  output logic [COPIES-1:0][4:0] write_edge,
  output logic [1:0]      write_position,
  output logic            write_first,
  output logic [1:0]      pack_enable,
  input  logic [1:0]      group_ok,             // AND over the lanes, registered

  // VC BUFFER
  output logic            vc_wr_en_a,           // stage 5
  output logic            vc_wr_en_b,
  output logic [5:0]      vc_wr_addr,
  output logic            vc_rd_en_a,           // stage 6
  output logic            vc_rd_en_b,
  output logic [5:0]      vc_rd_addr,

  // APP WRITE, STAGE 10
  output logic            app_wr_en,
  output logic [7:0]      app_wr_addr,

  // PARK WRITE, STAGE 4
  output logic            park_capture,
  output logic            park_write,
  output logic            park_zero,
  output logic [1:0]      park_quarters,        // 32-entry quarters kept, 0 for all
  output logic [7:0]      park_addr,
  output logic [1:0]      park_macro,

  // CHECK MEMORY
  output logic [1:0]      check_wr_request,
  output logic [1:0][3:0] check_wr_word,
  output logic [1:0][4:0] check_wr_group,
  output logic [1:0]      sign_request,
  output logic [1:0][3:0] sign_word,
  output logic [1:0][4:0] sign_group,
  input  logic [1:0]      sign_grant,
  output logic [1:0]      record_request,
  output logic [1:0][1:0] record_index,
  output logic [1:0][4:0] record_group,
  input  logic [1:0]      record_grant
);

  localparam int WORDS = 2 * COLUMNS;          // 138 APP words a slot
  localparam logic [4:0] LAST_GROUP = 5'(ROW_GROUPS - 1);
  localparam logic [8:0] BEHIND_FILL = 9'd192;  // stop fill while a park area waits behind the older codeword

  // slot states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;         // stopped, in-flight groups finishing
  localparam logic [2:0] PARITY = 3'd4;        // read-only parity pass
  localparam logic [2:0] PARK_WAIT = 3'd5;     // park area still holds a result
  localparam logic [2:0] PARK = 3'd6;

  // read kinds
  localparam logic [1:0] KIND_DECODE = 2'd0;
  localparam logic [1:0] KIND_PARITY = 2'd1;
  localparam logic [1:0] KIND_PARK = 2'd2;
  localparam logic [1:0] KIND_OUTPUT = 2'd3;

  // PER-SLOT STATE
  logic [2:0] state [2];
  logic [2:0] profile [2];
  logic [3:0] limit [2];
  logic [7:0] codeword_sequence [2];
  logic [4:0] group [2];                       // row group being read
  logic [4:0] edge_index [2];                  // next edge to read
  logic [3:0] iteration [2];                   // iteration being read
  logic       started [2];                     // an edge of the group was read
  logic [4:0] hold [2];
  logic [4:0] kept_current [2];                // group being read
  logic [4:0] parity_first_current [2];
  logic [4:0] kept_next [2];                   // group after it
  logic [4:0] parity_first_next [2];
  logic       record_on_next [2];
  logic [2:0] record_count [2];                // record words fetched
  logic       sign_full [2];                   // a fetched sign word waits in the lanes
  logic       sign_on_next [2];
  logic [3:0] sign_next_word [2];              // 0 for the first word of the group
  logic       write_active [2];
  logic [4:0] write_group [2];
  logic [4:0] write_edge_index [2];
  logic [4:0] write_step [2];
  logic       early [2];                       // early stop taken
  logic [4:0] stop_group [2];                  // last group applied after an early stop
  logic       limit_hit [2];
  logic       pressure_stop [2];
  logic [1:0] in_flight [2];                   // groups read, not yet written
  logic [2:0] countdown [2];
  logic [4:0] clean_count [2];
  logic [7:0] row_groups [2];
  logic [3:0] iterations [2];
  logic       pass_sum [2];
  logic [4:0] parity_left [2];
  logic [4:0] parity_last [2];
  logic       parity_issue_done [2];
  logic [1:0] parity_flight [2];               // parity groups read, not yet checked
  logic       parity_cut [2];                  // parity pass ended by a pressure stop
  logic [5:0] park_column [2];
  logic       park_half [2];
  logic [4:0] park_word [2];
  logic [1:0] park_macro_index [2];
  logic       park_issue_done [2];
  logic       result_pending [2];
  logic       parked_behind [2];               // parked codeword is younger than the other slot's
  logic [31:0] result_status [2];
  logic [31:0] decided_status [2];
  logic [WORDS-1:0] pending [2];               // scoreboard of APP writes to come
  logic [6:0] rotation [2][WORDS];             // ts of every APP word
  logic       armed;
  logic       younger;

  // CYCLE PARITY
  // Slot A reads on even cycles. Each cycle looks up the candidate of the slot that
  // reads now and decides the read of the slot that reads next.
  logic lookup_slot;
  logic decide_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign lookup_slot = phase;
  assign decide_slot = !phase;

  // CANDIDATE LOOKUP
  logic [4:0] lookup_group;
  logic [4:0] lookup_edge;
  logic [4:0] lookup_next_group;
  logic [6:0] rom_column;
  logic       rom_half;
  logic [6:0] rom_rotation;
  logic [4:0] current_count;
  logic [4:0] current_parity_first;
  logic [4:0] current_kept;
  logic [4:0] next_count;
  logic [4:0] next_parity_first;
  logic [4:0] next_kept;

  assign lookup_group = group[lookup_slot];
  assign lookup_edge = edge_index[lookup_slot];
  assign lookup_next_group = (lookup_group == LAST_GROUP) ? 5'd0 : lookup_group + 5'd1;

  edge_rom u_lookup_edges (
    .row_group  (lookup_group),
    .edge_index (lookup_edge),
    .column     (rom_column),
    .half       (rom_half),
    .rotation   (rom_rotation),
    .present    ()
  );

  group_rom u_lookup_group (
    .row_group    (lookup_group),
    .profile      (profile[lookup_slot]),
    .edge_count   (current_count),
    .parity_first (current_parity_first),
    .kept_info    (current_kept)
  );

  group_rom u_lookup_next (
    .row_group    (lookup_next_group),
    .profile      (profile[lookup_slot]),
    .edge_count   (next_count),
    .parity_first (next_parity_first),
    .kept_info    (next_kept)
  );

  logic [4:0] current_first;
  logic [4:0] next_first;
  logic [4:0] current_edges;
  logic [4:0] next_edges;
  logic [4:0] current_span;

  assign current_first = first_edge(current_kept, current_parity_first);
  assign next_first = first_edge(next_kept, next_parity_first);
  assign current_edges = current_kept + current_count - current_parity_first;
  assign next_edges = next_kept + next_count - next_parity_first;
  // A group spans at least three read slots, so that its record words are written
  // before the next group's finalize replaces them.
  assign current_span = (current_edges < 5'd3) ? 5'd3 : current_edges;

  logic [2:0] candidate_mode;
  logic [7:0] candidate_addr;
  logic [6:0] candidate_rotation;
  logic [4:0] candidate_edge;
  logic [4:0] candidate_group;
  logic       candidate_first;
  logic       candidate_last;
  logic       candidate_word_first;
  logic [1:0] candidate_position;
  logic [4:0] candidate_next_edge;
  logic [4:0] candidate_next_first;
  logic [4:0] candidate_hold;
  logic       candidate_parity_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_mode <= FREE;
    end else begin
      candidate_mode <= state[lookup_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (state[lookup_slot] == PARK) begin
      candidate_addr <= {1'b0, park_column[lookup_slot], park_half[lookup_slot]};
      candidate_rotation <= 7'd0;
    end else begin
      candidate_addr <= {rom_column, rom_half};
      candidate_rotation <= rom_rotation;
    end
    candidate_edge <= lookup_edge;
    candidate_group <= lookup_group;
    candidate_first <= lookup_edge == current_first;
    candidate_last <= lookup_edge == current_count - 5'd1;
    candidate_word_first <= word_first(lookup_edge, current_kept, current_parity_first);
    candidate_position <= sign_position(lookup_edge);
    candidate_next_edge <= next_edge(lookup_edge, current_kept, current_parity_first);
    candidate_next_first <= next_first;
    if (state[lookup_slot] == DECODE && current_span > next_edges) begin
      candidate_hold <= current_span - next_edges;
    end else begin
      candidate_hold <= 5'd0;
    end
    candidate_parity_end <= lookup_group == parity_last[lookup_slot];
  end

  // READ DECISION
  logic       group_done;
  logic       stop_now;
  logic       take_output;
  logic       take_decode;
  logic       take_parity;
  logic       take_park;
  logic       take;
  logic       pending_hit;
  logic [7:0] candidate_word;
  logic       check_ready;
  logic       zero_old;
  logic       decide_park_zero;
  logic [13:0] decide_info_bits;
  logic [6:0] decide_amount;
  logic [1:0] decide_kind;

  logic       wp9_valid;
  logic       wp9_slot;
  logic [4:0] wp9_group;
  logic [4:0] wp9_edge;
  logic       wp9_last;

  // Row group done at stage 9 of its last edge, when the lanes' flags have been reduced.
  // It always belongs to the slot being decided.
  assign group_done = wp9_valid && wp9_last;
  assign stop_now = group_done && group_ok[decide_slot] && clean_count[decide_slot] == LAST_GROUP && !early[decide_slot] && (state[decide_slot] == DECODE || state[decide_slot] == DRAIN);

  // Only a word below 138 is ever read for decode; the guard keeps the lookups in range.
  assign candidate_word = (candidate_addr < 8'(WORDS)) ? candidate_addr : 8'd0;
  assign pending_hit = pending[decide_slot][candidate_word];
  assign zero_old = iteration[decide_slot] == 4'd1;
  assign check_ready = zero_old || ((!candidate_first || record_count[decide_slot] == 3'd4) && (!candidate_word_first || sign_full[decide_slot]));
  assign take_output = park_rd_req && park_rd_slot == decide_slot;
  assign take_decode = state[decide_slot] == DECODE && candidate_mode == DECODE && !stop_now && hold[decide_slot] == 5'd0 && !pending_hit && check_ready && !take_output && !(pressure_stop[decide_slot] && !started[decide_slot]);
  assign take_parity = state[decide_slot] == PARITY && candidate_mode == PARITY && !parity_issue_done[decide_slot] && !pending_hit && !take_output && !(pressure_stop[decide_slot] && !started[decide_slot]);
  assign take_park = state[decide_slot] == PARK && candidate_mode == PARK && !park_issue_done[decide_slot] && !take_output;
  assign take = take_output || take_decode || take_parity || take_park;
  assign decide_info_bits = profile_info_bits(profile[decide_slot]);
  assign decide_park_zero = park_column[decide_slot] >= profile_columns(profile[decide_slot]);
  assign decide_amount = candidate_rotation - rotation[decide_slot][candidate_word];

  always_comb begin
    if (take_output) begin
      decide_kind = KIND_OUTPUT;
    end else if (take_parity) begin
      decide_kind = KIND_PARITY;
    end else if (take_park) begin
      decide_kind = KIND_PARK;
    end else begin
      decide_kind = KIND_DECODE;
    end
  end

  // READ PIPELINE
  logic       rp0_valid;
  logic [1:0] rp0_kind;
  logic       rp0_slot;
  logic [6:0] rp0_amount;
  logic [4:0] rp0_edge;
  logic [4:0] rp0_group;
  logic       rp0_first;
  logic       rp0_last;
  logic       rp0_word_first;
  logic [1:0] rp0_position;
  logic       rp0_zero;
  logic       rp0_park_zero;
  logic [1:0] rp0_park_quarters;
  logic       rp0_park_odd;
  logic [7:0] rp0_park_addr;
  logic [1:0] rp0_park_macro;
  logic       rp0_park_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp0_valid <= 1'b0;
      app_rd_en_a <= 1'b0;
      app_rd_en_b <= 1'b0;
    end else begin
      rp0_valid <= take;
      app_rd_en_a <= take && !decide_slot && !(take_park && decide_park_zero);
      app_rd_en_b <= take && decide_slot && !(take_park && decide_park_zero);
    end
  end

  always_ff @(posedge clk) begin
    rp0_kind <= decide_kind;
    rp0_slot <= decide_slot;
    rp0_amount <= decide_amount;
    rp0_edge <= candidate_edge;
    rp0_group <= candidate_group;
    rp0_first <= candidate_first;
    rp0_last <= candidate_last;
    rp0_word_first <= candidate_word_first;
    rp0_position <= candidate_position;
    rp0_zero <= zero_old;
    rp0_park_zero <= decide_park_zero;
    rp0_park_odd <= park_half[decide_slot];
    rp0_park_addr <= 8'(PARK_BASE) + {3'b000, park_word[decide_slot]};
    rp0_park_macro <= park_macro_index[decide_slot];
    rp0_park_last <= park_column[decide_slot] == park_columns(profile[decide_slot]) - 6'd1 && park_half[decide_slot];
    if (park_column[decide_slot] == profile_columns(profile[decide_slot]) - 6'd1) begin
      rp0_park_quarters <= decide_info_bits[7:6];
    end else begin
      rp0_park_quarters <= 2'd0;
    end
    if (take_output) begin
      app_rd_addr <= 8'(PARK_BASE) + {3'b000, park_rd_index};
    end else begin
      app_rd_addr <= candidate_addr;
    end
  end

  assign park_rd_grant = rp0_valid && rp0_kind == KIND_OUTPUT;

  // stage 1
  logic       rp1_valid;
  logic [1:0] rp1_kind;
  logic       rp1_slot;
  logic [6:0] rp1_amount;
  logic [4:0] rp1_edge;
  logic [4:0] rp1_group;
  logic       rp1_first;
  logic       rp1_last;
  logic       rp1_word_first;
  logic [1:0] rp1_position;
  logic       rp1_zero;
  logic       rp1_park_zero;
  logic [1:0] rp1_park_quarters;
  logic       rp1_park_odd;
  logic [7:0] rp1_park_addr;
  logic [1:0] rp1_park_macro;
  logic       rp1_park_last;

  // stage 2
  logic       rp2_valid;
  logic [1:0] rp2_kind;
  logic       rp2_slot;
  logic [4:0] rp2_edge;
  logic [4:0] rp2_group;
  logic       rp2_first;
  logic       rp2_last;
  logic       rp2_word_first;
  logic [1:0] rp2_position;
  logic       rp2_zero;
  logic       rp2_park_zero;
  logic [1:0] rp2_park_quarters;
  logic       rp2_park_odd;
  logic [7:0] rp2_park_addr;
  logic [1:0] rp2_park_macro;
  logic       rp2_park_last;

  // stage 3
  logic       rp3_valid;
  logic [1:0] rp3_kind;
  logic       rp3_slot;
  logic [4:0] rp3_edge;
  logic [4:0] rp3_group;
  logic       rp3_first;
  logic       rp3_last;
  logic [1:0] rp3_position;
  logic       rp3_zero;
  logic       rp3_park_zero;
  logic [1:0] rp3_park_quarters;
  logic       rp3_park_odd;
  logic [7:0] rp3_park_addr;
  logic [1:0] rp3_park_macro;
  logic       rp3_park_last;

  // stage 4
  logic       rp4_valid;
  logic [1:0] rp4_kind;
  logic       rp4_slot;
  logic [4:0] rp4_edge;
  logic [4:0] rp4_group;
  logic       rp4_first;
  logic       rp4_last;
  logic       rp4_park_zero;
  logic [1:0] rp4_park_quarters;
  logic       rp4_park_odd;
  logic [7:0] rp4_park_addr;
  logic [1:0] rp4_park_macro;
  logic       rp4_park_last;

  // stage 5
  logic       rp5_valid;
  logic [1:0] rp5_kind;
  logic       rp5_slot;
  logic [4:0] rp5_edge;
  logic [4:0] rp5_group;
  logic       rp5_first;
  logic       rp5_last;

  // stages 6 to 8, last edge of a decode or parity group
  logic       rp6_valid;
  logic       rp6_parity;
  logic       rp6_slot;
  logic       rp7_valid;
  logic       rp7_slot;
  logic       rp8_valid;
  logic       rp8_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rp1_valid <= 1'b0;
      rp2_valid <= 1'b0;
      rp3_valid <= 1'b0;
      rp4_valid <= 1'b0;
      rp5_valid <= 1'b0;
      rp6_valid <= 1'b0;
      rp7_valid <= 1'b0;
      rp8_valid <= 1'b0;
    end else begin
      rp1_valid <= rp0_valid;
      rp2_valid <= rp1_valid;
      rp3_valid <= rp2_valid;
      rp4_valid <= rp3_valid;
      rp5_valid <= rp4_valid;
      rp6_valid <= rp5_valid && rp5_last && (rp5_kind == KIND_DECODE || rp5_kind == KIND_PARITY);
      rp7_valid <= rp6_valid && rp6_parity;
      rp8_valid <= rp7_valid;
    end
  end

  always_ff @(posedge clk) begin
    rp1_kind <= rp0_kind;
    rp1_slot <= rp0_slot;
    rp1_amount <= rp0_amount;
    rp1_edge <= rp0_edge;
    rp1_group <= rp0_group;
    rp1_first <= rp0_first;
    rp1_last <= rp0_last;
    rp1_word_first <= rp0_word_first;
    rp1_position <= rp0_position;
    rp1_zero <= rp0_zero;
    rp1_park_zero <= rp0_park_zero;
    rp1_park_quarters <= rp0_park_quarters;
    rp1_park_odd <= rp0_park_odd;
    rp1_park_addr <= rp0_park_addr;
    rp1_park_macro <= rp0_park_macro;
    rp1_park_last <= rp0_park_last;

    rp2_kind <= rp1_kind;
    rp2_slot <= rp1_slot;
    rotate_amount <= rp1_amount;
    rp2_edge <= rp1_edge;
    rp2_group <= rp1_group;
    rp2_first <= rp1_first;
    rp2_last <= rp1_last;
    rp2_word_first <= rp1_word_first;
    rp2_position <= rp1_position;
    rp2_zero <= rp1_zero;
    rp2_park_zero <= rp1_park_zero;
    rp2_park_quarters <= rp1_park_quarters;
    rp2_park_odd <= rp1_park_odd;
    rp2_park_addr <= rp1_park_addr;
    rp2_park_macro <= rp1_park_macro;
    rp2_park_last <= rp1_park_last;

    rp3_kind <= rp2_kind;
    rp3_slot <= rp2_slot;
    rp3_edge <= rp2_edge;
    rp3_group <= rp2_group;
    rp3_first <= rp2_first;
    rp3_last <= rp2_last;
    rp3_position <= rp2_position;
    rp3_zero <= rp2_zero;
    rp3_park_zero <= rp2_park_zero;
    rp3_park_quarters <= rp2_park_quarters;
    rp3_park_odd <= rp2_park_odd;
    rp3_park_addr <= rp2_park_addr;
    rp3_park_macro <= rp2_park_macro;
    rp3_park_last <= rp2_park_last;

    rp4_kind <= rp3_kind;
    rp4_slot <= rp3_slot;
    rp4_edge <= rp3_edge;
    rp4_group <= rp3_group;
    rp4_first <= rp3_first;
    rp4_last <= rp3_last;
    rp4_park_zero <= rp3_park_zero;
    rp4_park_quarters <= rp3_park_quarters;
    rp4_park_odd <= rp3_park_odd;
    rp4_park_addr <= rp3_park_addr;
    rp4_park_macro <= rp3_park_macro;
    rp4_park_last <= rp3_park_last;

    rp5_kind <= rp4_kind;
    rp5_slot <= rp4_slot;
    rp5_edge <= rp4_edge;
    rp5_group <= rp4_group;
    rp5_first <= rp4_first;
    rp5_last <= (rp4_kind == KIND_PARK) ? rp4_park_last : rp4_last;

    rp6_parity <= rp5_kind == KIND_PARITY;
    rp6_slot <= rp5_slot;
    rp7_slot <= rp6_slot;
    rp8_slot <= rp7_slot;
  end

  // stage 1 to 3 outputs
  assign park_rd_valid = rp2_valid && rp2_kind == KIND_OUTPUT;

  for (genvar s = 0; s < 2; s++) begin : gen_copy
    assign record_enable[s] = rp2_valid && rp2_kind == KIND_DECODE && rp2_slot == 1'(s) && rp2_first && !rp2_zero;
    assign sign_enable[s] = rp2_valid && rp2_kind == KIND_DECODE && rp2_slot == 1'(s) && rp2_word_first && !rp2_zero;
  end

  assign cv_slot = rp3_slot;
  assign cv_edge = rp3_edge;
  assign cv_position = rp3_position;
  assign cv_zero = rp3_zero;

  // stage 4 outputs
  assign park_capture = rp4_valid && rp4_kind == KIND_PARK && !rp4_park_odd;
  assign park_write = rp4_valid && rp4_kind == KIND_PARK && rp4_park_odd;
  assign park_zero = rp4_park_zero;
  assign park_quarters = rp4_park_quarters;
  assign park_addr = rp4_park_addr;
  assign park_macro = rp4_park_macro;

  // stage 5 outputs
  logic rp5_decode;
  logic write_start;
  logic park_end;

  assign rp5_decode = rp5_valid && rp5_kind == KIND_DECODE;
  assign vc_wr_en_a = rp5_decode && !rp5_slot;
  assign vc_wr_en_b = rp5_decode && rp5_slot;
  assign vc_wr_addr = {rp5_group[0], rp5_edge};
  assign update_slot = rp5_slot;
  assign update_edge = rp5_edge;
  assign update_first = rp5_first;
  assign parity_only = rp5_kind == KIND_PARITY;

  for (genvar s = 0; s < 2; s++) begin : gen_stage5
    assign accumulate_enable[s] = rp5_valid && (rp5_kind == KIND_DECODE || rp5_kind == KIND_PARITY) && rp5_slot == 1'(s);
    assign finalize[s] = rp6_valid && rp6_slot == 1'(s);
  end

  // The write phase of a group starts with the VC read of its first edge, at stage 6 of
  // its last; like stage 5, this belongs to the slot being decided.
  assign write_start = rp5_decode && rp5_last && !early[rp5_slot];
  assign park_end = rp5_valid && rp5_kind == KIND_PARK && rp5_last;

  // WRITE SEQUENCER
  // One step a read slot from stage 6 of the last read: the VC read of the step's edge,
  // and record words 0, 1 and 2 in steps 0 to 2, so a group takes at least three steps.
  logic [4:0] step_group;
  logic [4:0] step_edge;
  logic [4:0] step_index;
  logic       step_active;
  logic [4:0] step_count;
  logic [4:0] step_parity_first;
  logic [4:0] step_kept;
  logic [4:0] step_edges;
  logic [4:0] step_span;
  logic [4:0] step_next_edge;
  logic       step_real;

  always_comb begin
    if (write_start) begin
      step_group = rp5_group;
      step_edge = first_edge(step_kept, step_parity_first);
      step_index = 5'd0;
      step_active = 1'b1;
    end else begin
      step_group = write_group[decide_slot];
      step_edge = write_edge_index[decide_slot];
      step_index = write_step[decide_slot];
      step_active = write_active[decide_slot];
    end
  end

  group_rom u_write_group (
    .row_group    (step_group),
    .profile      (profile[decide_slot]),
    .edge_count   (step_count),
    .parity_first (step_parity_first),
    .kept_info    (step_kept)
  );

  assign step_edges = step_kept + step_count - step_parity_first;
  assign step_span = (step_edges < 5'd3) ? 5'd3 : step_edges;
  assign step_next_edge = next_edge(step_edge, step_kept, step_parity_first);
  assign step_real = step_active && step_index < step_edges;

  logic       wp6_valid;
  logic       wp6_check;
  logic [1:0] wp6_check_word;
  logic       wp6_slot;
  logic [4:0] wp6_group;
  logic [4:0] wp6_edge;
  logic [1:0] wp6_position;
  logic       wp6_word_first;
  logic       wp6_word_last;
  logic       wp6_last;
  logic       wp7_valid;
  logic       wp7_slot;
  logic [4:0] wp7_group;
  logic [4:0] wp7_edge;
  logic [1:0] wp7_position;
  logic       wp7_word_first;
  logic       wp7_word_last;
  logic       wp7_last;
  logic       wp8_valid;
  logic       wp8_slot;
  logic [4:0] wp8_group;
  logic [4:0] wp8_edge;
  logic       wp8_last;
  logic [6:0] write_column;
  logic       write_half;
  logic [6:0] write_rotation;
  logic       wp10_valid;
  logic       wp10_slot;
  logic [4:0] wp10_group;
  logic [7:0] wp10_addr;
  logic [6:0] wp10_rotation;

  always_ff @(posedge clk) begin
    if (rst) begin
      wp6_valid <= 1'b0;
      wp6_check <= 1'b0;
      wp7_valid <= 1'b0;
      wp8_valid <= 1'b0;
      wp9_valid <= 1'b0;
      wp10_valid <= 1'b0;
    end else begin
      wp6_valid <= step_real;
      wp6_check <= step_active && step_index < 5'd3;
      wp7_valid <= wp6_valid;
      wp8_valid <= wp7_valid;
      wp9_valid <= wp8_valid;
      wp10_valid <= wp9_valid;
    end
  end

  always_ff @(posedge clk) begin
    wp6_check_word <= step_index[1:0];
    wp6_slot <= decide_slot;
    wp6_group <= step_group;
    wp6_edge <= step_edge;
    wp6_position <= sign_position(step_edge);
    wp6_word_first <= word_first(step_edge, step_kept, step_parity_first);
    wp6_word_last <= step_edge == step_count - 5'd1 || step_next_edge[4:2] != step_edge[4:2];
    wp6_last <= step_edge == step_count - 5'd1;
    wp7_slot <= wp6_slot;
    wp7_group <= wp6_group;
    wp7_edge <= wp6_edge;
    wp7_position <= wp6_position;
    wp7_word_first <= wp6_word_first;
    wp7_word_last <= wp6_word_last;
    wp7_last <= wp6_last;
    wp8_slot <= wp7_slot;
    wp8_group <= wp7_group;
    wp8_edge <= wp7_edge;
    wp8_last <= wp7_last;
    wp9_slot <= wp8_slot;
    wp9_group <= wp8_group;
    wp9_edge <= wp8_edge;
    wp9_last <= wp8_last;
    wp10_slot <= wp9_slot;
    wp10_group <= wp9_group;
    wp10_addr <= {write_column, write_half};
    wp10_rotation <= write_rotation;
  end

  // stage 6, VC read
  assign vc_rd_en_a = wp6_valid && !wp6_slot;
  assign vc_rd_en_b = wp6_valid && wp6_slot;
  assign vc_rd_addr = {wp6_group[0], wp6_edge};

  // stage 7, lanes
  // Slot and edge reach every lane's record select, so each lane group gets its own copy.
  always_ff @(posedge clk) begin
    for (int j = 0; j < COPIES; j++) begin
      write_slot[j] <= wp6_slot;
      write_edge[j] <= wp6_edge;
    end
  end

  assign write_valid = wp7_valid;
  assign write_position = wp7_position;
  assign write_first = wp7_word_first;

  for (genvar s = 0; s < 2; s++) begin : gen_pack
    assign pack_enable[s] = wp7_valid && wp7_slot == 1'(s);
  end

  // stage 9, APP address of the write

  edge_rom u_write_edges (
    .row_group  (wp9_group),
    .edge_index (wp9_edge),
    .column     (write_column),
    .half       (write_half),
    .rotation   (write_rotation),
    .present    ()
  );

  // stage 10, APP write
  // After an early stop only the writes of the stopping group go out; the groups read
  // behind it are dropped.
  logic write_enable;

  assign write_enable = wp10_valid && !(early[wp10_slot] && wp10_group != stop_group[wp10_slot]);
  assign app_wr_en = write_enable;
  assign app_wr_addr = wp10_addr;

  // CHECK WRITES
  // Record words 0 to 2 go out at stage 7 of steps 0 to 2, a sign word at stage 8 of its
  // last edge, so the two kinds never meet.
  for (genvar s = 0; s < 2; s++) begin : gen_check_write
    logic record_write;
    logic sign_write;

    assign record_write = wp6_check && wp6_slot == 1'(s);
    assign sign_write = wp7_valid && wp7_word_last && wp7_slot == 1'(s);
    assign check_wr_request[s] = record_write || sign_write;
    assign check_wr_word[s] = record_write ? {2'b00, wp6_check_word} : sign_word_index(wp7_edge);
    assign check_wr_group[s] = record_write ? wp6_group : wp7_group;
  end

  // CHECK READ STREAMS
  // The record stream fetches min1, min2 and idx of the next group to start; the sign
  // stream fetches sign words in read order, one ahead of the lanes.
  logic [3:0] sign_word_now [2];
  logic [4:0] sign_kept [2];
  logic [4:0] sign_parity_first [2];

  for (genvar s = 0; s < 2; s++) begin : gen_stream
    logic [4:0] following;
    logic       record_later;
    logic       sign_later;

    assign following = (group[s] == LAST_GROUP) ? 5'd0 : group[s] + 5'd1;
    assign record_later = iteration[s] != 4'd1 || (record_on_next[s] && group[s] == LAST_GROUP);
    assign sign_later = iteration[s] != 4'd1 || (sign_on_next[s] && group[s] == LAST_GROUP);
    assign sign_kept[s] = sign_on_next[s] ? kept_next[s] : kept_current[s];
    assign sign_parity_first[s] = sign_on_next[s] ? parity_first_next[s] : parity_first_current[s];
    assign sign_word_now[s] = (sign_next_word[s] == 4'd0) ? first_word(sign_kept[s], sign_parity_first[s]) : sign_next_word[s];

    assign record_request[s] = state[s] == DECODE && record_count[s] != 3'd4 && record_later;
    assign record_index[s] = record_count[s][1:0];
    assign record_group[s] = record_on_next[s] ? following : group[s];
    assign sign_request[s] = state[s] == DECODE && !sign_full[s] && sign_later;
    assign sign_word[s] = sign_word_now[s];
    assign sign_group[s] = sign_on_next[s] ? following : group[s];
  end

  // PARK ORDER
  // The even half of a column waits in one register of the APP memory, so one slot
  // parks at a time, slot A first when both are ready.
  logic [1:0] park_ready;
  logic [1:0] park_go;

  for (genvar s = 0; s < 2; s++) begin : gen_park_ready
    assign park_ready[s] = state[s] == PARK_WAIT && !result_pending[s];
  end

  assign park_go[0] = park_ready[0] && state[1] != PARK;
  assign park_go[1] = park_ready[1] && state[0] != PARK && !park_ready[0];

  // SLOT CONTROL
  logic pressure_raise;
  logic older;
  logic [1:0] eligible;
  logic [1:0] blocked;
  logic [8:0] stop_fill;

  assign older = !younger;

  for (genvar s = 0; s < 2; s++) begin : gen_eligible
    // A slot in its last row group, or whose early stop comes this cycle, is stopping already.
    // After its limit, a stop ends the parity pass, which can take 1,100 cycles.
    assign eligible[s] = !pressure_stop[s] && !(stop_now && decide_slot == 1'(s)) && ((state[s] == DECODE && !(iteration[s] == limit[s] && group[s] == LAST_GROUP)) || (state[s] == DRAIN && limit_hit[s] && !early[s]) || (state[s] == PARITY && !parity_issue_done[s]));
    // A finished slot whose park area can only be given back after the other slot's
    // codeword has gone out.
    assign blocked[s] = state[s] == PARK_WAIT && parked_behind[s];
  end

  // A park area behind the older codeword frees only after that codeword's park, its data,
  // the parked codeword's data and the younger slot's own park, so the stop comes sooner.
  assign stop_fill = (parked_behind[younger] && {1'b0, fill_mark} > BEHIND_FILL) ? BEHIND_FILL : {1'b0, fill_mark};
  assign pressure_raise = armed && cw_waiting && ib_fill >= stop_fill && eligible[older] && (eligible[younger] || blocked[younger]);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      younger <= 1'b0;
    end else begin
      // A raised stop that gives way to an early stop of the same slot leaves the
      // condition disarmed: that slot frees as the stop would have, and its load arms it.
      if (pressure_raise) begin
        armed <= 1'b0;
      end else if (load_done) begin
        armed <= 1'b1;
      end
      if (load_start) begin
        younger <= load_slot;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic decide;
    logic look;
    logic issue_decode;
    logic issue_parity;
    logic issue_park;
    logic done_here;
    logic flight_up;
    logic flight_down;
    logic drain_ready;
    logic passed;
    logic pressured;
    logic [31:0] status_word;

    assign decide = decide_slot == 1'(s);
    assign look = lookup_slot == 1'(s);
    assign issue_decode = decide && take_decode;
    assign issue_parity = decide && take_parity;
    assign issue_park = decide && take_park;
    assign done_here = group_done && wp9_slot == 1'(s) && !early[s] && (state[s] == DECODE || state[s] == DRAIN);
    assign flight_up = issue_decode && candidate_last;
    assign flight_down = done_here;
    assign drain_ready = early[s] || in_flight[s] == 2'd0;
    assign passed = early[s] || (limit_hit[s] && pass_sum[s] && !parity_cut[s]);
    assign pressured = pressure_stop[s] && !early[s] && (!limit_hit[s] || parity_cut[s]);
    assign status_word = {codeword_sequence[s], limit[s], 1'b0, 1'b0, pressured, passed, 1'b0, profile[s], iterations[s], row_groups[s]};
    assign decided_status[s] = status_word;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[s] <= FREE;
        write_active[s] <= 1'b0;
        pressure_stop[s] <= 1'b0;
        early[s] <= 1'b0;
        result_pending[s] <= 1'b0;
        result_status[s] <= 32'd0;
        parked_behind[s] <= 1'b0;
      end else begin

        // FIRST EDGE OF A GROUP
        if (look && (state[s] == LOAD || state[s] == DRAIN)) begin
          edge_index[s] <= current_first;
        end

        // GROUP INFORMATION FOR THE SIGN STREAM
        if (look && state[s] == DECODE) begin
          kept_current[s] <= current_kept;
          parity_first_current[s] <= current_parity_first;
          kept_next[s] <= next_kept;
          parity_first_next[s] <= next_parity_first;
        end

        // DECODE READS
        if (decide && state[s] == DECODE && hold[s] != 5'd0) begin
          hold[s] <= hold[s] - 5'd1;
        end
        if (issue_decode) begin
          started[s] <= 1'b1;
          edge_index[s] <= candidate_next_edge;
          if (candidate_first) begin
            record_on_next[s] <= 1'b1;
            record_count[s] <= 3'd0;
          end
          if (candidate_word_first && !zero_old) begin
            sign_full[s] <= 1'b0;
          end
          if (candidate_last) begin
            started[s] <= 1'b0;
            edge_index[s] <= candidate_next_first;
            hold[s] <= candidate_hold;
            record_on_next[s] <= 1'b0;
            kept_current[s] <= kept_next[s];
            parity_first_current[s] <= parity_first_next[s];
            if (iteration[s] == 4'd1 && group[s] != LAST_GROUP) begin
              sign_on_next[s] <= 1'b1;
              sign_next_word[s] <= 4'd0;
            end else begin
              sign_on_next[s] <= 1'b0;
            end
            if (group[s] == LAST_GROUP) begin
              group[s] <= 5'd0;
              iteration[s] <= iteration[s] + 4'd1;
            end else begin
              group[s] <= group[s] + 5'd1;
            end
            if (group[s] == LAST_GROUP && iteration[s] == limit[s]) begin
              state[s] <= DRAIN;
              limit_hit[s] <= 1'b1;
              group[s] <= 5'd0;
              countdown[s] <= 3'd4;
            end
          end
        end

        // RECORD AND SIGN FETCHES
        if (record_grant[s]) begin
          record_count[s] <= record_count[s] + 3'd1;
        end
        if (sign_grant[s]) begin
          sign_full[s] <= 1'b1;
          if (sign_word_now[s] == 4'd8) begin
            sign_on_next[s] <= 1'b1;
            sign_next_word[s] <= 4'd0;
          end else begin
            sign_next_word[s] <= next_word(sign_word_now[s], sign_kept[s], sign_parity_first[s]);
          end
        end

        // PRESSURE STOP
        if (pressure_raise && older == 1'(s)) begin
          pressure_stop[s] <= 1'b1;
        end
        if (decide && state[s] == DECODE && pressure_stop[s] && !started[s] && !stop_now) begin
          state[s] <= DRAIN;
          group[s] <= 5'd0;
          countdown[s] <= 3'd4;
        end

        // GROUP DONE, CLEAN COUNTER, EARLY STOP
        in_flight[s] <= in_flight[s] + {1'b0, flight_up} - {1'b0, flight_down};
        if (done_here) begin
          row_groups[s] <= row_groups[s] + 8'd1;
          if (wp9_group == 5'd0) begin
            iterations[s] <= iterations[s] + 4'd1;
          end
          if (group_ok[s]) begin
            clean_count[s] <= clean_count[s] + 5'd1;
          end else begin
            clean_count[s] <= 5'd0;
          end
        end
        if (decide && stop_now) begin
          early[s] <= 1'b1;
          stop_group[s] <= wp9_group;
          if (state[s] == DECODE) begin
            state[s] <= DRAIN;
            group[s] <= 5'd0;
            countdown[s] <= 3'd4;
          end
        end

        // DRAIN
        // Wait until the groups read have written, then four cycles for the last write.
        if (state[s] == DRAIN) begin
          if (!drain_ready) begin
            countdown[s] <= 3'd4;
          end else if (countdown[s] != 3'd0) begin
            countdown[s] <= countdown[s] - 3'd1;
          end else if (early[s] || !limit_hit[s]) begin
            state[s] <= PARK_WAIT;
          end else begin
            state[s] <= PARITY;
            parity_left[s] <= 5'(ROW_GROUPS) - clean_count[s];
            parity_last[s] <= LAST_GROUP - clean_count[s];
            parity_issue_done[s] <= 1'b0;
          end
        end

        // PARITY PASS
        if (issue_parity) begin
          started[s] <= 1'b1;
          edge_index[s] <= candidate_next_edge;
          if (candidate_last) begin
            started[s] <= 1'b0;
            edge_index[s] <= candidate_next_first;
            group[s] <= group[s] + 5'd1;
            if (candidate_parity_end) begin
              parity_issue_done[s] <= 1'b1;
            end
          end
        end
        // Counted in the parity pass only and clear in every other state, so that no count
        // left by power-up or by a reset that cut off a row group reaches the pass.
        if (state[s] == PARITY) begin
          parity_flight[s] <= parity_flight[s] + {1'b0, issue_parity && candidate_last} - {1'b0, rp8_valid && rp8_slot == 1'(s)};
        end else begin
          parity_flight[s] <= 2'd0;
        end
        if (rp8_valid && rp8_slot == 1'(s) && state[s] == PARITY) begin
          pass_sum[s] <= pass_sum[s] && group_ok[s];
          parity_left[s] <= parity_left[s] - 5'd1;
          if (parity_left[s] == 5'd1) begin
            state[s] <= PARK_WAIT;
          end
        end

        // A pressure stop ends the parity pass once the groups read have been checked.
        if (state[s] == PARITY && pressure_stop[s] && !started[s] && parity_flight[s] == 2'd0 && !parity_issue_done[s]) begin
          state[s] <= PARK_WAIT;
          parity_cut[s] <= 1'b1;
        end

        // PARK
        if (park_go[s]) begin
          state[s] <= PARK;
        end
        if (state[s] != PARK) begin
          park_column[s] <= 6'd0;
          park_half[s] <= 1'b0;
          park_word[s] <= 5'd0;
          park_macro_index[s] <= 2'd0;
          park_issue_done[s] <= 1'b0;
        end
        if (issue_park) begin
          park_half[s] <= !park_half[s];
          if (park_half[s]) begin
            park_column[s] <= park_column[s] + 6'd1;
            if (park_macro_index[s] == 2'd2) begin
              park_macro_index[s] <= 2'd0;
              park_word[s] <= park_word[s] + 5'd1;
            end else begin
              park_macro_index[s] <= park_macro_index[s] + 2'd1;
            end
            if (park_column[s] == park_columns(profile[s]) - 6'd1) begin
              park_issue_done[s] <= 1'b1;
            end
          end
        end
        if (park_end && rp5_slot == 1'(s)) begin
          state[s] <= FREE;
          result_pending[s] <= 1'b1;
          result_status[s] <= status_word;
          parked_behind[s] <= younger == 1'(s) && state[1 - s] != FREE;
        end
        if (park_end && rp5_slot != 1'(s)) begin
          parked_behind[s] <= 1'b0;
        end
        if (result_release[s]) begin
          result_pending[s] <= 1'b0;
          parked_behind[s] <= 1'b0;
        end

        // WRITE SEQUENCER
        if (decide && step_active) begin
          write_group[s] <= step_group;
          write_edge_index[s] <= step_next_edge;
          write_step[s] <= step_index + 5'd1;
          write_active[s] <= step_index + 5'd1 < step_span;
        end

        // LOAD
        // Last in the block, so that it overrides what is left of the codeword before.
        if (load_start && load_slot == 1'(s) && state[s] == FREE) begin
          state[s] <= LOAD;
          profile[s] <= load_profile;
          limit[s] <= effective_limit(load_limit);
          codeword_sequence[s] <= load_sequence;
          group[s] <= 5'd0;
          iteration[s] <= 4'd1;
          started[s] <= 1'b0;
          hold[s] <= 5'd0;
          record_on_next[s] <= 1'b0;
          record_count[s] <= 3'd0;
          sign_full[s] <= 1'b0;
          sign_on_next[s] <= 1'b1;
          sign_next_word[s] <= 4'd0;
          write_active[s] <= 1'b0;
          early[s] <= 1'b0;
          limit_hit[s] <= 1'b0;
          pressure_stop[s] <= 1'b0;
          parity_cut[s] <= 1'b0;
          in_flight[s] <= 2'd0;
          clean_count[s] <= 5'd0;
          row_groups[s] <= 8'd0;
          iterations[s] <= 4'd0;
          pass_sum[s] <= 1'b1;
        end
        if (load_done && state[s] == LOAD) begin
          state[s] <= DECODE;
        end
      end
    end
  end

  // SCOREBOARD
  // A decode read marks its word; the write clears it one cycle before the macro write,
  // so a read decided in the cycle of the write already sees the new data.
  for (genvar s = 0; s < 2; s++) begin : gen_scoreboard
    always_ff @(posedge clk) begin
      if (load_start && load_slot == 1'(s)) begin
        pending[s] <= '0;
      end else begin
        for (int w = 0; w < WORDS; w++) begin
          if (decide_slot == 1'(s) && take_decode && candidate_addr == 8'(w)) begin
            pending[s][w] <= 1'b1;
          end else if (wp10_valid && wp10_slot == 1'(s) && wp10_addr == 8'(w)) begin
            pending[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  // ROTATION REGISTERS
  // Each word's register has its own clock gate; the data is the rotation being
  // written, or zero when a load clears the slot. The registers hold the complement,
  // because the flops have only an inverted output.
  for (genvar s = 0; s < 2; s++) begin : gen_rotation
    logic       clear;
    logic [6:0] data;

    assign clear = load_start && load_slot == 1'(s);
    assign data = clear ? 7'd0 : wp10_rotation;

    for (genvar w = 0; w < WORDS; w++) begin : gen_word
      logic       enable;
      logic       gated_clk;
      logic [6:0] value_n;

      assign enable = clear || (write_enable && wp10_slot == 1'(s) && wp10_addr == 8'(w));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value_n <= ~data;
      end

      assign rotation[s][w] = ~value_n;
    end
  end

  // PORTS
  for (genvar s = 0; s < 2; s++) begin : gen_ports
    assign slot_free[s] = state[s] == FREE;
    assign slot_busy[s] = state[s] != FREE;
    assign result_valid[s] = result_pending[s];
  end

  assign result_status0 = result_status[0];
  assign result_status1 = result_status[1];

  // DECIDED STATUS
  // No field of the status word changes after DRAIN or the parity pass, so the word is
  // published while the slot waits for its park area and while it parks.
  for (genvar s = 0; s < 2; s++) begin : gen_decided
    assign decided[s] = state[s] == PARK_WAIT || state[s] == PARK;
  end

  assign decided_status0 = decided_status[0];
  assign decided_status1 = decided_status[1];

  // EDGE ORDER
  // Kept edges are [0, kept) and [parity_first, count) in increasing index.
  function automatic logic [4:0] first_edge(input logic [4:0] kept, input logic [4:0] parity_first);
    return (kept != 5'd0) ? 5'd0 : parity_first;
  endfunction

  function automatic logic [4:0] next_edge(input logic [4:0] edge_now, input logic [4:0] kept, input logic [4:0] parity_first);
    return (edge_now + 5'd1 == kept) ? parity_first : edge_now + 5'd1;
  endfunction

  // Signs of edges 0 to 19 sit four a word in words 3 to 7, those of edges 20 to 22 in
  // bits 1 to 3 of word 8.
  function automatic logic [1:0] sign_position(input logic [4:0] edge_now);
    return (edge_now >= 5'd20) ? 2'(edge_now - 5'd19) : edge_now[1:0];
  endfunction

  function automatic logic [3:0] sign_word_index(input logic [4:0] edge_now);
    return 4'd3 + {1'b0, edge_now[4:2]};
  endfunction

  function automatic logic word_first(input logic [4:0] edge_now, input logic [4:0] kept, input logic [4:0] parity_first);
    logic [4:0] last_info;
    last_info = kept - 5'd1;
    return edge_now[1:0] == 2'd0 || (edge_now == parity_first && (kept == 5'd0 || last_info[4:2] != parity_first[4:2]));
  endfunction

  function automatic logic [3:0] first_word(input logic [4:0] kept, input logic [4:0] parity_first);
    return (kept != 5'd0) ? 4'd3 : sign_word_index(parity_first);
  endfunction

  // Sign word after word j of a group; word 8 is always the last.
  function automatic logic [3:0] next_word(input logic [3:0] word, input logic [4:0] kept, input logic [4:0] parity_first);
    logic [5:0] info_edge;
    info_edge = {word - 4'd2, 2'b00};
    if ({1'b0, kept} > info_edge) begin
      return word + 4'd1;
    end else if (sign_word_index(parity_first) > word) begin
      return sign_word_index(parity_first);
    end else begin
      return word + 4'd1;
    end
  endfunction

  function automatic logic [3:0] effective_limit(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end else if (value > 4'd10) begin
      return 4'd10;
    end else begin
      return value;
    end
  endfunction

  // park columns, three to a park word
  function automatic logic [5:0] park_columns(input logic [2:0] code_profile);
    logic [4:0] words;
    words = profile_park_words(code_profile);
    return {words, 1'b0} + {1'b0, words};
  endfunction

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_start && write_active[decide_slot]))
        else $error("layer_scheduler: write phases of one slot overlap");
      assert (!(group_done && wp9_slot != decide_slot))
        else $error("layer_scheduler: group done out of its slot's parity");
      assert (!(write_start && rp5_slot != decide_slot))
        else $error("layer_scheduler: write phase starts out of its slot's parity");
      assert (!(park_end && rp5_slot != decide_slot))
        else $error("layer_scheduler: park end out of its slot's parity");
      assert (!(decided[0] && $past(decided[0]) && !$past(rst) && decided_status0 != $past(decided_status0)))
        else $error("layer_scheduler: slot A's decided status word changed");
      assert (!(decided[1] && $past(decided[1]) && !$past(rst) && decided_status1 != $past(decided_status1)))
        else $error("layer_scheduler: slot B's decided status word changed");
    end
  end

endmodule
