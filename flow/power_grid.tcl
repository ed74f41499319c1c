# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 join every M9 strap of their net through single-cut stacks, which leave
# most of the M3 to M7 tracks to signals. M9 carries only supply: straps of 1.7 um at the
# deck's 1.0 um spacing for wide metal fill 31% of the layer for each net. They are the block's
# pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# M8 MESH
# Each M8 strap is centred on a rail of its own net (VSS rails lie on even multiples of the
# row height) and is as wide as the other net's stacks, 0.27 um to either side, allow. In the
# core grid pdngen takes M8 for the first strap layer over the rails and finds the rails
# between M8 straps unconnected, so the mesh is a grid of its own.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.4 -spacing 0.41 -pitch 1.62 -offset 0.54

# The deck wants more room between V8 cuts than pdngen's default array leaves. The pitch also
# gives each array an odd count of cuts a side, so that the single V8 cut of the core grid's
# stack at the same crossing falls on a cut of the array. With an even count it stood 17 nm
# from two of them, which the router's check marked 8,206 times at a pitch of 0.114 um (run
# r11), and 26,352 times on M9 straps of 1.8 um.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.13

# MACRO GRIDS
# The SRAMs' supply pins are horizontal M4 stripes across the whole macro, VSS and VDD in turn
# every 0.384 um. Stacks join every stripe to each M9 strap of its net that crosses it, with
# two cuts a level, as many as the deck allows: the stack's M7 pad may be at most 0.64 um wide
# across, and four cuts made it 255 times too wide in the sign-off DRC (run r22). pdngen's
# default array puts the V6 cuts of a stack 34 nm apart where the deck wants 45 nm, so
# the cut pitch is set here.
# Over the macros the M8 straps are centred on every third stripe of their net, so that the
# stacks of the other net pass between them, and are narrow enough for three rows of V8 cuts,
# whose middle row meets the stacks' cuts. A mirrored macro has its stripes 0.192 um higher in
# its frame than an upright one, hence one grid for each.
foreach {name orients offset} {sram_upright {R0 MY} 0.048 sram_mirrored {R180 MX} 0.240} {
    define_pdn_grid -name $name -macro -cells {fakeram7_.*} -orient $orients -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M8 -width 0.42 -spacing 0.732 -pitch 2.304 -offset $offset -starts_with GROUND
    add_pdn_connect -grid $name -layers {M4 M9} -max_columns 2 -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.13
}

pdngen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ARRAYS AT THE MACRO EDGES
# Where an M9 strap straddles a macro's east or west edge, the core mesh's M8 strap ends 40 nm
# short of the edge and the macro grid's strap starts at it, and pdngen joins both to the M9
# strap. Where the two arrays face each other, their cuts stand 41 nm apart (124 and 83 cut
# spacing markers in the trials), and the core mesh's array goes: its M8 strap is joined at the
# next M9 strap of its net. Every other core mesh array at the edge stays, since it is the only
# place where the macro grids and the core mesh meet outside the band: without them the pin
# channels between the macros draw their current from the band alone, down up to 84 um of
# M9, and read up to 3.4% of drop (floorplan notes, section Feed offset).
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reach [expr {$dbu / 10}]
set mesh_height [expr {round(0.4 * $dbu)}]
set macro_height [expr {round(0.42 * $dbu)}]
# Arrays whose boxes lie this close in y, one on either side of the edge, face each other.
set facing [expr {round(0.1 * $dbu)}]
set edge_arrays 0
set edge_kept 0
foreach name {VDD VSS} {
    set core_arrays {}
    set macro_arrays {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
            if {[$box getDY] == $mesh_height} {
                lappend core_arrays $box
            } elseif {[$box getDY] == $macro_height} {
                lappend macro_arrays $box
            }
        }
    }
    foreach box $core_arrays {
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {[$box yMax] < $y0 - $dbu || [$box yMin] > $y1 + $dbu} continue
            if {abs([$box xMax] - $x0) >= $reach && abs([$box xMin] - $x1) >= $reach} continue
            set faces 0
            foreach other $macro_arrays {
                if {abs([$other xMin] - [$box xMax]) > $reach && abs([$other xMax] - [$box xMin]) > $reach} continue
                if {[$other yMin] - [$box yMax] < $facing && [$box yMin] - [$other yMax] < $facing} {
                    set faces 1
                    break
                }
            }
            if {$faces} {
                odb::dbSBox_destroy $box
                incr edge_arrays
            } else {
                incr edge_kept
            }
            break
        }
    }
}
puts "power grid: $edge_kept core mesh arrays at macro edges kept"
puts "power grid: $edge_arrays core mesh arrays at macro edges removed"

# The M8 straps over the macros at the west and east edges end on the die's edge, where
# pdngen makes pins of them too. The chip feeds the block only through M9, so those go.
foreach name {VDD VSS} {
    foreach port [[[ord::get_db_block] findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            set kept {}
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            if {[llength $kept]} {
                set pin [odb::dbBPin_create $port]
                foreach box $kept {
                    odb::dbBox_create $pin {*}$box
                }
                $pin setPlacementStatus $status
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
