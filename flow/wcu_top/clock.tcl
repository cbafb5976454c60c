# CLOCK PLAN
# The clock pin sits at the middle of the west edge and drives two roots beside it. The
# west root drives a spine along the west strip, the east root a trunk through the
# channel beside the pin to a north-south spine in a gap between SRAM columns. Both have
# a node in every band. A west band node drives the partition's clock pin through a
# driver of its own, and a strip node for the taps of the band's west strip. An east band
# node drives a row node on each side of the band's SRAM row, and these drive the taps
# along the row. The taps of the east's clock gates hang from a gate node beside the band
# node, or from the trunk where they stand beside it and drive a wide tree. A tap serves
# the sinks of one place that share a target time. The tree builder builds the trees
# below the taps, and clock buffers in front of the nodes and taps (pads) then bring each
# group to its target.

set plan_cell sky130_fd_sc_hd__clkbuf_16
set plan_pad sky130_fd_sc_hd__clkbuf_2
set plan_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Cells that drive registers keep the tree builder's sizes, for the slew at the pins. The
# sign-off holds clock pins to 0.15 ns at the typical corner, about 0.26 ns at the slow
# one, which the flow times.
set plan_drive_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set plan_slew_limit 0.22
# The counters' 72 gates, each in front of 16 registers, share their band zone's group.
set plan_zone_gates {u_counters.*}
set plan_groups [dict create]
set plan_parent [dict create]
set plan_pads [dict create]
set plan_errors [dict create]
set plan_aimed [dict create]
set plan_step [dict create]
set plan_cells {}
set plan_notes {}

proc plan_note {text} {
    lappend ::plan_notes $text
    puts "clock plan: $text"
}

# GEOMETRY
proc plan_iterm_xy {iterm} {
    set box [$iterm getBBox]
    set unit [expr {double([top_unit])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc plan_inst_xy {inst} {
    lassign [top_box $inst] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# A point inside a macro, a partition blockage or beyond the core goes to the nearest
# point clear of them all.
proc plan_clear {x y} {
    set margin 8.0
    set core [[ord::get_db_block] getCoreArea]
    set unit [expr {double([top_unit])}]
    set cx0 [expr {[$core xMin] / $unit + $margin}]
    set cy0 [expr {[$core yMin] / $unit + $margin}]
    set cx1 [expr {[$core xMax] / $unit - $margin}]
    set cy1 [expr {[$core yMax] / $unit - $margin}]
    set x [expr {min(max($x, $cx0), $cx1)}]
    set y [expr {min(max($y, $cy0), $cy1)}]
    set boxes $::plan_keepouts
    set inside [lsearch -all -inline -index 0 [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}] $box
    }] 1]
    if {![llength $inside]} {
        return [list $x $y]
    }
    set best {}
    foreach entry $inside {
        lassign [lindex $entry 1] x0 y0 x1 y1
        foreach point [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                            [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
            lassign $point px py
            if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1} continue
            set clear 1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$px > $bx0 - $margin + 0.01 && $px < $bx1 + $margin - 0.01 &&
                    $py > $by0 - $margin + 0.01 && $py < $by1 + $margin - 0.01} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend best [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
            }
        }
    }
    if {![llength $best]} {
        error "clock plan: no free place near $x $y"
    }
    lrange [lindex [lsort -real -index 0 $best] 0] 1 2
}

# CELLS AND NETS
# A net never takes the name of an instance: parasitics files share one name space for
# both, and a reader then misses the net's wires.
proc plan_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::plan_cell] $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        dict set ::plan_parent $name [[$driver getInst] getName]
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    lassign [plan_clear $x $y] x y
    $inst setLocation [top_dbu $x] [top_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::plan_cells $inst
    return $net
}

proc plan_pin {iterm} {
    sta::db_to_sta_pin $iterm
}

# The rising clock edge at a pin, midway between early and late, in ns.
proc plan_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\([^ ]+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock plan: no rising clock at [get_full_name $pin] ($scene)"
    }
    expr {($early + $late) / 2}
}

