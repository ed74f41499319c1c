source flow/setup.tcl
open_stage detail_place
estimate_parasitics -placement

# PORTS AND LIMITS
# Every switching port gets a buffer of its own. The repair of slew, load and fanout then
# builds the trees of the high-fanout nets, scan_en among them. Both use LVT cells alone.
set_dont_use *_SL
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/placed.limits.rpt

# SETUP
# Setup is repaired over both corners, which the slow one binds. LVT cells may become SLVT
# here and only here. Hold at the fast corner is reported here and repaired behind the
# clock tree, where the SRAM write pins need most of it.
unset_dont_use *_SL
set_dont_use $::env(LAYOUT_DONT_USE)
if {[info exists ::env(REPAIR_TIMING_HOOK)]} {
    source $::env(REPAIR_TIMING_HOOK)
}
repair_timing -setup
detailed_placement
check_placement

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "placed: %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

report_stage placed
save_stage placed
