# TARGET
# Hold buffers stay under 2% of the standard-cell area, at each level and in all.
set limit 2.0

proc stop {text} {
    puts "FAIL hold_buffers setup: $text"
    exit 1
}

# HOLD_DECAPS names the decap cells, which count as fill; HOLD_SPARES the spare cells,
# whose area the share is given with and without.
foreach name {HOLD_DBS HOLD_NAMES HOLD_CELLS HOLD_DECAPS HOLD_SPARES} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
foreach file $::env(HOLD_DBS) {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# PLACES
# Where the hold cells of a level with blocks sit: each chain of hold cells is followed
# to the pin that it delays, and back to the pin that drives it.
proc is_hold {inst} {
    expr {[matches $::env(HOLD_NAMES) [$inst getName]] || [matches $::env(HOLD_CELLS) [[$inst getMaster] getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        return "port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set inputs 0
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                }
            }
            if {[is_hold $inst] || $inputs == 1} {
                return [driver_of [input_net $inst]]
            }
            if {[[$inst getMaster] isBlock]} {
                return "[[$inst getMaster] getName] output"
            }
            return "logic"
        }
    }
    return "undriven"
}

proc group_of {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub {\.[^.]*$} $name {} name
    return $name
}

proc end_of {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_hold [$load getInst]]} {
            return [end_of [$load getInst]]
        }
        return $load
    }
    return {}
}

proc report_places {block} {
    set places [dict create]
    set kinds [dict create]
    foreach inst [$block getInsts] {
        if {![is_hold $inst]} continue
        set load [end_of $inst]
        if {$load eq ""} {
            set kind "no load"
            set group -
        } else {
            set end [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[[$end getMaster] isBlock]} {
                set kind "[[$end getMaster] getName] input"
                set group [group_of [$end getName]]/[group_of $pin.x]
            } elseif {$pin eq "SCD"} {
                set kind "scan chain"
                set group [group_of [$end getName]]
            } else {
                set kind "[driver_of [input_net $inst]] to register"
                set group [group_of [$end getName]]
            }
        }
        dict incr places [list $kind $group]
        dict incr kinds $kind
    }
    dict for {kind count} $kinds {
        puts [format "note hold_buffers %s: %d hold cells in front of %s" [$block getName] $count $kind]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lmap {place count} $places { list $place $count }]] {
        lassign $entry place count
        puts [format "note hold_buffers %s: %5d  %-34s %s" [$block getName] $count [lindex $place 0] [lindex $place 1]]
    }
}

# COUNT EACH LEVEL
# Fill and taps carry no logic and stay out of the total. A cell counts as a hold cell by
# the repair's name or by a delay master; a port buffer that repair turned into a delay
# cell counts whole.
set levels {}
set loaded 0
foreach file $::env(HOLD_DBS) {
    if {$loaded} {
        ord::clear
    }
    read_db $file
    set loaded 1
    set block [ord::get_db_block]
    set level [$block getName]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set total 0.0
    set named 0
    set named_area 0.0
    set delay 0
    set delay_area 0.0
    set spares 0
    set spare_area 0.0
    set children [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr children [$master getName]
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[matches $::env(HOLD_DECAPS) [$master getName]]} continue
        set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
        set total [expr {$total + $area}]
        if {[matches $::env(HOLD_SPARES) [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        } elseif {[matches $::env(HOLD_NAMES) [$inst getName]]} {
            incr named
            set named_area [expr {$named_area + $area}]
        } elseif {[matches $::env(HOLD_CELLS) [$master getName]]} {
            incr delay
            set delay_area [expr {$delay_area + $area}]
        }
    }
    if {$total <= 0} {
        stop "$file holds no standard cells"
    }
    if {[dict size $children]} {
        report_places $block
    }
    dict set levels $level [dict create total $total named $named named_area $named_area \
                                delay $delay delay_area $delay_area spares $spares spare_area $spare_area \
                                children $children]
}

# ALL LEVELS
# A level that no other level instantiates is the top. Each level counts as often as it
# is instantiated, through every level above it.
set tops {}
foreach level [dict keys $levels] {
    set used 0
    foreach other [dict keys $levels] {
        if {[dict exists $levels $other children $level]} {
            set used 1
        }
    }
    if {!$used} {
        lappend tops $level
    }
}
if {[llength $tops] != 1} {
    stop "one top expected among [dict keys $levels], found [llength $tops]: $tops"
}
proc copies {level} {
    global levels
    set count 0
    foreach other [dict keys $levels] {
        if {[dict exists $levels $other children $level]} {
            incr count [expr {[dict get $levels $other children $level] * [copies $other]}]
        }
    }
    expr {$count ? $count : 1}
}

# REPORT
set failed 0
if {[info exists ::env(LAYOUT_GRADES)] && $::env(LAYOUT_GRADES) ne ""} {
    puts "note hold_buffers: $::env(LAYOUT_GRADES), and its hold cells do not depend on the period"
}
set sums [dict create total 0.0 named 0 named_area 0.0 delay 0 delay_area 0.0 spares 0 spare_area 0.0]
set parts {}
proc line {scope figures limit} {
    dict with figures {
        set share [expr {100.0 * ($named_area + $delay_area) / $total}]
        set bare [expr {$total - $spare_area}]
        set share_bare [expr {100.0 * ($named_area + $delay_area) / $bare}]
        set pass [expr {$share < $limit && $share_bare < $limit}]
        puts [format "%s hold_buffers %s: %.2f%% of the cell area with spares, %.2f%% without (limit %.1f%%), %d hold cells of %.0f um2 and %d delay cells of %.0f um2 in %.0f um2, %d spares of %.0f um2" \
                  [expr {$pass ? "PASS" : "FAIL"}] $scope $share $share_bare $limit $named $named_area $delay $delay_area $total \
                  $spares $spare_area]
    }
    return $pass
}
foreach level [dict keys $levels] {
    set figures [dict get $levels $level]
    if {![line $level $figures $limit]} {
        incr failed
    }
    set count [copies $level]
    foreach key {total named named_area delay delay_area spares spare_area} {
        dict set sums $key [expr {[dict get $sums $key] + $count * [dict get $figures $key]}]
    }
    lappend parts "$count x $level"
}
if {![line "all ([join $parts { + }])" $sums $limit]} {
    incr failed
}
exit [expr {$failed ? 1 : 0}]
