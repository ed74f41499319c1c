// Largest input-buffer fill of a run, bound into the input buffer. It counts from the first
// cycle out of the first reset, since before that the pointers may hold random start values.
module fill_probe (
  input logic       clk,
  input logic       rst,
  input logic [8:0] ib_fill
);

  int largest = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen = 1'b1;
    end else if (reset_seen && int'(ib_fill) > largest) begin
      largest = int'(ib_fill);
    end
  end

  final begin
    $display("PROBE largest fill %0d", largest);
  end

endmodule

bind input_buffer fill_probe u_fill_probe (
  .clk     (clk),
  .rst     (rst),
  .ib_fill (ib_fill)
);