proc plan_mean {iterms scene} {
    set count [llength $iterms]
    set step [expr {max(1, $count / 64)}]
    set total 0.0
    set used 0
    for {set index 0} {$index < $count} {incr index $step} {
        set total [expr {$total + [plan_arrival [plan_pin [lindex $iterms $index]] $scene]}]
        incr used
    }
    expr {$total / $used}
}

# PARTITION INSERTION
# The partition's build reports the mean register clock arrival behind its clock pin at
# each corner.
proc plan_read_insertion {file} {
    if {![file exists $file]} {
        error "clock plan: no partition clock report $file"
    }
    set in [open $file]
    set found [dict create]
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+)\s+mean register clock arrival\s+([0-9.]+) ns} $line -> corner value]} {
            dict set found $corner $value
        }
    }
    close $in
    foreach corner {slow fast} {
        if {![dict exists $found $corner]} {
            error "clock plan: $file gives no mean register clock arrival at the $corner corner"
        }
    }
    return $found
}

# SINK CLASSES
# Input registers take the data ports, and capture registers the partitions' outputs.
# Scan ports are shifted at their own slow clock and are left out.
proc plan_instances {pins} {
    set found [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
    return $found
}

proc plan_register_classes {parts clock_port} {
    set out_of {}
    foreach part $parts {
        foreach pin [get_pins -of_objects [get_cells [$part getName]]] {
            if {[get_property $pin direction] eq "output"} {
                lappend out_of $pin
            }
        }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ne $clock_port && ![string match scan_* $name]} {
            lappend data_inputs $port
        }
    }
    dict create \
        in [plan_instances [get_fanout -from $data_inputs -endpoints_only -flat]] \
        capture [plan_instances [get_fanout -from $out_of -endpoints_only -flat]]
}

proc plan_is_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [plan_pin $iterm]]} {
            return 1
        }
    }
    return 0
}

# GATE PLACES
# The placer leaves a clock gate near the tap of its group, up to 600 um from the
# registers that it drives, and each gated tree then grows its own trunk, which spread
# the gated registers by 0.4 ns at the slow corner. Each gate goes to the middle of its
# registers, so that the gated trees stay short and alike and the tree above the gates
# takes up the distances.
proc plan_place_gates {clock_net} {
    set moved 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![plan_is_gate $inst]} continue
        set loads {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
        if {![llength $loads]} continue
        lassign [plan_clear {*}[plan_centre $loads]] x y
        $inst setLocation [top_dbu $x] [top_dbu $y]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# GROUPS
# A sink's group is its side of the partition column, its band, its zone and its class.
proc plan_band {y} {
    set band 0
    foreach edge $::plan_band_edges {
        if {$y < $edge} {
            incr band
        }
    }
    return $band
}

# East of the column, each SRAM column and the east strip is split at the middle of the
# band into a north and a south zone, beside the SRAMs' north and south edges.
proc plan_zone {x y} {
    set zone 0
    foreach edge $::plan_zone_edges {
        if {$x >= $edge} {
            incr zone 2
        }
    }
    if {$y < [lindex $::plan_band_ys [plan_band $y]]} {
        incr zone
    }
    return $zone
}

proc plan_shares_zone {name} {
    foreach pattern $::plan_zone_gates {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc plan_group {clock_net parts classes} {
    set part_names [lmap part $parts { $part getName }]
    set gated {}
    set own_gates [dict create]
    set zone_count [expr {2 * ([llength $::plan_zone_edges] + 1)}]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        lassign [plan_inst_xy $inst] x y
        set side [expr {$x < $::plan_column_x0 ? "west" : "east"}]
        set band [plan_band $y]
        set zone [expr {$side eq "west" ? 0 : [plan_zone $x $y]}]
        set measure [list $iterm]
        if {$name in $part_names} {
            set class partition
            set band [lsearch -exact $part_names $name]
            set side west
            set zone 0
        } elseif {[[$inst getMaster] isBlock]} {
            set class sram
            lassign [plan_iterm_xy $iterm] x y
            set band [plan_band $y]
            set zone [plan_zone $x $y]
        } elseif {[plan_is_gate $inst]} {
            set measure {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend gated [$output getNet]
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend measure $load
                    }
                }
            }

            # A gated group is aligned with the top's registers, even where the gate drives
            # input registers (cfg_data_q). The gate's delay and the input registers' lead
            # together would set the top's time for the whole tree.
            set class gate

            # Each gate but the counters' is a group of its own with its own tap and pads.
            # When a band's six west strip gates shared one, their gated trees differed by
            # up to 0.36 ns and the spread reached 0.808 ns. In the east a gate of its own
            # takes a zone number past the place zones, with the half of its place.
            if {$side eq "west"} {
                dict incr own_gates [list west $band]
                set zone [dict get $own_gates [list west $band]]
            } elseif {![plan_shares_zone $name]} {
                dict incr own_gates [list east $band]
                set zone [expr {$zone + $zone_count * [dict get $own_gates [list east $band]]}]
            }
        } elseif {[dict exists [dict get $classes in] $name]} {
            set class in
        } elseif {[dict exists [dict get $classes capture] $name]} {
            set class capture
        } else {
            set class reg
        }
        set key [list $side $band $zone $class]
        if {![dict exists $::plan_groups $key]} {
            dict set ::plan_groups $key [dict create sinks {} measure {}]
        }
        foreach field {sinks measure} value [list [list $iterm] $measure] {
            dict set ::plan_groups $key $field [concat [dict get $::plan_groups $key $field] $value]
        }
    }
    return $gated
}

