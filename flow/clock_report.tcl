source flow/setup.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
open_stage $stage

# PARASITICS
# A routed stage is extracted, an earlier one estimated from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_extraction $build/reports/$stage.clock.spef
} else {
    estimate_parasitics -placement
}

# CLOCK SINKS
# One line a sink: early and late arrival of the rising edge at the slow and the fast corner,
# and the slow corner's slew, which bounds the typical one.
set table [open $build/reports/$stage.clock.tsv w]
foreach clock [all_clocks] {
    puts $table "clock\t[get_name $clock]\t[format %.3f [sta::time_sta_ui [$clock period]]]"
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [$pin instance]]
    set name [get_full_name $pin]
    set kind register
    if {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock]} {
        set kind macro
    }
    set figures {}
    set clock ""
    foreach corner {slow fast} {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            error "no rising arrival at $name at the $corner corner"
        }
        lappend figures $early $late
    }
    set slew [get_property $pin slew_max_rise]
    puts $table "sink\t$clock\t$kind\t$name\t[join $figures \t]\t[format %.3f $slew]"
    dict set sinks $inst $name
}

# PORT REGISTERS
# The registers that an input port reaches and those that drive an output port.
proc register_pins {pins} {
    set found {}
    foreach pin $pins {
        set inst [get_full_name [$pin instance]]
        if {[dict exists $::sinks $inst]} {
            lappend found [dict get $::sinks $inst]
        }
    }
    lsort -unique $found
}

foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} continue
    foreach pin [register_pins [get_fanout -from $port -flat -endpoints_only]] {
        puts $table "port\t$name\tinput\t$pin"
    }
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach pin [register_pins [get_fanin -to $port -flat -startpoints_only]] {
        puts $table "port\t$name\toutput\t$pin"
    }
}
close $table
