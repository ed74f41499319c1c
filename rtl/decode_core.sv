// Layered decoder of two codewords in the slots A and B: memories, rotator, lanes and scheduler.
module decode_core
  import pilotfish_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  output logic                phase,

  // SETTINGS
  input  logic [7:0]          fill_mark,

  // LOAD PORT
  output logic [1:0]          slot_free,
  input  logic                load_start,
  input  logic                load_slot,
  input  logic [2:0]          load_profile,
  input  logic [3:0]          load_limit,
  input  logic [7:0]          load_sequence,
  input  logic                load_wr_en,
  input  logic [7:0]          load_wr_addr,
  input  logic [APP_WORD-1:0] load_wr_data,
  input  logic                load_done,
  input  logic                cw_waiting,
  input  logic [8:0]          ib_fill,

  // RESULT PORT
  output logic [1:0]          result_valid,
  output logic [31:0]         result_status0,
  output logic [31:0]         result_status1,
  output logic [1:0]          decided,
  output logic [31:0]         decided_status0,
  output logic [31:0]         decided_status1,
  input  logic                park_rd_req,
  input  logic                park_rd_slot,
  input  logic [4:0]          park_rd_index,
  output logic                park_rd_grant,
  output logic                park_rd_valid,
  output logic [APP_WORD-1:0] park_rd_data,
  input  logic [1:0]          result_release,

  // OCCUPANCY
  output logic [1:0]          slot_busy
);

  localparam int GROUP_LANES = 16;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int GATES = 10;               // gated register sets of a lane, per slot

  // gated register sets
  localparam int MIN1 = 0;
  localparam int MIN2 = 1;
  localparam int INDEX = 2;
  localparam int INDEX_HIGH = 3;
  localparam int SIGN_NEXT = 4;
  localparam int RECORD = 5;
  localparam int SIGN = 6;
  localparam int ACCUMULATE = 7;
  localparam int FINAL = 8;
  localparam int PACK = 9;

  // SCHEDULER
  logic                  app_rd_en_a;
  logic                  app_rd_en_b;
  logic [7:0]            app_rd_addr;
  logic [6:0]            rotate_amount;
  logic [1:0]            record_enable;
  logic [1:0]            sign_enable;
  logic                  cv_slot;
  logic [4:0]            cv_edge;
  logic [1:0]            cv_position;
  logic                  cv_zero;
  logic [1:0]            accumulate_enable;
  logic                  update_slot;
  logic [4:0]            update_edge;
  logic                  update_first;
  logic                  parity_only;
  logic [1:0]            finalize;
  logic                  write_valid;
  logic [GROUPS-1:0]      write_slot;
  logic [GROUPS-1:0][4:0] write_edge;
  logic [1:0]            write_position;
  logic                  write_first;
  logic [1:0]            pack_enable;
  logic [1:0]            group_ok;
  logic                  vc_wr_en_a;
  logic                  vc_wr_en_b;
  logic [5:0]            vc_wr_addr;
  logic                  vc_rd_en_a;
  logic                  vc_rd_en_b;
  logic [5:0]            vc_rd_addr;
  logic                  app_wr_en;
  logic [7:0]            app_wr_addr;
  logic                  park_capture;
  logic                  park_write;
  logic                  park_zero;
  logic [1:0]            park_quarters;
  logic [7:0]            park_addr;
  logic [1:0]            park_macro;
  logic [1:0]            check_wr_request;
  logic [1:0][3:0]       check_wr_word;
  logic [1:0][4:0]       check_wr_group;
  logic [1:0]            sign_request;
  logic [1:0][3:0]       sign_word;
  logic [1:0][4:0]       sign_group;
  logic [1:0]            sign_grant;
  logic [1:0]            record_request;
  logic [1:0][1:0]       record_index;
  logic [1:0][4:0]       record_group;
  logic [1:0]            record_grant;

  layer_scheduler #(
    .COPIES (GROUPS)
  ) u_scheduler (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .phase               (phase),
    .fill_mark           (fill_mark),
    .slot_free           (slot_free),
    .load_start          (load_start),
    .load_slot           (load_slot),
    .load_profile        (load_profile),
    .load_limit          (load_limit),
    .load_sequence       (load_sequence),
    .load_done           (load_done),
    .cw_waiting          (cw_waiting),
    .ib_fill             (ib_fill),
    .result_valid        (result_valid),
    .result_status0      (result_status0),
    .result_status1      (result_status1),
    .decided             (decided),
    .decided_status0     (decided_status0),
    .decided_status1     (decided_status1),
    .park_rd_req         (park_rd_req),
    .park_rd_slot        (park_rd_slot),
    .park_rd_index       (park_rd_index),
    .park_rd_grant       (park_rd_grant),
    .park_rd_valid       (park_rd_valid),
    .result_release      (result_release),
    .slot_busy           (slot_busy),
    .app_rd_en_a         (app_rd_en_a),
    .app_rd_en_b         (app_rd_en_b),
    .app_rd_addr         (app_rd_addr),
    .rotate_amount       (rotate_amount),
    .record_enable       (record_enable),
    .sign_enable         (sign_enable),
    .cv_slot             (cv_slot),
    .cv_edge             (cv_edge),
    .cv_position         (cv_position),
    .cv_zero             (cv_zero),
    .accumulate_enable   (accumulate_enable),
    .update_slot         (update_slot),
    .update_edge         (update_edge),
    .update_first        (update_first),
    .parity_only         (parity_only),
    .finalize            (finalize),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_edge          (write_edge),
    .write_position      (write_position),
    .write_first         (write_first),
    .pack_enable         (pack_enable),
    .group_ok            (group_ok),
    .vc_wr_en_a          (vc_wr_en_a),
    .vc_wr_en_b          (vc_wr_en_b),
    .vc_wr_addr          (vc_wr_addr),
    .vc_rd_en_a          (vc_rd_en_a),
    .vc_rd_en_b          (vc_rd_en_b),
    .vc_rd_addr          (vc_rd_addr),
    .app_wr_en           (app_wr_en),
    .app_wr_addr         (app_wr_addr),
    .park_capture        (park_capture),
    .park_write          (park_write),
    .park_zero           (park_zero),
    .park_quarters       (park_quarters),
    .park_addr           (park_addr),
    .park_macro          (park_macro),
    .check_wr_request    (check_wr_request),
    .check_wr_word       (check_wr_word),
    .check_wr_group      (check_wr_group),
    .sign_request        (sign_request),
    .sign_word           (sign_word),
    .sign_group          (sign_group),
    .sign_grant          (sign_grant),
    .record_request      (record_request),
    .record_index        (record_index),
    .record_group        (record_group),
    .record_grant        (record_grant)
  );

  // APP MEMORY AND ROTATOR
  logic [APP_WORD-1:0] app_word_n;
  logic [APP_WORD-1:0] rotated_word_n;
  logic [APP_WORD-1:0] rotated_word;
  logic [APP_WORD-1:0] lane_app;
  logic [LANES-1:0]    rotated_signs;

  app_memory u_app (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .rd_en_a        (app_rd_en_a),
    .rd_en_b        (app_rd_en_b),
    .rd_addr        (app_rd_addr),
    .rd_word_n      (app_word_n),
    .decode_data    (lane_app),
    .decode_wr_en   (app_wr_en),
    .decode_wr_addr (app_wr_addr),
    .load_wr_en     (load_wr_en),
    .load_wr_addr   (load_wr_addr),
    .load_wr_data   (load_wr_data),
    .park_signs     (rotated_signs),
    .park_capture   (park_capture),
    .park_write     (park_write),
    .park_zero      (park_zero),
    .park_quarters  (park_quarters),
    .park_addr      (park_addr),
    .park_macro     (park_macro)
  );

  assign park_rd_data = ~app_word_n;

  rotator u_rotator (
    .clk        (clk),
    .word_in_n  (app_word_n),
    .amount     (rotate_amount),
    .word_out_n (rotated_word_n)
  );

  assign rotated_word = ~rotated_word_n;

  for (genvar i = 0; i < LANES; i++) begin : gen_sign
    assign rotated_signs[i] = rotated_word[APP_BITS * i + APP_BITS - 1];
  end

  // VC BUFFER
  logic [APP_WORD-1:0] lane_vc;
  logic [APP_WORD-1:0] buffered_vc;

  vc_buffer u_vc (
    .clk     (clk),
    .rst     (rst),
    .phase   (phase),
    .wr_en_a (vc_wr_en_a),
    .wr_en_b (vc_wr_en_b),
    .wr_addr (vc_wr_addr),
    .wr_word (lane_vc),
    .rd_en_a (vc_rd_en_a),
    .rd_en_b (vc_rd_en_b),
    .rd_addr (vc_rd_addr),
    .rd_word (buffered_vc)
  );

  // CHECK MEMORY
  logic [1:0][4:0]        capture;
  logic [1:0][2:0]        check_select;
  logic [CHECK_WORD-1:0]  check_rd_a;
  logic [CHECK_WORD-1:0]  check_rd_b;
  logic [CHECK_WORD-1:0]  check_wr_a;
  logic [CHECK_WORD-1:0]  check_wr_b;

  check_memory u_check (
    .clk            (clk),
    .rst            (rst),
    .write_request  (check_wr_request),
    .write_word     (check_wr_word),
    .write_group    (check_wr_group),
    .sign_request   (sign_request),
    .sign_word      (sign_word),
    .sign_group     (sign_group),
    .sign_grant     (sign_grant),
    .record_request (record_request),
    .record_index   (record_index),
    .record_group   (record_group),
    .record_grant   (record_grant),
    .capture        (capture),
    .write_select   (check_select),
    .rd_word_a      (check_rd_a),
    .rd_word_b      (check_rd_b),
    .wr_word_a      (check_wr_a),
    .wr_word_b      (check_wr_b)
  );

  // LANE CLOCK GATES
  // One gate per lane group, slot and register set; each set loads on a cycle that
  // the scheduler or the check sequencer knows ahead.
  logic [1:0][GATES-1:0] gate_enable;
  logic [GATES-1:0]      lane_clock [GROUPS][2];

  for (genvar s = 0; s < 2; s++) begin : gen_enable
    assign gate_enable[s][MIN1] = capture[s][0];
    assign gate_enable[s][MIN2] = capture[s][1];
    assign gate_enable[s][INDEX] = capture[s][2];
    assign gate_enable[s][INDEX_HIGH] = capture[s][3];
    assign gate_enable[s][SIGN_NEXT] = capture[s][4];
    assign gate_enable[s][RECORD] = record_enable[s];
    assign gate_enable[s][SIGN] = sign_enable[s];
    assign gate_enable[s][ACCUMULATE] = accumulate_enable[s];
    assign gate_enable[s][FINAL] = finalize[s];
    assign gate_enable[s][PACK] = pack_enable[s];
  end

  for (genvar j = 0; j < GROUPS; j++) begin : gen_group
    for (genvar s = 0; s < 2; s++) begin : gen_slot
      for (genvar k = 0; k < GATES; k++) begin : gen_set
        clock_gate u_gate (
          .clk         (clk),
          .enable      (gate_enable[s][k]),
          .test_enable (scan_en),
          .gated_clk   (lane_clock[j][s][k])
        );
      end
    end
  end

  // NODE LANES
  logic [LANES-1:0][1:0] lane_ok;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    localparam int J = i / GROUP_LANES;

    node_lane u_lane (
      .clk            (clk),
      .min1_clk       ({lane_clock[J][1][MIN1], lane_clock[J][0][MIN1]}),
      .min2_clk       ({lane_clock[J][1][MIN2], lane_clock[J][0][MIN2]}),
      .index_clk      ({lane_clock[J][1][INDEX], lane_clock[J][0][INDEX]}),
      .index_high_clk ({lane_clock[J][1][INDEX_HIGH], lane_clock[J][0][INDEX_HIGH]}),
      .sign_next_clk  ({lane_clock[J][1][SIGN_NEXT], lane_clock[J][0][SIGN_NEXT]}),
      .record_clk     ({lane_clock[J][1][RECORD], lane_clock[J][0][RECORD]}),
      .sign_clk       ({lane_clock[J][1][SIGN], lane_clock[J][0][SIGN]}),
      .accumulate_clk ({lane_clock[J][1][ACCUMULATE], lane_clock[J][0][ACCUMULATE]}),
      .final_clk      ({lane_clock[J][1][FINAL], lane_clock[J][0][FINAL]}),
      .pack_clk       ({lane_clock[J][1][PACK], lane_clock[J][0][PACK]}),
      .check_rd_a     (check_rd_a[4 * i +: 4]),
      .check_rd_b     (check_rd_b[4 * i +: 4]),
      .check_select_a (check_select[0]),
      .check_select_b (check_select[1]),
      .check_wr_a     (check_wr_a[4 * i +: 4]),
      .check_wr_b     (check_wr_b[4 * i +: 4]),
      .cv_slot        (cv_slot),
      .cv_edge        (cv_edge),
      .cv_position    (cv_position),
      .cv_zero        (cv_zero),
      .app_in         (rotated_word[APP_BITS * i +: APP_BITS]),
      .vc_out         (lane_vc[APP_BITS * i +: APP_BITS]),
      .update_slot    (update_slot),
      .update_edge    (update_edge),
      .update_first   (update_first),
      .parity_only    (parity_only),
      .finalize       (finalize),
      .write_valid    (write_valid),
      .write_slot     (write_slot[J]),
      .write_edge     (write_edge[J]),
      .write_position (write_position),
      .write_first    (write_first),
      .vc_in          (buffered_vc[APP_BITS * i +: APP_BITS]),
      .app_out        (lane_app[APP_BITS * i +: APP_BITS]),
      .group_ok       (lane_ok[i])
    );
  end

  // GROUP FLAGS
  logic [LANES-1:0] slot_a_ok;
  logic [LANES-1:0] slot_b_ok;

  for (genvar i = 0; i < LANES; i++) begin : gen_ok
    assign slot_a_ok[i] = lane_ok[i][0];
    assign slot_b_ok[i] = lane_ok[i][1];
  end

  always_ff @(posedge clk) begin
    group_ok <= {&slot_b_ok, &slot_a_ok};
  end

endmodule
