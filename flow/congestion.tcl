source flow/setup.tcl
open_stage placed

# TRIAL GLOBAL ROUTE
global_route -allow_congestion -verbose

set congestion_map $build/reports/congestion.rpt
source flow/congestion_map.tcl
