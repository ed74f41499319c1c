// AXI4-Lite register slave with the settings and the event counters.
module axi_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        scan_en,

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

  // SETTINGS
  output logic        enable,
  output logic [63:0] delim_pattern,
  output logic [6:0]  delim_threshold,
  output logic [7:0]  delim_window,
  output logic [3:0]  iteration_limit,
  output logic [7:0]  fill_mark,

  // CORE STATE AND EVENTS
  input  logic [1:0]  slot_busy,
  input  logic [8:0]  ib_fill,
  input  logic        count_codeword,
  input  logic        count_failed,
  input  logic        count_pressure,
  input  logic        count_dropped,
  input  logic        no_delimiter,
  input  logic        count_truncated
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] DELIM_LO = 10'h002;
  localparam logic [9:0] DELIM_HI = 10'h003;
  localparam logic [9:0] DELIM_CFG = 10'h004;
  localparam logic [9:0] DECODE_CFG = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] CODEWORDS = 10'h008;
  localparam logic [9:0] FAILED = 10'h009;
  localparam logic [9:0] PRESSURE = 10'h00a;
  localparam logic [9:0] DROPPED = 10'h00b;
  localparam logic [9:0] NO_DELIMITER = 10'h00c;
  localparam logic [9:0] TRUNCATED = 10'h00d;
  localparam logic [9:0] OCCUPANCY = 10'h00e;

  localparam logic [31:0] ID_VALUE = 32'h50464c44;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    end
    return result;
  endfunction

  // COUNTERS
  // Counters run on clk and are read on axi_clk. The two clocks are synchronous, so the
  // read is a timed path with one clk period.
  logic [31:0] codewords;
  logic [31:0] failed;
  logic [31:0] pressure;
  logic [31:0] dropped;
  logic [31:0] no_delimiters;
  logic [31:0] truncated;
  logic [31:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      codewords <= 32'd0;
      failed <= 32'd0;
      pressure <= 32'd0;
      dropped <= 32'd0;
      no_delimiters <= 32'd0;
      truncated <= 32'd0;
      occupancy <= 32'd0;
    end else begin
      codewords <= codewords + 32'(count_codeword);
      failed <= failed + 32'(count_failed);
      pressure <= pressure + 32'(count_pressure);
      dropped <= dropped + 32'(count_dropped);
      no_delimiters <= no_delimiters + 32'(no_delimiter);
      truncated <= truncated + 32'(count_truncated);
      occupancy <= occupancy + 32'(slot_busy[0]) + 32'(slot_busy[1]);
    end
  end

  // SETTINGS REGISTERS
  logic [31:0] delim_lo;                // staged low half
  logic [31:0] delim_hi;
  logic [31:0] pattern_lo;              // low half in use
  logic [31:0] control_word;
  logic [31:0] delim_cfg_word;
  logic [31:0] decode_cfg_word;

  assign delim_pattern = {delim_hi, pattern_lo};
  assign control_word = {31'd0, enable};
  assign delim_cfg_word = {8'd0, delim_window, 9'd0, delim_threshold};
  assign decode_cfg_word = {16'd0, fill_mark, 4'd0, iteration_limit};

  // WRITE CHANNEL
  // An address and a data beat are held until both are in; the write is made on the
  // following edge and both readies stay low until the response is taken.
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [31:0] written;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign write_now = aw_held && w_held;
  assign aw_held_next = (aw_held || aw_take) && !write_now;
  assign w_held_next = (w_held || w_take) && !write_now;
  assign bvalid_next = write_now || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= !aw_held_next && !bvalid_next;
      s_axi_wready <= !w_held_next && !bvalid_next;
    end
  end

  // Wide registers that load rarely are clock gated.
  logic address_clock;
  logic data_clock;

  clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge address_clock) begin
    write_index <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge data_clock) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  always_comb begin
    case (write_index)
      CONTROL: written = merge_bytes(control_word, write_data, write_strobe);
      DELIM_LO: written = merge_bytes(delim_lo, write_data, write_strobe);
      DELIM_HI: written = merge_bytes(delim_hi, write_data, write_strobe);
      DELIM_CFG: written = merge_bytes(delim_cfg_word, write_data, write_strobe);
      DECODE_CFG: written = merge_bytes(decode_cfg_word, write_data, write_strobe);
      default: written = 32'd0;
    endcase
  end

  logic low_clock;
  logic high_clock;
  logic delim_cfg_clock;
  logic decode_cfg_clock;

  clock_gate u_low_gate (
    .clk         (axi_clk),
    .enable      (axi_rst || (write_now && write_index == DELIM_LO)),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (axi_clk),
    .enable      (axi_rst || (write_now && write_index == DELIM_HI)),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  clock_gate u_delim_cfg_gate (
    .clk         (axi_clk),
    .enable      (axi_rst || (write_now && write_index == DELIM_CFG)),
    .test_enable (scan_en),
    .gated_clk   (delim_cfg_clock)
  );

  clock_gate u_decode_cfg_gate (
    .clk         (axi_clk),
    .enable      (axi_rst || (write_now && write_index == DECODE_CFG)),
    .test_enable (scan_en),
    .gated_clk   (decode_cfg_clock)
  );

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      enable <= 1'b1;
    end else if (write_now && write_index == CONTROL) begin
      enable <= written[0];
    end
  end

  always_ff @(posedge low_clock) begin
    if (axi_rst) begin
      delim_lo <= 32'h945e0da7;
    end else begin
      delim_lo <= written;
    end
  end

  always_ff @(posedge high_clock) begin
    if (axi_rst) begin
      delim_hi <= 32'hb2f16c3a;
      pattern_lo <= 32'h945e0da7;
    end else begin
      delim_hi <= written;
      pattern_lo <= delim_lo;
    end
  end

  always_ff @(posedge delim_cfg_clock) begin
    if (axi_rst) begin
      delim_threshold <= 7'd8;
      delim_window <= 8'd64;
    end else begin
      delim_threshold <= written[6:0];
      delim_window <= written[23:16];
    end
  end

  always_ff @(posedge decode_cfg_clock) begin
    if (axi_rst) begin
      iteration_limit <= 4'd10;
      fill_mark <= 8'd224;
    end else begin
      iteration_limit <= written[3:0];
      fill_mark <= written[15:8];
    end
  end

  assign s_axi_bresp = 2'b00;

  // READ CHANNEL
  // The value is taken at the edge that takes the address, before a write on that edge.
  logic        ar_take;
  logic [31:0] read_value;

  assign ar_take = s_axi_arvalid && s_axi_arready;

  always_comb begin
    case (s_axi_araddr[11:2])
      ID: read_value = ID_VALUE;
      CONTROL: read_value = control_word;
      DELIM_LO: read_value = delim_lo;
      DELIM_HI: read_value = delim_hi;
      DELIM_CFG: read_value = delim_cfg_word;
      DECODE_CFG: read_value = decode_cfg_word;
      STATUS: read_value = {15'd0, ib_fill, 6'd0, slot_busy};
      CODEWORDS: read_value = codewords;
      FAILED: read_value = failed;
      PRESSURE: read_value = pressure;
      DROPPED: read_value = dropped;
      NO_DELIMITER: read_value = no_delimiters;
      TRUNCATED: read_value = truncated;
      OCCUPANCY: read_value = occupancy;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (ar_take) begin
        s_axi_rvalid <= 1'b1;
        s_axi_arready <= 1'b0;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        s_axi_arready <= 1'b1;
      end else begin
        s_axi_arready <= !s_axi_rvalid;
      end
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    s_axi_rdata <= read_value;
  end

  assign s_axi_rresp = 2'b00;

endmodule
