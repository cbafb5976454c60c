# Usage: SPARES_LEVEL=wcu_part|wcu_top SPARES_DB=6_final.odb SPARES_FLOW=flow SPARES_DECAPS="cells"
#        SPARES_TIE=tie cell SPARES_DIODE=diode cell [SPARES_USED=used_spares.tsv]
#        [SPARES_NAME=name in the messages, the level by default], in the router's shell
#        (make check-spares)
# Lists the spare cells by island and kind with each island's strong buffer, and fails
# when an island of the level's plan is missing, lacks its strong buffer or is short of
# its mix, when a spare is driven or loaded by anything but its island's tie cell, its
# own pin diode and, at a flop's clock, the clock tree, or when a free spare's output or
# the tie's HI has no pin diode. Reports the farthest register from an island and the
# decap and fill area. A level without decaps fails.
# SPARES_USED is an ECO's list of the spares that it uses: tab-separated, lines starting
# with # are comments, a header line "instance<TAB>role", then one line for each used
# spare. Each listed spare must be connected (an input off its island's tie LO net, or an
# output with a load), and each connected spare must be listed. A used spare's inputs may
# be on any net, its island's tie LO and HI nets included, and a used flop keeps its clock
# on the tree. Free spares keep every rule above. The tables then count used and free
# spares. A list that is missing, names no spare or has a line that does not parse fails.
set failures 0
proc fail {what text} {
    global failures
    puts "FAIL spares $::report_name $what: $text"
    incr failures
}
proc stop {text} {
    puts "FAIL spares setup: $text"
    exit 1
}
foreach name {SPARES_LEVEL SPARES_DB SPARES_FLOW SPARES_DECAPS SPARES_TIE SPARES_DIODE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
set level $::env(SPARES_LEVEL)
set report_name $level
if {[info exists ::env(SPARES_NAME)] && [string trim $::env(SPARES_NAME)] ne ""} {
    set report_name $::env(SPARES_NAME)
}
set used_list ""
if {[info exists ::env(SPARES_USED)]} {
    set used_list [string trim $::env(SPARES_USED)]
    if {$used_list eq ""} {
        stop "SPARES_USED is set but names no file"
    }
}
set flow $::env(SPARES_FLOW)
set plan_files [list $flow/common/spares.tcl $flow/$level/spares.tcl]
if {$level eq "wcu_top"} {
    lappend plan_files $flow/wcu_top/top.tcl
}
foreach file [concat $plan_files [list $::env(SPARES_DB)] $used_list] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

# THE ECO'S LIST
set listed [dict create]
if {$used_list ne ""} {
    set channel [open $used_list]
    set number 0
    set header 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        lassign $fields instance role
        if {!$header} {
            set header 1
            if {[llength $fields] != 2 || $instance ne "instance" || $role ne "role"} {
                fail list "$used_list line $number is not the header \"instance<TAB>role\": $line"
            }
            continue
        }
        if {[llength $fields] != 2 || ![regexp {^\S+$} $instance] || [string trim $role] eq ""} {
            fail list "$used_list line $number is not \"instance<TAB>role\": $line"
        } elseif {[dict exists $listed $instance]} {
            fail list "$used_list line $number names $instance a second time"
        } else {
            dict set listed $instance $role
        }
    }
    close $channel
    if {!$header} {
        fail list "$used_list holds no header line"
    } elseif {![dict size $listed] && !$failures} {
        fail list "$used_list names no spare"
    }
    if {$failures} {
        exit 1
    }
}

foreach file $plan_files {
    source $file
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$::env(SPARES_DB) holds no block $level"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set islands [expr {$level eq "wcu_top" ? [top_spare_islands] : [part_spare_islands]}]
if {![llength $islands]} {
    stop "the plan of $level names no island"
}

# THE SPARES BY ISLAND
set members [dict create]
set planned [dict create]
foreach island $islands {
    dict set members [lindex $island 0] {}
    dict set planned [lindex $island 0] [lrange $island 1 2]
}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_(.+)$} [$inst getName] -> island rest]} continue
    if {![dict exists $members $island]} {
        fail "island $island" "[$inst getName] belongs to no island of the plan"
        continue
    }
    dict lappend members $island $inst
}
set is_spare [dict create]
dict for {island insts} $members {
    foreach inst $insts {
        dict set is_spare $inst $island
    }
}
dict for {instance role} $listed {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        fail list "$instance ($role) is not in the layout"
    } elseif {![dict exists $is_spare $inst] || [string match *_tie $instance] || [string match spare_*_diode_* $instance]} {
        fail list "$instance ($role) is no spare cell"
    }
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# A flop's clock comes from the clock tree: its driver is a clock buffer or inverter, or
# the clock port, and every other load of the net is a clock pin or an antenna diode.
proc clock_net_ok {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$master getName]
        } elseif {[$master getName] ne $::env(SPARES_DIODE) && [[$iterm getMTerm] getName] ni {CLK GATE_CLK GCLK clk0 clk1 clk}} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no clock pin"
        }
    }
    if {$driver eq ""} {
        if {![llength [$net getBTerms]]} {
            return "net [$net getName] has no driver"
        }
        return ""
    }
    if {![regexp {__clk(buf|inv)} $driver]} {
        return "net [$net getName] is driven by $driver, not by the clock tree"
    }
    return ""
}

