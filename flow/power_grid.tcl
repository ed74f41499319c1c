# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join the M9 straps through single-cut stacks, which leave most of the
# M3 to M7 tracks to signals. M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# M8 MESH
# The M8 straps are narrow and centred on a rail of their own net (VSS rails lie on even
# multiples of the row height), so that the stacks of the other net pass beside them. In the
# core grid pdngen takes M8 for the first strap layer over the rails and finds the rails
# between M8 straps unconnected, so the mesh is a grid of its own.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.4 -spacing 0.95 -pitch 2.7 -offset 0.54

# The deck wants more room between V8 cuts than pdngen's default array leaves. The pitch also
# gives each array an odd count of cuts a side, so that the single V8 cut of the core grid's
# stack at the same crossing falls on a cut of the array. With an even count (0.114) it stood
# 17 nm from two of them, which the router's check marked 8,206 times.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.13

# MACRO GRIDS
# The SRAMs' supply pins are M4 stripes across the whole macro; stacks join them to the M9
# straps that pass over. pdngen's default array puts the two V6 cuts of a stack 34 nm apart
# where the deck wants 45 nm, so the cut pitch is set here.
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
