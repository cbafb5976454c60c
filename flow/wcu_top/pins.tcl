# PIN HELPERS
# Ports go on the tracks of their layer, in the order given, evenly over a stretch of one
# edge. West and east pins take met3, south pins met2.
proc pins_spread {ports edge layer low high} {
    set count [llength $ports]
    if {!$count} {
        return
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {double([$tech_layer getPitch]) / [top_unit]}]
    set step [expr {($high - $low) / $count}]
    if {$step < $pitch} {
        error "pins: $count pins do not fit between $low and $high um on the $edge edge"
    }
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die xMax]) / [top_unit]}]
    set along $low
    foreach port $ports {
        set at [expr {(floor(($along + $step / 2) / $pitch) + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $width $at] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

# Top ports in the order, north to south, of the partition pins that they feed or that
# feed them. Top bit (bits per partition) * b + j goes with bit j of u_part<b>.
proc pins_by_partition {inst buses} {
    set band [top_index $inst]
    set unit [expr {double([top_unit])}]
    set keyed {}
    foreach bus $buses {
        set width [llength [get_ports "$bus\[*\]"]]
        set per_part [expr {$width / 4}]
        for {set bit 0} {$bit < $per_part} {incr bit} {
            set iterm [$inst findITerm "$bus\[$bit\]"]
            if {$iterm eq "NULL"} {
                error "pins: [$inst getName] has no pin $bus\[$bit\]"
            }
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            lappend keyed [list $y "$bus\[[expr {$band * $per_part + $bit}]\]"]
        }
    }
    return [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]
}

proc pins_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# CLOCK AND SHARED CONTROLS
# The clock enters at the middle of the west edge, where the channel between partitions 1
# and 2 meets it. The shared west inputs sit on both sides of it, and the shared east
# outputs at the middle of the east edge. The middle stretch is kept free of band pins.
set middle [expr {($core_y0 + $core_y1) / 2}]
set shared_west [pins_names {vec_tsidx[*] vec_valid smp_valid rst_n cfg_valid cfg_data[*]}]
set shared_east [pins_names {res_valid rsp_valid rsp_error rsp_data[*]}]
set met3_pitch [expr {double([[$tech findLayer met3] getPitch]) / $unit}]
set reserve [expr {2 * $met3_pitch * ([llength $shared_west] + 1)}]
set half [expr {[llength $shared_west] / 2}]
place_pin -pin_name clk -layer met3 -force_to_die_boundary \
    -location [list 0 [expr {(floor($middle / $met3_pitch) + 0.5) * $met3_pitch}]]
pins_spread [lrange $shared_west 0 [expr {$half - 1}]] west met3 \
    [expr {$middle + $met3_pitch}] [expr {$middle + $reserve / 2}]
pins_spread [lrange $shared_west $half end] west met3 \
    [expr {$middle - $reserve / 2}] [expr {$middle - $met3_pitch}]
pins_spread $shared_east east met3 [expr {$middle - $reserve / 2}] [expr {$middle + $reserve / 2}]

# BAND PINS
# A band's samples and expect codes enter the west edge within the band, in the order of
# the partition's west pins, and its fail classes leave the east edge in the order of the
# partition's east pins. Bands run from channel middle to channel middle, and the outer
# bands to 20 um short of the die corners.
foreach inst $parts {
    lassign [top_box $inst] x0 y0 x1 y1
    set band [top_index $inst]
    set high [expr {$band == 0 ? $die_height - 20.0 : $y1 + $channel / 2}]
    set low [expr {$band == 3 ? 20.0 : $y0 - $channel / 2}]
    set west_high [expr {$band == 2 ? min($high, $middle - $reserve / 2) : $high}]
    set west_low [expr {$band == 1 ? max($low, $middle + $reserve / 2) : $low}]
    pins_spread [pins_by_partition $inst {smp_hi smp_lo vec_expect}] west met3 $west_low $west_high
    set east_high [expr {$band == 2 ? min($high, $middle - $reserve / 2) : $high}]
    set east_low [expr {$band == 1 ? max($low, $middle + $reserve / 2) : $low}]
    pins_spread [pins_by_partition $inst {res_fail}] east met3 $east_low $east_high
}

# SCAN PINS
# Chains 4b to 4b+3 run through partition b, whose scan pins face south, so their ports
# and the scan controls sit under the partition column. The top's own eight chains are
# stitched in columns west to east, and each pair of ports stands under its column.
set partition_scan [pins_names {scan_en scan_mode}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend partition_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pins_spread $partition_scan south met2 $part_x [expr {$part_x + $part_width}]
set own_scan {}
for {set chain 16} {$chain < 24} {incr chain} {
    lappend own_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pins_spread $own_scan south met2 [expr {$part_x + $part_width + 20.0}] [expr {$core_x1 - 20.0}]
