// Two-flop synchronizer of an active-low reset pin, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  // No reset pin on these flops: the pin is shifted in, so the output falls two
  // edges after the pin and rises two edges after it.
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_in};
  end

  assign reset_n_out = scan_mode ? reset_n_in : stages[1];

endmodule
