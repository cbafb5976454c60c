# MACROS BY QUERY
# Partitions are the instances named u_part<b>, SRAMs the instances of the SRAM cell, each
# with its number from the name (u_ram<k>).
proc top_partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(^|[./])u_part[0-9]+$} [$inst getName]] && [[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 4} {
        error "top: [llength $found] partitions found, 4 expected"
    }
    return [lsort -command top_compare $found]
}

proc top_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 12} {
        error "top: [llength $found] SRAMs found, 12 expected"
    }
    return [lsort -command top_compare $found]
}

proc top_index {inst} {
    if {![regexp {u_(?:part|ram)([0-9]+)} [$inst getName] -> index]} {
        error "top: no number in the name [$inst getName]"
    }
    return [scan $index %d]
}

proc top_compare {a b} {
    expr {[top_index $a] - [top_index $b]}
}

# GEOMETRY
proc top_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL" && $site ne ""} {
            return $site
        }
    }
    error "top: no site $name"
}

proc top_unit {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Positions go on the 0.005 um manufacturing grid, rounded down.
proc top_grid {value} {
    return [expr {floor($value / 0.005 + 1e-6) * 0.005}]
}

proc top_dbu {value} {
    return [expr {int(round($value * [top_unit]))}]
}

proc top_place {inst x y} {
    $inst setOrient R0
    $inst setLocation [top_dbu [top_grid $x]] [top_dbu [top_grid $y]]
    $inst setPlacementStatus FIRM
}

proc top_box {inst} {
    set box [$inst getBBox]
    set unit [expr {double([top_unit])}]
    return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                 [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# ROUTING BLOCKAGES
# A blockage on each layer over the macro, drawn back from the edges by the depth of the
# deepest pin on that layer plus 1 um, and broken around its upright supply straps on that
# layer, so that signals reach the edge pins and the grid reaches the straps.
proc top_block_routing {inst layers} {
    if {[$inst getOrient] ne "R0"} {
        error "top: [$inst getName] is not in orientation N"
    }
    set unit [expr {double([top_unit])}]
    lassign [top_box $inst] x0 y0 x1 y1
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set depth 0.0
        set straps {}
        foreach mterm [[$inst getMaster] getMTerms] {
            set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $layer} continue
                    set gx0 [expr {$x0 + [$shape xMin] / $unit}]
                    set gy0 [expr {$y0 + [$shape yMin] / $unit}]
                    set gx1 [expr {$x0 + [$shape xMax] / $unit}]
                    set gy1 [expr {$y0 + [$shape yMax] / $unit}]
                    if {$supply} {
                        lappend straps [list $gx0 $gx1]
                    } else {
                        set inner [tcl::mathfunc::min [expr {$gx1 - $x0}] [expr {$x1 - $gx0}] \
                                       [expr {$gy1 - $y0}] [expr {$y1 - $gy0}]]
                        set depth [tcl::mathfunc::max $depth $inner]
                    }
                }
            }
        }
        set inset [expr {$depth + 1.0}]
        set from [expr {$x0 + $inset}]
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap sx0 sx1
            set to [expr {$sx0 - 1.0}]
            if {$to > $from} {
                top_obstruct $layer $from [expr {$y0 + $inset}] $to [expr {$y1 - $inset}]
            }
            set from [tcl::mathfunc::max $from [expr {$sx1 + 1.0}]]
        }
        set to [expr {$x1 - $inset}]
        if {$to > $from} {
            top_obstruct $layer $from [expr {$y0 + $inset}] $to [expr {$y1 - $inset}]
        }
    }
}

proc top_obstruct {layer x0 y0 x1 y1} {
    odb::dbObstruction_create [ord::get_db_block] $layer \
        [top_dbu $x0] [top_dbu $y0] [top_dbu $x1] [top_dbu $y1]
}

# REGISTERS ON MACRO PINS
proc top_port_box_spread {} {
    return 25.0
}