# SPINES AND TAPS
proc plan_centre {iterms} {
    set xs [lmap iterm $iterms { lindex [plan_iterm_xy $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [plan_iterm_xy $iterm] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc plan_build {clock_net parts} {
    global plan_west_x plan_trunk_x plan_spine_x plan_root_y plan_band_ys
    set bands [llength $parts]
    set nodes [dict create]

    # West spine: a node in each half, north and south of the root, and one in each band,
    # level with the partition's clock pin
    set root [plan_buffer clock_west_root $plan_west_x $plan_root_y $clock_net]
    foreach half {north south} {
        set members {}
        for {set band 0} {$band < $bands} {incr band} {
            if {($half eq "north") == ([lindex $plan_band_ys $band] > $plan_root_y)} {
                lappend members $band
            }
        }
        if {![llength $members]} continue
        set ys [lmap band $members { lindex $plan_band_ys $band }]
        set node [plan_buffer clock_west_$half $plan_west_x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $root]
        foreach band $members {
            dict set nodes west $band [plan_buffer clock_west_band$band $plan_west_x [lindex $plan_band_ys $band] $node]
        }
    }

    # The registers of a band's west strip hang from a strip node of their own below the
    # band node, so that pads they all need are shared and their clock paths part late.
    for {set band 0} {$band < $bands} {incr band} {
        dict set nodes strip $band [plan_buffer clock_west_band${band}_strip $plan_west_x \
                                        [lindex $plan_band_ys $band] [dict get $nodes west $band]]
    }

    # East trunk and spine: the spine node drives a node in each band, and that one a row
    # node on each side of the band's SRAM row, at the middle of the row's sinks
    set trunk [plan_buffer clock_east_root $plan_trunk_x $plan_root_y $clock_net]
    set spine [plan_buffer clock_east_spine $plan_spine_x $plan_root_y $trunk]
    for {set band 0} {$band < $bands} {incr band} {
        dict set nodes east $band [plan_buffer clock_east_band$band $plan_spine_x [lindex $plan_band_ys $band] $spine]
    }
    # A gate of its own group (zone past the place zones), nearer the trunk than its band's
    # line, whose registers span more than trunk_span (half the perimeter of their box)
    # hangs on the trunk itself and takes pads of its own. The configuration gates stand
    # in the trunk's channel, and u_config.u_receiver_gate's registers lie up to 700 um
    # north and south of it. Hung from a gate node on the trunk, they came 2.2 ns after
    # the gate and 0.98 ns after the latest ungated group (slow corner, before pads), and
    # every other group was padded to them. With every gate along the trunk hung on it,
    # the trunk came 0.17 ns later and the compact gated groups on it overshot their
    # target by up to 0.28 ns.
    set trunk_span 1000.0
    set zone_count [expr {2 * ([llength $::plan_zone_edges] + 1)}]
    set rows [dict create]
    set gate_bands {}
    set trunk_gates {}
    dict for {key group} $::plan_groups {
        lassign $key side band zone class
        if {$side eq "east" && $class eq "gate" && $zone >= $zone_count} {
            lassign [plan_centre [dict get $group sinks]] x y
            set xs [lmap iterm [dict get $group measure] { lindex [plan_iterm_xy $iterm] 0 }]
            set ys [lmap iterm [dict get $group measure] { lindex [plan_iterm_xy $iterm] 1 }]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$zone >= $zone_count && $span > $trunk_span &&
                abs($y - $plan_root_y) < abs($y - [lindex $plan_band_ys $band])} {
                lappend trunk_gates $key
            } else {
                lappend gate_bands $band
            }
        } elseif {$side eq "east"} {
            dict lappend rows [list $band [expr {$zone % 2}]] {*}[dict get $group sinks]
        }
    }

    # The counters' zone groups stay on their row nodes, as in release 2.0: on the gate node
    # with the SRAM write gates, band 2's node reached 0.80 ns of slew (slow corner).
    # Registers behind a gate come a gate's delay later, so the east's gates hang from a
    # node of their own beside the band node, at its depth. On the band node itself, the
    # taps of the SRAM write gates and the configuration gates loaded band 1's node with
    # 0.53 pF, and every east group came about 0.35 ns later (slow corner).
    foreach band [lsort -unique $gate_bands] {
        dict set nodes gates $band \
            [plan_buffer clock_east_band${band}_gates $plan_spine_x [lindex $plan_band_ys $band] $spine]
    }
    dict for {place sinks} $rows {
        lassign $place band half
        set y [lindex [plan_centre $sinks] 1]
        dict set nodes east [list $band $half] \
            [plan_buffer clock_east_band${band}_row$half $plan_spine_x $y [dict get $nodes east $band]]
    }

    # One tap a group at the middle of its sinks, and a driver for each partition pin
    set tap_nets {}
    dict for {key group} $::plan_groups {
        lassign $key side band zone class
        set sinks [dict get $group sinks]
        lassign [plan_centre $sinks] x y

        # A partition's pin driver stands beside its band node, and only its output net
        # crosses the wires of the partition's input pins. Beside the pin, the global
        # router took the short net from the driver's pad on a detour of about 110 um that
        # the detailed router did not, and the correction taken from that difference put
        # partition 1's pin 0.33 ns late (slow corner) once the pads were changed.
        if {$class eq "partition"} {
            set x $::plan_west_x
        }
        if {$side eq "west" && $class ne "partition"} {
            set node [dict get $nodes strip $band]
        } elseif {$side eq "west"} {
            set node [dict get $nodes west $band]
        } elseif {$class eq "gate" && $key in $trunk_gates} {
            set node $trunk
        } elseif {$class eq "gate" && $zone >= $zone_count} {
            set node [dict get $nodes gates $band]
        } else {
            set node [dict get $nodes east [list $band [expr {$zone % 2}]]]
        }
        set name clock_tap_${side}_${band}_${zone}_$class
        set net [plan_buffer $name $x $y $node]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        dict set ::plan_groups $key tap $name
        if {$class ne "partition"} {
            lappend tap_nets $net
        }
    }
    return $tap_nets
}

# The tree builder puts a root buffer of its own behind each tap, so the tap only
# repeats the clock. The root buffer takes its place, and the tap goes.
proc plan_fold_taps {} {
    set folded 0
    dict for {key group} $::plan_groups {
        if {[lindex $key 3] eq "partition"} continue
        set block [ord::get_db_block]
        set tap [$block findInst [dict get $group tap]]
        set output [[$tap findITerm X] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$tap findITerm X]]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {[[lindex $loads 0] getMTerm] ne [[$root getMaster] findMTerm A] || [$root findITerm X] eq "NULL"} continue
        set input [[$tap findITerm A] getNet]
        set parent [dict get $::plan_parent [$tap getName]]
        dict unset ::plan_parent [$tap getName]
        [$tap findITerm A] disconnect
        [$tap findITerm X] disconnect
        [lindex $loads 0] disconnect
        [$root findITerm A] connect $input
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $output
        dict set ::plan_parent [$root getName] $parent
        dict set ::plan_groups $key tap [$root getName]
        incr folded
    }
    return $folded
}

# PADS
# Clock buffers in front of a node or tap delay all that it drives. Each is placed beside
# it, and the pads of a node belong to it, listed from the node's parent on.
proc plan_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock plan: no instance $name"
    }
    return $inst
}

