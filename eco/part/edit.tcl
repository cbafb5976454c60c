source [file join [file dirname [info script]] .. .. flow common flow.tcl]
source [file join [file dirname [info script]] map.tcl]

# START
# The release 2.1 routed partition. Only connections change from here on.
set_thread_count [flow_setting THREADS 4]
file mkdir [flow_path reports]
read_db [flow_setting ECO_START]
read_liberty [flow_setting KIT_LIB_slow]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cells_before [llength [$block getInsts]]

# CUT CHECK
set eco_map_faults {}
set cut_lines [eco_check_cuts $block]
if {[llength $eco_map_faults]} {
    puts [join $cut_lines \n]
    error "eco: the map does not fit the layout: [join $eco_map_faults {; }]"
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_island {name} {
    if {![regexp {^spare_([^_]+)_} $name -> island]} {
        error "eco: $name is no spare cell"
    }
    return $island
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# Spares and their tie nets are do-not-touch, which the database holds on every edit.
set used {}
set islands {}
foreach {name pins} $eco_gates {
    lappend used $name
    set inst [eco_inst $name]
    $inst setDoNotTouch 0
    set island [eco_island $name]
    if {$island ni $islands} {
        lappend islands $island
    }
}
foreach island $islands {
    set tie [eco_inst spare_${island}_tie]
    $tie setDoNotTouch 0
    [[$tie findITerm LO] getNet] setDoNotTouch 0
}

# NETS
# A net that only gains pins keeps its wires, and the router extends them from its
# existing landings. A net that loses a pin, and every new net, is routed again in full.
set touched [dict create]
proc touch {net how} {
    if {$net eq "NULL"} return
    set name [$net getName]
    if {[dict exists $::touched $name] && ([lindex [dict get $::touched $name] 1] eq "new" || $how eq "extended")} return
    dict set ::touched $name [list $net $how]
}

proc eco_net {name island} {
    set block [ord::get_db_block]
    if {$name eq "LO"} {
        return [[[eco_inst spare_${island}_tie] findITerm LO] getNet]
    }
    if {$name eq "HI"} {
        set pin [[eco_inst spare_${island}_tie] findITerm HI]
        if {[$pin getNet] eq "NULL"} {
            set net [odb::dbNet_create $block spare_${island}_hi]
            $net setSigType SIGNAL
            $pin connect $net
            touch $net new
        }
        return [$pin getNet]
    }
    if {[regexp {^CMP([0-9])$} $name -> channel]} {
        set name [eco_channel_name $channel decode_strobe_cmp]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "eco: no net $name in the start layout"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    } elseif {[string match spare_* [$net getName]]} {
        error "eco: $name is a spare tie net, which the map names LO or HI"
    }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] eq $net} {
        return
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet] rerouted
        $iterm disconnect
    }
    $iterm connect $net
    if {[$net getWire] ne "NULL"} {
        touch $net extended
    } elseif {[string match eco_* [$net getName]]} {
        touch $net new
    } else {
        touch $net rerouted
    }
}

# GATES AND LOADS
set report {}
set kept_low {}
foreach {name pins} $eco_gates {
    set inst [eco_inst $name]
    foreach {pin net} $pins {
        if {$net eq "LO"} {
            lappend kept_low $name/$pin
        }
        eco_connect $inst $pin [eco_net $net [eco_island $name]]
    }
}
foreach {name pin net} $eco_loads {
    set inst [eco_inst $name]
    if {[string match spare_* $name]} {
        error "eco: $name is a spare, whose pins belong in the gate table"
    }
    set old [[$inst findITerm $pin] getNet]
    eco_connect $inst $pin [eco_net $net ""]
    lappend report [format "load   %-8s %-3s %-28s from %s to %s" $name $pin [[$inst getMaster] getName] \
                        [$old getName] [[eco_net $net ""] getName]]
}

# Every used gate input must now be off its island's low tie, or be meant to stay there.
foreach name $used {
    foreach iterm [[eco_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "spare_[eco_island $name]_lo" && "$name/[[$iterm getMTerm] getName]" ni $kept_low} {
            error "eco: $name/[[$iterm getMTerm] getName] is still on [$net getName]"
        }
    }
}

# The decode_strobe_cmp register of each channel gains the patch's loads.
foreach {channel spec} $eco_channels {
    set net [eco_net CMP$channel ""]
    set driver [eco_driver $net]
    lassign [inst_xy [$driver getInst]] x y
    set far 0.0
    foreach iterm [$net getITerms] {
        lassign [inst_xy [$iterm getInst]] lx ly
        set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
    }
    lappend report [format "strobe_cmp of channel %d: %s (%s), %d loads, the farthest %.1f um away" $channel \
                        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
                        [expr {[llength [$net getITerms]] - 1}] $far]
}

# WIRES OF THE TOUCHED NETS
dict for {name entry} $touched {
    lassign $entry net how
    if {$how eq "rerouted" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name $used {
    [eco_inst $name] setDoNotTouch 1
}
foreach island $islands {
    set tie [eco_inst spare_${island}_tie]
    $tie setDoNotTouch 1
    foreach pin {LO HI} {
        if {[[$tie findITerm $pin] getNet] ne "NULL"} {
            [[$tie findITerm $pin] getNet] setDoNotTouch 1
        }
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# RECORDS
set out [open [flow_path reports/used_spares.tsv] w]
puts $out "# Spare cells that the release 2.2 fix connects, written by the ECO's edit step."
puts $out "instance\trole"
foreach {name pins} $eco_gates {
    puts $out "$name\tgate driving [lindex $pins end]"
}
close $out

set out [open [flow_path reports/eco_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $out "$name\t[lindex [dict get $touched $name] 1]"
}
close $out

set out [open [flow_path reports/eco_map.rpt] w]
puts $out [join $cut_lines \n]
puts $out ""
foreach {name pins} $eco_gates {
    set inst [eco_inst $name]
    lassign [inst_xy $inst] x y
    set far 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            lassign [inst_xy [$other getInst]] ox oy
            set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
        }
    }
    puts $out [format "spare  %-18s %-24s at %6.1f %6.1f um, pins %s, farthest pin of its nets %.1f um away" \
                   $name [[$inst getMaster] getName] $x $y $pins $far]
}
puts $out [join $report \n]
puts $out "[llength $used] spares used in [llength $islands] islands, [dict size $touched] nets touched"
close $out
puts "eco: [llength $used] spares used in [llength $islands] islands, [dict size $touched] nets touched"

write_db [flow_path eco_edit.odb]
write_def [flow_path eco_edit.def]
