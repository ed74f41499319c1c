// Largest input-buffer fill of a run, bound into the input buffer.
module fill_probe (
  input logic       clk,
  input logic [8:0] ib_fill
);

  int largest = 0;

  always @(posedge clk) begin
    if (int'(ib_fill) > largest) begin
      largest = int'(ib_fill);
    end
  end

  final begin
    $display("PROBE largest fill %0d", largest);
  end

endmodule

bind input_buffer fill_probe u_fill_probe (
  .clk     (clk),
  .ib_fill (ib_fill)
);