proc plan_pads {name} {
    if {[dict exists $::plan_pads $name]} {
        return [dict get $::plan_pads $name]
    }
    return {}
}

proc plan_insert {name master} {
    set inst [plan_inst $name]
    set index [llength [plan_pads $name]]
    while {[[ord::get_db_block] findInst ${name}_pad$index] ne "NULL"} {
        incr index
    }
    lassign [plan_inst_xy $inst] x y
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $master \
        -load_pins [list [plan_pin [$inst findITerm A]]] -location [list $x $y] \
        -buffer_name ${name}_pad$index -net_name clknet_${name}_pad$index]]
    dict lappend ::plan_pads $name [$pad getName]
    return $pad
}

# The pad next to the node goes, and the node takes its input net.
proc plan_remove_pad {name} {
    set pads [plan_pads $name]
    if {![llength $pads]} {
        return
    }
    set pad [plan_inst [lindex $pads end]]
    set node [plan_inst $name]
    set input [[$pad findITerm A] getNet]
    set between [[$pad findITerm X] getNet]
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    [$node findITerm A] disconnect
    [$node findITerm A] connect $input
    odb::dbInst_destroy $pad
    if {[llength [$between getITerms]] == 0} {
        odb::dbNet_destroy $between
    }
    dict set ::plan_pads $name [lrange $pads 0 end-1]
}

