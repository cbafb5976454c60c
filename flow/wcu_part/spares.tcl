# SPARE ISLANDS OF THE PARTITION
# The compare logic fills the whole core, so the islands stand on a grid of two columns
# and five rows over it, each at the middle of its cell of the grid (about 121 x 134 um).
proc part_spare_islands {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / $unit}]
    set y0 [expr {[$core yMin] / $unit}]
    set width [expr {[$core dx] / $unit}]
    set height [expr {[$core dy] / $unit}]
    set columns 2
    set rows 5
    set islands {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend islands [list r${row}c$column \
                [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $islands
}
