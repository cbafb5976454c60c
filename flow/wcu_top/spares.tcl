# SPARE ISLANDS OF THE TOP
# Islands stand where the top's logic is:
# - two in the west strip of each band, at a quarter and three quarters of the band's
#   height, among the input and alignment registers (west<b>n, west<b>s);
# - one south of each SRAM, among most of its input and timeset registers (ram<k>s), and
#   one north of it, among those of its second port (ram<k>n);
# - two in the east strip of each band, at a quarter and three quarters of its height,
#   beside the result registers and counters (east<b>n, east<b>s).
# Needs the procs of top.tcl.
proc top_spare_islands {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / $unit}]
    set core_x1 [expr {[$core xMax] / $unit}]
    set srams [top_srams]
    set sram_x1 [tcl::mathfunc::max {*}[lmap sram $srams { lindex [top_box $sram] 2 }]]
    set islands {}
    foreach part [top_partitions] {
        set band [top_index $part]
        lassign [top_box $part] px0 py0 px1 py1
        set west_x [expr {($core_x0 + $px0) / 2}]
        lappend islands [list west${band}n $west_x [expr {$py0 + 0.75 * ($py1 - $py0)}]]
        lappend islands [list west${band}s $west_x [expr {$py0 + 0.25 * ($py1 - $py0)}]]
    }
    foreach sram $srams {
        lassign [top_box $sram] sx0 sy0 sx1 sy1
        lappend islands [list ram[top_index $sram]s [expr {($sx0 + $sx1) / 2}] [expr {$sy0 - 15.0}]]
        lappend islands [list ram[top_index $sram]n [expr {($sx0 + $sx1) / 2}] [expr {$sy1 + 15.0}]]
    }
    foreach part [top_partitions] {
        lassign [top_box $part] px0 py0 px1 py1
        set east_x [expr {($sram_x1 + $core_x1) / 2}]
        lappend islands [list east[top_index $part]n $east_x [expr {$py0 + 0.75 * ($py1 - $py0)}]]
        lappend islands [list east[top_index $part]s $east_x [expr {$py0 + 0.25 * ($py1 - $py0)}]]
    }
    return $islands
}
