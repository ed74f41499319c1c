# The next element behind a net, through any buffers and inverters that repair put on the
# shift path, with the count of inversions on the way.
proc scan_next {net {inversions 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst $inversions]
        } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            lappend found [list latch $inst $inversions]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINVDC)} $master -> kind]} {
            set count [expr {$inversions + ($kind in {INV CKINVDC})}]
            lappend found {*}[scan_next [[$inst findITerm Y] getNet] $count]
        }
    }
    return $found
}

proc scan_input {element} {
    lassign $element kind inst
    $inst findITerm [expr {$kind eq "latch" ? "D" : "SI"}]
}

proc scan_output {element} {
    lassign $element kind inst
    [$inst findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet
}

proc leaf_of {element} {
    [[lindex $element 1] findITerm CLK] getNet
}

proc hop_length {from to} {
    lassign [[lindex $from 1] getLocation] x0 y0
    lassign [[lindex $to 1] getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# The clock port and edge of a register, back through the tree.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
            if {[regexp {^(INV|CKINV)} $master]} {
                set inverted [expr {!$inverted}]
            }
        }
    }
    return "[[lindex [$net getBTerms] 0] getName]:[expr {$inverted ? "fall" : "rise"}]"
}

# Whether a net reaches the D input of a flop through buffers and inverters alone.
proc feeds_data {net inst} {
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$load eq $inst && $pin eq "D"} {
            return 1
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINVDC)} [[$load getMaster] getName]]} {
            if {[feeds_data [[$load findITerm Y] getNet] $inst]} {
                return 1
            }
        }
    }
    return 0
}

# A buffer left without loads goes, and so does any buffer ahead of it that it alone loaded.
proc drop_unloaded {net} {
    while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINVDC)} [[$driver getMaster] getName]]} {
            return
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The clock tree's nodes from the port down to a leaf net.
proc tree_path {leaf} {
    set path {}
    set net [$::block findNet $leaf]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set path [linsert $path 0 [$driver getName]]
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return $path
}

set chain_count 16
set across_before 0
set across_after 0
set length_before 0
set length_after 0
set hops 0
set emptied {}
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {

    # trace the chain
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set elements {}
    while {1} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            error "scan chain $chain forks or stops after [llength $elements] elements"
        }
        lassign [lindex $next 0] kind inst inversions
        if {$inversions % 2} {
            error "scan chain $chain inverts between elements at [$inst getName]"
        }
        set element [list $kind $inst]
        if {$kind eq "port"} break
        lappend elements $element
        set net [scan_output $element]
    }
    set head [[scan_input [lindex $elements 0]] getNet]

    # The scan output keeps any port buffers and inverters that serve it alone, as far back as
    # an even count of inversions.
    set tail [lindex $element 1]
    set pin $tail
    set inversions 0
    set net [$pin getNet]
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINVDC)} [[$driver getMaster] getName] -> kind]} break
        set pin [$driver findITerm A]
        set inversions [expr {$inversions + ($kind in {INV CKINVDC})}]
        if {$inversions % 2 == 0} {
            set tail $pin
        }
        set net [$pin getNet]
    }

    for {set i 1} {$i < [llength $elements]} {incr i} {
        set from [lindex $elements [expr {$i - 1}]]
        set to [lindex $elements $i]
        incr length_before [hop_length $from $to]
        incr hops
        if {[leaf_of $from] ne [leaf_of $to]} {
            incr across_before
        }
    }

    # Segments lie between lockup latches. A synchroniser's second stage stays behind its first.
    set segments {}
    set pieces {}
    set previous ""
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "latch"} {
            lappend segments $pieces [list [list $element]]
            set pieces {}
            set previous ""
            continue
        }
        if {$previous ne "" && [feeds_data [scan_output $previous] $inst]} {
            lset pieces end [concat [lindex $pieces end] [list $element]]
        } else {
            lappend pieces [list $element]
        }
        set previous $element
    }
    lappend segments $pieces

    # The leaves below one tree node are taken together, and the nodes in the order in which
    # the stitch first reached them. Within a leaf each flop is followed by the nearest one
    # left. A segment ending on a lockup latch ends on the latch's own leaf.
    set order {}
    for {set s 0} {$s < [llength $segments]} {incr s} {
        set groups [dict create]
        foreach unit [lindex $segments $s] {
            dict lappend groups [[leaf_of [lindex $unit 0]] getName] $unit
        }
        set leaves [dict keys $groups]
        set last ""
        set latch [lindex $segments [expr {$s + 1}] 0 0]
        if {$latch ne "" && [lindex $latch 0] eq "latch" && [dict exists $groups [[leaf_of $latch] getName]]} {
            set last [[leaf_of $latch] getName]
            set leaves [lsearch -all -inline -not -exact $leaves $last]
        }
        set ranks [dict create]
        set place 0
        foreach leaf $leaves {
            foreach node [tree_path $leaf] {
                if {![dict exists $ranks $node]} {
                    dict set ranks $node $place
                }
            }
            incr place
        }
        set keyed {}
        foreach leaf $leaves {
            lappend keyed [list [join [lmap node [tree_path $leaf] {format %06d [dict get $ranks $node]}] .] $leaf]
        }
        set sequence [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
        if {$last ne ""} {
            lappend sequence $last
        }
        foreach leaf $sequence {
            set pending [dict get $groups $leaf]
            while {[llength $pending]} {
                set best 0
                if {[llength $order]} {
                    set best_length 1e18
                    for {set i 0} {$i < [llength $pending]} {incr i} {
                        set length [hop_length [lindex $order end] [lindex $pending $i 0]]
                        if {$length < $best_length} {
                            set best $i
                            set best_length $length
                        }
                    }
                }
                lappend order {*}[lindex $pending $best]
                set pending [lreplace $pending $best $best]
            }
        }
    }
    if {[llength $order] != [llength $elements]} {
        error "scan chain $chain: [llength $order] elements after ordering, [llength $elements] before"
    }

    # restitch
    set net $head
    set previous ""
    set element_index 0
    foreach element $order {
        set input [scan_input $element]
        if {[$input getNet] ne $net} {
            lappend emptied [[$input getNet] getName]
            $input disconnect
            $input connect $net
        }
        if {$previous ne ""} {
            incr length_after [hop_length $previous $element]
            if {[leaf_of $previous] ne [leaf_of $element]} {
                incr across_after
            }
        }
        lassign $element kind inst
        set domain [expr {$kind eq "latch" ? "latch" : [clock_domain $inst]}]
        puts $report "$chain $element_index [$inst getName] $domain"
        incr element_index
        set net [scan_output $element]
        set previous $element
    }
    if {[$tail getNet] ne $net} {
        lappend emptied [[$tail getNet] getName]
        $tail disconnect
        $tail connect $net
    }
}
close $report
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        drop_unloaded $net
    }
}
puts [format "scan order: %d of %d hops cross leaves (%d before), %.0f um of hops (%.0f before)" \
    $across_after $hops $across_before [expr {double($length_after) / $units}] [expr {double($length_before) / $units}]]
estimate_parasitics -placement
