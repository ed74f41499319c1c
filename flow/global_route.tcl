source flow/setup.tcl
set ::clock_tree_built 1
open_stage cts

# GLOBAL ROUTE
# Congestion is not allowed, so the stage fails on any overflow.
global_route -congestion_report_file $build/reports/global_route.overflow.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
if {[info exists ::env(REPAIR_TIMING_HOOK)]} {
    source $::env(REPAIR_TIMING_HOOK)
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement

set congestion_map $build/reports/global_route.congestion.rpt
source flow/congestion_map.tcl

report_stage global_route global_routing
save_stage global_route
