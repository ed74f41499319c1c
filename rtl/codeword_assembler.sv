// Cuts the payload into codewords and writes their columns to the input buffer.
module codeword_assembler
  import pilotfish_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  // PAYLOAD
  input  logic         pay_valid,
  input  logic [63:0]  pay_data,
  input  logic         pay_start,
  input  logic         pay_end,
  input  logic [2:0]   pay_profile,
  input  logic [3:0]   pay_limit,

  // INPUT BUFFER
  input  logic [8:0]   ib_tail,
  input  logic         ib_room,
  output logic         ib_alloc,
  output logic         ib_wr_en,
  output logic         ib_wr_high,
  output logic [7:0]   ib_wr_addr,
  output logic [255:0] ib_wr_data,
  output logic         ib_rewind,
  output logic [8:0]   ib_rewind_addr,
  output logic         cw_push,
  output logic [2:0]   cw_push_profile,
  output logic [3:0]   cw_push_limit,
  output logic [7:0]   cw_push_sequence,

  // STATUS QUEUE
  input  logic         status_room,
  output logic         status_push,
  output logic [1:0]   status_push_kind,
  output logic [2:0]   status_push_profile,
  output logic [3:0]   status_push_limit,
  output logic [7:0]   status_push_sequence
);

  localparam logic [1:0] DECODED = 2'd0;
  localparam logic [1:0] DROPPED = 2'd1;
  localparam logic [1:0] TRUNCATED = 2'd2;

  localparam logic [6:0] FIRST_PARITY_COLUMN = 7'd57;
  localparam logic [6:0] LAST_COLUMN = 7'd68;

  // A half column is 8 beats, the part of an even and an odd word that one macro holds.
  // Jobs write it as the even word then the odd word, so a column takes two jobs.
  typedef struct packed {
    logic       buffer;                 // half buffer with the data
    logic [3:0] count;                  // beats taken from it, the rest is fill
    logic       seven;                  // fill is +7 (shortened), else 0 (punctured)
    logic       high;                   // LLRs 64 to 127 of the words
    logic [7:0] address;                // even word of the pair
    logic       last;                   // the codeword is complete after this job
  } job_t;

  // CODEWORD STATE
  logic        open;                    // the codeword has received beats
  logic        dropped;
  logic [6:0]  column;
  logic [3:0]  slot;                    // beat within the column
  logic [2:0]  profile;
  logic [3:0]  limit;
  logic [7:0]  codeword_sequence;
  logic [7:0]  next_sequence;
  logic [8:0]  start_address;
  logic [7:0]  pair_address;
  logic        fill_pending;            // high half of a partly shortened column
  logic        current_buffer;

  // BEAT DECODE
  logic        first;
  logic [6:0]  beat_column;
  logic [3:0]  beat_slot;
  logic [2:0]  beat_profile;
  logic [3:0]  beat_limit;
  logic [7:0]  beat_sequence;
  logic        beat_dropped;
  logic [6:0]  last_info_column;
  logic [13:0] info_bits;
  logic [3:0]  split;                   // received beats of the last information column, 0 if whole
  logic        partial;
  logic [3:0]  last_slot;
  logic        column_done;
  logic        low_done;
  logic        high_done;
  logic        codeword_done;
  logic        allocate;
  logic        room;
  logic        drop_now;
  logic        issue_low;
  logic        issue_high;
  logic        truncate;
  logic        beat_open_after;

  assign first = !open;
  assign beat_column = first ? 7'd1 : column;
  assign beat_slot = first ? 4'd8 : slot;
  assign beat_profile = first ? pay_profile : profile;
  assign beat_limit = first ? pay_limit : limit;
  assign beat_sequence = first ? next_sequence : codeword_sequence;
  assign beat_dropped = first ? 1'b0 : dropped;

  assign last_info_column = 7'(profile_columns(beat_profile)) - 7'd1;
  assign info_bits = profile_info_bits(beat_profile);
  assign split = info_bits[7:4];
  assign partial = beat_column == last_info_column && split != 4'd0;
  assign last_slot = partial ? split - 4'd1 : 4'd15;
  assign column_done = beat_slot == last_slot;
  assign low_done = !beat_slot[3] && (beat_slot == 4'd7 || column_done);
  assign high_done = beat_slot[3] && column_done;
  assign codeword_done = beat_column == LAST_COLUMN && beat_slot == 4'd15;

  // A column's pair of words is allocated with its first job: the punctured low half of
  // column 1 on the codeword's first beat, else the end of the low half.
  assign allocate = pay_valid && !beat_dropped && (first || low_done);
  assign room = ib_room && (!first || status_room);
  assign drop_now = allocate && !room;
  assign issue_low = allocate && room;
  assign issue_high = pay_valid && !beat_dropped && high_done;
  assign beat_open_after = pay_valid ? !codeword_done : open;
  assign truncate = pay_end && beat_open_after && !(beat_dropped || drop_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      dropped <= 1'b0;
      next_sequence <= 8'd0;
      fill_pending <= 1'b0;
      current_buffer <= 1'b0;
    end else begin
      if (pay_valid) begin
        open <= !codeword_done;
        dropped <= beat_dropped || drop_now;
        if (first) begin
          next_sequence <= next_sequence + 8'd1;
        end
        if ((issue_low && !first) || issue_high) begin
          current_buffer <= !current_buffer;
        end
      end
      fill_pending <= issue_low && column_done;
      if (pay_end) begin
        open <= 1'b0;
        dropped <= 1'b0;
        fill_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pay_valid) begin
      if (first) begin
        profile <= pay_profile;
        limit <= pay_limit;
        codeword_sequence <= next_sequence;
        start_address <= ib_tail;
      end
      if (column_done) begin
        column <= beat_column == last_info_column ? FIRST_PARITY_COLUMN : beat_column + 7'd1;
        slot <= 4'd0;
      end else begin
        column <= beat_column;
        slot <= beat_slot + 4'd1;
      end
      if (issue_low) begin
        pair_address <= ib_tail[7:0];
      end
    end
  end

  // HALF BUFFERS
  // Each beat gives 8 LLRs to the even word and 8 to the odd word of its column. Every
  // slot of a half buffer has its own clock gate, since it loads once in 16 beats.
  logic [31:0] even_part [2][8];
  logic [31:0] odd_part [2][8];

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    for (genvar j = 0; j < 8; j++) begin : gen_slot
      logic        slot_clock;
      logic [31:0] even_llrs;
      logic [31:0] odd_llrs;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (pay_valid && current_buffer == 1'(b) && beat_slot[2:0] == 3'(j)),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        for (int m = 0; m < 8; m++) begin
          even_llrs[4 * m +: 4] <= pay_data[8 * m +: 4];
          odd_llrs[4 * m +: 4] <= pay_data[8 * m + 4 +: 4];
        end
      end

      assign even_part[b][j] = even_llrs;
      assign odd_part[b][j] = odd_llrs;
    end
  end

  // JOB QUEUE
  // Two entries are enough: a half takes at least 4 beats to fill, a job at most 4 cycles,
  // and only the punctured and shortened halves add a job without beats.
  job_t        job_new;
  logic        job_push;
  job_t        job_head;
  job_t        job_next;
  logic [1:0]  job_count;
  logic        job_step;                // odd word of the head job is next
  logic        job_pop;
  logic        write_now;

  always_comb begin
    job_push = 1'b0;
    job_new.buffer = current_buffer;
    job_new.count = 4'd8;
    job_new.seven = 1'b1;
    job_new.high = 1'b0;
    job_new.address = ib_tail[7:0];
    job_new.last = 1'b0;
    if (issue_low) begin
      job_push = 1'b1;
      if (first) begin
        job_new.count = 4'd0;
        job_new.seven = 1'b0;
      end else if (column_done) begin
        job_new.count = split;
      end
    end else if (issue_high) begin
      job_push = 1'b1;
      job_new.high = 1'b1;
      job_new.address = pair_address;
      job_new.last = codeword_done;
      if (partial) begin
        job_new.count = split - 4'd8;
      end
    end else if (fill_pending) begin
      job_push = 1'b1;
      job_new.count = 4'd0;
      job_new.high = 1'b1;
      job_new.address = pair_address;
    end
  end

  assign write_now = phase == 1'b0 && job_count != 2'd0;
  assign job_pop = write_now && job_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= 2'd0;
      job_step <= 1'b0;
    end else begin
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
      if (write_now) begin
        job_step <= !job_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_head <= job_count == 2'd2 ? job_next : job_new;
    end else if (job_push && job_count == 2'd0) begin
      job_head <= job_new;
    end
    if (job_push && (job_count == 2'd2 || (job_count == 2'd1 && !job_pop))) begin
      job_next <= job_new;
    end
  end

  // WRITES
  // A job is chosen on an even cycle and its word is formed in the odd cycle that follows,
  // the buffer's write parity. The half buffer it reads is not refilled before then. Each
  // slot of the word gets a one-hot select of its source (even or odd part of either half
  // buffer), or none and the fill.
  logic [3:0] write_select [8];
  logic [7:0] write_seven;

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_wr_en <= 1'b0;
      cw_push <= 1'b0;
    end else begin
      ib_wr_en <= write_now;
      cw_push <= job_pop && job_head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      for (int j = 0; j < 8; j++) begin
        write_select[j] <= 4'd0;
        if (4'(j) < job_head.count) begin
          write_select[j][{job_head.buffer, job_step}] <= 1'b1;
        end
        write_seven[j] <= 4'(j) >= job_head.count && job_head.seven;
      end
      ib_wr_high <= job_head.high;
      ib_wr_addr <= {job_head.address[7:1], job_step};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 32; b++) begin
        ib_wr_data[32 * j + b] = (write_select[j][0] && even_part[0][j][b])
                              || (write_select[j][1] && odd_part[0][j][b])
                              || (write_select[j][2] && even_part[1][j][b])
                              || (write_select[j][3] && odd_part[1][j][b])
                              || (write_seven[j] && b % 4 != 3);
      end
    end
  end

  // BUFFER CONTROL AND STATUS
  logic [2:0]  done_profile;            // codeword waiting for its last job
  logic [3:0]  done_limit;
  logic [7:0]  done_sequence;

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_alloc <= 1'b0;
      ib_rewind <= 1'b0;
      status_push <= 1'b0;
    end else begin
      ib_alloc <= issue_low;
      ib_rewind <= (drop_now && !first) || truncate;
      status_push <= drop_now || truncate || (issue_high && codeword_done);
    end
  end

  always_ff @(posedge clk) begin
    ib_rewind_addr <= first ? ib_tail : start_address;
    status_push_profile <= beat_profile;
    status_push_limit <= beat_limit;
    status_push_sequence <= beat_sequence;
    if (drop_now) begin
      status_push_kind <= DROPPED;
    end else if (truncate) begin
      status_push_kind <= TRUNCATED;
    end else begin
      status_push_kind <= DECODED;
    end
    if (issue_high && codeword_done) begin
      done_profile <= beat_profile;
      done_limit <= beat_limit;
      done_sequence <= beat_sequence;
    end
  end

  assign cw_push_profile = done_profile;
  assign cw_push_limit = done_limit;
  assign cw_push_sequence = done_sequence;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pay_valid && pay_start && open))
        else $error("payload start inside an open codeword");
      assert (!(job_push && job_count == 2'd2 && !job_pop))
        else $error("job queue overflow");
      assert (!(ib_wr_en && phase == 1'b0))
        else $error("input buffer write on an even cycle");
      assert (!(pay_valid && job_count != 2'd0 && job_head.buffer == current_buffer && job_head.count != 4'd0))
        else $error("beat overwrites a half that waits for its write");
      assert (!(pay_valid && job_count == 2'd2 && job_next.buffer == current_buffer && job_next.count != 4'd0))
        else $error("beat overwrites a half that waits for its write");
      assert (!(pay_valid && ib_wr_en && (current_buffer ? write_select[0][3:2] : write_select[0][1:0]) != 2'b00))
        else $error("beat overwrites a half while it is written");
      assert (!(fill_pending && (issue_low || issue_high)))
        else $error("fill job meets a beat job");
      assert (!(pay_valid && (first || issue_low) && (ib_alloc || ib_rewind)))
        else $error("allocation before the buffer tail settled");
    end
  end

endmodule
