// Cyclic rotation of a 128-entry APP word over two register stages.
module rotator
  import pilotfish_pkg::*;
(
  input  logic                clk,
  input  logic [APP_WORD-1:0] word_in_n,   // stage 2, inverted
  input  logic [6:0]          amount,      // stage 2
  output logic [APP_WORD-1:0] word_out_n   // stage 4, inverted
);

  // Entry i of the output is entry (i + amount) mod 128 of the input. Words ending in _n
  // are held as their complement, in front of, inside and behind the rotator, because
  // the flops have only an inverted output.

  // FIRST STAGE, SHIFTS 1 TO 8
  logic [APP_WORD-1:0] low_levels [5];
  logic [APP_WORD-1:0] middle_n;
  logic [2:0]          amount_high;

  assign low_levels[0] = ~word_in_n;

  for (genvar b = 0; b < 4; b++) begin : gen_low
    localparam int SHIFT = APP_BITS * (1 << b);
    assign low_levels[b + 1] = amount[b] ? {low_levels[b][SHIFT-1:0], low_levels[b][APP_WORD-1:SHIFT]} : low_levels[b];
  end

  always_ff @(posedge clk) begin
    middle_n <= ~low_levels[4];
    amount_high <= amount[6:4];
  end

  // SECOND STAGE, SHIFTS 16 TO 64
  logic [APP_WORD-1:0] high_levels [4];

  assign high_levels[0] = ~middle_n;

  for (genvar b = 0; b < 3; b++) begin : gen_high
    localparam int SHIFT = APP_BITS * (16 << b);
    assign high_levels[b + 1] = amount_high[b] ? {high_levels[b][SHIFT-1:0], high_levels[b][APP_WORD-1:SHIFT]} : high_levels[b];
  end

  always_ff @(posedge clk) begin
    word_out_n <= ~high_levels[3];
  end

endmodule
