source flow/setup.tcl
open_stage global_place

set block [ord::get_db_block]
set chain_count 16
set stripes_per_chain 2
set asynchronous_inputs {rst_n axi_rst_n}

# NET TRACING
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The port and edge that clock a pin: through buffers, inverters and clock gates to a port.
proc clock_source {net} {
    set inverted 0
    while {1} {
        set source [driver $net]
        if {$source eq ""} {
            error "clock net [$net getName] has no driver"
        }
        if {[string match *dbBTerm* $source]} {
            return [list [$source getName] [expr {$inverted ? "fall" : "rise"}]]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set net [[$inst findITerm A] getNet]
            if {[string match *INV $kind]} {
                set inverted [expr {!$inverted}]
            }
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
}

# A synchroniser's first stage: its D input comes from an asynchronous port through buffers and
# inverters alone.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} {
            return 0
        }
        if {[string match *dbBTerm* $source]} {
            return [expr {[$source getName] in $::asynchronous_inputs}]
        }
        set inst [$source getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# SCAN FLOPS BY DOMAIN
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend domains $domain $inst
    if {[first_stage $inst]} {
        lappend first_stages [$inst getName]
    }
}

# ORDER BY LOCATION
# Each domain is cut into upright stripes of equal flop count, walked from the north edge down
# and back up again, so that consecutive flops stand close together and a chain of two stripes
# starts and ends near its ports on the north edge. The domains follow each other, largest
# first, and the whole walk is cut into chains of equal length.
proc walk {insts stripe_count} {
    set by_x [lsort -real -index 1 [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]]
    set stripe_size [expr {max(1, int(ceil(double([llength $by_x]) / $stripe_count)))}]
    set order {}
    set stripe 0
    for {set start 0} {$start < [llength $by_x]} {incr start $stripe_size} {
        set column [lsort -real -decreasing -index 2 [lrange $by_x $start [expr {$start + $stripe_size - 1}]]]
        if {$stripe % 2} {
            set column [lreverse $column]
        }
        lappend order {*}[lmap item $column { lindex $item 0 }]
        incr stripe
    }
    return $order
}

set total 0
dict for {domain insts} $domains {
    incr total [llength $insts]
}
set chain_length [expr {int(ceil(double($total) / $chain_count))}]
set sequence {}
foreach domain [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]] {
    set insts [dict get $domains $domain]
    set stripes [expr {max(1, round(double([llength $insts]) / $chain_length * $stripes_per_chain))}]
    foreach inst [walk $insts $stripes] {
        lappend sequence [list $inst $domain]
    }
}

# The flop whose D input a net reaches through buffers and inverters alone.
proc flop_behind {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match SDF* $master]} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set found [flop_behind [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Each synchroniser's second stage follows its first in the walk, so that the first stage's
# output feeds the second stage alone.
foreach name $first_stages {
    set first [$block findInst $name]
    set second [flop_behind [[$first findITerm QN] getNet]]
    if {$second eq ""} {
        error "synchroniser first stage $name drives no second stage"
    }
    set from [lsearch -index 0 $sequence $second]
    set entry [lindex $sequence $from]
    set sequence [lreplace $sequence $from $from]
    set sequence [linsert $sequence [expr {[lsearch -index 0 $sequence $first] + 1}] $entry]
}

# CHAINS
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $sequence [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    # A chain must not end on a synchroniser's first stage, whose output may only feed its
    # second stage: such a flop trades places with the one before it.
    set last [lindex $members end 0]
    if {[$last getName] in $first_stages} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}

# STITCH
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set lockup_count 0
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set net [port_net scan_in\[$chain\]]
    set previous ""
    set element 0
    foreach member $members {
        lassign $member inst domain
        # A lockup latch, open while the launching clock is low, carries the chain into
        # another domain half a cycle late, so that the two trees' skew cannot break hold.
        if {$previous ne "" && $domain ne $previous} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $launch_clock
            set net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $net
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "$chain $element [$latch getName] latch"
            incr element
            incr lockup_count
        }
        [$inst findITerm SI] connect $net
        puts $report "$chain $element [$inst getName] [join $domain :]"
        incr element
        set net [[$inst findITerm QN] getNet]
        set launch_clock [[$inst findITerm CLK] getNet]
        set previous $domain
    }

    # The scan output was tied low in the netlist; its tie cell goes.
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        $out disconnect
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $out connect $net
}
close $report
global_connect

set lengths [lmap members $chains { llength $members }]
puts "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $lockup_count lockup latches, domains\
    [dict map {domain insts} $domains { llength $insts }]"

report_stage scan_stitch
save_stage scan_stitch