proc plan_input_arrival {name scene} {
    plan_arrival [plan_pin [[plan_inst $name] findITerm A]] $scene
}

# Pads go in one at a time while the node is more than half a pad short of the delay.
# Each pad counts from its own input to the node's. A pad on a long globally routed net
# takes that net's wire off its routes until the routes are mended, and the node's own
# arrival then fell by more than the pad added.
proc plan_delay {name delay scene} {
    set added 0.0
    set step [expr {[dict exists $::plan_step $scene] ? [dict get $::plan_step $scene] : 0.0}]
    while {$delay - $added > $step / 2} {
        set pad [plan_insert $name $::plan_pad]
        set step [expr {[plan_input_arrival $name $scene] - [plan_arrival [plan_pin [$pad findITerm A]] $scene]}]
        set added [expr {$added + $step}]
        if {$step <= 0.0} {
            error "clock plan: a pad in front of $name adds no delay"
        }
        dict set ::plan_step $scene $step
    }
    return $added
}

# PLAN RECORD
# Sinks are kept as instance and pin names, so that a later stage finds them again.
proc plan_iterm {pair} {
    lassign $pair inst mterm
    set found [[plan_inst $inst] findITerm $mterm]
    if {$found eq "NULL"} {
        error "clock plan: no pin $mterm on $inst"
    }
    return $found
}

