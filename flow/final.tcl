source flow/setup.tcl
set ::clock_tree_built 1
open_stage eco

# FILL
# Every gap in the rows gets a filler cell of the flavour beside it. Decaps are left out,
# because shapes added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHECKS
drt::check_drc -output_file $build/reports/final.drc.rpt
set report [open $build/reports/final.drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
puts "final: $markers design rule markers, $antennas antenna faults"

report_stage final extracted
save_stage final
