set sdc $::env(HANDOFF_SDC)

# LIBRARIES AND DESIGN
foreach file [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

# READ ALONE
# The top reads the delivered file where the sign-off installation is not, so no file may be
# sourced here, and every message of the read counts as a fault.
proc source {args} {
    error "it sources [lindex $args end]"
}
sta::redirect_string_begin
set code [catch {read_sdc $sdc} failure]
set messages [sta::redirect_string_end]
if {$code} {
    puts "FAIL $sdc can't be read alone: $failure"
    exit 1
}
set faults 0
foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        puts "FAIL $sdc: $line"
        incr faults
    }
}
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        puts "FAIL $sdc defines $command, which only the sign-off installation has"
        incr faults
    }
}

# CLOCKS
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] != 2} {
    puts "FAIL $sdc defines the clocks {$clocks}, not clk and axi_clk"
    incr faults
}

if {$faults} {
    puts "handoff sdc: $sdc, $faults faults"
    exit 1
}
puts "handoff sdc: $sdc read alone, clocks [join $clocks {, }], 0 faults"
