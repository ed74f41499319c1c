source flow/setup.tcl
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]

# REPAIR ON EXTRACTED WIRES
# The last setup and hold misses are repaired on the routed design with extracted wires. Setup
# gets 8 ps of margin, because the sign-off timer read the routed design of run r19 up to 4 ps
# worse than the router's. Hold gets 1 ps, since sign-off read hold better than the flow (r16)
# and the clock tree stage has already padded every end by 5 ps. Cells keep their places unless the legaliser must move them, and
# every net whose pins changed or moved is routed again.
read_extraction $build/reports/eco_before.spef
set places {}
set pins {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
}

global_route -start_incremental

# USEFUL SKEW
# The queue counters of the output stage take out_status_ready through many cells against the
# framer's budget, and the tree clocked them early (run r19), so their clock pins get a buffer
# of their own. A BUFx2 took them 33 ps past the mean, beyond the 30 ps that the clock tree
# check allows a port's registers, so the buffer is a BUFx4f. The repair below covers the paths
# that leave them.
set late_registers {u_output.queue_used}
set leaves {}
foreach inst [$block getInsts] {
    foreach prefix $late_registers {
        if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend leaves $leaf [string map {[ \\[ ] \\]} [$inst getName]]/CLK
        }
    }
}
set skewed 0
dict for {leaf clock_pins} $leaves {
    insert_buffer -load_pins [get_pins $clock_pins] -buffer_cell BUFx4f_ASAP7_75t_L \
        -buffer_name eco_skew -net_name eco_skew
    incr skewed [llength $clock_pins]
}
puts "eco: $skewed clock pins on [dict size $leaves] leaves behind a skew buffer"

# EARLIER CLOCK FOR A LATE SCAN PORT REGISTER
# The scan order follows the tree, so the first flop of a chain, which takes its scan_in port,
# and the last, which drives its scan_out port, sit on whatever leaves the order reaches first
# and last. In the layout of commit 250e017 the last flop of chain 12 stood 34 ps after the mean
# arrival of clk, and in that of commit 2e78395 the first flops of chains 2 and 3 did, past the
# 30 ps that a port's registers are allowed. Such a flop takes its clock from the net above its
# leaf buffer, one buffer earlier. Only a buffer may drive that leaf, so the flop keeps its
# clock gate, if any. The repair below covers the hold of the paths that leave it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The scan flop whose SI pin a net reaches through buffers and inverters, if any.
proc scan_load_of {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set found [scan_load_of [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc clock_middle {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc pin_of {iterm} {
    get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

set total 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    set total [expr {$total + [clock_middle $pin]}]
    incr count
}
set mean [expr {$total / $count}]
set retapped 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set flop [driver_of [$bterm getNet]]
        while {$flop ne "" && [regexp {^(BUF|HB|INV)} [[$flop getMaster] getName]]} {
            set flop [driver_of [[$flop findITerm A] getNet]]
        }
    } elseif {[string match scan_in* [$bterm getName]]} {
        set flop [scan_load_of [$bterm getNet]]
    } else {
        continue
    }
    if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} continue
    set clock_pin [$flop findITerm CLK]
    set gap [expr {[clock_middle [pin_of $clock_pin]] - $mean}]
    if {$gap <= 25.0} continue
    set leaf_buffer [driver_of [$clock_pin getNet]]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set above [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $above
    puts [format "eco: %s (%s) clocked from %s, %+.1f ps from the mean before" [$flop getName] \
        [$bterm getName] [$above getName] $gap]
    incr retapped
}
puts "eco: $retapped scan port registers clocked one buffer earlier"

# RESET PIN HOLD IN SHIFT MODE
# In shift mode the reset pins are timed as shift inputs with a hold budget of 0, and the
# functional constraints that the repair reads leave them no hold check. The first stage of the
# core reset synchronizer sits on a late leaf of the tree: in run r35 rst_n missed hold at its D
# pin by 26.7 ps at SS and 14.1 ps at FF in shift mode. Three BUFx2 ahead of the pin add about
# 50 ps at SS; the pin's functional bound (678 ps from the port) keeps over 500 ps.
set reset_first_stage [get_pins {u_reset_core.stages[0]$_DFF_P_/D}]
foreach step {1 2 3} {
    insert_buffer -load_pins $reset_first_stage -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name eco_reset_hold -net_name eco_reset_hold
}
puts "eco: 3 delay buffers ahead of u_reset_core.stages\[0\]/D"

if {[info exists ::env(REPAIR_TIMING_HOOK)]} {
    source $::env(REPAIR_TIMING_HOOK)
}
repair_timing -setup -setup_margin 8
repair_timing -hold -hold_margin 1
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort $names]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco.drc.rpt -verbose 1
puts "eco: [llength $touched] nets routed again"

report_stage eco extracted
save_stage eco
