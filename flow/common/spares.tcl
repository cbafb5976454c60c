# SPARE CELLS
# Islands of unused cells, placed with the logic after global placement, so that a later
# functional fix can be made in the metal layers alone. Every island holds the same mix:
# enough gates and two flops to build a small fix with state, and a strong buffer that
# carries a net to the next island of its row. Each cell is named spare_<island>_<kind>_<n>,
# the island's tie cell spare_<island>_tie and its pin diodes spare_<island>_diode_<n>.
# Island names hold no underscore.
#
# Every input is tied low through the island's own tie cell. Every output, and the tie
# cell's HI, drives a diode of its own beside it, so that the router lands a contact on
# every spare pin in the base layers and a fix reuses it. The gates, the tie cell, the
# diodes and the spare nets are marked do-not-touch, so that repair neither resizes,
# buffers nor removes them. The flops are left free, because the tree builder stops on a
# do-not-touch sink: they take their clock from the clock net they are given and so join
# the local tree, and a flop used later is already balanced with its neighbours. They are
# scan flops with the scan enable tied low, off every chain.
#
# A level whose islands stand close enough for the buf_2 to reach the next one names that
# kind as its strong buffer and adds no buf_8, and a level may leave out the pin diodes.
set ::spare_strong_kind strong
set ::spare_pin_diodes 1

proc spare_mix {} {
    set mix {
        nand2  sky130_fd_sc_hd__nand2_2  2
        nor2   sky130_fd_sc_hd__nor2_2   1
        inv    sky130_fd_sc_hd__inv_2    1
        mux2   sky130_fd_sc_hd__mux2_2   1
        xor2   sky130_fd_sc_hd__xor2_1   1
        aoi21  sky130_fd_sc_hd__a21oi_2  1
        oai21  sky130_fd_sc_hd__o21ai_2  1
        buf    sky130_fd_sc_hd__buf_2    1
    }
    if {$::spare_strong_kind eq "strong"} {
        lappend mix strong sky130_fd_sc_hd__buf_8 1
    }
    lappend mix flop sky130_fd_sc_hd__sdfxtp_1 2
    return $mix
}

# The cells of an island take three neighbouring rows.
proc spare_rows {} {
    return 3
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no cell $name"
    }
    return $master
}

# Width of one island in um, tie padding and diodes included, spread over its rows.
proc spare_row_width {tie_cell diode_cell} {
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set site [expr {[[spare_master $diode_cell] getWidth] / 2 / $unit}]
    set width [expr {[[spare_master $tie_cell] getWidth] / $unit + 2 * $site}]
    set diode [expr {$::spare_pin_diodes ? [[spare_master $diode_cell] getWidth] / $unit : 0.0}]
    foreach {kind cell count} [spare_mix] {
        set master [spare_master $cell]
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        set width [expr {$width + $count * ([$master getWidth] / $unit + $outputs * $diode)}]
    }
    return [expr {($width + $diode) / [spare_rows]}]
}

# RESERVED ROOM
# The compare logic fills the rows around a partition island, and the legalizer spread
# release 1.1's islands over up to 91 um. A placement blockage over each island keeps
# global placement out of its rows, and is removed before the island is inserted.
proc spare_reserve {islands tie_cell diode_cell} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set half_width [expr {[spare_row_width $tie_cell $diode_cell] / 2 + 3.0}]
    set half_height [expr {([spare_rows] / 2.0 + 1) * 2.72}]
    set blockages {}
    foreach island $islands {
        lassign $island name x y
        lappend blockages [odb::dbBlockage_create $block \
            [expr {int(($x - $half_width) * $unit)}] [expr {int(($y - $half_height) * $unit)}] \
            [expr {int(($x + $half_width) * $unit)}] [expr {int(($y + $half_height) * $unit)}]]
    }
    return $blockages
}

proc spare_release {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# LEGAL SITES
# Sites taken by fixed cells, macros and hard blockages, by row, as site intervals.
proc spare_taken {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    set taken [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set intervals {}
        foreach box $boxes {
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
            lappend intervals [list [expr {([$box xMin] - [$row_box xMin]) / $site}] \
                [expr {([$box xMax] - [$row_box xMin] + $site - 1) / $site}]]
        }
        dict set taken [$row getName] $intervals
    }
    return $taken
}

# The rows that cross x, nearest to y first.
proc spare_pick_rows {x y count} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set near {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x * $unit < [$box xMin] || $x * $unit > [$box xMax]} continue
        lappend near [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $unit)}] $row]
    }
    if {[llength $near] < $count} {
        error "spares: fewer than $count rows cross x = $x um"
    }
    return [lmap item [lrange [lsort -real -index 0 $near] 0 $count-1] { lindex $item 1 }]
}

