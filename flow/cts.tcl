source flow/setup.tcl
open_stage placed
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates every wire with the resistance of the lowest layers. The tree's long
# wires run on M5 and up, which has well under half of it, so the tree is sized for M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, far ahead of the registers. Their
# clock pins leave the clock net here and are hung on the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
}

# TRUNK
# Both clocks enter at the middle of the north edge, in the middle lane group's channel. Each
# runs down that channel to a trunk buffer at the top of the band, which holds most registers,
# and its tree spreads from there. The AXI tree takes the same trunk so that it starts level
# with the core tree.
set band_top 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [[$inst getBBox] yMin] > [[$block getDieArea] yMax] / 2} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set trunk_y [expr {double($band_top) / $units - 3.0}]
set trunks {}
foreach port {clk axi_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set trunk [insert_buffer -net [get_nets $port] -buffer_cell BUFx24_ASAP7_75t_L -location [list $x $trunk_y] \
        -buffer_name ${port}_trunk -net_name ${port}_band]
    set_dont_touch $trunk            ;# kept in place while the tree is built
    dict set trunks $port [get_full_name $trunk]
}

# TREE
# LVT buffers alone, with repeaters on the trunk up to 150 um apart. The slew that the leaves
# aim at is an option of the router's own, which a hook adds.
set tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -distance_between_buffers 150 \
    {*}$tree_options
foreach trunk [dict values $trunks] {
    unset_dont_touch [get_cells $trunk]
}

# MACROS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net two levels above the
# nearest leaf of the ungated tree. The SRAM then takes its clock a little before the registers
# around it, which helps the read paths and the hold time of its inputs.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A leaf counts only if buffers alone lead back to the clk port. A leaf of the AXI tree would
# clock its SRAM at half the rate.
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {"clk" in [lmap port [$net getBTerms] {$port getName}]}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [ungated [[$inst findITerm A] getNet]]} {
        lappend leaf_buffers $inst
    }
}

set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach pin $macro_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[[driver_of [[$nearest findITerm A] getNet]] findITerm A] getNet]
    set name [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block $macro_buffer ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# AXI TREE AGAINST THE CORE TREE
# Paths between the clocks are timed as synchronous, so the AXI registers should take their
# clock with the core registers. The AXI tree is small and has fewer levels, so delay buffers
# ahead of its trunk make up the difference at the slow corner.
proc mean_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$total / $count}
}

set delay_cell BUFx4_ASAP7_75t_L
set axi_trunk [$block findInst [dict get $trunks axi_clk]]
lassign [$axi_trunk getLocation] trunk_x trunk_y
for {set added 0} {$added < 12} {incr added} {
    set gap [expr {[mean_arrival clk slow] - [mean_arrival axi_clk slow]}]
    puts [format "axi_clk: %.1f ps ahead of clk at the slow corner" $gap]
    if {$gap < 10.0} break
    insert_buffer -load_pins [get_pins [dict get $trunks axi_clk]/A] -buffer_cell $delay_cell \
        -location [list [expr {double($trunk_x) / $units}] [expr {double($trunk_y) / $units + 1.0}]] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    detailed_placement
    estimate_parasitics -placement
}

# TIMING WITH THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands.
set ::clock_tree_built 1
apply_settings
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
report_stage cts_tree

# SCAN ORDER ALONG THE TREE
# The stitch ordered each chain by location before the tree stood, so most shift hops ran from
# one leaf to another. The tree builder spends skew on timing, and on such a hop the capture
# leaf could lag the launch leaf by more than the 20 ps or so that clock-to-Q leaves over the
# hold time at the fast corner. Each chain keeps its flops, ports and lockup latches, but its
# flops now follow the tree, leaf by leaf.
source flow/scan_order.tcl

# REPAIR
# Setup binds at the slow corner and hold at the fast one. The SRAM inputs need 50 ps of hold,
# so the hold cells gather at the macros' pin channels, where the floorplan left room.
if {[info exists ::env(REPAIR_TIMING_HOOK)]} {
    source $::env(REPAIR_TIMING_HOOK)
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

report_stage cts
save_stage cts
