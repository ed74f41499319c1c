source flow/setup.tcl
open_stage scan_swap

# GLOBAL PLACEMENT
# Cells fill about 40% of the free rows once placement has buffered and sized them. A target
# density of 0.55 leaves the rotator's buses room, and placement watches the routes.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

report_stage global_place
save_stage global_place
