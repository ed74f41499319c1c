source flow/setup.tcl

read_verilog $::env(SYNTH_DIR)/synth.v
link_design $::env(TOP)

# OUTLINE
# The die is the core. Its area holds the cells and macros of the first synthesis at 56%
# utilization, and its sides fit the macro rows; the floorplan notes derive both.
set die_width 339.984                  ;# 6296 sites of 0.054 um
set die_height 315.63                    ;# 1169 rows of 0.27 um
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
apply_settings

# MACROS
# Every SRAM has its pins on one vertical edge (M4), so each pair faces a pin channel:
# R0 and MY in the north row, MX and R180 in the south row. None is turned by 90 degrees.
set halo 2.0                           ;# rows are cut this far from every macro
set tall_height 84.0                   ;# fakeram7_256x256
set short_height 46.8                  ;# fakeram7_64x256
set macro_width 33.25
set least_north_channel 35.0           ;# from the pins of one lane group (floorplan notes)
set south_channel 24.0                 ;# input buffer: four 256-bit buses

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no $master instance matches $pattern"
    }
    return [lsort -dictionary $found]
}

# place_macro moves each macro onto the routing tracks, mirrored ones too, so pins are on track.
proc place_pair {left right x y channel orient_left orient_right} {
    place_macro -macro_name $left -location [list $x $y] -orientation $orient_left
    place_macro -macro_name $right -location [list [expr {$x + $::macro_width + $channel}] $y] \
        -orientation $orient_right
    foreach name [list $left $right] {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
}

# North row: three lane groups side by side, the outer macros flush with the die. APP A_k and
# APP B_k face each other next to the band, VC A_k and VC B_k above them.
set back_gap [expr {2 * $halo}]
set north_channel [expr {($die_width - 6 * $macro_width - 2 * $back_gap) / 3}]
if {$north_channel < $least_north_channel} {
    error "north channels of [format %.1f $north_channel] um are narrower than $least_north_channel um"
}
set vc_y [expr {$die_height - $short_height}]
set app_y [expr {$vc_y - 2 * $halo - $tall_height}]
set app_a [find_macros fakeram7_256x256 *u_app*u_bank_a_*]
set app_b [find_macros fakeram7_256x256 *u_app*u_bank_b_*]
set vc_a [find_macros fakeram7_64x256 *u_vc*u_bank_a_*]
set vc_b [find_macros fakeram7_64x256 *u_vc*u_bank_b_*]
foreach a $app_a b $app_b va $vc_a vb $vc_b k {0 1 2} {
    set x [expr {$k * (2 * $macro_width + $north_channel + $back_gap)}]
    place_pair $a $b $x $app_y $north_channel MY R0
    place_pair $va $vb $x $vc_y $north_channel MY R0
}

# South row: the input buffer pair at the west end by the LLR pins, then the check memory pairs
# of lanes 0 to 63 and 64 to 127, each as near the middle of its lanes as the pair before it
# allows. The east end is left to the output formatter and the AXI registers.
set pair_width [expr {2 * $macro_width + $south_channel}]
set x 0.0
set check_a [find_macros fakeram7_256x256 *u_check*u_bank_a_*]
set check_b [find_macros fakeram7_256x256 *u_check*u_bank_b_*]
place_pair {*}[find_macros fakeram7_256x256 *u_input_buffer*u_ram_*] $x 0.0 $south_channel R180 MX
foreach a $check_a b $check_b k {0 1} {
    set lanes_middle [expr {$die_width * (2 * $k + 1) / 4}]
    set x [expr {max($x + $pair_width + $back_gap, $lanes_middle - $pair_width / 2)}]
    place_pair $a $b $x 0.0 $south_channel R180 MX
}

# The foot of each check pair's channel draws its current through the grid's narrowest path,
# so the placer keeps cells out of it.
set channel_foot 20.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach a $check_a b $check_b {
    set a_box [[[ord::get_db_block] findInst $a] getBBox]
    set b_box [[[ord::get_db_block] findInst $b] getBBox]
    set west [expr {min([$a_box xMax], [$b_box xMax])}]
    set east [expr {max([$a_box xMin], [$b_box xMin])}]
    set foot [odb::dbBlockage_create [ord::get_db_block] [expr {$west + round($halo * $dbu)}] 0 \
        [expr {$east - round($halo * $dbu)}] [expr {round($channel_foot * $dbu)}]]
    $foot setSoft
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] was not placed by the floorplan"
    }
}

# BAND
# The middle band lies between the rows and holds the rotator, the lanes and the pins of the
# west and east edges.
set band_bottom [expr {$tall_height + $halo}]
set band_top [expr {$app_y - $halo}]

# UTILIZATION
# The synthesized cells and the macros over the core, before taps and repair.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set start_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start_utilization [expr {100.0 * $start_area / ($die_width * $die_height)}]
puts [format "floorplan: %.0f um2 of cells and macros, %.1f%% of the core" $start_area $start_utilization]

# TAPS
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# POWER GRID
source flow/power_grid.tcl

# PINS
# Every signal pin goes exactly where the committed list puts it, in the order that the top-level
# owner was given with the outline. The list was written once from the release layout and is
# never written from a new one. It must name every port of the design, and no other.
# -placed_status leaves the pins PLACED, as the release layout has them.
set pin_list [open flow/pins.tsv]
set listed {}
foreach line [split [read $pin_list] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} continue
    lassign [split $line "\t"] name edge layer x y width height
    if {[get_ports -quiet $name] eq ""} {
        error "the pin list names $name, which is no port of $::env(TOP)"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend listed $name
}
close $pin_list
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        error "port [$bterm getName] is not in the pin list"
    }
}

# SETTINGS
# The floorplan and scan check reads these beside the placed DEF.
set block [ord::get_db_block]
proc layer_name {level} {
    [[ord::get_db_tech] findRoutingLayer $level] getName
}
set settings [open $build/reports/settings.json w]
puts $settings [format {{"die": [%.3f, %.3f], "start_utilization_pct": %.2f, "halo_um": %.2f,
 "north_channel_um": %.2f, "south_channel_um": %.2f, "band_um": [%.3f, %.3f],
 "signal_layers": ["%s", "%s"], "clock_layers": ["%s", "%s"]}} \
    $die_width $die_height $start_utilization $halo $north_channel $south_channel $band_bottom $band_top \
    [layer_name [$block getMinRoutingLayer]] [layer_name [$block getMaxRoutingLayer]] \
    [layer_name [$block getMinLayerForClock]] [layer_name [$block getMaxLayerForClock]]]
close $settings

report_design_area
save_stage floorplan