# Puts the groups of cells into the free sites of the rows nearest the island's point,
# spread evenly over the rows and centred on x, and fixes them there. A group is a list
# of {inst padding} that stands side by side.
proc spare_pack {groups x y} {
    upvar #0 spare_taken_sites taken
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set rows [spare_pick_rows $x $y [spare_rows]]
    set sizes {}
    foreach group $groups {
        set sites 0
        foreach item $group {
            lassign $item inst padding
            set row_site [[[lindex $rows 0] getSite] getWidth]
            incr sites [expr {[[$inst getMaster] getWidth] / $row_site + 2 * $padding}]
        }
        lappend sizes [list $sites $group]
    }
    set load [dict create]
    set members [dict create]
    foreach row $rows {
        dict set load $row 0
        dict set members $row {}
    }
    foreach item [lsort -integer -decreasing -index 0 $sizes] {
        lassign $item sites group
        set lightest [lindex $rows 0]
        foreach row $rows {
            if {[dict get $load $row] < [dict get $load $lightest]} {
                set lightest $row
            }
        }
        dict incr load $lightest $sites
        dict lappend members $lightest $group
    }
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_sites [$row getSiteCount]
        set intervals [dict get $taken [$row getName]]
        set cursor [expr {max(0, int(round(($x * $unit - [$box xMin]) / double($site) - [dict get $load $row] / 2.0)))}]
        foreach group [dict get $members $row] {
            foreach item $group {
                lassign $item inst padding
                set width [expr {[[$inst getMaster] getWidth] / $site + 2 * $padding}]
                set moved 1
                while {$moved} {
                    set moved 0
                    foreach interval $intervals {
                        lassign $interval from to
                        if {$cursor < $to && $cursor + $width > $from} {
                            set cursor $to
                            set moved 1
                        }
                    }
                }
                if {$cursor + $width > $row_sites} {
                    error "spares: no room for [$inst getName] in row [$row getName]"
                }
                $inst setOrient [$row getOrient]
                $inst setLocation [expr {[$box xMin] + ($cursor + $padding) * $site}] [$box yMin]
                $inst setPlacementStatus FIRM
                lappend intervals [list $cursor [expr {$cursor + $width}]]
                incr cursor $width
            }
        }
        dict set taken [$row getName] $intervals
    }
}

# A diode of the island on a new net from the pin.
proc spare_pin_diode {block iterm island diode_cell} {
    upvar #0 spare_diode_count count
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block [$inst getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
    dict incr count $island
    set diode [odb::dbInst_create $block [spare_master $diode_cell] spare_${island}_diode_[dict get $count $island]]
    foreach pin [$diode getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            $pin connect $net
        }
    }
    $diode setDoNotTouch 1
    $net setDoNotTouch 1
    return $diode
}

proc spare_island {name x y clock_net tie_cell diode_cell} {
    set block [ord::get_db_block]
    if {[string first _ $name] >= 0} {
        error "spares: island name $name holds an underscore"
    }
    if {[$block findInst spare_${name}_tie] ne "NULL"} {
        error "spares: island $name exists already"
    }
    set tie [odb::dbInst_create $block [spare_master $tie_cell] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_lo]
    [$tie findITerm LO] connect $low
    # The tie keeps one free site on each side.
    set groups [list [list [list $tie 1]]]
    if {$::spare_pin_diodes} {
        set high [odb::dbNet_create $block spare_${name}_hi]
        [$tie findITerm HI] connect $high
        set diode [odb::dbInst_create $block [spare_master $diode_cell] spare_${name}_diode_0]
        foreach pin [$diode getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                $pin connect $high
            }
        }
        $diode setDoNotTouch 1
        $high setDoNotTouch 1
        set groups [list [list [list $tie 1] [list $diode 0]]]
    }
    $tie setDoNotTouch 1
    set cells 0
    foreach {kind cell count} [spare_mix] {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [spare_master $cell] spare_${name}_${kind}_$n]
            set group [list [list $inst 0]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$::spare_pin_diodes} {
                        lappend group [list [spare_pin_diode $block $iterm $name $diode_cell] 0]
                    }
                } elseif {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend groups $group
            incr cells
        }
    }
    $low setDoNotTouch 1
    spare_pack $groups $x $y
    return $cells
}

# islands: a list of {name x y}, in um. Returns the number of spare cells, ties and
# diodes left out.
proc spare_insert {islands clock_net tie_cell diode_cell} {
    set ::spare_taken_sites [spare_taken]
    set ::spare_diode_count [dict create]
    set total 0
    foreach island $islands {
        lassign $island name x y
        incr total [spare_island $name $x $y $clock_net $tie_cell $diode_cell]
    }
    puts "spares: $total cells in [llength $islands] islands"
    return $total
}