proc plan_names {iterms} {
    lmap iterm $iterms { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
}

proc plan_write {file} {
    set groups [dict create]
    dict for {key group} $::plan_groups {
        dict set groups $key [dict create tap [dict get $group tap] \
            sinks [plan_names [dict get $group sinks]] measure [plan_names [dict get $group measure]]]
    }
    set out [open $file w]
    foreach name {groups} {
        puts $out [list set ::plan_saved_$name [set $name]]
    }
    foreach name {plan_parent plan_pads plan_insertion plan_band_ys plan_band_edges plan_offsets plan_aimed} {
        puts $out [list set ::$name [set ::$name]]
    }
    close $out
}

proc plan_read {file} {
    source $file
    set ::plan_groups [dict create]
    dict for {key group} $::plan_saved_groups {
        dict set ::plan_groups $key [dict create tap [dict get $group tap] \
            sinks [lmap pair [dict get $group sinks] { plan_iterm $pair }] \
            measure [lmap pair [dict get $group measure] { plan_iterm $pair }]]
    }
}

# GROUP TIMES
# A group's time may carry a correction, the difference between extracted and estimated
# wires, which later pads do not change.
proc plan_group_mean {key scene} {
    set group [dict get $::plan_groups $key]
    set error [plan_error $key $scene]
    if {[lindex $key 3] eq "partition"} {
        set pin [plan_pin [lindex [dict get $group sinks] 0]]
        return [expr {[plan_arrival $pin $scene] + [dict get $::plan_insertion $scene] + $error}]
    }
    set measure [dict get $group measure]
    if {![llength $measure]} {
        set measure [dict get $group sinks]
    }
    expr {[plan_mean $measure $scene] + $error}
}

proc plan_error {key scene} {
    if {[dict exists $::plan_errors $key $scene]} {
        return [dict get $::plan_errors $key $scene]
    }
    return 0.0
}

# Times of every group, without corrections.
proc plan_times {} {
    set saved $::plan_errors
    set ::plan_errors [dict create]
    set times [dict create]
    foreach scene {slow fast} {
        dict for {key group} $::plan_groups {
            dict set times $key $scene [plan_group_mean $key $scene]
        }
    }
    set ::plan_errors $saved
    return $times
}

proc plan_correct {extracted estimated} {
    set ::plan_errors [dict create]
    dict for {key times} $extracted {
        foreach scene {slow fast} {
            dict set ::plan_errors $key $scene \
                [expr {[dict get $times $scene] - [dict get $estimated $key $scene]}]
        }
    }
}

# The chain of plan nodes above a tap, root first.
proc plan_chain {name} {
    set chain [list $name]
    while {[dict exists $::plan_parent $name]} {
        set name [dict get $::plan_parent $name]
        set chain [linsert $chain 0 $name]
    }
    return $chain
}

# Delay that each group lacks is moved up the tree as far as every group below a node
# shares it, so that registers of different groups keep most of their clock path in
# common. deficits is a dict of group key to delay.
proc plan_share {deficits scene} {
    set shared [dict create]
    dict for {key deficit} $deficits {
        foreach name [plan_chain [dict get $::plan_groups $key tap]] {
            if {![dict exists $shared $name] || $deficit < [dict get $shared $name]} {
                dict set shared $name $deficit
            }
        }
    }
    set added [dict create]
    dict for {key deficit} $deficits {
        set above 0.0
        foreach name [plan_chain [dict get $::plan_groups $key tap]] {
            set own [expr {[dict get $shared $name] - $above}]
            if {![dict exists $added $name] && $own > 0.0} {
                dict set added $name [plan_delay $name $own $scene]
            }
            set above [dict get $shared $name]
        }
    }
    return $added
}

# A group's target is a time at each corner. The cost of a choice is its larger miss, the
# fast one counted at the slow corner's scale. A group that leads for hold is charged
# twice for coming late at the fast corner.
proc plan_cost {key targets ratio} {
    lassign $targets slow fast
    set slow_miss [expr {abs([plan_group_mean $key slow] - $slow)}]
    set fast_miss [expr {$ratio * ([plan_group_mean $key fast] - $fast)}]
    if {[lindex $key 3] in {partition in capture} && $fast_miss > 0.0} {
        set fast_miss [expr {2 * $fast_miss}]
    }
    expr {max($slow_miss, abs($fast_miss))}
}

# Pads go in or come out one at a time while that lowers the cost, and the tap and its
# last pad are then sized for the least cost.
proc plan_trim {key targets ratio} {
    set tap [dict get $::plan_groups $key tap]
    set cost [plan_cost $key $targets $ratio]
    for {set step 0} {$step < 40} {incr step} {
        plan_insert $tap $::plan_pad
        set more [plan_cost $key $targets $ratio]
        plan_remove_pad $tap
        set fewer 1e30
        if {[llength [plan_pads $tap]]} {
            set master [[[plan_inst [lindex [plan_pads $tap] end]] getMaster] getName]
            plan_remove_pad $tap
            set fewer [plan_cost $key $targets $ratio]
            plan_insert $tap $master
        }
        if {$more < $cost && $more <= $fewer} {
            plan_insert $tap $::plan_pad
            set cost $more
        } elseif {$fewer < $cost} {
            plan_remove_pad $tap
            set cost $fewer
        } else {
            break
        }
    }
    plan_size [plan_inst $tap] $::plan_drive_sizes [list plan_cost $key $targets $ratio]
    if {[llength [plan_pads $tap]]} {
        plan_size [plan_inst [lindex [plan_pads $tap] end]] $::plan_sizes [list plan_cost $key $targets $ratio]
    }
    plan_cost $key $targets $ratio
}

# A size that leaves a slew over the limit at the pins that the cell drives is passed
# over, unless no size meets it, when the largest is kept.
proc plan_size {inst masters cost} {
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [plan_pin $iterm]
        }
    }
    set best {}
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set slew [tcl::mathfunc::max 0.0 {*}[lmap pin $loads { get_property $pin slew_max }]]
        if {$slew > $::plan_slew_limit && $master ne [lindex $masters end]} continue
        set value [{*}$cost]
        if {![llength $best] || $value < [lindex $best 0]} {
            set best [list $value $master]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lindex $best 0
}

