# Usage: CHECK_LEVEL=wcu_top|wcu_part CHECK_DEF=placed.def CHECK_LEFS="tech cells macros"
#        CHECK_FLOW=flow/LEVEL [CHECK_PART_SCAN=partition chain report] [CHECK_PENDING=tb/pending]
#        openroad -exit checks/floorplan.tcl
# At the top, CHECK_PART_SCAN (the partition's chain report, "chain <k> <flops>" a line)
# adds each partition chain's flops to the top chain that runs through it.
# A FAIL that tb/pending lists as check-floorplan/LEVEL/TARGET is open, and only the
# others set the exit status.

# TARGETS
set targets {
    wcu_top {
        utilization 55.0
        chains 24
        chain_flops 1200
        channel 40.0
        halo 2.0
        middle 60.0
        srams 12
        partitions 4
    }
    wcu_part {
        utilization 60.0
        chains 4
        chain_flops 1200
        middle 30.0
        slices 6
    }
}
set utilization_band 2.0       ;# points either side of the target
set signal_layers {li1 met1 met2 met3 met4}

# RESULTS
set results {}
proc result {target pass text} {
    global results
    lappend results [list $target $pass $text]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

set level [setting CHECK_LEVEL]
if {![dict exists $targets $level]} {
    puts "FAIL setup: no targets for level $level"
    exit 1
}
set goal [dict get $targets $level]
set def_file [setting CHECK_DEF]
set flow_dir [setting CHECK_FLOW]
foreach file [concat [setting CHECK_LEFS] [list $def_file]] {
    if {![file exists $file]} {
        puts "FAIL setup: $file is missing"
        exit 1
    }
}

# DESIGN
foreach lef [setting CHECK_LEFS] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $unit}]
set die_y0 [expr {[$die yMin] / $unit}]
set die_x1 [expr {[$die xMax] / $unit}]
set die_y1 [expr {[$die yMax] / $unit}]

proc box_um {box} {
    global unit
    list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
         [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc index_of {name} {
    if {![regexp {u_(?:part|ram)([0-9]+)} $name -> index]} {
        return -1
    }
    scan $index %d
}

set parts {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend srams $inst
    } elseif {[regexp {(^|[./])u_part[0-9]+$} [$inst getName]]} {
        lappend parts $inst
    }
}
set parts [lsort -command {apply {{a b} {expr {[index_of [$a getName]] - [index_of [$b getName]]}}}} $parts]

# UTILIZATION
# Instance area (cells, taps, SRAMs and partitions, fill aside) over the core.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $area / $unit / $unit / $core_area}]
set target [dict get $goal utilization]
result utilization [expr {abs($utilization - $target) <= $utilization_band}] \
    [format "%.1f%% of a %.0f um2 core, target %.0f%% +/- %.0f" $utilization $core_area $target $utilization_band]

# MACROS AND CHANNELS
if {$level eq "wcu_top"} {
    set wanted [dict get $goal partitions]
    set order_ok [expr {[llength $parts] == $wanted}]
    set text "[llength $parts] partitions"
    for {set b 1} {$b < [llength $parts]} {incr b} {
        set north [box_um [[lindex $parts [expr {$b - 1}]] getBBox]]
        set south [box_um [[lindex $parts $b] getBBox]]
        if {[lindex $north 1] <= [lindex $south 3]} {
            set order_ok 0
        }
    }
    if {!$order_ok} {
        append text ", not u_part0 to u_part[expr {$wanted - 1}] from north to south"
    }

    set widest 0.0
    set gaps {}
    for {set b 1} {$b < [llength $parts]} {incr b} {
        set north [box_um [[lindex $parts [expr {$b - 1}]] getBBox]]
        set south [box_um [[lindex $parts $b] getBBox]]
        set gap [expr {[lindex $north 1] - [lindex $south 3]}]
        lappend gaps [format %.2f $gap]
        set widest [expr {max($widest, $gap)}]
    }
    set limit [dict get $goal channel]
    result channels [expr {$order_ok && [llength $gaps] == $wanted - 1 && $widest <= $limit}] \
        "$text, channels [join $gaps {, }] um, limit $limit um"

    # SRAM k belongs to the band of partition k/3: its centre lies within that partition's rows.
    set bad {}
    foreach inst $srams {
        set k [index_of [$inst getName]]
        set band [expr {$k / 3}]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2}]
        if {$band >= [llength $parts]} {
            lappend bad [$inst getName]
            continue
        }
        lassign [box_um [[lindex $parts $band] getBBox]] px0 py0 px1 py1
        if {$centre < $py0 || $centre > $py1 || $x0 < $px1} {
            lappend bad [$inst getName]
        }
    }
    set wanted [dict get $goal srams]
    result sram_bands [expr {[llength $srams] == $wanted && ![llength $bad]}] \
        "[llength $srams] SRAMs, [llength $bad] outside their partition's band east of it [lrange $bad 0 3]"

    set turned {}
    foreach inst $srams {
        if {[$inst getOrient] ne "R0"} {
            lappend turned "[$inst getName] [$inst getOrient]"
        }
    }
    result sram_orientation [expr {[llength $srams] == $wanted && ![llength $turned]}] \
        "[expr {[llength $srams] - [llength $turned]}] of [llength $srams] SRAMs in N [lrange $turned 0 3]"
}

