source flow/setup.tcl
set ::clock_tree_built 1
open_stage global_route

# DETAILED ROUTE
# The route follows the guides of the global route stage.
detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules and the library has no diode, so the check
# is kept to see that nothing changes that, and any fault is cured with metal bridges.
if {[check_antennas -report_file $build/reports/route.antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
    check_antennas -report_file $build/reports/route.antenna.rpt
}

report_stage route extracted
save_stage route
