// Unit testbench of axi_regs: register map, strobes, ordering, counters and each reset alone.
`timescale 1ns/1ps
module tb_axi_regs;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [1:0]  core_sync = 2'b00;
  logic [1:0]  axi_sync = 2'b00;
  logic        rst;
  logic        axi_rst;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        enable;
  logic [63:0] delim_pattern;
  logic [6:0]  delim_threshold;
  logic [7:0]  delim_window;
  logic [3:0]  iteration_limit;
  logic [7:0]  fill_mark;
  logic [1:0]  slot_busy = 2'b00;
  logic [8:0]  ib_fill = '0;
  logic        count_codeword = 1'b0;
  logic        count_failed = 1'b0;
  logic        count_pressure = 1'b0;
  logic        count_dropped = 1'b0;
  logic        no_delimiter = 1'b0;
  logic        count_truncated = 1'b0;

  // rising edges of both clocks fall on the same time step
  initial begin
    #1;
    forever begin
      clk = 1'b1;
      #1;
      clk = 1'b0;
      #1;
    end
  end

  initial begin
    #1;
    forever begin
      axi_clk = 1'b1;
      #2;
      axi_clk = 1'b0;
      #2;
    end
  end

  always_ff @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
  end

  always_ff @(posedge axi_clk) begin
    axi_sync <= {axi_sync[0], axi_rst_n};
  end

  assign rst = !core_sync[1];
  assign axi_rst = !axi_sync[1];

  axi_regs dut (
    .clk                 (clk),
    .rst                 (rst),
    .axi_clk             (axi_clk),
    .axi_rst             (axi_rst),
    .scan_en             (1'b0),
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

  int errors = 0;
  int checks = 0;
  int writes_done = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, got, expected));
    end
  endtask

  // No ready or response once the synchronous reset has acted: the pin passes two flops and
  // the reset takes one more edge, in assertion as in release.
  logic axi_reset_seen = 1'b0;

  always_ff @(posedge axi_clk) begin
    axi_reset_seen <= axi_rst;
  end

  always @(negedge axi_clk) begin
    if (axi_reset_seen && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI handshake signal high in reset");
    end
    if (s_axi_bvalid && (s_axi_awready || s_axi_wready)) begin
      fail("write ready while a response waits");
    end
    if (s_axi_bvalid && s_axi_bready) begin
      writes_done++;
    end
  end

  // AXI MASTER
  // Signals change on the falling edge of axi_clk and are sampled on the rising edge.
  task automatic send_address(input logic [11:0] address);
    logic taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    do begin
      taken = s_axi_awready;
      @(negedge axi_clk);
    end while (!taken);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    logic taken;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    do begin
      taken = s_axi_wready;
      @(negedge axi_clk);
    end while (!taken);
    s_axi_wvalid = 1'b0;
  endtask

  task automatic wait_response();
    while (!s_axi_bvalid) begin
      @(negedge axi_clk);
    end
    checks++;
    if (s_axi_bresp != 2'b00) begin
      fail("write response not OKAY");
    end
    @(negedge axi_clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    @(negedge axi_clk);
    fork
      send_address(address);
      send_data(data, strobe);
    join
    wait_response();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic taken;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      taken = s_axi_arready;
      @(negedge axi_clk);
    end while (!taken);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
    end
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) begin
      fail("read response not OKAY");
    end
    @(negedge axi_clk);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    expect_equal($sformatf("register %h", address), data, expected);
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic check_reset_values();
    check_read(12'h000, 32'h50464c44);
    check_read(12'h004, 32'h00000001);
    check_read(12'h008, 32'h945e0da7);
    check_read(12'h00c, 32'hb2f16c3a);
    check_read(12'h010, 32'h00400008);
    check_read(12'h014, 32'h0000e00a);
    expect_equal("pattern", delim_pattern, 64'hb2f16c3a945e0da7);
    expect_equal("threshold", 64'(delim_threshold), 64'd8);
    expect_equal("window", 64'(delim_window), 64'd64);
    expect_equal("limit", 64'(iteration_limit), 64'd10);
    expect_equal("fill mark", 64'(fill_mark), 64'd224);
    expect_equal("enable", 64'(enable), 64'd1);
  endtask

  initial begin
    logic [31:0] data;
    int edge_count;
    int taken_at;

    // FIRST ACCESS AFTER RESET: sampled high at axi_clk edge k, taken at edge k + 3
    rst_n = 1'b1;
    repeat (3) @(negedge axi_clk);
    s_axi_awaddr = 12'h004;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    axi_rst_n = 1'b1;
    edge_count = 0;
    taken_at = 0;
    while (taken_at == 0 && edge_count < 10) begin
      @(posedge axi_clk);
      edge_count++;
      if (s_axi_awvalid && s_axi_awready && s_axi_wready) begin
        taken_at = edge_count;
      end
    end
    expect_equal("edge of the first write after reset", 64'(taken_at), 64'd4);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_response();
    check_read(12'h004, 32'h00000000);

    // first read after a reset, same rule
    axi_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    axi_rst_n = 1'b1;
    edge_count = 0;
    taken_at = 0;
    while (taken_at == 0 && edge_count < 10) begin
      @(posedge axi_clk);
      edge_count++;
      if (s_axi_arvalid && s_axi_arready) begin
        taken_at = edge_count;
      end
    end
    expect_equal("edge of the first read after reset", 64'(taken_at), 64'd4);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(negedge axi_clk);
    expect_equal("ID", 64'(s_axi_rdata), 64'h50464c44);
    @(negedge axi_clk);

    // RESET VALUES AND UNLISTED ADDRESSES
    check_reset_values();
    check_read(12'h018, 32'h0);
    check_read(12'h01c, 32'h0);
    check_read(12'h03c, 32'h0);
    check_read(12'hffc, 32'h0);
    write(12'h01c, 32'hffffffff);
    check_read(12'h01c, 32'h0);

    // FIELDS AND STROBES
    write(12'h010, 32'hffffffff);
    check_read(12'h010, 32'h00ff007f);
    expect_equal("threshold", 64'(delim_threshold), 64'h7f);
    expect_equal("window", 64'(delim_window), 64'hff);
    write(12'h014, 32'h12345678, 4'b0010);
    check_read(12'h014, 32'h0000560a);
    write(12'h014, 32'h0000ff00, 4'b0001);
    check_read(12'h014, 32'h00005600);
    expect_equal("limit as written", 64'(iteration_limit), 64'd0);
    write(12'h004, 32'h00000000, 4'b1110);
    check_read(12'h004, 32'h00000001);
    write(12'h004, 32'hfffffffe);
    check_read(12'h004, 32'h00000000);
    expect_equal("enable", 64'(enable), 64'd0);

    // PATTERN: the low half is staged until the high half is written
    write(12'h008, 32'h11111111);
    check_read(12'h008, 32'h11111111);
    expect_equal("pattern after a low write", delim_pattern, 64'hb2f16c3a945e0da7);
    write(12'h00c, 32'h22222222, 4'b0011);
    expect_equal("pattern after a high write", delim_pattern, 64'hb2f122221111_1111);
    check_read(12'h00c, 32'hb2f12222);

    // ORDERING: address first, data first, a second write held until the response is taken
    @(negedge axi_clk);
    fork
      send_address(12'h010);
      begin
        repeat (3) @(negedge axi_clk);
        send_data(32'h00200004, 4'hf);
      end
    join
    wait_response();
    check_read(12'h010, 32'h00200004);
    @(negedge axi_clk);
    fork
      begin
        repeat (4) @(negedge axi_clk);
        send_address(12'h010);
      end
      send_data(32'h00300005, 4'hf);
    join
    wait_response();
    check_read(12'h010, 32'h00300005);

    s_axi_bready = 1'b0;
    @(negedge axi_clk);
    fork
      send_address(12'h010);
      send_data(32'h00400006, 4'hf);
    join
    @(negedge axi_clk);
    s_axi_awaddr = 12'h010;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h00500007;
    s_axi_wvalid = 1'b1;
    repeat (6) begin
      @(negedge axi_clk);
      if (s_axi_awready || s_axi_wready) begin
        fail("second write taken before the response");
      end
    end
    s_axi_bready = 1'b1;
    while (!(s_axi_awready && s_axi_wready)) @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_response();
    check_read(12'h010, 32'h00500007);
    expect_equal("write responses", 64'(writes_done), 64'd13);

    // READ AND WRITE AT ONCE: the read returns the value before the write
    fork
      read(12'h014, data);
      write(12'h014, 32'h0000ab03);
    join
    expect_equal("read beside a write", 64'(data), 64'h00005600);
    check_read(12'h014, 32'h0000ab03);

    // COUNTERS: pulses on clk, OCCUPANCY adds the busy slots every cycle
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    fork
      pulse(count_codeword, 5);
      pulse(count_failed, 3);
      pulse(count_pressure, 2);
      pulse(count_dropped, 4);
      pulse(no_delimiter, 6);
      pulse(count_truncated, 1);
      begin
        @(negedge clk);
        slot_busy = 2'b11;
        repeat (10) @(negedge clk);
        slot_busy = 2'b01;
        repeat (5) @(negedge clk);
        slot_busy = 2'b00;
      end
    join
    check_read(12'h038, 32'd25);
    ib_fill = 9'd300 - 9'd1;
    slot_busy = 2'b10;
    check_read(12'h018, {15'd0, 9'd299, 6'd0, 2'b10});
    slot_busy = 2'b00;
    ib_fill = 9'd0;
    check_read(12'h020, 32'd5);
    check_read(12'h024, 32'd3);
    check_read(12'h028, 32'd2);
    check_read(12'h02c, 32'd4);
    check_read(12'h030, 32'd6);
    check_read(12'h034, 32'd1);

    // CORE RESET ALONE: counters read 0 in reset, settings stay
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check_read(12'h020, 32'd0);
    check_read(12'h030, 32'd0);
    check_read(12'h014, 32'h0000ab03);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    pulse(count_truncated, 2);
    check_read(12'h034, 32'd2);

    // AXI RESET ALONE: settings return to reset values, counters stay
    axi_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    check_reset_values();
    check_read(12'h034, 32'd2);

    if (errors == 0) begin
      $display("axi_regs: %0d checks", checks);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
