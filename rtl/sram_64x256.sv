// Single-port 64 x 256 SRAM macro with separate read and write requests.
module sram_64x256 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data
);

  logic [5:0] addr;
  logic       enable;

  assign addr = wr_en ? wr_addr : rd_addr;
  assign enable = rd_en | wr_en;

  fakeram7_64x256 u_macro (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1))
      else $error("sram_64x256: read and write in one cycle");
  end

endmodule
