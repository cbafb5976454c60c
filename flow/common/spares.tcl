# SPARE CELLS
# Islands of unused cells, placed with the logic after global placement, so that a later
# functional fix can be made in the metal layers alone. Every island holds the same mix:
# enough gates and two flops to build a small fix with state. Each cell is named
# spare_<island>_<kind>_<n>, and the island's tie cell spare_<island>_tie. Island names
# hold no underscore.
#
# Every input is tied low through the island's own tie cell; outputs are left unconnected.
# The gates, the tie cell and its net are marked do-not-touch, so that repair neither
# resizes, buffers nor removes them. The flops are left free, because the tree builder
# stops on a do-not-touch sink: they take their clock from the clock net they are given
# and so join the local tree, and a flop used later is already balanced with its
# neighbours. They are scan flops with the scan enable tied low, off every chain.
proc spare_mix {} {
    return {
        nand2 sky130_fd_sc_hd__nand2_2  2
        nor2  sky130_fd_sc_hd__nor2_2   1
        inv   sky130_fd_sc_hd__inv_2    1
        mux2  sky130_fd_sc_hd__mux2_2   1
        xor2  sky130_fd_sc_hd__xor2_1   1
        aoi21 sky130_fd_sc_hd__a21oi_2  1
        oai21 sky130_fd_sc_hd__o21ai_2  1
        buf   sky130_fd_sc_hd__buf_2    1
        flop  sky130_fd_sc_hd__sdfxtp_1 2
    }
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no cell $name"
    }
    return $master
}

# The cells of an island start in three rows of about 20 um around its point. The
# legalizer then moves them to the nearest free sites.
proc spare_island {name x y clock_net tie_cell} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    if {[string first _ $name] >= 0} {
        error "spares: island name $name holds an underscore"
    }
    if {[$block findInst spare_${name}_tie] ne "NULL"} {
        error "spares: island $name exists already"
    }
    set tie [odb::dbInst_create $block [spare_master $tie_cell] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_lo]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {kind cell count} [spare_mix] {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [spare_master $cell] spare_${name}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    set index 0
    foreach inst $cells {
        set dx [expr {($index % 5 - 2) * 5.0}]
        set dy [expr {($index / 5 - 1) * 2.72}]
        $inst setLocation [expr {int(round(($x + $dx) * $unit))}] [expr {int(round(($y + $dy) * $unit))}]
        $inst setPlacementStatus PLACED
        incr index
    }
    return [expr {[llength $cells] - 1}]
}

# islands: a list of {name x y}, in um. Returns the number of spare cells, ties left out.
proc spare_insert {islands clock_net tie_cell} {
    set total 0
    foreach island $islands {
        lassign $island name x y
        incr total [spare_island $name $x $y $clock_net $tie_cell]
    }
    puts "spares: $total cells in [llength $islands] islands"
    return $total
}
