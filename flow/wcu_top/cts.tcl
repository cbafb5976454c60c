source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] clock.tcl]
set ::sdc_mode layout
flow_start cts [flow_path 3_place.odb]
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# OFFSETS
# Sized for hold at the fast corner but for the SRAMs, whose lead widens the read window
# at the slow corner.
set input_lead 0.06             ;# input registers ahead of the top's mean (fast)
set launch_lag 0.05             ;# the top's registers after the partitions' (fast)
set capture_lead 0.05           ;# registers from a partition ahead of its registers (fast)
set sram_lead 0.3               ;# SRAM clock pins ahead of the top's mean (slow)

# PLAN GEOMETRY
set block [ord::get_db_block]
set parts [top_partitions]
set srams [top_srams]
set clock_port [get_full_name [lindex [[lindex [all_clocks] 0] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set plan_root_y [lindex [plan_iterm_xy [lindex [[$block findBTerm $clock_port] getBPins] 0]] 1]
set plan_insertion [plan_read_insertion [flow_setting FLOW_PART_CLOCK]]

set plan_column_x0 [tcl::mathfunc::min {*}[lmap part $parts { lindex [top_box $part] 0 }]]
set plan_column_x1 [tcl::mathfunc::max {*}[lmap part $parts { lindex [top_box $part] 2 }]]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double([top_unit])}] [expr {[$core yMin] / double([top_unit])}] \
                   [expr {[$core xMax] / double([top_unit])}] [expr {[$core yMax] / double([top_unit])}]]
set plan_west_x [expr {([lindex $core_box 0] + $plan_column_x0) / 2}]

# Each band runs from channel middle to channel middle. Its spine nodes stand level with
# the partition's clock pin.
set plan_band_ys {}
set plan_band_edges {}
foreach part $parts {
    foreach iterm [$part getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend plan_band_ys [lindex [plan_iterm_xy $iterm] 1]
        }
    }
}
if {[llength $plan_band_ys] != [llength $parts]} {
    error "clock plan: [llength $plan_band_ys] partition clock pins on [$clock_net getName]"
}
for {set band 1} {$band < [llength $parts]} {incr band} {
    set north [top_box [lindex $parts [expr {$band - 1}]]]
    set south [top_box [lindex $parts $band]]
    lappend plan_band_edges [expr {([lindex $north 1] + [lindex $south 3]) / 2}]
}

# Nothing stands on the partition column or the SRAMs.
set plan_keepouts [list [list $plan_column_x0 [lindex $core_box 1] $plan_column_x1 [lindex $core_box 3]]]
foreach sram $srams {
    lappend plan_keepouts [top_box $sram]
}

# The east root stands west of the column, and its trunk runs through the channel at the
# clock pin to the spine in a gap between SRAM columns. Zones are told apart by the gaps
# and by the east edge of the last SRAM column.
set columns [lsort -real -index 0 -unique [lmap sram $srams { lrange [top_box $sram] 0 2 }]]
set columns [lmap column $columns { list [lindex $column 0] [lindex $column 2] }]
set plan_trunk_x [expr {$plan_column_x0 - 20.0}]
set gaps {}
for {set index 1} {$index < [llength $columns]} {incr index} {
    lappend gaps [expr {([lindex $columns [expr {$index - 1}] 1] + [lindex $columns $index 0]) / 2}]
}
set plan_zone_edges [concat $gaps [list [lindex $columns end 1]]]

# The spine stands in the gap that is nearest to the farthest zone, by the middle of its
# sinks.
set zone_xs [dict create]
foreach iterm [$clock_net getITerms] {
    lassign [plan_iterm_xy $iterm] x y
    if {$x > $plan_column_x1} {
        dict lappend zone_xs [expr {[plan_zone $x $y] / 2}] $x
    }
}
set reach {}
foreach gap $gaps {
    set farthest 0.0
    dict for {zone xs} $zone_xs {
        set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set farthest [expr {max($farthest, abs($middle - $gap))}]
    }
    lappend reach [list $farthest $gap]
}
set plan_spine_x [lindex [lsort -real -index 0 $reach] 0 1]
plan_note [format "roots at y %.1f, west spine at x %.1f, east spine at x %.1f" \
               $plan_root_y $plan_west_x $plan_spine_x]

# SPINES AND TAPS
plan_note "[plan_place_gates $clock_net] clock gates moved to the middle of their registers"
detailed_placement
set classes [plan_register_classes $parts $clock_port]
set gated [plan_group $clock_net $parts $classes]
set tap_nets [plan_build $clock_net $parts]
detailed_placement
foreach inst $plan_cells {
    $inst setPlacementStatus FIRM
}

# LEAF TREES
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $gated] { $net getName }] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    {*}[flow_tool_args clock_tree_synthesis]
set_propagated_clock [all_clocks]
plan_note "[plan_fold_taps] taps folded into the roots of their trees"
detailed_placement
estimate_parasitics -placement

# OFFSETS AND PADS
set plan_offsets [dict create input_lead $input_lead launch_lag $launch_lag \
                      capture_lead $capture_lead sram_lead $sram_lead]
set before [plan_balance $plan_offsets]
plan_report [flow_path reports/4_cts_clock_plan.rpt] $before
plan_write [flow_path 4_cts_clock_plan.tcl]
plan_freeze
detailed_placement

# The port budgets now count from the mean register clock of the built tree.
set ::clock_tree_built 1
flow_read_sdc

# PORT BUFFERS
# Left free, this repair moved the band-end channels' input buffers toward their registers
# and sized them up, and hold repair at the routing stage then made delay cells of them.
# They keep their place and size here, and no delay cell enters this repair.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_net} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [string match input* [$inst getName]]} {
            lappend port_buffers $inst
        }
    }
}
foreach inst $port_buffers {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
}
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $delay_cells
plan_note "[llength $port_buffers] port input buffers held through the setup repair"

# REPAIR
# Hold waits for the routing stage, where the tree is balanced again on routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 {*}[flow_tool_args repair_timing]
detailed_placement
check_placement -verbose

unset_dont_use $delay_cells
foreach inst $port_buffers {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

flow_hook cts
estimate_parasitics -placement
flow_report 4_cts
flow_clock_report 4_cts
flow_save 4_cts
