kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power straps on M8 and M9

[power]
# The sign-off power adds this figure to each 256x256 SRAM's Liberty power, which is about
# 4.15 mW at the workload (clock-pin energy), to give the 5 mW per macro that the memory power
# figure for IR states. The 64x256 has no entry: its Liberty power alone, about 4.2 mW, is
# already above its 2.5 mW figure, and the setting takes only figures above zero.
macro_mw.fakeram7_256x256 = 0.85

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678                  # 1.475 GHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.356                  # core clock divided by 2, synchronous
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.270]            # LLR input from the receiver DSP
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.340]            # framer interface, both directions
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.745]            # AXI4-Lite on axi_clk
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_codeword"
max = 2048                         # sustained workload, full-length codeword equivalents

# OUTLINE
# Frozen at RTL freeze: 339.984 x 315.630 um, from the 56% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 107300
max = 107310
