// Status queue, park word reads and the framer's data and status channels.
module output_formatter
  import pilotfish_pkg::*;
#(
  parameter int RUN_BITS = 32           // width of a drop run's count
)
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // STATUS QUEUE
  input  logic         status_push,
  input  logic [1:0]   status_push_kind,
  input  logic [2:0]   status_push_profile,
  input  logic [3:0]   status_push_limit,
  input  logic [7:0]   status_push_sequence,
  output logic         status_room,

  // DECODE CORE
  input  logic         load_start,
  input  logic         load_slot,
  input  logic [1:0]   result_valid,
  input  logic [31:0]  result_status0,
  input  logic [31:0]  result_status1,
  input  logic [1:0]   decided,
  input  logic [31:0]  decided_status0,
  input  logic [31:0]  decided_status1,
  output logic         park_rd_req,
  output logic         park_rd_slot,
  output logic [4:0]   park_rd_index,
  input  logic         park_rd_grant,
  input  logic         park_rd_valid,
  input  logic [767:0] park_rd_data,
  output logic [1:0]   result_release,

  // FRAMER
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         out_status_valid,
  input  logic         out_status_ready,
  output logic [31:0]  out_status,

  // COUNTER PULSES
  output logic         count_codeword,
  output logic         count_failed,
  output logic         count_pressure,
  output logic         count_dropped,
  output logic         count_truncated
);

  localparam logic [1:0] DECODED = 2'd0;
  localparam logic [1:0] DROPPED = 2'd1;
  localparam logic [1:0] TRUNCATED = 2'd2;

  localparam int DEPTH = 16;
  localparam logic [3:0] BEATS_PER_WORD = 4'd12;
  localparam logic [RUN_BITS-1:0] RUN_FULL = '1;

  typedef struct packed {
    logic [1:0]          kind;
    logic [2:0]          profile;
    logic [3:0]          limit;
    logic [7:0]          first_sequence; // of the codeword or run
    logic [RUN_BITS-1:0] count;         // codewords in a run of drops
    logic                filled;        // decoded status captured
    logic [23:0]         result;        // status word below the sequence
  } entry_t;

  // STATUS QUEUE
  // Every started codeword has one entry in sequence order, and a run of drops shares one.
  entry_t      queue [DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_used;
  logic [3:0]  queue_last;
  entry_t      last_entry;
  entry_t      head_entry;
  logic        same_run;
  logic        merge;
  logic        append;
  logic        queue_pop;

  assign queue_last = queue_tail - 4'd1;
  assign last_entry = queue[queue_last];
  assign head_entry = queue[queue_head];
  assign same_run = last_entry.profile == status_push_profile && last_entry.limit == status_push_limit;

  // A full queue always ends in a run of drops, because a codeword starts normally only
  // with two entries free. A drop that finds it full joins that run even with another
  // profile or limit. Once that run's count is at its top, the drop has no status word.
  assign merge = status_push && status_push_kind == DROPPED && queue_used != 5'd0
              && last_entry.kind == DROPPED && last_entry.count != RUN_FULL
              && (same_run || queue_used == 5'(DEPTH));
  assign append = status_push && !merge && queue_used != 5'(DEPTH);
  assign status_room = 5'(queue_used) + 5'(status_push) <= 5'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_used <= 5'd0;
    end else begin
      if (append) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_used <= queue_used + 5'(append) - 5'(queue_pop);
    end
  end

  // STATUS CAPTURE
  // Slots load decoded codewords in queue order, so each slot knows its codeword's entry.
  // The status is taken from a slot as soon as its decode is decided, one slot a cycle,
  // and never waits for the slot's park area. A slot stays decided until it has parked,
  // far longer than the one cycle that a capture can wait.
  logic [3:0]  load_entry;
  logic [3:0]  slot_entry [2];
  logic [1:0]  result_taken;            // slot's decided status is in its entry
  logic [1:0]  result_new;
  logic        capture;
  logic        capture_slot;
  logic [3:0]  capture_entry;
  logic [23:0] capture_result;
  logic [7:0]  capture_sequence;

  assign result_new = decided & ~result_taken;
  assign capture = result_new != 2'b00;
  assign capture_slot = !result_new[0];
  assign capture_entry = slot_entry[capture_slot];
  assign capture_result = capture_slot ? decided_status1[23:0] : decided_status0[23:0];
  assign capture_sequence = capture_slot ? decided_status1[31:24] : decided_status0[31:24];

  always_ff @(posedge clk) begin
    if (load_start) begin
      slot_entry[load_slot] <= load_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_taken <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (!decided[s]) begin
          result_taken[s] <= 1'b0;
        end
      end
      if (capture) begin
        result_taken[capture_slot] <= 1'b1;
      end
    end
  end

  // Entries are clock gated: the fields load on an append, the count also on a merge,
  // and the decoded status on its capture.
  logic [RUN_BITS-1:0] count_next;

  assign count_next = append ? RUN_BITS'(1) : last_entry.count + RUN_BITS'(1);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                fields_clock;
    logic                count_clock;
    logic                result_clock;
    logic [1:0]          kind;
    logic [2:0]          profile;
    logic [3:0]          limit;
    logic [7:0]          first_sequence;
    logic [RUN_BITS-1:0] count;
    logic                filled;
    logic [23:0]         result;
    logic                append_here;
    logic                capture_here;

    assign append_here = append && queue_tail == 4'(i);
    assign capture_here = capture && capture_entry == 4'(i);

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (append_here),
      .test_enable (scan_en),
      .gated_clk   (fields_clock)
    );

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (append_here || (merge && queue_last == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (append_here || capture_here),
      .test_enable (scan_en),
      .gated_clk   (result_clock)
    );

    always_ff @(posedge fields_clock) begin
      kind <= status_push_kind;
      profile <= status_push_profile;
      limit <= status_push_limit;
      first_sequence <= status_push_sequence;
    end

    always_ff @(posedge count_clock) begin
      count <= count_next;
    end

    always_ff @(posedge result_clock) begin
      filled <= capture_here;
      result <= capture_result;
    end

    assign queue[i] = {kind, profile, limit, first_sequence, count, filled, result};
  end

  // STATUS CHANNEL
  logic [RUN_BITS-1:0] run_sent;        // words sent of the head run
  logic        status_free;
  logic        status_ready;
  logic        status_load;
  logic        run_end;
  logic [7:0]  word_sequence;
  logic [31:0] word;

  assign status_free = !out_status_valid || out_status_ready;
  assign status_ready = queue_used != 5'd0 && (head_entry.kind != DECODED || head_entry.filled);
  assign status_load = status_free && status_ready;

  // A run that takes one more drop while its last word goes out is not finished yet.
  assign run_end = head_entry.kind != DROPPED
                || (run_sent + RUN_BITS'(1) == head_entry.count && !(merge && queue_used == 5'd1));
  assign queue_pop = status_load && run_end;

  // status word fields: sequence, limit, truncated, dropped, pressure, pass, reserved,
  // profile, iterations, row groups
  assign word_sequence = head_entry.first_sequence + run_sent[7:0];

  always_comb begin
    if (head_entry.kind == DECODED) begin
      word = {word_sequence, head_entry.result};
    end else begin
      word = {word_sequence, head_entry.limit, head_entry.kind == TRUNCATED, head_entry.kind == DROPPED,
              3'b000, head_entry.profile, 12'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_status_valid <= 1'b0;
      run_sent <= '0;
    end else begin
      if (status_load) begin
        out_status_valid <= 1'b1;
        run_sent <= run_end ? '0 : run_sent + RUN_BITS'(1);
      end else if (out_status_ready) begin
        out_status_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      out_status <= word;
    end
  end

  // DATA QUEUE
  // Decoded codewords in order: status entry for the slot that loads the codeword, and the
  // slot it was loaded into for the data channel.
  logic [3:0]  entry_queue [DEPTH];
  logic        slot_queue [DEPTH];
  logic [3:0]  data_read;
  logic [3:0]  data_write;
  logic [3:0]  load_read;
  logic [4:0]  data_used;
  logic        data_push;
  logic        data_pop;
  logic        head_slot;

  assign data_push = status_push && status_push_kind == DECODED;
  assign head_slot = slot_queue[data_read];
  assign load_entry = entry_queue[load_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_read <= 4'd0;
      data_write <= 4'd0;
      load_read <= 4'd0;
      data_used <= 5'd0;
    end else begin
      if (data_push) begin
        data_write <= data_write + 4'd1;
      end
      if (load_start) begin
        load_read <= load_read + 4'd1;
      end
      if (data_pop) begin
        data_read <= data_read + 4'd1;
      end
      data_used <= data_used + 5'(data_push) - 5'(data_pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_data_entry
    logic       data_clock;
    logic       slot_clock;
    logic [3:0] status_entry;
    logic       loaded_slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_push && data_write == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_start && load_read == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge data_clock) begin
      status_entry <= queue_tail;
    end

    always_ff @(posedge slot_clock) begin
      loaded_slot <= load_slot;
    end

    assign entry_queue[i] = status_entry;
    assign slot_queue[i] = loaded_slot;
  end

  // DATA CHANNEL
  // One park word is held at a time and sent 64 bits a beat.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] SEND = 2'd3;

  logic [1:0]   data_state;
  logic [1:0]   data_sent;              // slot's last park word has been read
  logic         data_slot;
  logic [7:0]   beats_left;             // of the codeword
  logic [3:0]   word_left;              // of the held park word
  logic [767:0] hold;
  logic [3:0]   beat_in_word;           // next beat of the held word
  logic         head_parked;
  logic [2:0]   data_profile;
  logic         beat_taken;

  // Slots load codewords in order and a slot's park area holds its oldest unsent codeword,
  // so an unsent result in the head's slot is the head. The slot of a head that is not
  // loaded yet is stale, or unknown after reset, but then no slot holds an unsent result.
  // The selection is written per slot so that an unknown slot gives 0 in simulation. The
  // 8-bit sequence number cannot select the result, because it does not tell a codeword
  // from the one 256 later.
  assign head_parked = (!head_slot && result_valid[0] && !data_sent[0])
                    || (head_slot && result_valid[1] && !data_sent[1]);
  assign data_pop = data_state == IDLE && data_used != 5'd0 && head_parked;
  assign data_profile = head_slot ? result_status1[14:12] : result_status0[14:12];
  assign beat_taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_state <= IDLE;
      data_sent <= 2'b00;
      park_rd_req <= 1'b0;
      data_slot <= 1'b0;
      park_rd_index <= 5'd0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (data_pop) begin
        data_slot <= head_slot;
        park_rd_index <= 5'd0;
      end
      if (data_state == WAIT && park_rd_valid) begin
        park_rd_index <= park_rd_index + 5'd1;
      end
      case (data_state)
        IDLE: begin
          if (data_pop) begin
            data_state <= REQUEST;
            park_rd_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (park_rd_grant) begin
            data_state <= WAIT;
            park_rd_req <= 1'b0;
          end
        end
        WAIT: begin
          if (park_rd_valid) begin
            data_state <= SEND;
            out_valid <= 1'b1;
            out_last <= beats_left == 8'd1;
            if (beats_left <= 8'(BEATS_PER_WORD)) begin
              data_sent[data_slot] <= 1'b1;
            end
          end
        end
        default: begin
          if (beat_taken) begin
            out_last <= beats_left == 8'd2;
            if (word_left == 4'd1) begin
              out_valid <= 1'b0;
              if (beats_left == 8'd1) begin
                data_state <= IDLE;
              end else begin
                data_state <= REQUEST;
                park_rd_req <= 1'b1;
              end
            end
          end
        end
      endcase
      for (int s = 0; s < 2; s++) begin
        if (result_release[s]) begin
          data_sent[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop) begin
      beats_left <= profile_beats(data_profile);
    end
    if (data_state == WAIT && park_rd_valid) begin
      word_left <= beats_left > 8'(BEATS_PER_WORD) ? BEATS_PER_WORD : beats_left[3:0];
    end
    if (data_state == SEND && beat_taken) begin
      beats_left <= beats_left - 8'd1;
      word_left <= word_left - 4'd1;
    end
  end

  // The held word loads once a park read, and the beat register once a beat.
  logic hold_clock;
  logic beat_clock;
  logic beat_load;

  assign beat_load = (data_state == WAIT && park_rd_valid) || (data_state == SEND && beat_taken && word_left != 4'd1);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (data_state == WAIT && park_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= park_rd_data;
  end

  always_ff @(posedge beat_clock) begin
    if (data_state == WAIT) begin
      out_data <= park_rd_data[63:0];
      beat_in_word <= 4'd1;
    end else begin
      out_data <= hold[64 * beat_in_word +: 64];
      beat_in_word <= beat_in_word + 4'd1;
    end
  end

  assign park_rd_slot = data_slot;

  // RELEASE
  // A parked result's status was captured when its slot was decided, so a park area is
  // given back once its last park word has been read.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_release <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        result_release[s] <= data_sent[s] && !result_release[s];
      end
    end
  end

  // COUNTER PULSES
  logic status_taken;

  assign status_taken = out_status_valid && out_status_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_codeword <= 1'b0;
      count_failed <= 1'b0;
      count_pressure <= 1'b0;
      count_dropped <= 1'b0;
      count_truncated <= 1'b0;
    end else begin
      count_codeword <= status_taken && !out_status[18] && !out_status[19];
      count_failed <= status_taken && !out_status[18] && !out_status[19] && !out_status[16];
      count_pressure <= status_taken && out_status[17];
      count_dropped <= status_taken && out_status[18];
      count_truncated <= status_taken && out_status[19];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(status_push && status_push_kind != DROPPED && queue_used == 5'(DEPTH)))
        else $error("status queue overflow");
      assert (!(data_push && data_used == 5'(DEPTH)))
        else $error("data queue overflow");
      assert (!(load_start && load_read == data_write && data_used != 5'(DEPTH)))
        else $error("load of a codeword without a status entry");
      assert (!(data_pop && load_read == data_read && data_used != 5'(DEPTH)))
        else $error("data of a codeword that was not loaded");
      assert (!(load_start && decided[load_slot]))
        else $error("slot loaded while decided");
      assert (!(capture && capture_sequence != queue[capture_entry].first_sequence))
        else $error("status captured into the entry of another codeword");
      assert (!(data_state == WAIT && park_rd_grant))
        else $error("park read granted twice");
    end
  end

endmodule
