set top $::env(TOP)
set build $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Cell libraries come first, since the first sets the time unit (ps); the macros' ns views follow.
foreach file [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# SOURCES
set options [list -top $top]
foreach folder $::env(RTL_INCLUDES) {
    lappend options -include $folder
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# netlist pairs register by register with the RTL and every flop becomes a scan flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -stages $build/stages -removed $build/removed.txt

report_results > $build/results.txt
report_estimate -path_count 4 > $build/estimate.txt
report_cell_usage > $build/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $build/paths.txt
write_netlist $build/synth.v
