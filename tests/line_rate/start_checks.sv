// From random initial values the design's own checks start with the first core cycle out
// of reset: before the reset's first edge, the flops that gate them hold drawn values.
// Compiled only into the bench that starts from random values.
module start_checks (
  input logic clk,
  input logic rst
);

  bit reset_seen = 1'b0;
  bit checking = 1'b0;

  initial begin
    $assertoff;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen = 1'b1;
    end else if (reset_seen && !checking) begin
      checking = 1'b1;
      $asserton;
    end
  end

endmodule

bind pilotfish_ldpc start_checks u_start_checks (
  .clk (clk),
  .rst (rst)
);
