// Variable-to-check buffer of both slots: six 64-word macros.
module vc_buffer
  import pilotfish_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                phase,

  // WRITE, STAGE 5
  input  logic                wr_en_a,
  input  logic                wr_en_b,
  input  logic [5:0]          wr_addr,
  input  logic [APP_WORD-1:0] wr_word,

  // READ, STAGE 6
  input  logic                rd_en_a,
  input  logic                rd_en_b,
  input  logic [5:0]          rd_addr,
  output logic [APP_WORD-1:0] rd_word           // stage 7
);

  localparam int MACRO_BITS = 256;

  logic [APP_WORD-1:0] bank_a_data;
  logic [APP_WORD-1:0] bank_b_data;

  // The bank read last cycle drives the lanes. The select is a register of its own for
  // each macro column, which keeps the phase off this path.
  logic [2:0] read_a;

  always_ff @(posedge clk) begin
    read_a <= {3{rd_en_a}};
  end

  for (genvar k = 0; k < 3; k++) begin : gen_select
    assign rd_word[k * MACRO_BITS +: MACRO_BITS] = read_a[k] ? bank_a_data[k * MACRO_BITS +: MACRO_BITS] : bank_b_data[k * MACRO_BITS +: MACRO_BITS];
  end

  // MACROS
  sram_64x256 u_bank_a_0 (
    .clk     (clk),
    .rd_en   (rd_en_a),
    .rd_addr (rd_addr),
    .rd_data (bank_a_data[0 +: MACRO_BITS]),
    .wr_en   (wr_en_a),
    .wr_addr (wr_addr),
    .wr_data (wr_word[0 +: MACRO_BITS])
  );

  sram_64x256 u_bank_a_1 (
    .clk     (clk),
    .rd_en   (rd_en_a),
    .rd_addr (rd_addr),
    .rd_data (bank_a_data[MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_a),
    .wr_addr (wr_addr),
    .wr_data (wr_word[MACRO_BITS +: MACRO_BITS])
  );

  sram_64x256 u_bank_a_2 (
    .clk     (clk),
    .rd_en   (rd_en_a),
    .rd_addr (rd_addr),
    .rd_data (bank_a_data[2 * MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_a),
    .wr_addr (wr_addr),
    .wr_data (wr_word[2 * MACRO_BITS +: MACRO_BITS])
  );

  sram_64x256 u_bank_b_0 (
    .clk     (clk),
    .rd_en   (rd_en_b),
    .rd_addr (rd_addr),
    .rd_data (bank_b_data[0 +: MACRO_BITS]),
    .wr_en   (wr_en_b),
    .wr_addr (wr_addr),
    .wr_data (wr_word[0 +: MACRO_BITS])
  );

  sram_64x256 u_bank_b_1 (
    .clk     (clk),
    .rd_en   (rd_en_b),
    .rd_addr (rd_addr),
    .rd_data (bank_b_data[MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_b),
    .wr_addr (wr_addr),
    .wr_data (wr_word[MACRO_BITS +: MACRO_BITS])
  );

  sram_64x256 u_bank_b_2 (
    .clk     (clk),
    .rd_en   (rd_en_b),
    .rd_addr (rd_addr),
    .rd_data (bank_b_data[2 * MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_b),
    .wr_addr (wr_addr),
    .wr_data (wr_word[2 * MACRO_BITS +: MACRO_BITS])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((rd_en_a || wr_en_b) && phase))
        else $error("vc_buffer: slot A read or slot B write on an odd cycle");
      assert (!((rd_en_b || wr_en_a) && !phase))
        else $error("vc_buffer: slot B read or slot A write on an even cycle");
    end
  end

endmodule
