source flow/setup.tcl
open_stage scan_stitch

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement

report_stage detail_place
save_stage detail_place