# The flops that drive a macro input, or that a macro output drives, found through at
# most two buffers, inverters or muxes.
proc top_pin_flops {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    set frontier [list $net]
    set output [$iterm isOutputSignal]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set inst [$other getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {$output && ![$other isInputSignal]} continue
                if {!$output && ![$other isOutputSignal]} continue
                if {[$master isSequential]} {
                    if {!$output || [[$other getMTerm] getName] in {D DE}} {
                        lappend found $inst
                    }
                    continue
                }
                if {[llength [$inst getITerms]] > 8} continue
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
                    if {$output && [$pin isOutputSignal]} {
                        lappend next $pin_net
                    }
                    if {!$output && [$pin isInputSignal]} {
                        lappend next $pin_net
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

# The port registers of the SRAMs are held to two boxes for each SRAM, south and north of
# it. A flop goes to the box on the side of its pin (the lower half of the SRAM counts as
# south). A flop on the pins of several SRAMs, or on both sides, is left free. The boxes
# run the SRAM's width plus 25 um each way, and are deep enough for their flops at a fifth
# of the box's area, 20 um at least.
proc top_guide_port_registers {srams halo} {
    set block [ord::get_db_block]
    set unit [expr {double([top_unit])}]
    set owner [dict create]
    foreach inst $srams {
        lassign [top_box $inst] x0 y0 x1 y1
        set middle [expr {($y0 + $y1) / 2}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {clk0 clk1}} continue
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            set side [expr {$y < $middle ? "south" : "north"}]
            foreach flop [top_pin_flops $iterm] {
                dict lappend owner [$flop getName] [list $inst $side]
            }
        }
    }
    set members [dict create]
    set shared 0
    dict for {name owners} $owner {
        set owners [lsort -unique $owners]
        if {[llength $owners] != 1} {
            incr shared
            continue
        }
        dict lappend members [lindex $owners 0] [$block findInst $name]
    }
    puts "floorplan: [dict size $owner] SRAM port registers, $shared of them shared and left free"

    set spread [top_port_box_spread]
    dict for {key flops} $members {
        lassign $key inst side
        lassign [top_box $inst] x0 y0 x1 y1
        set wx0 [expr {$x0 - $spread}]
        set wx1 [expr {$x1 + $spread}]
        set area 0.0
        foreach flop $flops {
            set master [$flop getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
        set depth [expr {max(20.0, ceil(5.0 * $area / ($wx1 - $wx0)))}]
        if {$side eq "south"} {
            set box [list $wx0 [expr {$y0 - $halo - $depth}] $wx1 [expr {$y0 - $halo}]]
        } else {
            set box [list $wx0 [expr {$y1 + $halo}] $wx1 [expr {$y1 + $halo + $depth}]]
        }
        set name [string map {. _ / _} [$inst getName]]_$side
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign $box bx0 by0 bx1 by1
        odb::dbBox_create $region [top_dbu $bx0] [top_dbu $by0] [top_dbu $bx1] [top_dbu $by1]
        set group [odb::dbGroup_create $region $name]
        foreach flop $flops {
            $group addInst $flop
        }
        puts "floorplan: [llength $flops] port registers of [$inst getName] held $side of it"
    }
}

# ROUTING SETTINGS
# Signals stay on met1 to met4. met1 loses most capacity to the cells' pins and rails,
# met4 to the supply straps.
proc top_routing_settings {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.5
    set_global_routing_layer_adjustment met2 0.4
    set_global_routing_layer_adjustment met3 0.25
    set_global_routing_layer_adjustment met4 0.25
}

# TAPS UNDER BLOCKAGES
proc top_remove_taps {master boxes} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [top_box $inst] x0 y0 x1 y1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "floorplan: $removed taps removed from blocked channels"
}

# SCAN SWAP
# The shared swap also counts the SRAMs and partitions as sequential cells without a scan
# twin, and stops on them after every flop is swapped. Here that stop is accepted only if
# the cells it names are exactly the macros.
proc top_swap_flops {} {
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
        }
    }
    if {[catch {scan_swap_flops} message]} {
        if {![regexp {^scan: ([0-9]+) sequential cells have no scan twin} $message -> count] || $count != $macros} {
            error $message
        }
        puts "scan: the $macros macros keep their cells"
    }
}

# SCAN STITCHING
# Chain 4b + k runs through partition b's chain k, as the RTL joins them, and chains 16 to
# 23 hold the top's own flops. All 24 are brought within a flop or two of one length L,
# the total of scan flops over 24, so that a scan load takes L shift cycles:
# - chain 4b + k takes L - P_k top flops (P_k from the partition's chain report). Its first
#   and last are the free flops nearest its scan_in and scan_out pins. The others go half
#   in front of the partition's scan_in[k] and half behind its scan_out[k]. They come from
#   band b's west strip, from its south end, nearest the partition's scan pins (above the
#   lowest 60 um in the southmost band): the strip's flops are sorted by height, and cut
#   into slabs, one for each side of each chain (in front of chain 0, behind chain 0, in
#   front of chain 1, ...). Each slab runs in 20 um bands of alternate direction. The
#   partition's scan pins then have a top register on each side, as every other
#   partition port has.
# - the rest are cut into equal columns by x, west to east, each going north along its
#   western half and back south along its eastern half, as the shared stitch orders them.
proc top_stitch_order {flops} {
    set half [expr {[llength $flops] / 2}]
    concat [scan_band_order [lrange $flops 0 [expr {$half - 1}]] 1] \
           [scan_band_order [lrange $flops $half end] 0]
}

# Joins each flop's scan input to the net before it, and returns the last flop's output net.
proc top_stitch_run {previous order} {
    set block [ord::get_db_block]
    foreach inst $order {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    return $previous
}

proc top_stitch {part_lengths own_chains buffer} {
    set block [ord::get_db_block]
    set unit [expr {double([top_unit])}]
    set parts [top_partitions]
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / $unit}] [expr {$y / $unit}]]
    }
    set per_part [llength $part_lengths]
    set chains [expr {[llength $parts] * $per_part + $own_chains}]
    set total [expr {[llength $flops] + [llength $parts] * [tcl::mathop::+ {*}$part_lengths]}]
    set length [expr {int(round(double($total) / $chains))}]
    puts "scan: $total scan flops in $chains chains, $length a chain"

    set used [dict create]
    set lengths [dict create]
    set slabs [dict create]
    foreach part $parts {
        set band [top_index $part]
        set group [$block findGroup west_band$band]
        if {$group eq "NULL"} {
            error "scan: no west strip group for band $band"
        }
        set strip {}
        foreach inst [$group getInsts] {
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend strip [list $inst [expr {$x / $unit}] [expr {$y / $unit}]]
        }
        # The top's own chains 16 to 19 run through the rest of the west strips and end at
        # the south end of band 3's strip, so the strip's lowest 60 um stay theirs. With
        # those flops in slabs, the chains ended 350 um up the strip, and the wire from
        # there to their ports east of partition 3 missed the output budget by 0.2 ns.
        set strip [lsort -real -index 2 $strip]
        if {$band == [llength $parts] - 1} {
            set floor [expr {[lindex $strip 0 2] + 60.0}]
            set kept {}
            foreach entry $strip {
                if {[lindex $entry 2] >= $floor} {
                    lappend kept $entry
                }
            }
            set strip $kept
        }
        set next 0
        for {set k 0} {$k < $per_part} {incr k} {
            set chain [expr {$band * $per_part + $k}]
            set extra [expr {$length - [lindex $part_lengths $k] - 2}]
            if {$extra < 2} {
                error "scan: partition chain $k has [lindex $part_lengths $k] flops, no room for top flops in chain $chain"
            }
            set front [expr {$extra / 2}]
            set back [expr {$extra - $front}]
            if {$next + $extra > [llength $strip]} {
                error "scan: band $band's west strip has [llength $strip] flops, too few for its chains"
            }
            set before [top_stitch_order [lrange $strip $next [expr {$next + $front - 1}]]]
            incr next $front
            set after [top_stitch_order [lrange $strip $next [expr {$next + $back - 1}]]]
            incr next $back
            foreach inst [concat $before $after] {
                dict set used [$inst getName] 1
            }
            dict set slabs $chain [list $part $k $before $after]
        }
    }

    # CHAIN ENDS BY THE PINS
    # The scan pins of chains 0 to 15 lie on the south edge, up to 2.5 mm from their band.
    # Each of these chains starts and ends at the free top flop nearest its own pin, so that
    # the long wire runs between two flops with a whole cycle, and not on a port path with
    # its budget.
    set free {}
    foreach entry $flops {
        if {![dict exists $used [[lindex $entry 0] getName]]} {
            lappend free $entry
        }
    }
    set ends [dict create]
    foreach chain [lsort -integer [dict keys $slabs]] {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                error "scan: no port $port"
            }
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            set best -1
            set best_distance 0.0
            set index 0
            foreach entry $free {
                lassign $entry inst x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            if {$best < 0} {
                error "scan: no free flop for the end of chain $chain at $port"
            }
            set inst [lindex $free $best 0]
            set free [lreplace $free $best $best]
            dict set used [$inst getName] 1
            dict set ends $port $inst
        }
    }

    dict for {chain slab} $slabs {
        lassign $slab part k before after
        set before [concat [list [dict get $ends "scan_in\[$chain\]"]] $before]
        lappend after [dict get $ends "scan_out\[$chain\]"]
        set front [llength $before]
        set back [llength $after]

        # In front: from the port's net to the partition's scan_in[k].
        set part_in [$part findITerm "scan_in\[$k\]"]
        set in_net [$part_in getNet]
        if {$in_net eq "NULL"} {
            error "scan: [$part getName] scan_in\[$k\] is not connected"
        }
        $part_in disconnect
        $part_in connect [top_stitch_run $in_net $before]

        # Behind: from the partition's scan_out[k] to the port's own buffer, which stays
        # beside the port. With a buffer beside the last flop instead, as the top's own
        # chains have, the port was left at the end of a 2 mm wire (1.2 ns of slew).
        set out_pin [$part findITerm "scan_out\[$k\]"]
        set out_net [$out_pin getNet]
        if {$out_net eq "NULL"} {
            error "scan: [$part getName] scan_out\[$k\] is not connected"
        }
        set port_buffer {}
        foreach iterm [$out_net getITerms] {
            if {$iterm ne $out_pin && [$iterm isInputSignal]} {
                lappend port_buffer $iterm
            }
        }
        if {[llength $port_buffer] != 1 || [llength [$out_net getBTerms]]} {
            error "scan: [$part getName] scan_out\[$k\] drives [llength $port_buffer] cells, not the port's buffer alone"
        }
        set last [top_stitch_run $out_net $after]
        [lindex $port_buffer 0] disconnect
        [lindex $port_buffer 0] connect $last
        dict set lengths $chain [expr {$front + [lindex $part_lengths $k] + $back}]
    }

    set own {}
    foreach entry [lsort -real -index 1 $flops] {
        if {![dict exists $used [[lindex $entry 0] getName]]} {
            lappend own $entry
        }
    }
    set count [llength $own]
    set first [expr {[llength $parts] * $per_part}]
    for {set column 0} {$column < $own_chains} {incr column} {
        set chain [expr {$first + $column}]
        set part [lrange $own [expr {$column * $count / $own_chains}] [expr {($column + 1) * $count / $own_chains - 1}]]
        set order [top_stitch_order $part]
        set last [top_stitch_run [scan_port_net "scan_in\[$chain\]"] $order]
        scan_drive_output "scan_out\[$chain\]" $last $buffer [lindex $order end]
        dict set lengths $chain [llength $order]
    }
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend report [dict get $lengths $chain]
    }
    puts "scan: chains 0 to [expr {$chains - 1}] of [join $report {, }] flops"
    return $report
}

