source flow/setup.tcl
open_stage floorplan

# SCAN SWAP
# scan_replace fails on this kit, so every flip-flop is replaced here by the scan flop of the
# same size and edge. SDFH and SDFL have QN only, like the flops they replace, so D, CLK and QN
# keep their nets; SE joins scan_en and SI is left open for the stitch.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> edge size flavour]} {
        if {![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend left "$name ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

if {[llength $left]} {
    error "[llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flops became scan flops"

save_stage scan_swap
