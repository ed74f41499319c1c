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

  // BYPASS
  // The bypass multiplexer is built from kit cells. Written as logic, synthesis merged it
  // into the gates that the reset drives, with a redundant term that kept the pin live
  // behind the synchronizer when scan_mode is held at 0.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (stages[1]),
    .Y  (reset_n_out)
  );

endmodule