# WEST STRIP
# The input and alignment registers of band b, with their channel clock gates, the west
# copy of the channel enables and the valid alignment, are held to the west strip within
# band b. Left free, the placer pulled a clock gate and half its registers east of the
# partition, and their wires then crossed the column twice.
proc top_guide_west_strip {parts x0 x1 channel} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {(?:^|\.)gen_band\\?\[([0-9]+)\\?\]\.u_band\.(?:gen_channel|chan_en_west|smp_valid_|cmp_)} \
                 [$inst getName] -> band]} {
            dict lappend members $band $inst
        }
    }
    if {[dict size $members] != [llength $parts]} {
        error "top: west strip registers found for [dict size $members] bands"
    }
    dict for {band insts} $members {
        lassign [top_box [lindex $parts $band]] px0 py0 px1 py1
        set y0 [expr {$band == [llength $parts] - 1 ? $py0 : $py0 - $channel / 2}]
        set y1 [expr {$band == 0 ? $py1 : $py1 + $channel / 2}]
        set region [odb::dbRegion_create $block west_band$band]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [top_dbu $x0] [top_dbu $y0] [top_dbu $x1] [top_dbu $y1]
        set group [odb::dbGroup_create $region west_band$band]
        foreach inst $insts {
            $group addInst $inst
        }
        puts "floorplan: [llength $insts] input and alignment cells of band $band held to the west strip"
    }
}

