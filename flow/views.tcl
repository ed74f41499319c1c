set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# LIBRARIES
# One corner a session. With several corners loaded the fast view took the slow corner's
# clock-to-output, which would hide hold misses at the top.
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
foreach file [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $file
}
read_db $build/final.odb

# PARASITICS
# Each corner's session extracts the routed wires and writes the SPEF that goes with its model.
# The kit's extraction rules hold a single process model, so the three files carry the same
# resistance and capacitance and only the cells' Liberty differs between corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef

# CONSTRAINTS
# The views take the functional constraints without the input ports' driving cell, which
# the timing model would otherwise count into every arc from the clock port.
set ::clock_tree_built 1
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set filtered [open $views/$corner.sdc w]
puts $filtered $constraints
close $filtered
read_sdc $views/$corner.sdc

# VIEWS
report_checks -path_delay min_max -format end > $views/$corner.ends.rpt
write_timing_model -library_name pilotfish_ldpc_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
puts "views: $corner written"
