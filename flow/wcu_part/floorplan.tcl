source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
flow_start floorplan [flow_path 1_synth.v]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite [flow_setting KIT_SITE]]
    if {$site ne "NULL"} break
}
set unit [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

# OUTLINE
# The partition's height sets the band height of the top (four partitions and three channels
# in the top's column), and its width then follows from the measured area at 60%
# utilization. Both are fixed at RTL freeze: see PART_CORE_ROWS and PART_CORE_SITES in
# part.mk for the measured figures. One row of margin lies above and below the core.
set core_rows [flow_setting PART_CORE_ROWS]
set core_sites [flow_setting PART_CORE_SITES]
set margin_x [expr {6 * $site_width}]
set margin_y $row_height
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [flow_setting KIT_SITE] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# TRACKS
# Signals and the grid use met1 to met4 only, so met5 gets no tracks.
foreach name {li1 met1 met2 met3 met4} {
    make_tracks $name
}
set_routing_layers -signal met1-met4 -clock met3-met4

# PINS
# Six channel slices are stacked north to south, channel 0 at the top. A channel's samples
# and expect codes enter the west edge within its slice, its timesets enter and its fail
# classes leave the east edge within the same slice. Each slice's hi and lo samples are
# placed phase by phase, as the compare reads them.
proc edge_range {low high} {
    format %.2f-%.2f $low $high
}

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

set channels [expr {[llength [get_ports {vec_expect[*]}]] / 2}]
set phases [expr {[llength [get_ports {smp_hi[*]}]] / $channels}]
set slice [expr {$die_height / $channels}]
set middle [expr {$die_height / 2}]

# The middle 24 um of the west edge is kept for the clock and the common controls.
set reserve 12.0

for {set channel 0} {$channel < $channels} {incr channel} {
    set top [expr {$die_height - $channel * $slice}]
    set bottom [expr {max(0.0, $top - $slice)}]
    set west_low $bottom
    set west_high $top
    if {$bottom >= $middle - 0.01 && $bottom < $middle + $reserve} {
        set west_low [expr {$middle + $reserve}]
    }
    if {$top <= $middle + 0.01 && $top > $middle - $reserve} {
        set west_high [expr {$middle - $reserve}]
    }
    set west {}
    for {set phase 0} {$phase < $phases} {incr phase} {
        set bit [expr {$channel * $phases + $phase}]
        lappend west "smp_hi\[$bit\]" "smp_lo\[$bit\]"
    }
    lappend west "vec_expect\[[expr {2 * $channel}]\]" "vec_expect\[[expr {2 * $channel + 1}]\]"
    set_io_pin_constraint -pin_names $west -region left:[edge_range $west_low $west_high]
    set_io_pin_constraint -pin_names $west -group -order

    set east {}
    for {set phase 0} {$phase < $phases} {incr phase} {
        lappend east "ts_data\[[expr {$channel * $phases + $phase}]\]"
    }
    foreach class {0 1 2} {
        lappend east "res_fail\[[expr {3 * $channel + $class}]\]"
    }
    set_io_pin_constraint -pin_names $east -region right:[edge_range $bottom $top]
    set_io_pin_constraint -pin_names $east -group -order
}

set controls [concat [port_names rst_n] [port_names smp_valid] [port_names cmp_valid] [port_names {chan_en[*]}]]
set_io_pin_constraint -pin_names $controls -region left:[edge_range [expr {$middle - $reserve}] [expr {$middle + $reserve}]]
set_io_pin_constraint -pin_names [port_names res_valid] -region right:[edge_range [expr {$middle - $reserve}] [expr {$middle + $reserve}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:*

# The clock pin sits exactly at the middle of the west edge, on a met3 track, where the
# top's west branch taps it.
set met3 [$tech findLayer met3]
set pitch [expr {double([$met3 getPitch]) / $unit}]
set clock_y [expr {(floor($middle / $pitch) + 0.5) * $pitch}]
place_pin -pin_name clk -layer met3 -location [list 0 $clock_y] -pin_size {0.8 0.3} -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 14 -tapcell_master [flow_setting KIT_TAP_CELL]

# POWER GRID
# met1 rails along the rows and met4 straps, which are also the supply pins that the top
# joins from met5. A 60 um pitch gives each 118 um slice two straps at least.
set power [flow_setting KIT_POWER]
set ground [flow_setting KIT_GROUND]
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$} -power
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$} -ground
global_connect
set_voltage_domain -power $power -ground $ground
define_pdn_grid -name core -pins {met4}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# SCAN FLOPS
# Every flop becomes its scan twin now, so that placement and timing see the scan mux.
# The chains are stitched by location after the first global placement.
scan_swap_flops

flow_hook floorplan
flow_report 2_floorplan
flow_save 2_floorplan 1
