# CONGESTION MAP
# The router keeps the capacity and use of each layer in each gcell; the map is written whole,
# and the congestion check picks the rotator's region out of it.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set map [open $congestion_map w]
puts $map "units [$block getDbUnitsPerMicron]"
puts $map "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $map "x $xs"
puts $map "y $ys"
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set j 0} {$j < [llength $ys]} {incr j} {
        set row {}
        for {set i 0} {$i < [llength $xs]} {incr i} {
            lappend row [$grid getCapacity $layer $i $j]/[$grid getUsage $layer $i $j]
        }
        puts $map "$name $j $row"
    }
}
close $map
