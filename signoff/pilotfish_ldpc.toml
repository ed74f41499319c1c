include = ["signoff/pilotfish_ldpc.limits.toml", "signoff/pilotfish_ldpc.feeds.toml"]
design = "design.json"
patience = 3
# axi_clk is clk divided by 2 in the chip, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pilotfish_ldpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pilotfish_ldpc.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"

# PORT BUDGETS OUTSIDE THE LOCKED ONES
# The scan ports are static in function and timed at 5 ns in shift. The
# functional interfaces keep their budgets in shift too.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# With scan_mode high the resets bypass their synchronisers and are timed as shift inputs.
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins of the two clock domains, each released through its own two-stage reset_sync"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "burst_frontend"
text = ["missed_total > 3'd3"]
reason = "at most two bursts end in their search per cycle and the pending count never passes 1, so the total never passes 2"

[[coverage.exclude]]
module = "codeword_assembler"
text = ["if (partial) begin"]
reason = "a partial high job needs 9 to 15 received beats in a column, and the only partly received column of any profile has 8"

[[coverage.exclude]]
module = "layer_scheduler"
text = ["candidate_addr < 8'(WORDS)"]
reason = "the edge ROM and the park addresses keep every candidate address below 138"

[[coverage.exclude]]
module = "layer_scheduler"
text = ["step_edges < 5'd3"]
reason = "every row group of every profile keeps at least three edges (group ROM), so the minimum span is never applied"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches carry a scan chain from one clock domain into the next"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses, so the two low address bits are not decoded"
