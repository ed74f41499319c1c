// Top level of the Pilotfish-LDPC upstream decoder.
module pilotfish_ldpc
  import pilotfish_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // LLR INPUT
  input  logic        llr_valid,
  input  logic [63:0] llr_data,
  input  logic        llr_burst_start,
  input  logic        llr_burst_end,
  input  logic [2:0]  llr_profile,

  // FRAMER OUTPUT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_status_valid,
  input  logic        out_status_ready,
  output logic [31:0] out_status,

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;
  logic rst;
  logic axi_rst;
  logic axi_in_reset;

  reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_reset_axi (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (axi_reset_n)
  );

  assign rst = !core_reset_n;
  assign axi_rst = !axi_reset_n;

  // AXI domain reset as seen by the core, for the LLR discard rule
  always_ff @(posedge clk) begin
    axi_in_reset <= axi_rst;
  end

  // SETTINGS AND COUNTERS
  logic        enable;
  logic [63:0] delim_pattern;
  logic [6:0]  delim_threshold;
  logic [7:0]  delim_window;
  logic [3:0]  iteration_limit;
  logic [7:0]  fill_mark;
  logic        no_delimiter;
  logic        count_codeword;
  logic        count_failed;
  logic        count_pressure;
  logic        count_dropped;
  logic        count_truncated;

  // PAYLOAD
  logic        pay_valid;
  logic [63:0] pay_data;
  logic        pay_start;
  logic        pay_end;
  logic [2:0]  pay_profile;
  logic [3:0]  pay_limit;

  // INPUT BUFFER
  logic         phase;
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
  logic [8:0]   ib_fill;
  logic         cw_waiting;

  // STATUS QUEUE
  logic         status_room;
  logic         status_push;
  logic [1:0]   status_push_kind;
  logic [2:0]   status_push_profile;
  logic [3:0]   status_push_limit;
  logic [7:0]   status_push_sequence;

  // LOAD PORT
  logic [1:0]          slot_free;
  logic                load_start;
  logic                load_slot;
  logic [2:0]          load_profile;
  logic [3:0]          load_limit;
  logic [7:0]          load_sequence;
  logic                load_wr_en;
  logic [7:0]          load_wr_addr;
  logic [APP_WORD-1:0] load_wr_data;
  logic                load_done;

  // RESULT PORT
  logic [1:0]          result_valid;
  logic [31:0]         result_status0;
  logic [31:0]         result_status1;
  logic [1:0]          decided;
  logic [31:0]         decided_status0;
  logic [31:0]         decided_status1;
  logic                park_rd_req;
  logic                park_rd_slot;
  logic [4:0]          park_rd_index;
  logic                park_rd_grant;
  logic                park_rd_valid;
  logic [APP_WORD-1:0] park_rd_data;
  logic [1:0]          result_release;
  logic [1:0]          slot_busy;

  // CONTROL
  axi_regs u_axi (
    .clk                 (clk),
    .rst                 (rst),
    .axi_clk             (axi_clk),
    .axi_rst             (axi_rst),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .enable              (enable),
    .delim_pattern       (delim_pattern),
    .delim_threshold     (delim_threshold),
    .delim_window        (delim_window),
    .iteration_limit     (iteration_limit),
    .fill_mark           (fill_mark),
    .slot_busy           (slot_busy),
    .ib_fill             (ib_fill),
    .count_codeword      (count_codeword),
    .count_failed        (count_failed),
    .count_pressure      (count_pressure),
    .count_dropped       (count_dropped),
    .no_delimiter        (no_delimiter),
    .count_truncated     (count_truncated)
  );

  // BURST FRONT END
  burst_frontend u_frontend (
    .clk             (clk),
    .rst             (rst),
    .axi_in_reset    (axi_in_reset),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .llr_burst_start (llr_burst_start),
    .llr_burst_end   (llr_burst_end),
    .llr_profile     (llr_profile),
    .enable          (enable),
    .delim_pattern   (delim_pattern),
    .delim_threshold (delim_threshold),
    .delim_window    (delim_window),
    .iteration_limit (iteration_limit),
    .pay_valid       (pay_valid),
    .pay_data        (pay_data),
    .pay_start       (pay_start),
    .pay_end         (pay_end),
    .pay_profile     (pay_profile),
    .pay_limit       (pay_limit),
    .no_delimiter    (no_delimiter)
  );

  // ASSEMBLER
  codeword_assembler u_assembler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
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

  // INPUT BUFFER AND LOADER
  input_buffer u_input_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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

  // DECODE CORE
  decode_core u_core (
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
    .load_wr_en          (load_wr_en),
    .load_wr_addr        (load_wr_addr),
    .load_wr_data        (load_wr_data),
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
    .park_rd_data        (park_rd_data),
    .result_release      (result_release),
    .slot_busy           (slot_busy)
  );

  // OUTPUT
  output_formatter u_output (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .status_push          (status_push),
    .status_push_kind     (status_push_kind),
    .status_push_profile  (status_push_profile),
    .status_push_limit    (status_push_limit),
    .status_push_sequence (status_push_sequence),
    .status_room          (status_room),
    .load_start           (load_start),
    .load_slot            (load_slot),
    .result_valid         (result_valid),
    .result_status0       (result_status0),
    .result_status1       (result_status1),
    .decided              (decided),
    .decided_status0      (decided_status0),
    .decided_status1      (decided_status1),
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

  // Scan chains are stitched in the layout, so the outputs are tied here.
  assign scan_out = '0;

endmodule
