set output $::env(PORT_TIMING_OUT)
set top $::env(TOP)
file delete $output

# LIBRARIES AND DESIGN
foreach file [concat $::env(PORT_TIMING_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $file
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $top
read_spef $::env(PORT_TIMING_SPEF)

# CONSTRAINTS
# The same functional constraints as the timing model's session, without the inputs'
# driving cell, so that both see a zero slew at every input and the SDC's output load.
set ::clock_tree_built 1
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set filtered [open $output.sdc w]
puts $filtered $constraints
close $filtered
read_sdc $output.sdc

# The model's delay arcs carry no on-chip variation, because the top's timer derates every cell
# delay, the block's too. The table gives the SDC's own cell derates, so that the comparison
# can take the model as the top will.
set derates {min 1.0 max 1.0}
foreach line [split $constraints "\n"] {
    if {![regexp {^\s*set_timing_derate\s+([^\[]*)$} $line -> words]} continue
    if {[lsearch -regexp $words {^-(net_delay|cell_check|data|clock)$}] >= 0 && "-cell_delay" ni $words} continue
    set value [lsearch -inline -regexp $words {^[0-9.]+$}]
    if {"-early" in $words} {
        dict set derates min $value
    } elseif {"-late" in $words} {
        dict set derates max $value
    } else {
        set derates [list min $value max $value]
    }
}

# PATHS OF A PORT
# An input's path counts from the port, so the SDC's input budget drops out as it does in the
# model. An output's path counts from the launching clock edge at the clock port.
proc launch_edge {path_end} {
    set tag [[[$path_end path] start_path] tag]
    if {![regexp { (\S+) ([v^]) clk_src } $tag -> clock mark]} {
        error "port_timing: no launching clock in tag '$tag'"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    return [list $clock $edge [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

proc input_delay {path_end} {
    set path [$path_end path]
    return [expr {[$path arrival] - [[$path start_path] arrival]}]
}

proc capture_clock {path_end} {
    set edge [$path_end target_clk_edge]
    return [list [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
}

proc keep_worst {key value side} {
    upvar #0 ::figures figures
    if {![dict exists $figures $key]} {
        dict set figures $key $value
    } elseif {$side eq "max"} {
        dict set figures $key [expr {max($value, [dict get $figures $key])}]
    } else {
        dict set figures $key [expr {min($value, [dict get $figures $key])}]
    }
}

set figures {}
set unexpected {}
set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]]
set clock_names [lmap port $clock_ports { get_full_name $port }]

# INPUT CHECKS
# Setup is the data delay less the capture clock's latency plus the check's margin, and hold is
# the latency less the data delay plus the margin. Uncertainty is left out, as the top adds its own.
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in $clock_names} continue
    foreach edge {rise fall} {
        foreach side {max min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side \
                -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach path_end $ends {
                if {[$path_end is_unconstrained]} continue
                if {[$path_end is_output_delay]} {
                    lappend unexpected "$name $edge $side reaches output [get_full_name [$path_end pin]]"
                    continue
                }

                # A bound from set_max_delay that ends on a gate rather than a register has no
                # capturing clock, and the model has no arc for it.
                if {[$path_end target_clk_edge] eq "NULL"} continue
                lassign [capture_clock $path_end] clock clock_edge
                set latency [$path_end target_clk_delay]
                set delay [input_delay $path_end]
                set margin [$path_end margin]
                if {$side eq "max"} {
                    set figure [expr {$delay - $latency + $margin}]
                    set kind setup
                } else {
                    set figure [expr {$latency - $delay + $margin}]
                    set kind hold
                }
                keep_worst [list $name $kind $clock $clock_edge $edge $side] $figure max
            }
        }
    }
}

# CLOCK TO OUTPUT
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 50 -endpoint_path_count 50]
            foreach path_end $ends {
                if {[$path_end is_unconstrained]} continue
                lassign [launch_edge $path_end] clock clock_edge time
                set delay [expr {[$path_end data_arrival_time] - $time}]
                keep_worst [list $name clock_to_output $clock $clock_edge $edge $side] $delay $side
            }
        }
    }
}

# CONDITIONS
# Slews at the ports and the external load, at which the model is looked up.
proc port_slew {port edge side} {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    return [sta::time_sta_ui [$vertex slew $edge $side]]
}

# The table is written under a second name and renamed when complete, so that a session that
# stops early leaves no table behind.
set table [open $output.partial w]
puts $table "# port\tarc\tclock\tclock_edge\tedge\tside\tps\tclock_slew_ps\tport_slew_ps\tload_ff"
foreach key [lsort [dict keys $figures]] {
    lassign $key name kind clock clock_edge edge side
    set port [get_ports $name]
    set clock_port [lindex [[lindex [get_clocks $clock] 0] sources] 0]
    set clock_slew [port_slew $clock_port $clock_edge $side]
    set clock [get_full_name $clock_port]
    if {$kind eq "clock_to_output"} {
        set port_slew 0
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $side]]
        set load [expr {$load + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port $side]]}]
    } else {
        set port_slew [port_slew $port $edge $side]
        set load 0
    }
    set figure [sta::time_sta_ui [dict get $figures $key]]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $kind $clock $clock_edge \
        $edge $side $figure $clock_slew $port_slew $load]
}
dict for {side value} $derates {
    puts $table "# derate $side $value"
}
foreach line $unexpected {
    puts $table "# unexpected: $line"
}
close $table
file rename -force $output.partial $output
puts "port_timing: [dict size $figures] arcs written to $output"
