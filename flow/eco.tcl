source flow/setup.tcl
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]

# FIXES
# Each entry changes the routed design in one place: {resize INSTANCE MASTER} gives a cell
# another size or flavour, {delay PIN MASTER} puts a delay cell ahead of a load pin for hold.
# Hold into the check memory's write data missed by 0.06 ps at FF after routing (RTL of the
# kit-cell reset bypass), so one buffer goes ahead of that pin.
set fixes {
    {delay {u_core.u_check.u_bank_b_1.u_macro/wd_in[64]} BUFx2_ASAP7_75t_L}
}

# A net whose pins change or move loses its wires and is routed again.
set touched {}
foreach fix $fixes {
    lassign $fix kind target master
    switch $kind {
        resize {
            set inst [$block findInst $target]
            $inst swapMaster [[ord::get_db] findMaster $master]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                }
            }
        }
        delay {
            lappend touched [[$block findITerm $target] getNet]
            set cell [insert_buffer -load_pins [get_pins $target] -buffer_cell $master \
                -buffer_name eco_delay -net_name eco_delay]
            lappend touched [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]
        }
        default {
            error "eco: no fix of kind $kind"
        }
    }
}

if {[llength $fixes]} {
    global_route -start_incremental
    detailed_placement
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1
}
puts "eco: [llength $fixes] fixes, [llength [lsort -unique $touched]] nets routed again"

report_stage eco extracted
save_stage eco
