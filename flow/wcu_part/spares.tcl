# SPARE ISLANDS OF THE PARTITION
# The islands stand 116 to 132 um apart, within the 280 um that the buf_2 of the mix
# drives under the slew limit, so that buffer is the strong one and no buf_8 is added.
# The partition has no pin diodes either: with them and a buf_8 in each island it placed
# at 62.3%, over its utilization band of 60 +/- 2%, so a fix here lands new contacts on
# the spare outputs that it uses.
set ::spare_strong_kind buf
set ::spare_pin_diodes 0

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
