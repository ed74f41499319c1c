# CLOCKS
# In shift mode the chip bypasses its divider, so both clock ports carry the 200 MHz test clock
# in phase and the chains may cross between them through a lockup latch.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may bring axi_clk to its pin up to 20 ps before or 40 ps after clk. Paths between
# the domains reserve that skew on top of the 20 ps setup and 8 ps hold uncertainty of every path,
# because the block's timing models carry no arc between the two clock pins.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 40
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 60
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high, as the tester does for the whole scan test.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view for every corner, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# scan chains
set_input_delay {*}$core_reference -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_reference -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out[*]]

# functional ports keep their functional budgets while the chains shift
set llr_inputs [get_ports {llr_valid llr_data[*] llr_burst_start llr_burst_end llr_profile[*]}]
set_input_delay {*}$core_reference -max 270 $llr_inputs
set_input_delay {*}$core_reference -min 0 $llr_inputs

set framer_inputs [get_ports {out_ready out_status_ready}]
set framer_outputs [get_ports {out_valid out_data[*] out_last out_status_valid out_status[*]}]
set_input_delay {*}$core_reference -max 340 $framer_inputs
set_input_delay {*}$core_reference -min 0 $framer_inputs
set_output_delay {*}$core_reference -max 340 $framer_outputs
set_output_delay {*}$core_reference -min 0 $framer_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_reference -max 745 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 745 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# RESETS
# With scan_mode high the reset pins bypass their synchronisers and reach every register of
# their domain as synchronous data, driven by the test logic from the test clock. They take the
# scan inputs' budget of the 5 ns test clock. The functional bound of one core period to the
# first synchroniser stage would hold the whole reset tree to 678 ps here, which run r23 missed
# by 40 ps on 14 registers.
set_input_delay {*}$core_reference -max 2000 [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
set_input_delay {*}$axi_reference -max 2000 [get_ports axi_rst_n]
set_input_delay {*}$axi_reference -min 0 [get_ports axi_rst_n]