# The diodes of an island that a net loads.
proc pin_diodes {net diodes} {
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    foreach load [$net getITerms] {
        if {[dict exists $diodes [$load getInst]]} {
            incr count
        }
    }
    return $count
}

set kinds [dict create]
foreach {kind cell count} [spare_mix] {
    dict set kinds $kind [list $cell $count]
}
set total 0
set used_total 0
set by_kind [dict create]
set used_by_kind [dict create]
set centres {}
dict for {island insts} $members {
    set tie ""
    set found [dict create]
    set used_found [dict create]
    set diodes [dict create]
    set strong {}
    foreach inst $insts {
        if {[string match *_tie [$inst getName]]} {
            set tie $inst
        } elseif {[string match spare_${island}_diode_* [$inst getName]]} {
            dict set diodes $inst 1
        }
    }
    if {![llength $insts]} {
        fail "island $island" "missing: no spare cell found"
        continue
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne $::env(SPARES_TIE)} {
        fail "island $island" "no tie cell spare_${island}_tie of $::env(SPARES_TIE)"
        continue
    }
    set low [[$tie findITerm LO] getNet]
    if {$low eq "NULL"} {
        fail "island $island" "the tie cell's LO drives no net"
        continue
    }
    set high [[$tie findITerm HI] getNet]
    set xs {}
    set ys {}
    foreach inst $insts {
        set name [$inst getName]
        lassign [inst_xy $inst] x y
        lappend xs $x
        lappend ys $y
        # Any spare of the island may load either tie net here. A free spare on the HI net
        # fails once, by its own rule below.
        if {$inst eq $tie} {
            foreach net [list $low $high] {
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    if {![dict exists $is_spare [$load getInst]] || [dict get $is_spare [$load getInst]] ne $island} {
                        fail "island $island" "its tie net [$net getName] loads [[$load getInst] getName]/[[$load getMTerm] getName], which is no spare of the island"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    fail "island $island" "its tie net [$net getName] reaches a port"
                }
            }
            continue
        }
        # A pin diode loads one spare output of its island, or the tie's HI.
        if {[dict exists $diodes $inst]} {
            if {[[$inst getMaster] getName] ne $::env(SPARES_DIODE)} {
                fail "island $island" "$name is [[$inst getMaster] getName], not $::env(SPARES_DIODE)"
            }
            set pin [$inst findITerm DIODE]
            set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
            set driver ""
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
            }
            if {$driver eq "" || ![dict exists $is_spare $driver] || [dict get $is_spare $driver] ne $island} {
                fail "island $island" "pin diode $name is on no spare output of the island"
            }
            continue
        }
        if {![regexp {^spare_[^_]+_([a-z0-9]+)_[0-9]+$} $name -> kind] || ![dict exists $kinds $kind]} {
            fail "island $island" "$name is of no kind of the mix"
            continue
        }
        lassign [dict get $kinds $kind] cell count
        if {[[$inst getMaster] getName] ne $cell} {
            fail "island $island" "$name is [[$inst getMaster] getName], not $cell"
        }
        dict incr found $kind
        if {$kind eq $::spare_strong_kind} {
            lappend strong $inst
        }
        set used [dict exists $listed $name]
        set links {}
        set free_faults {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [$mterm getName]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    fail "island $island" "$name/$pin is not connected"
                } elseif {$pin eq "CLK"} {
                    set why [clock_net_ok $net]
                    if {$why ne ""} {
                        fail "island $island" "$name/CLK: $why"
                    }
                } elseif {$net ne $low} {
                    lappend links "$name/$pin is driven by net [$net getName], not by the island's tie cell"
                }
            } else {
                if {$::spare_pin_diodes && ![pin_diodes $net $diodes]} {
                    lappend free_faults "$name/$pin has no pin diode"
                }
                if {$net eq "NULL"} continue
                set others {}
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![dict exists $diodes [$load getInst]]} {
                        lappend others $load
                    }
                }
                if {[llength $others] || [llength [$net getBTerms]]} {
                    set first [lindex $others 0]
                    lappend links "$name/$pin loads net [$net getName][expr {[llength $others] ? " ([[$first getInst] getName]/[[$first getMTerm] getName])" : ""}]"
                }
            }
        }
        if {$used} {
            dict incr used_found $kind
            if {![llength $links]} {
                fail "island $island" "$name is in the ECO's list ([dict get $listed $name]) but is not connected"
            }
        } elseif {$used_list eq ""} {
            foreach link [concat $links $free_faults] {
                fail "island $island" $link
            }
        } elseif {[llength $links]} {
            fail "island $island" "$name is connected but not in the ECO's list: [join $links {; }]"
        } else {
            foreach fault $free_faults {
                fail "island $island" $fault
            }
        }
    }
    if {$::spare_pin_diodes && ![pin_diodes $high $diodes]} {
        fail "island $island" "the tie cell's HI has no pin diode"
    }
    lassign [dict get $kinds $::spare_strong_kind] strong_cell
    if {![llength $strong]} {
        fail "island $island" "lacks its strong buffer ($strong_cell)"
        set strong_text "no strong buffer"
    } else {
        set strong_text "strong buffer [join [lmap inst $strong { $inst getName }] {, }] ([[[lindex $strong 0] getMaster] getName])"
    }
    set row {}
    dict for {kind spec} $kinds {
        lassign $spec cell count
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        set have_used [expr {[dict exists $used_found $kind] ? [dict get $used_found $kind] : 0}]
        if {$have < $count && $kind ne $::spare_strong_kind} {
            fail "island $island" "$have of $count $kind"
        }
        if {$used_list eq ""} {
            lappend row "$have $kind"
        } else {
            lappend row "$have_used/[expr {$have - $have_used}] $kind"
        }
        dict incr by_kind $kind $have
        dict incr used_by_kind $kind $have_used
        incr total $have
        incr used_total $have_used
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spread 0.0
    foreach x $xs y $ys {
        set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
    }
    lassign [dict get $planned $island] px py
    lappend centres [list $island $cx $cy]
    # The next island of the row is the nearest one planned within 60 um of its height. At
    # the top that pairs each strip island with the SRAM island beside it.
    if {[llength $strong]} {
        lassign [inst_xy [lindex $strong 0]] sx sy
        set next ""
        dict for {other point} $planned {
            lassign $point ox oy
            if {$other eq $island || abs($oy - $py) > 60.0} continue
            if {$next eq "" || abs($ox - $px) < $next_gap} {
                set next $other
                set next_gap [expr {abs($ox - $px)}]
                set reach [expr {abs($ox - $sx) + abs($oy - $sy)}]
            }
        }
        if {$next ne ""} {
            append strong_text [format ", %.0f um from %s" $reach $next]
        }
    }
    puts [format "island %-8s at %7.1f %7.1f um (plan %7.1f %7.1f), cells within %5.1f um, %s, %d pin diodes: %s%s" \
              $island $cx $cy $px $py $spread $strong_text [dict size $diodes] [expr {$used_list eq "" ? "" : "used/free "}] [join $row {, }]]
}

