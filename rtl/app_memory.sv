// APP memory of both slots: six macros and the write port shared by decode, load and park.
module app_memory
  import pilotfish_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                phase,

  // READ, STAGE 0
  input  logic                rd_en_a,
  input  logic                rd_en_b,
  input  logic [7:0]          rd_addr,
  output logic [APP_WORD-1:0] rd_word_n,        // stage 2, inverted

  // DECODE WRITE
  input  logic [APP_WORD-1:0] decode_data,      // stage 8
  input  logic                decode_wr_en,     // stage 10
  input  logic [7:0]          decode_wr_addr,   // stage 10

  // LOAD WRITE, ON THE SLOT'S WRITE PARITY
  input  logic                load_wr_en,
  input  logic [7:0]          load_wr_addr,
  input  logic [APP_WORD-1:0] load_wr_data,

  // PARK WRITE, STAGE 4
  input  logic [LANES-1:0]    park_signs,
  input  logic                park_capture,     // even half of a column
  input  logic                park_write,       // odd half, write the column
  input  logic                park_zero,        // column above the information
  input  logic [1:0]          park_quarters,    // 32-entry quarters below K, 0 for all
  input  logic [7:0]          park_addr,
  input  logic [1:0]          park_macro
);

  localparam int MACRO_BITS = 256;

  // READ DATA SELECT
  // The bank read last cycle is taken, by a select register of its own for each macro
  // column. Registers ending in _n
  // hold the complement: the flops have only an inverted output, so alternating the
  // polarity along the data paths saves an inverter a bit.
  logic [APP_WORD-1:0] bank_a_data;
  logic [APP_WORD-1:0] bank_b_data;

  logic [2:0] read_a;

  always_ff @(posedge clk) begin
    read_a <= {3{rd_en_a}};
  end

  for (genvar k = 0; k < 3; k++) begin : gen_select
    always_ff @(posedge clk) begin
      rd_word_n[k * MACRO_BITS +: MACRO_BITS] <= ~(read_a[k] ? bank_a_data[k * MACRO_BITS +: MACRO_BITS] : bank_b_data[k * MACRO_BITS +: MACRO_BITS]);
    end
  end

  // WRITE PIPELINE
  // Decode data runs through stages 8 and 9. A load word enters at stage 9, two cycles
  // before its write, and a park column at stage 10, so each keeps its slot's parity.
  logic [APP_WORD-1:0] data_stage9;
  logic [APP_WORD-1:0] data_stage10_n;
  logic [APP_WORD-1:0] decode_stage9_n;
  logic                load_stage9;
  logic [7:0]          load_addr_stage9;
  logic                wr_valid;
  logic [7:0]          wr_addr;
  logic [2:0]          wr_macros;
  logic [LANES-1:0]    park_even;
  logic [MACRO_BITS-1:0] park_column;

  always_ff @(posedge clk) begin
    decode_stage9_n <= ~decode_data;
    data_stage9 <= load_wr_en ? load_wr_data : ~decode_stage9_n;
    load_addr_stage9 <= load_wr_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_stage9 <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      load_stage9 <= load_wr_en;
      wr_valid <= park_write || load_stage9 || decode_wr_en;
    end
  end

  // PARK COLUMN
  // Bit 2i + w of a column is entry i of half w, and the column goes to macro c mod 3
  // of park word c / 3.
  always_ff @(posedge clk) begin
    if (park_capture) begin
      park_even <= park_signs;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      park_column[2 * i] = !park_zero && below_k(i) && park_even[i];
      park_column[2 * i + 1] = !park_zero && below_k(i) && park_signs[i];
    end
  end

  // K is a multiple of 64, so the last information column ends on a quarter of each half.
  function automatic logic below_k(input int entry);
    logic [6:0] index;
    index = 7'(entry);
    return park_quarters == 2'd0 || index[6:5] < park_quarters;
  endfunction

  always_ff @(posedge clk) begin
    if (park_write) begin
      data_stage10_n <= ~{3{park_column}};
      wr_addr <= park_addr;
      wr_macros <= 3'b001 << park_macro;
    end else if (load_stage9) begin
      data_stage10_n <= ~data_stage9;
      wr_addr <= load_addr_stage9;
      wr_macros <= 3'b111;
    end else begin
      data_stage10_n <= ~data_stage9;
      wr_addr <= decode_wr_addr;
      wr_macros <= 3'b111;
    end
  end

  // MACROS
  // Slot A writes on odd cycles and slot B on even ones.
  logic [APP_WORD-1:0] data_stage10_write;

  assign data_stage10_write = ~data_stage10_n;

  logic [2:0] wr_en_a;
  logic [2:0] wr_en_b;

  assign wr_en_a = (wr_valid && phase) ? wr_macros : 3'b000;
  assign wr_en_b = (wr_valid && !phase) ? wr_macros : 3'b000;

  sram_256x256 u_bank_a_0 (
    .clk     (clk),
    .rd_en   (rd_en_a),
    .rd_addr (rd_addr),
    .rd_data (bank_a_data[0 +: MACRO_BITS]),
    .wr_en   (wr_en_a[0]),
    .wr_addr (wr_addr),
    .wr_data (data_stage10_write[0 +: MACRO_BITS])
  );

  sram_256x256 u_bank_a_1 (
    .clk     (clk),
    .rd_en   (rd_en_a),
    .rd_addr (rd_addr),
    .rd_data (bank_a_data[MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_a[1]),
    .wr_addr (wr_addr),
    .wr_data (data_stage10_write[MACRO_BITS +: MACRO_BITS])
  );

  sram_256x256 u_bank_a_2 (
    .clk     (clk),
    .rd_en   (rd_en_a),
    .rd_addr (rd_addr),
    .rd_data (bank_a_data[2 * MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_a[2]),
    .wr_addr (wr_addr),
    .wr_data (data_stage10_write[2 * MACRO_BITS +: MACRO_BITS])
  );

  sram_256x256 u_bank_b_0 (
    .clk     (clk),
    .rd_en   (rd_en_b),
    .rd_addr (rd_addr),
    .rd_data (bank_b_data[0 +: MACRO_BITS]),
    .wr_en   (wr_en_b[0]),
    .wr_addr (wr_addr),
    .wr_data (data_stage10_write[0 +: MACRO_BITS])
  );

  sram_256x256 u_bank_b_1 (
    .clk     (clk),
    .rd_en   (rd_en_b),
    .rd_addr (rd_addr),
    .rd_data (bank_b_data[MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_b[1]),
    .wr_addr (wr_addr),
    .wr_data (data_stage10_write[MACRO_BITS +: MACRO_BITS])
  );

  sram_256x256 u_bank_b_2 (
    .clk     (clk),
    .rd_en   (rd_en_b),
    .rd_addr (rd_addr),
    .rd_data (bank_b_data[2 * MACRO_BITS +: MACRO_BITS]),
    .wr_en   (wr_en_b[2]),
    .wr_addr (wr_addr),
    .wr_data (data_stage10_write[2 * MACRO_BITS +: MACRO_BITS])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_en_a && phase))
        else $error("app_memory: slot A read on an odd cycle");
      assert (!(rd_en_b && !phase))
        else $error("app_memory: slot B read on an even cycle");
      assert (!(park_write && load_stage9))
        else $error("app_memory: park and load write in one cycle");
      assert (!((park_write || load_stage9) && decode_wr_en))
        else $error("app_memory: decode write meets a park or load write");
    end
  end

endmodule
