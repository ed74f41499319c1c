set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}

# CORNERS
# Setup is judged at the slow corner and hold at the fast one. The SRAMs have one view for both.
define_corners slow fast
foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $file
}
foreach file [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $file
}

# STAGES
proc apply_settings {} {
    read_sdc $::env(SDC_FILE)

    # The layout leaves scan_en free, so that the shift paths are timed and get hold repair
    # too. The sign-off modes hold it by case analysis. scan_mode stays low: it only bypasses
    # the reset synchronisers, whose paths end on D inputs that shift mode does not time.
    unset_case_analysis [get_ports scan_en]

    source $::platform/setRC.tcl
    set_dont_use $::env(LAYOUT_DONT_USE)

    # Signals and clocks stay on M2 to M7. M8 and M9 carry the supply mesh.
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc open_stage {name} {
    read_db $::build/$name.odb
    apply_settings
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Extracted wires reach the timer through a SPEF, read for each corner.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Placed stages are timed on estimated wires, globally routed ones on the routes' estimate and
# routed ones on extracted wires.
proc report_stage {name {wires placement}} {
    set reports $::build/reports
    switch $wires {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted { read_extraction $reports/$name.spef }
        default { error "report_stage: no wires named $wires" }
    }
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/$name.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 > $reports/$name.hold.rpt
    report_design_area > $reports/$name.area.rpt
    set setup_wns [format %.1f [worst_slack -max -corner slow]]
    set setup_tns [format %.1f [total_negative_slack -max -corner slow]]
    set hold_wns [format %.1f [worst_slack -min -corner fast]]
    set hold_tns [format %.1f [total_negative_slack -min -corner fast]]
    puts "$name: setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps"

    # figures for the slack check of continuous integration
    set figures [open $reports/$name.timing.json w]
    puts $figures "{\"stage\": \"$name\", \"setup_wns_ps\": $setup_wns, \"setup_tns_ps\": $setup_tns,\
        \"hold_wns_ps\": $hold_wns, \"hold_tns_ps\": $hold_tns}"
    close $figures
}
