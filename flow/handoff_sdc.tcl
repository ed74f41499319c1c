set input $::env(HANDOFF_SDC_IN)
set output $::env(HANDOFF_SDC_OUT)
file delete $output

# LIBRARIES AND DESIGN
# Every corner that sign-off times, so that each clock's reference register is the one nearest
# its mean arrival at all of them.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat $::env(HANDOFF_LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

# REFERENCES
# The sign-off constraints choose each clock's reference register on the layout they are read
# with. Reading them once here on the delivered layout fixes that choice.
set ::clock_tree_built 1
read_sdc $input
array set chosen [array get ::clock_arrival::chosen]
set references {}
foreach key [array names chosen] {
    lassign [split $key ","] clock pin
    if {[dict exists $references $clock]} {
        error "handoff_sdc: $clock has two reference registers"
    }
    set means [lmap corner $corners { format "%.1f" [mean_clock_arrival $clock $corner] }]
    dict set references $clock [list $pin $means]
}

# DELIVERED TEXT
# The same constraints with the installation's file left out and each reference written as its pin.
set source [open $input]
set text [read $source]
close $source
regsub -all -line {^\s*source\s.*\n} $text {} text
dict for {clock reference} $references {
    lassign $reference pin means
    set note "# $clock budgets count from $pin, the register nearest the mean arrival of $clock\n"
    append note "# at the registers of the delivered layout: [join [lmap corner $corners mean $means { format "%s ps %s" $mean $corner }] {, }].\n"
    set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set count [regsub -all -line "^(\\s*set \\S+ )\\\[at_mean_arrival $clock\\\]\\s*$" $text "$note\\1$words" text]
    if {$count == 0} {
        error "handoff_sdc: no line sets a reference of $clock"
    }
}

# The sign-off installation propagates the clocks when it measures them. The delivered file
# does so itself, ahead of the first reference, since a reference pin's arrival counts only on
# a propagated clock.
set propagate "# The routed block's clocks are propagated, as its budgets assume.\nset_propagated_clock \[all_clocks\]\n\n"
if {![regsub -line {^# [^\n]* budgets count from } $text "$propagate&" text]} {
    error "handoff_sdc: no reference to put the clocks' propagation ahead of"
}
foreach word {source at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[regexp -line "(^|\\s|\\\[)$word\\M" $text]} {
        error "handoff_sdc: the delivered text still holds $word"
    }
}

set delivered [open $output.partial w]
puts -nonewline $delivered $text
close $delivered
file rename -force $output.partial $output
puts "handoff_sdc: $output with references [join [dict keys $references] {, }]"