# BALANCE
# Every pad goes, each group is measured, and the pads are put back. The latest group,
# with its lead counted back, sets the top's time at the slow corner. Leads given for the
# fast corner count there, and at the slow corner by the ratio of the two corners over
# the aligned groups. A partition's time is its pin's arrival plus its own insertion.
# offsets holds input_lead, launch_lag and capture_lead (fast) and sram_lead (slow). The
# partitions run launch_lag ahead of the top's registers, so that these launch into them
# that much later, and the capture registers run capture_lead ahead of the partitions.
proc plan_balance {offsets} {
    dict for {name pads} $::plan_pads {
        while {[llength [plan_pads $name]]} {
            plan_remove_pad $name
        }
    }
    set before [dict create]
    dict for {key group} $::plan_groups {
        dict set before $key [list [plan_group_mean $key slow] [plan_group_mean $key fast]]
    }
    set slow_sum 0.0
    set fast_sum 0.0
    dict for {key times} $before {
        if {[lindex $key 3] in {reg gate}} {
            set slow_sum [expr {$slow_sum + [lindex $times 0]}]
            set fast_sum [expr {$fast_sum + [lindex $times 1]}]
        }
    }
    set ratio [expr {$slow_sum / $fast_sum}]
    dict with offsets {
        set lead [dict create reg 0.0 gate 0.0 sram $sram_lead \
                      partition [expr {$ratio * $launch_lag}] in [expr {$ratio * $input_lead}] \
                      capture [expr {$ratio * ($launch_lag + $capture_lead)}]]
    }
    set top_slow 0.0
    dict for {key times} $before {
        set top_slow [expr {max($top_slow, [lindex $times 0] + [dict get $lead [lindex $key 3]])}]
    }

    # Pads by the leads at the slow corner, shared up the tree
    set deficits [dict create]
    dict for {key times} $before {
        dict set deficits $key [expr {$top_slow - [dict get $lead [lindex $key 3]] - [lindex $times 0]}]
    }
    plan_share $deficits slow
    dict for {key group} $::plan_groups {
        if {[lindex $key 3] in {reg gate sram}} {
            plan_trim $key [list [expr {$top_slow - [dict get $lead [lindex $key 3]]}] 0.0] 0.0
        }
    }

    # The top's fast time is the mean of its aligned registers. The partitions come next,
    # and the capture registers follow their own partition.
    set weight 0
    set total 0.0
    dict for {key group} $::plan_groups {
        if {[lindex $key 3] in {reg gate}} {
            set count [llength [dict get $group measure]]
            set total [expr {$total + $count * [plan_group_mean $key fast]}]
            incr weight $count
        }
    }
    set top_fast [expr {$total / $weight}]
    set ::plan_partition_fast [dict create]
    dict with offsets {
        foreach class {partition in capture} {
            dict for {key group} $::plan_groups {
                lassign $key side band zone kind
                if {$kind ne $class} continue
                switch $class {
                    partition { set fast [expr {$top_fast - $launch_lag}] }
                    in        { set fast [expr {$top_fast - $input_lead}] }
                    capture   { set fast [expr {[dict get $::plan_partition_fast $band] - $capture_lead}] }
                }
                set slow [expr {$top_slow + $ratio * ($fast - $top_fast)}]
                plan_trim $key [list $slow $fast] $ratio
                if {$class eq "partition"} {
                    dict set ::plan_partition_fast $band [plan_group_mean $key fast]
                }
            }
        }
    }
    set ::plan_aimed [dict create]
    dict for {key group} $::plan_groups {
        dict set ::plan_aimed $key [list [plan_group_mean $key slow] [plan_group_mean $key fast]]
    }
    plan_note [format "top registers at %.3f ns (slow) and %.3f ns (fast), fast leads count %.2f times at the slow corner" \
                   $top_slow $top_fast $ratio]
    plan_note "partitions at [join [lmap {band time} $::plan_partition_fast { format %.3f $time }] {, }] ns (fast)"
    return $before
}

