// Input LLR buffer: two macros as a circular word queue, the codeword queue and the slot loader.
module input_buffer
  import pilotfish_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  // ASSEMBLER
  input  logic         ib_alloc,
  input  logic         ib_wr_en,
  input  logic         ib_wr_high,
  input  logic [7:0]   ib_wr_addr,
  input  logic [255:0] ib_wr_data,
  input  logic         ib_rewind,
  input  logic [8:0]   ib_rewind_addr,
  output logic [8:0]   ib_tail,
  output logic         ib_room,
  input  logic         cw_push,
  input  logic [2:0]   cw_push_profile,
  input  logic [3:0]   cw_push_limit,
  input  logic [7:0]   cw_push_sequence,

  // DECODE CORE
  input  logic [1:0]   slot_free,
  output logic         load_start,
  output logic         load_slot,
  output logic [2:0]   load_profile,
  output logic [3:0]   load_limit,
  output logic [7:0]   load_sequence,
  output logic         load_wr_en,
  output logic [7:0]   load_wr_addr,
  output logic [767:0] load_wr_data,
  output logic         load_done,
  output logic         cw_waiting,
  output logic [8:0]   ib_fill
);

  localparam int QUEUE_DEPTH = 8;      // 256 words hold 8 codewords of the shortest profile
  localparam logic [7:0] LAST_APP_WORD = 8'd137;

  // WORD POINTERS
  // Pointers carry a wrap bit, so a full buffer (256 words) differs from an empty one.
  logic [8:0] tail;                     // next word to allocate
  logic [8:0] head;                     // next word to load
  logic       read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 9'd0;
    end else if (ib_rewind) begin
      tail <= ib_rewind_addr;
    end else if (ib_alloc) begin
      tail <= tail + 9'd2;
    end
  end

  assign ib_tail = tail;
  assign ib_fill = tail - head;
  assign ib_room = ib_fill <= 9'd254;

  // MACROS
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [511:0] rd_data;

  sram_256x256 u_ram_0 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[255:0]),
    .wr_en   (ib_wr_en && !ib_wr_high),
    .wr_addr (ib_wr_addr),
    .wr_data (ib_wr_data)
  );

  sram_256x256 u_ram_1 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[511:256]),
    .wr_en   (ib_wr_en && ib_wr_high),
    .wr_addr (ib_wr_addr),
    .wr_data (ib_wr_data)
  );

  // CODEWORD QUEUE
  logic [2:0] queue_profile [QUEUE_DEPTH];
  logic [3:0] queue_limit [QUEUE_DEPTH];
  logic [7:0] queue_sequence [QUEUE_DEPTH];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (cw_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(cw_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cw_push) begin
      queue_profile[queue_write] <= cw_push_profile;
      queue_limit[queue_write] <= cw_push_limit;
      queue_sequence[queue_write] <= cw_push_sequence;
    end
  end

  assign cw_waiting = queue_count != 4'd0;

  // LOADER
  // Each word is chosen on an odd cycle, read on the even cycle after and captured at the
  // end of the odd cycle that follows. Slot B writes it on the next even cycle and slot A
  // on the odd cycle after that, before the next capture replaces it.
  logic         loading;
  logic         issue_done;
  logic [7:0]   app_addr;               // next APP word to issue
  logic [7:0]   last_info_word;         // 2C - 1
  logic         pending;                // a word is in the read stage
  logic         pending_zero;           // column 0, written as zeros
  logic [7:0]   pending_addr;
  logic [511:0] word;
  logic [7:0]   word_addr;
  logic         word_ready;             // word was captured at the end of the last cycle
  logic         issue;
  logic         start;

  assign start = !loading && !load_done && cw_waiting && slot_free != 2'b00;
  assign queue_pop = start;
  assign issue = loading && !issue_done && phase == 1'b1;
  assign read_word = issue && app_addr >= 8'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_start <= 1'b0;
      load_done <= 1'b0;
      load_wr_en <= 1'b0;
      rd_en <= 1'b0;
      pending <= 1'b0;
      word_ready <= 1'b0;
      head <= 9'd0;
      load_slot <= 1'b0;
    end else begin
      load_start <= start;
      if (start) begin
        loading <= 1'b1;
        load_slot <= !slot_free[0];
      end

      // choose, odd cycle
      if (issue) begin
        rd_en <= read_word;
        pending <= 1'b1;
      end else begin
        rd_en <= 1'b0;
        if (phase == 1'b1) begin
          pending <= 1'b0;
        end
      end
      if (read_word) begin
        head <= head + 9'd1;
      end

      // capture, odd cycle, and write on the slot's parity
      word_ready <= pending && phase == 1'b1;
      if (load_slot) begin
        load_wr_en <= pending && phase == 1'b1;
      end else begin
        load_wr_en <= word_ready;
      end

      load_done <= load_wr_en && word_addr == LAST_APP_WORD;
      if (load_wr_en && word_addr == LAST_APP_WORD) begin
        loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_profile <= queue_profile[queue_read];
      load_limit <= queue_limit[queue_read];
      load_sequence <= queue_sequence[queue_read];
      last_info_word <= {1'b0, profile_columns(queue_profile[queue_read]), 1'b0} - 8'd1;
      app_addr <= 8'd0;
      issue_done <= 1'b0;
    end else if (issue) begin
      if (app_addr == last_info_word) begin
        app_addr <= 8'(PARITY_WORD);
      end else begin
        app_addr <= app_addr + 8'd1;
      end
      issue_done <= app_addr == LAST_APP_WORD;
    end
    if (issue) begin
      rd_addr <= head[7:0];
      pending_zero <= !read_word;
      pending_addr <= app_addr;
    end
    if (pending && phase == 1'b1) begin
      word_addr <= pending_addr;
    end
  end

  // The captured word has its own clock gate, since it loads every other cycle at most.
  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pending && phase == 1'b1),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= pending_zero ? 512'd0 : rd_data;
  end

  // 4-bit LLRs sign-extended to 6-bit APPs
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      load_wr_data[6 * i +: 6] = {{2{word[4 * i + 3]}}, word[4 * i +: 4]};
    end
  end

  assign load_wr_addr = word_addr;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cw_push && queue_count == 4'(QUEUE_DEPTH)))
        else $error("codeword queue overflow");
      assert (!(ib_alloc && !ib_rewind && ib_fill > 9'd254))
        else $error("input buffer overflow");
      assert (!(ib_wr_en && phase == 1'b0))
        else $error("input buffer write on an even cycle");
    end
  end

endmodule