# KEEP-OUTS
if {$level eq "wcu_top"} {
    # Halos: no row comes nearer to a macro than the least halo.
    set halo [dict get $goal halo]
    set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
    set crowded {}
    foreach inst [concat $parts $srams] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set ring [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
                       [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
        foreach row $rows {
            if {[overlaps $row $ring]} {
                lappend crowded [$inst getName]
                break
            }
        }
    }
    result halos [expr {[llength [concat $parts $srams]] && ![llength $crowded]}] \
        "[llength $crowded] of [llength [concat $parts $srams]] macros with rows closer than $halo um [lrange $crowded 0 3]"

    # Placement blockages: hard over every partition, soft in the channel west of every SRAM.
    set hard {}
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [box_um [$blockage getBBox]]
        } else {
            lappend hard [box_um [$blockage getBBox]]
        }
    }
    set open_parts {}
    foreach inst $parts {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set covered 0
        foreach box $hard {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open_parts [$inst getName]
        }
    }
    set open_srams {}
    foreach inst $srams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set found 0
        foreach box $soft {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 <= $x0 && $bx1 >= $x0 - 20.0 && $by0 < $y1 && $by1 > $y0} {
                set found 1
            }
        }
        if {!$found} {
            lappend open_srams [$inst getName]
        }
    }
    result placement_blockages [expr {[llength $parts] && ![llength $open_parts] && ![llength $open_srams]}] \
        "[llength $hard] hard, [llength $soft] soft; partitions uncovered [llength $open_parts], SRAMs without a channel blockage [llength $open_srams]"

    # Routing blockages: the top's own obstructions cover most of each partition on met1 to met4.
    set thin {}
    foreach inst $parts {
        set part_box [box_um [$inst getBBox]]
        lassign $part_box x0 y0 x1 y1
        set part_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach layer {met1 met2 met3 met4} {
            set covered 0.0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[[$box getTechLayer] getName] ne $layer} continue
                lassign [box_um $box] bx0 by0 bx1 by1
                set w [expr {min($bx1, $x1) - max($bx0, $x0)}]
                set h [expr {min($by1, $y1) - max($by0, $y0)}]
                if {$w > 0 && $h > 0} {
                    set covered [expr {$covered + $w * $h}]
                }
            }
            if {$covered < 0.8 * $part_area} {
                lappend thin "[$inst getName]/$layer [format %.0f [expr {100 * $covered / $part_area}]]%"
            }
        }
    }
    result routing_blockages [expr {[llength $parts] && ![llength $thin]}] \
        "[expr {4 * [llength $parts] - [llength $thin]}] of [expr {4 * [llength $parts]}] partition layers (met1 to met4) at least 80% blocked [lrange $thin 0 3]"
}

