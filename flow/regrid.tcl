# A trial grid on an existing layout: the supply wiring is removed and the grid script laid
# again, so that a new grid can be judged before the layout is rebuilt.
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(REGRID_IN)

foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
source $::env(REGRID_GRID)
write_def $::env(REGRID_OUT)