# FARTHEST REGISTER
set farthest 0.0
set far_name ""
set registers 0
if {[llength $centres]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master findMTerm Q] eq "NULL"} continue
        if {[dict exists $is_spare $inst]} continue
        incr registers
        lassign [inst_xy $inst] x y
        set near 1e30
        foreach centre $centres {
            lassign $centre island cx cy
            set near [expr {min($near, hypot($x - $cx, $y - $cy))}]
        }
        if {$near > $farthest} {
            set farthest $near
            set far_name [$inst getName]
        }
    }
}

# DECAPS AND FILL
set decaps 0
set decap_area 0.0
set fill 0
set fill_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getName] in $::env(SPARES_DECAPS)} {
        incr decaps
        set decap_area [expr {$decap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

set summary "$total spare cells in [llength $centres] islands"
if {$used_list eq ""} {
    append summary " ([join [lmap {kind count} $by_kind { list $count $kind }] {, }])"
} else {
    set used_text {}
    dict for {kind count} $used_by_kind {
        if {$count} {
            lappend used_text "$count $kind"
        }
    }
    set used_text [join $used_text {, }]
    set free_text [join [lmap {kind count} $by_kind { list [expr {$count - [dict get $used_by_kind $kind]}] $kind }] {, }]
    append summary ", $used_total used ($used_text) and [expr {$total - $used_total}] free ($free_text)"
}
if {$failures == 0} {
    puts [format "PASS spares %s: %s, farthest of %d registers %.1f um from an island (%s)" \
              $report_name $summary $registers $farthest $far_name]
}
if {$decaps == 0} {
    fail decaps "no decap cell of $::env(SPARES_DECAPS) in the layout"
} else {
    puts [format "PASS decaps %s: %d decap cells of %.0f um2 (%.1f%% of the %.0f um2 core), %d fill cells of %.0f um2 in the gaps left, cell area %.0f um2" \
              $report_name $decaps $decap_area [expr {100.0 * $decap_area / $core_area}] $core_area $fill $fill_area $cell_area]
}
exit [expr {$failures ? 1 : 0}]
