// Check-record memory of both slots: four macros and one access sequencer per slot.
module check_memory
  import pilotfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // REQUESTS FOR THE NEXT CYCLE
  input  logic [1:0]            write_request,      // fixed-time writes, never refused
  input  logic [1:0][3:0]       write_word,
  input  logic [1:0][4:0]       write_group,
  input  logic [1:0]            sign_request,
  input  logic [1:0][3:0]       sign_word,
  input  logic [1:0][4:0]       sign_group,
  output logic [1:0]            sign_grant,
  input  logic [1:0]            record_request,
  input  logic [1:0][1:0]       record_index,       // words 0, 1, 2 and 8
  input  logic [1:0][4:0]       record_group,
  output logic [1:0]            record_grant,

  // LANES
  output logic [1:0][4:0]       capture,            // min1, min2, idx, idx bit 4, sign word
  output logic [1:0][2:0]       write_select,
  output logic [CHECK_WORD-1:0] rd_word_a,
  output logic [CHECK_WORD-1:0] rd_word_b,
  input  logic [CHECK_WORD-1:0] wr_word_a,
  input  logic [CHECK_WORD-1:0] wr_word_b
);

  localparam int MACRO_BITS = 256;

  // SEQUENCERS
  // A write is planned by the scheduler and always wins. The sign word of the group
  // being read is needed sooner than the record of the next group.
  logic [1:0]       read_en;
  logic [1:0]       write_en;
  logic [1:0][7:0]  addr;
  logic [1:0][4:0]  capture_early;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [3:0] record_word;

    assign sign_grant[s] = sign_request[s] && !write_request[s];
    assign record_grant[s] = record_request[s] && !write_request[s] && !sign_request[s];
    assign record_word = (record_index[s] == 2'd3) ? 4'd8 : {2'b00, record_index[s]};

    always_ff @(posedge clk) begin
      if (rst) begin
        read_en[s] <= 1'b0;
        write_en[s] <= 1'b0;
        capture_early[s] <= 5'd0;
        capture[s] <= 5'd0;
      end else begin
        read_en[s] <= sign_grant[s] || record_grant[s];
        write_en[s] <= write_request[s];
        capture[s] <= capture_early[s];
        if (sign_grant[s]) begin
          capture_early[s] <= 5'b10000;
        end else if (record_grant[s]) begin
          capture_early[s] <= 5'(4'b0001 << record_index[s]);
        end else begin
          capture_early[s] <= 5'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_request[s]) begin
        addr[s] <= record_address(write_group[s], write_word[s]);
      end else if (sign_request[s]) begin
        addr[s] <= record_address(sign_group[s], sign_word[s]);
      end else begin
        addr[s] <= record_address(record_group[s], record_word);
      end
      write_select[s] <= lane_select(write_word[s]);
    end
  end

  // MACROS
  sram_256x256 u_bank_a_0 (
    .clk     (clk),
    .rd_en   (read_en[0]),
    .rd_addr (addr[0]),
    .rd_data (rd_word_a[0 +: MACRO_BITS]),
    .wr_en   (write_en[0]),
    .wr_addr (addr[0]),
    .wr_data (wr_word_a[0 +: MACRO_BITS])
  );

  sram_256x256 u_bank_a_1 (
    .clk     (clk),
    .rd_en   (read_en[0]),
    .rd_addr (addr[0]),
    .rd_data (rd_word_a[MACRO_BITS +: MACRO_BITS]),
    .wr_en   (write_en[0]),
    .wr_addr (addr[0]),
    .wr_data (wr_word_a[MACRO_BITS +: MACRO_BITS])
  );

  sram_256x256 u_bank_b_0 (
    .clk     (clk),
    .rd_en   (read_en[1]),
    .rd_addr (addr[1]),
    .rd_data (rd_word_b[0 +: MACRO_BITS]),
    .wr_en   (write_en[1]),
    .wr_addr (addr[1]),
    .wr_data (wr_word_b[0 +: MACRO_BITS])
  );

  sram_256x256 u_bank_b_1 (
    .clk     (clk),
    .rd_en   (read_en[1]),
    .rd_addr (addr[1]),
    .rd_data (rd_word_b[MACRO_BITS +: MACRO_BITS]),
    .wr_en   (write_en[1]),
    .wr_addr (addr[1]),
    .wr_data (wr_word_b[MACRO_BITS +: MACRO_BITS])
  );

  // Row group g owns words 9g to 9g + 8.
  function automatic logic [7:0] record_address(input logic [4:0] group, input logic [3:0] word);
    return {group, 3'b000} + {3'b000, group} + {4'b0000, word};
  endfunction

  // Word 0 min1, 1 min2, 2 idx bits 3..0, 3 to 7 signs, 8 signs with idx bit 4.
  function automatic logic [2:0] lane_select(input logic [3:0] word);
    if (word < 4'd3) begin
      return word[2:0];
    end else if (word < 4'd8) begin
      return 3'd3;
    end else begin
      return 3'd4;
    end
  endfunction

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        assert (!(write_request[s] && (write_word[s] > 4'd8 || write_group[s] > 5'd23)))
          else $error("check_memory: write outside the record of a row group");
      end
    end
  end

endmodule