# NEW CELLS IN GUIDED GROUPS
# Global placement keeps cells outside a group out of its region, so a new cell whose
# loads all belong to one group (a port buffer before the west strip registers) joins
# that group.
proc top_join_groups {names_before} {
    set block [ord::get_db_block]
    set old [dict create]
    foreach name $names_before {
        dict set old $name 1
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $old [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                lappend groups [[$load getInst] getGroup]
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
            [lindex $groups 0] addInst $inst
            incr joined
        }
    }
    puts "place: $joined new cells joined the groups of their loads"
}

proc top_inst_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

# RELEASING THE GUIDES
# The legalizer keeps cells outside a group out of its region, and the guided boxes cover
# most of the west strip, so the buffers that repair adds there were pushed east of the
# partitions. The guides have done their work once global placement has spread the cells,
# so they go before repair and legalization.
proc top_release_guides {} {
    set block [ord::get_db_block]
    set count 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        incr count
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "place: $count placement guides released"
}

# PORT NETS BY SIDE
# A port net that reaches both the west strip and the east gets a buffer of its own for its
# west strip loads, fixed in the strip beside the port's end of it. Otherwise repair puts
# the tree's buffers at the middle of loads on both sides, and the legalizer moves them
# off the partitions, so that each branch crosses the column. West loads are those of the
# west strip groups.
proc top_split_west_loads {port master x y} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "top: no net on port $port"
    }
    set net [$bterm getNet]
    set west {}
    foreach iterm [$net getITerms] {
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL" && [string match west_band* [$group getName]]} {
            lappend west $iterm
        }
    }
    if {![llength $west]} {
        return
    }
    set name [string map {\[ _ \] _} $port]_west
    set branch [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $west {
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation [top_dbu $x] [top_dbu $y]
    $buffer setPlacementStatus FIRM
    puts "floorplan: $port drives its [llength $west] west strip loads through [$buffer getName]"
}

# EAST STRIP
# The counters and their read multiplexer form one block, which is held to the east strip
# from the centre of partition 0 to the centre of partition 3. The result registers that
# feed them stay free, between their band's res_fail pins and the counters. Regions may
# not overlap, so the box starts east of the SRAM port register boxes.
# On the 55% outline the strip is about 120 um wide. Held between the centres of partitions
# 1 and 2 alone, as on the first outline, the block left 1,367 nets to cross 1,225 tracks
# and global routing overflowed. In the corridor between the SRAM rows of bands 1 and 2 it
# overflowed too, at the corridor's mouths.
proc top_guide_counters {parts x0 x1} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        if {[regexp {(?:^|\.)u_counters\.} [$inst getName]]} {
            lappend insts $inst
        }
    }
    if {![llength $insts]} {
        error "top: no cells of u_counters found"
    }
    lassign [top_box [lindex $parts 0]] px0 py0 px1 py1
    set y1 [expr {($py0 + $py1) / 2}]
    lassign [top_box [lindex $parts 3]] px0 py0 px1 py1
    set y0 [expr {($py0 + $py1) / 2}]
    set region [odb::dbRegion_create $block east_counters]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [top_dbu $x0] [top_dbu $y0] [top_dbu $x1] [top_dbu $y1]
    set group [odb::dbGroup_create $region east_counters]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "floorplan: %d counter cells held to %.1f x %.1f um of the east strip" \
              [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# HOLD
# Each end short of the hold margin at the fast corner gets delay cells of its own in
# front of its pin: the first of the cells that brings it to the margin, and another
# such cell while none does. A cell that costs the slow corner its setup slack is taken
# back. The repair's own chains of the smallest buffers came to about ten cells an end.
# An end named in raised, a dict of pin name and margin, is held to its own margin.
proc top_fix_hold {margin cells {raised {}}} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -corner fast -slack_max [tcl::mathfunc::max $margin {*}[dict values $raised]]]
    set short 0
    set fixed 0
    set inserted 0
    foreach end $ends {
        set pin [$end pin]
        if {[get_property $pin is_port]} continue
        set target $margin
        if {[dict exists $raised [get_full_name $pin]]} {
            set target [dict get $raised [get_full_name $pin]]
        }
        if {[top_slack $pin min fast] >= $target} continue
        incr short
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [expr {[$box xMin] / double([top_unit])}] [expr {[$box yMin] / double([top_unit])}]]
        for {set count 0} {$count < 4} {incr count} {
            set slack [top_slack $pin min fast]
            if {$slack >= $target} break
            set setup [top_slack $pin max slow]
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
                -location $location -buffer_name hold_fix -net_name hold_fix_net]]
            incr inserted
            set previous ""
            set stop 0
            foreach master $cells {
                $inst swapMaster [[ord::get_db] findMaster $master]
                if {[top_slack $pin max slow] < min(0.0, $setup)} {
                    if {$previous ne ""} {
                        $inst swapMaster [[ord::get_db] findMaster $previous]
                    } else {
                        top_remove_buffer $inst
                        incr inserted -1
                    }
                    set stop 1
                    break
                }
                set previous $master
                if {[top_slack $pin min fast] >= $target} break
            }
            if {$stop} break
        }
        if {[top_slack $pin min fast] >= $target} {
            incr fixed
        }
    }
    puts "hold: $inserted cells in front of $fixed of $short ends short of their margin ($margin ns, [dict size $raised] ends raised)"
}

proc top_slack {pin side corner} {
    set paths [sta::find_timing_paths -to $pin -path_delay $side -corner $corner]
    if {![llength $paths]} {
        return 1e30
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

proc top_remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc top_slack_all {side corner} {
    set paths [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return 1e30
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}