# PIN SIDES
# Each port is placed on its edge and layer, and band ports within their band: a partition
# (top) or a channel slice (partition).
proc pin_place {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set edge ""
            if {$x0 <= $die_x0 + 0.01} { set edge west }
            if {$x1 >= $die_x1 - 0.01} { set edge east }
            if {$y0 <= $die_y0 + 0.01} { set edge south }
            if {$y1 >= $die_y1 - 0.01} { set edge north }
            lappend found [list $edge $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return $found
}

if {$level eq "wcu_top"} {
    set bands {}
    foreach inst $parts {
        set b [index_of [$inst getName]]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set high [expr {$b == 0 ? $die_y1 : $y1 + [dict get $goal channel] / 2}]
        set low [expr {$b == [llength $parts] - 1 ? $die_y0 : $y0 - [dict get $goal channel] / 2}]
        lappend bands [list $low $high]
    }
    set middle [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
    set rules {
        {smp_hi\[([0-9]+)\]} west met3 192
        {smp_lo\[([0-9]+)\]} west met3 192
        {vec_expect\[([0-9]+)\]} west met3 12
        {res_fail\[([0-9]+)\]} east met3 18
        {clk} west met3 middle
        {(vec_tsidx\[[0-9]+\]|vec_valid|smp_valid|cfg_valid|cfg_data\[[0-9]+\]|rst_n)} west met3 middle
        {(res_valid|rsp_valid|rsp_error|rsp_data\[[0-9]+\])} east met3 middle
        {scan_.*} south {met2 met4} any
    }
} else {
    set slices [dict get $goal slices]
    set step [expr {($die_y1 - $die_y0) / $slices}]
    set bands {}
    for {set s 0} {$s < $slices} {incr s} {
        lappend bands [list [expr {$die_y1 - ($s + 1) * $step}] [expr {$die_y1 - $s * $step}]]
    }
    set middle [expr {($die_y0 + $die_y1) / 2}]
    set rules {
        {smp_hi\[([0-9]+)\]} west met3 32
        {smp_lo\[([0-9]+)\]} west met3 32
        {vec_expect\[([0-9]+)\]} west met3 2
        {ts_data\[([0-9]+)\]} east met3 32
        {res_fail\[([0-9]+)\]} east met3 3
        {clk} west met3 middle
        {(rst_n|smp_valid|cmp_valid|chan_en\[[0-9]+\])} west met3 middle
        {res_valid} east met3 middle
        {scan_.*} south {met2 met4} any
    }
}
set reach [dict get $goal middle]
set misplaced {}
set unmatched {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern edge layers where} $rules {
        if {[regexp "^$pattern\$" $name -> bit]} {
            set rule [list $edge $layers $where]
            break
        }
    }
    if {$rule eq ""} {
        lappend unmatched $name
        continue
    }
    incr checked
    lassign $rule edge layers where
    set shapes [pin_place $bterm]
    if {![llength $shapes]} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach shape $shapes {
        lassign $shape at layer x y
        set ok [expr {$at eq $edge && $layer in $layers}]
        if {$where eq "middle"} {
            set ok [expr {$ok && abs($y - $middle) <= $reach}]
        } elseif {$where ne "any"} {
            set band [expr {[scan $bit %d] / $where}]
            if {$band >= [llength $bands]} {
                set ok 0
            } else {
                lassign [lindex $bands $band] low high
                set ok [expr {$ok && $y >= $low && $y <= $high}]
            }
        }
        if {!$ok} {
            lappend misplaced "$name ($at $layer [format %.1f $y])"
        }
    }
}
result pin_sides [expr {$checked && ![llength $misplaced] && ![llength $unmatched]}] \
    "$checked ports checked, [llength $misplaced] off their edge, layer or band [lrange $misplaced 0 3], [llength $unmatched] without a rule [lrange $unmatched 0 3]"

# SCAN CHAINS
# A chain runs from scan_in[i] through the scan inputs (SCD) and outputs of flops, buffers
# and inverters, and through a partition from its scan_in[k] to its scan_out[k], to the
# port scan_out[i].
# The next element of a chain after a net: the nearest flop scan input (SCD), partition
# scan input or scan_out port, looked for through buffers and inverters only.
proc next_hop {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list end {}]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> k]} {
                    set out [$inst findITerm "scan_out\[$k\]"]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        return [list block [$out getNet] [$inst getName]]
                    }
                }
                if {$pin eq "SCD"} {
                    set q [$inst findITerm Q]
                    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
                        return [list flop [$q getNet]]
                    }
                }
                if {$pin eq "A" && [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $further
    }
    return [list none {}]
}

# The flops of the partition chain that a hop went through, by the partition pin that the
# chain left it at; 0 without a chain report (the partition level itself has no blocks).
set part_chains {}
if {[info exists ::env(CHECK_PART_SCAN)] && $::env(CHECK_PART_SCAN) ne ""} {
    if {![file exists $::env(CHECK_PART_SCAN)]} {
        puts "FAIL setup: $::env(CHECK_PART_SCAN) is missing"
        exit 1
    }
    set in [open $::env(CHECK_PART_SCAN)]
    foreach line [split [string trim [read $in]] \n] {
        if {![regexp {^chain ([0-9]+) ([0-9]+)$} $line -> k length]} {
            puts "FAIL setup: unreadable line in $::env(CHECK_PART_SCAN): $line"
            exit 1
        }
        dict set part_chains $k $length
    }
    close $in
}
proc part_chain_flops {inst_name net} {
    global part_chains
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst && [regexp {^scan_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> k]} {
            if {[llength $part_chains] && ![dict exists $part_chains $k]} {
                puts "FAIL setup: the partition chain report has no chain $k"
                exit 1
            }
            return [expr {[llength $part_chains] ? [dict get $part_chains $k] : 0}]
        }
    }
    return 0
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        return [list 0 0 {} "no scan_in\[$chain\]"]
    }
    set net [$start getNet]
    set flops 0
    set through {}
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_hop $net $chain] kind next name
        switch $kind {
            end   { return [list 1 $flops $through ""] }
            none  { return [list 0 $flops $through "ends after $flops flops at net [$net getName]"] }
            flop  { incr flops }
            block {
                lappend through $name
                incr flops [part_chain_flops $name $next]
            }
        }
        set net $next
    }
    return [list 0 $flops $through "does not end"]
}