# REPORT
proc plan_report {file before} {
    set out [open $file w]
    puts $out [format "%-24s %6s %5s %8s %8s %8s %8s" group sinks pads slow fast "slow 0" "fast 0"]
    dict for {key group} $::plan_groups {
        lassign [dict get $before $key] slow_before fast_before
        set pads 0
        foreach name [plan_chain [dict get $group tap]] {
            incr pads [llength [plan_pads $name]]
        }
        puts $out [format "%-24s %6d %5d %8.3f %8.3f %8.3f %8.3f" [join $key /] [llength [dict get $group sinks]] \
                       $pads [plan_group_mean $key slow] [plan_group_mean $key fast] $slow_before $fast_before]
    }
    foreach note $::plan_notes {
        puts $out $note
    }
    close $out
}

# Repair leaves the spine, the taps and their pads as they are.
proc plan_member_names {} {
    set names [concat [dict keys $::plan_parent] [dict values $::plan_parent]]
    dict for {key group} $::plan_groups {
        lappend names [dict get $group tap]
    }
    dict for {name pads} $::plan_pads {
        set names [concat $names $pads]
    }
    lsort -unique $names
}

proc plan_members {} {
    lmap name [plan_member_names] { sta::db_to_sta_inst [plan_inst $name] }
}

proc plan_freeze {} {
    set_dont_touch [plan_members]
}

proc plan_thaw {} {
    unset_dont_touch [plan_members]
}
