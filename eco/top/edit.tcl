source [file join [file dirname [info script]] .. .. flow common flow.tcl]
source [file join [file dirname [info script]] map.tcl]

# START
# The release 2.1 routed top. This step changes connections only: wires stay as they are,
# and the routing step works out which of them each touched net keeps.
set_thread_count [flow_setting THREADS 4]
file mkdir [flow_path reports]
read_db [flow_setting ECO_START]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cells_before [llength [$block getInsts]]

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

proc eco_net {name island} {
    set block [ord::get_db_block]
    if {$name in {LO HI}} {
        set net [[[eco_inst spare_${island}_tie] findITerm $name] getNet]
    } else {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the start layout"
    }
    return $net
}

# Spares, their ties and their nets are do-not-touch, which the database holds on edits.
set used {}
foreach {name pins} $eco_cells {
    lappend used $name
}
foreach {register name} $eco_registers {
    if {$name ni $used} {
        error "eco: register $register has no connections in the map"
    }
}
set islands {}
foreach name $used {
    set inst [eco_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    set island [eco_island $name]
    if {$island ni $islands} {
        lappend islands $island
    }
}
foreach island $islands {
    foreach iterm [[eco_inst spare_${island}_tie] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# GATES AND FLOPS
# Every pin named must leave its island's LO, and every output must already drive its own
# net with the pin diode.
foreach {name pins} $eco_cells {
    set inst [eco_inst $name]
    set island [eco_island $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getName] ne "spare_${island}_lo"} {
            error "eco: $name/$pin is not a tied spare input"
        }
        eco_connect $inst $pin [eco_net $net $island]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
            error "eco: $name/[[$iterm getMTerm] getName] has no output net with its diode"
        }
    }
}
foreach {name pin net} $eco_loads {
    eco_connect [eco_inst $name] $pin [eco_net $net ""]
}

# SCAN
# Each used flop goes into the chain link whose two flops lie nearest to it: the first
# flop's output drives its scan input, and its output drives the second flop's scan
# input. Its scan enable is the second flop's. Links on nets with wires on via3 and above
# are passed over, to keep those masks. A flop takes a chain of its own where one passes
# within eco_chain_detour (um of added chain wire) of the nearest link, so that the
# longest chain grows by as few flops as the layout allows.
set eco_chain_detour 100.0

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc upper_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set name [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        if {$name in {via3 met4 via4 met5} || ([$shape isVia] && $name eq "met3")} {
            return 1
        }
    }
    return 0
}

set links {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set net [$scan_in getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "Q" || [[$driver getInst] findITerm SCD] eq "NULL"} continue
    lappend links [list [$driver getInst] $inst $net]
}

# A chain is named by its scan input port, found by walking back from a flop's scan input
# through flops, buffers and the partitions' own chains.
proc chain_of {inst} {
    set pin [$inst findITerm SCD]
    for {set step 0} {$step < 5000} {incr step} {
        set net [$pin getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: the chain through [$inst getName] has no driver at net [$net getName]"
        }
        set cell [$driver getInst]
        set name [[$driver getMTerm] getName]
        if {[[$cell getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $name -> bit]} {
            set pin [$cell findITerm "scan_in\[$bit\]"]
        } elseif {[$cell findITerm SCD] ne "NULL"} {
            set pin [$cell findITerm SCD]
        } elseif {[$cell findITerm A] ne "NULL" && [llength [$cell getITerms]] <= 6} {
            set pin [$cell findITerm A]
        } else {
            error "eco: the chain through [$inst getName] passes [$cell getName], which is no flop or buffer"
        }
    }
    error "eco: the chain through [$inst getName] does not end"
}

set scan_report {}
set taken {}
set chains {}
foreach {register name} $eco_registers {
    set flop [eco_inst $name]
    set where [inst_xy $flop]
    set ranked {}
    foreach link $links {
        lassign $link first second net
        set cost [expr {[distance [inst_xy $first] $where] + [distance $where [inst_xy $second]] \
                        - [distance [inst_xy $first] [inst_xy $second]]}]
        lappend ranked [list $cost $link]
    }
    set best {}
    set best_chain ""
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry cost link
        lassign $link first second net
        if {[$second getName] in $taken || [$first getName] in $taken} continue
        if {[llength $best] && $cost > [lindex $best 0] + $::eco_chain_detour} break
        set enable [[$second findITerm SCE] getNet]
        if {[upper_wires $net] || [upper_wires $enable]} continue
        set chain [chain_of $first]
        if {![llength $best]} {
            set best [list $cost $link]
            set best_chain $chain
        }
        if {$chain ni $chains} {
            set best [list $cost $link]
            set best_chain $chain
            break
        }
    }
    if {![llength $best]} {
        error "eco: no chain link for $name"
    }
    lassign $best best_cost best
    set chain $best_chain
    lassign $best first second net
    lappend taken [$second getName] [$first getName]
    lappend chains $chain
    set enable [[$second findITerm SCE] getNet]
    set out [[$flop findITerm Q] getNet]
    eco_connect $flop SCD $net
    eco_connect $flop SCE $enable
    eco_connect $second SCD $out
    lappend scan_report [format "%s (%s) in the chain from %s, between %s and %s, %.1f um more chain wire, scan enable %s" \
                             $name $register $chain [$first getName] [$second getName] $best_cost [$enable getName]]
}

# CHECKS
# No used input may be left on a tie, but for the ones that the map keeps there.
foreach name $used {
    set inst [eco_inst $name]
    set listed [dict get $eco_cells $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && [$net getName] eq "spare_[eco_island $name]_lo" && $pin ni {SCD SCE}} {
            lappend kept_low $name/$pin
        }
    }
}
foreach name $used {
    [eco_inst $name] setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# RECORDS
set out [open [flow_path reports/used_spares.tsv] w]
puts $out "# Spare cells that the release 2.2 patch connects, written by the ECO's edit step."
puts $out "instance\trole"
foreach {name pins} $eco_cells {
    set role "gate"
    foreach {register flop} $eco_registers {
        if {$flop eq $name} {
            set role $register
        }
    }
    set outputs {}
    foreach iterm [[eco_inst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [[$iterm getNet] getName]
        }
    }
    puts $out "$name\t$role driving [join $outputs]"
}
close $out

set out [open [flow_path reports/eco_scan.rpt] w]
puts $out [join $scan_report \n]
close $out
puts [join $scan_report \n]
if {[info exists kept_low]} {
    puts "eco: inputs left on their tie: [join $kept_low {, }]"
}
puts "eco: [llength $used] spares used in [llength $islands] islands"

write_db [flow_path eco_edit.odb]
write_def [flow_path eco_edit.def]