set wanted [dict get $goal chains]
set stitched 0
set lengths {}
set broken {}
set on_chains 0
for {set chain 0} {$chain < $wanted} {incr chain} {
    lassign [trace_chain $chain] done flops through why
    if {$done && ($flops > 0 || [llength $through])} {
        incr stitched
        incr on_chains $flops
        if {$flops > 0} {
            lappend lengths $flops
        }
    } else {
        lappend broken $chain
    }
}
# Spare flops (spare_*) stay off the chains until a fix uses them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
if {[llength $part_chains]} {
    set part_flops [tcl::mathop::+ {*}[dict values $part_chains]]
    incr scan_flops [expr {$part_flops * [llength $parts]}]
}
set ports [llength [lsearch -all -regexp [lmap b [$block getBTerms] { $b getName }] {^scan_in\[}]]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
if {$stitched == $wanted && $ports == $wanted} {
    set limit [dict get $goal chain_flops]
    result scan_chains [expr {$longest <= $limit && $on_chains == $scan_flops}] \
        "$stitched chains, longest $longest flops (limit $limit), shortest [tcl::mathfunc::min {*}$lengths], $on_chains of $scan_flops scan flops on them, $spare_flops spare flops off them"
} else {
    result scan_chains 0 \
        "chains not stitched: $stitched of $wanted run from scan_in to scan_out ($ports scan_in ports), open: [lrange $broken 0 11]"
}

# ROUTING LAYERS
# The flow scripts route signals on met1 to met4, the layout has no signal tracks, pins or
# signal wires above met4.
set settings {}
foreach script [glob -nocomplain -directory $flow_dir *.tcl] {
    set in [open $script]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} {
            lappend settings [list [file tail $script] $words]
        }
    }
    close $in
}
set layer_faults {}
if {![llength $settings]} {
    lappend layer_faults "no set_routing_layers in $flow_dir"
}
foreach entry $settings {
    lassign $entry script words
    foreach {flag range} $words {
        if {$flag ni {-signal -clock}} continue
        lassign [split $range -] low high
        if {$low ni $signal_layers || $high ni $signal_layers} {
            lappend layer_faults "$script $flag $range"
        }
    }
}
foreach track [$block getTrackGrids] {
    set name [[$track getTechLayer] getName]
    if {$name ni $signal_layers} {
        lappend layer_faults "tracks on $name"
    }
}
foreach bterm [$block getBTerms] {
    foreach shape [pin_place $bterm] {
        if {[lindex $shape 1] ni $signal_layers && [$bterm getSigType] ni {POWER GROUND}} {
            lappend layer_faults "pin [$bterm getName] on [lindex $shape 1]"
        }
    }
}
set in [open $def_file]
set section ""
set wires 0
while {[gets $in line] >= 0} {
    if {[regexp {^NETS } $line]} { set section nets }
    if {[regexp {^END NETS} $line]} { set section "" }
    if {$section eq "nets" && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> layer]} {
        incr wires
        if {$layer ni $signal_layers} {
            lappend layer_faults "signal wire on $layer"
        }
    }
}
close $in
result routing_layers [expr {![llength $layer_faults]}] \
    "[llength $settings] routing settings, $wires signal wire segments, faults: [lrange [lsort -unique $layer_faults] 0 3]"

# REPORT
set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
    set in [open $::env(CHECK_PENDING)]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*check-floorplan/(\S+)/(\S+)\s*(.*)$} $line -> row_level row_target reason]} {
            if {$row_level eq $level} {
                dict set pending $row_target $reason
            }
        }
    }
    close $in
}
set failed 0
foreach entry $results {
    lassign $entry target pass text
    set word [expr {$pass ? "PASS" : "FAIL"}]
    set note ""
    if {[dict exists $pending $target]} {
        if {$pass} {
            set word FAIL
            set note " (the pending row check-floorplan/$level/$target lists a target that passes)"
            incr failed
        } else {
            set note " (open: [dict get $pending $target])"
        }
    } elseif {!$pass} {
        incr failed
    }
    puts "$word $level $target: $text$note"
}
foreach target [dict keys $pending] {
    if {$target ni [lmap entry $results { lindex $entry 0 }]} {
        puts "FAIL $level pending: the row check-floorplan/$level/$target names no target"
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
