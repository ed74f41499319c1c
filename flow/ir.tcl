set out $::env(IR_OUT)
file mkdir $out

# The analysis takes each instance's power from a table, so no Liberty is read. With the
# Liberty loaded the solver read drops thirty times those of the sign-off analysis.

# LAYOUT
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# Sheet resistance in ohm a square and cut resistance in ohm, from the platform's RC values
# times each layer's least width. The platform gives M8 and M9 none, so they take M7's.
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
# IR_IDEAL names layers taken as lossless, to split the drop into its shares.
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
dict for {layer ohms} [dict merge $sheet $cut] {
    [$tech findLayer $layer] setResistance [expr {$layer in $ideal ? 1e-4 : $ohms}]
}
if {[llength $ideal]} {
    puts "ir: lossless layers $ideal"
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# WORKLOAD POWER
# Each instance takes its power from the sign-off power report of the workload. The SRAMs
# add the specification's memory figure on top of their Liberty power.
set macro_mw {}
set limits [open $::env(IR_LIMITS)]
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set macro_mw $master $milliwatts
    }
}
close $limits

# Fill, taps and decaps draw no current and only slow the solver, so they are removed.
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "ir: $removed fill, tap and decap cells left out"

# The report names instances without the DEF's escapes.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
set table [open $::env(IR_POWER)]
gets $table
set counted 0
set missing 0
set total 0.0
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name master - - - watts
    if {![dict exists $instances $name]} {
        if {$watts > 0} {
            incr missing
        }
        continue
    }
    set inst [dict get $instances $name]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    }
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
    incr counted
}
close $table
puts [format "ir: %d instances carry %.1f mW, %d with power not in the layout" $counted [expr {$total * 1e3}] $missing]

# FEED POINTS
# The solver feeds a net at its pins. Each net's pins are replaced by squares on its M9
# straps at the feed points under the bump pads, 1.6 um squares as the sign-off analysis
# takes them.
proc read_feed_points {path net} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> entries]} {
        error "$path holds no feed points for $net"
    }
    return [regexp -all -inline {\[\"M9\", ([0-9.]+), ([0-9.]+)\]} $entries]
}

set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.8 * $dbu)}]
    set points 0
    foreach {- x y} [read_feed_points $::env(IR_FEEDS) $net_name] {
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        incr points
    }
    $pin setPlacementStatus FIRM
    puts "ir: $net_name fed at $points points"
}

# ANALYSIS
foreach net_name $::env(IR_NETS) {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
puts "ir: done"
