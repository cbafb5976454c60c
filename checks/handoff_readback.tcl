# RESULTS
set readback_results {}
proc result {target pass figure} {
    lappend ::readback_results [list $target $pass $figure]
}

set readback_notes {}
proc note {text} {
    lappend ::readback_notes $text
}

proc finish {} {
    set failed 0
    foreach entry $::readback_results {
        lassign $entry target pass figure
        puts "[expr {$pass ? "PASS" : "FAIL"}] $::scope $target: $figure"
        if {!$pass} {
            incr failed
        }
    }
    foreach text $::readback_notes {
        puts "note $::scope: $text"
    }
    exit [expr {$failed ? 1 : 0}]
}

proc stop {text} {
    puts "FAIL $::scope setup: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    stop "$name is not set"
}

proc view {name} {
    set path [file join $::folder $name]
    if {![file exists $path]} {
        stop "$path is missing"
    }
    return $path
}

proc first {items} {
    if {![llength $items]} {
        return ""
    }
    return " (first: [lindex $items 0])"
}

# Compares two dictionaries of pin name to direction. The figure names what differs.
proc compare_pins {what reference other other_name} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $reference {
        if {![dict exists $other $name]} {
            lappend missing $name
        } elseif {[dict get $other $name] ne $direction} {
            lappend turned "$name $direction/[dict get $other $name]"
        }
    }
    foreach name [dict keys $other] {
        if {![dict exists $reference $name]} {
            lappend extra $name
        }
    }
    if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
        return [list 1 "[dict size $reference] $what match the $other_name by name and direction"]
    }
    set parts {}
    if {[llength $missing]} {
        lappend parts "[llength $missing] missing from the $other_name[first [lsort $missing]]"
    }
    if {[llength $extra]} {
        lappend parts "[llength $extra] only in the $other_name[first [lsort $extra]]"
    }
    if {[llength $turned]} {
        lappend parts "[llength $turned] of another direction[first $turned]"
    }
    return [list 0 "[dict size $reference] $what: [join $parts {, }]"]
}

# LEF pins of a master as name to direction, signal pins only unless asked for all.
proc lef_pins {master {supplies 0}} {
    set pins [dict create]
    foreach term [$master getMTerms] {
        if {!$supplies && [$term getSigType] in {POWER GROUND}} continue
        set direction [string map {inout bidirect} [string tolower [$term getIoType]]]
        dict set pins [$term getName] $direction
    }
    return $pins
}

proc port_pins {objects} {
    set pins [dict create]
    foreach object $objects {
        dict set pins [file tail [get_full_name $object]] [get_property $object direction]
    }
    return $pins
}

proc read_lefs {} {
    foreach lef [concat [setting READBACK_LEFS] [view $::part.lef] [view $::top.lef]] {
        if {![file exists $lef]} {
            stop "$lef is missing"
        }
        read_lef $lef
    }
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        stop "no LEF macro $name"
    }
    return $master
}

# SETTINGS
set scope handoff
set step [setting READBACK_STEP]
set folder [setting READBACK_DIR]
set top [setting READBACK_TOP]
set part [setting READBACK_PART]
set scope "handoff $step"
if {![file isdirectory $folder]} {
    stop "no hand-off folder $folder"
}

# LEF AND NETLISTS
if {$step eq "views"} {
    read_lefs
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach level [list $top $part] {
        set master [master $level]
        set width [$master getWidth]
        set height [$master getHeight]
        set figure [format "CLASS %s, %.3f x %.3f um" [$master getType] [expr {double($width) / $unit}] \
                        [expr {double($height) / $unit}]]
        result "$level outline" [expr {[$master isBlock] && [$master getOrigin] eq "0 0" && $width > 0 && $height > 0}] \
            "$figure, origin [$master getOrigin]"

        # Every pin has a shape, and the signal pins sit on the outline.
        set bare {}
        set inside {}
        foreach term [$master getMTerms] {
            set boxes {}
            foreach pin [$term getMPins] {
                set boxes [concat $boxes [$pin getGeometry]]
            }
            if {![llength $boxes]} {
                lappend bare [$term getName]
                continue
            }
            if {[$term getSigType] in {POWER GROUND}} continue
            set edge 0
            foreach box $boxes {
                if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                    set edge 1
                }
            }
            if {!$edge} {
                lappend inside [$term getName]
            }
        }
        result "$level pin shapes" [expr {![llength $bare] && ![llength $inside]}] \
            "[llength [$master getMTerms]] pins, [llength $bare] without a shape[first $bare], [llength $inside] off the outline[first $inside]"

        set supplies {}
        set faults 0
        foreach {net use} {VPWR POWER VGND GROUND} {
            set term [$master findMTerm $net]
            if {$term eq "NULL" || $term eq ""} {
                lappend supplies "no $net"
                incr faults
            } elseif {[$term getSigType] ne $use} {
                lappend supplies "$net of use [$term getSigType]"
                incr faults
            } else {
                set count 0
                foreach pin [$term getMPins] {
                    incr count [llength [$pin getGeometry]]
                }
                lappend supplies "$net $count shapes"
            }
        }
        result "$level supply pins" [expr {$faults == 0}] [join $supplies {, }]
    }

    # The partition's netlist is read first, so that the top's instances of it take the
    # module. Linking with -hier keeps the partition's ports.
    read_verilog [view $part.v]
    read_verilog [view $top.v]
    link_design -hier $top

    set part_count [setting READBACK_PARTITIONS]
    set partitions {}
    foreach cell [get_cells *] {
        set module [get_property $cell ref_name]
        if {[get_property $cell is_hierarchical] && ($module eq $part || [string match ${part}_* $module])} {
            lappend partitions [get_full_name $cell]
        }
    }
    set partitions [lsort -dictionary $partitions]
    set sram [setting READBACK_SRAM]
    set sram_count [llength [get_cells -quiet -filter "ref_name == $sram" *]]
    set sram_expected [setting READBACK_SRAMS]
    result instances [expr {[llength $partitions] == $part_count && $sram_count == $sram_expected}] \
        "[llength $partitions] partitions ([join $partitions { }]), $sram_count SRAMs, $part_count and $sram_expected expected"

    lassign [compare_pins "signal pins of $top.lef" [lef_pins [master $top]] [port_pins [get_ports *]] \
                 "ports of $top.v"] pass figure
    result "$top pins" $pass $figure
    set figures {}
    set passed 1
    foreach instance $partitions {
        lassign [compare_pins "signal pins of $part.lef" [lef_pins [master $part]] \
                     [port_pins [get_pins $instance/*]] "ports of $instance in $part.v"] pass figure
        if {!$pass || ![llength $figures]} {
            lappend figures $figure
        }
        set passed [expr {$passed && $pass}]
    }
    if {$passed} {
        lappend figures "as for every other instance"
    }
    result "$part pins" [expr {$passed && [llength $partitions]}] [join $figures {, }]
    finish
}

# NETLIST WITH SUPPLIES
# The partitions enter as their LEF macro. Every power and ground pin of every instance
# must reach the supply net of its kind.
if {$step eq "power"} {
    read_lefs
    read_verilog [view ${top}_pg.v]
    link_design $top

    lassign [compare_pins "pins of $top.lef" [lef_pins [master $top] 1] [port_pins [get_ports *]] \
                 "ports of ${top}_pg.v"] pass figure
    result "$top pins" $pass $figure

    set block [ord::get_db_block]
    set connected 0
    set wrong {}
    set kinds [dict create]
    foreach instance [$block getInsts] {
        foreach term [$instance getITerms] {
            set use [[$term getMTerm] getSigType]
            if {$use ni {POWER GROUND}} continue
            set net [$term getNet]
            set expected [dict get {POWER VPWR GROUND VGND} $use]
            if {$net eq "NULL" || $net eq "" || [$net getName] ne $expected} {
                lappend wrong "[$instance getName]/[[$term getMTerm] getName]"
            } else {
                incr connected
                dict incr kinds [[$instance getMaster] getName]
            }
        }
    }
    set macros {}
    set unfed 0
    foreach name [list $part [setting READBACK_SRAM]] {
        if {[dict exists $kinds $name]} {
            lappend macros "$name [dict get $kinds $name]"
        } else {
            lappend macros "$name none"
            incr unfed
        }
    }
    result supplies [expr {![llength $wrong] && !$unfed}] \
        "$connected supply pins of [llength [$block getInsts]] instances on their nets, [llength $wrong] not[first $wrong]; macro supply pins: [join $macros {, }]"
    finish
}

# TIMING MODELS
# Each corner's model of the top is linked as a cell of a wrapper with the top's own ports,
# and clocked. Every data pin of the model must then carry a timing check or an arc from
# the clock.
proc liberty_header {path corner} {
    set stream [open $path]
    set text [read $stream 4096]
    close $stream
    set name [file rootname [file tail $path]]
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
        return [list 0 "$path has no library group"]
    }
    if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]
        || ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage]} {
        return [list 0 "$path gives no nominal temperature or voltage"]
    }
    if {![regexp {^[a-z]+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> minus degrees volts decimals]} {
        stop "corner $corner is not of the form ss_100C_1v60"
    }
    set want_temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
    set want_voltage "$volts.$decimals"
    set pass [expr {$library eq $name && $temperature == $want_temperature && $voltage == $want_voltage}]
    return [list $pass "library $library at $temperature C and $voltage V"]
}

if {$step eq "model"} {
    set corner [setting READBACK_CORNER]
    set scope "handoff model $corner"
    read_lefs
    foreach lib [setting READBACK_LIBS] {
        if {![file exists $lib]} {
            stop "$lib is missing"
        }
        read_liberty $lib
    }
    foreach level [list $part $top] {
        set path [view ${level}_$corner.lib]
        lassign [liberty_header $path $corner] pass figure
        result "$level corner" $pass $figure
        read_liberty $path
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {$cell eq ""} {
            result "$level pins" 0 "no cell $level in ${level}_$corner.lib"
            continue
        }
        lassign [compare_pins "signal pins of $level.lef" [lef_pins [master $level]] \
                     [port_pins [get_lib_pins ${level}_$corner/$level/*]] "pins of the Liberty cell"] pass figure
        result "$level pins" $pass $figure
    }

    # Wrapper with the ports of the top's netlist
    set stream [open [view $top.v]]
    set header {}
    set declarations {}
    while {[gets $stream line] >= 0} {
        if {![llength $declarations]} {
            append header $line
        }
        if {[regexp {^\s*(input|output|inout)\M} $line]} {
            lappend declarations $line
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $stream
    if {![regexp "module $top \\((\[^)\]*)\\);" $header -> names] || ![llength $declarations]} {
        stop "no module header of $top in $top.v"
    }
    set ports [lmap name [split $names ,] {string trim $name}]
    set wrapper [file join [setting READBACK_REPORTS] ${top}_${corner}_wrapper.v]
    file mkdir [file dirname $wrapper]
    set stream [open $wrapper w]
    puts $stream "module ${top}_wrapper ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream " $top u_$top ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${top}_wrapper

    set model [get_cells u_$top]
    if {[get_property $model is_hierarchical]} {
        stop "u_$top did not link to the Liberty cell"
    }
    # Any period serves, since only the presence of a check or an arc is asked for.
    set clock_port [setting READBACK_CLOCK]
    create_clock -name $clock_port -period 10.0 [get_ports $clock_port]
    set_input_delay 0.0 -clock $clock_port [lsearch -all -inline -not -exact [all_inputs] [get_ports $clock_port]]
    set_output_delay 0.0 -clock $clock_port [all_outputs]

    set timed 0
    set untimed {}
    foreach pin [get_pins u_$top/*] {
        if {[file tail [get_full_name $pin]] eq $clock_port} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1.0e20} {
            incr timed
        } else {
            lappend untimed [get_full_name $pin]
        }
    }
    result "$top arcs" [expr {![llength $untimed]}] \
        "$timed data pins of the model timed from $clock_port, [llength $untimed] not[first $untimed]"
    finish
}

# CONSTRAINTS
# A level's netlist is read with its parasitics, the top's with the partitions as Liberty
# cells. Every object that the mode's SDC names must then be found. The object commands
# are wrapped while the SDC is read, so that a miss is counted whatever the timer prints
# for it.
set readback_unknown {}
proc wrap_object_commands {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
        rename ::$command ::readback_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::readback_COMMAND {*}$args]]
            if {$found eq "" && "-quiet" ni $args} {
                lappend ::readback_unknown "COMMAND $args"
            }
            return $found
        }]
    }
}

proc unwrap_object_commands {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
        rename ::$command {}
        rename ::readback_$command ::$command
    }
}

if {$step eq "constraints"} {
    set corner [setting READBACK_CORNER]
    set mode [setting READBACK_MODE]
    set level [setting READBACK_LEVEL $top]
    set suffix [setting READBACK_SUFFIX none]
    if {$suffix eq "none"} {
        set suffix ""
    }
    set scope "handoff sdc $level $mode$suffix $corner"
    set libs [setting READBACK_LIBS]
    if {$level eq $top} {
        lappend libs [view ${part}_$corner.lib]
    }
    foreach lib $libs {
        if {![file exists $lib]} {
            stop "$lib is missing"
        }
        read_liberty $lib
    }
    read_verilog [view $level.v]
    link_design $level

    if {$level eq $top} {
        set models [get_cells -quiet -filter "ref_name == $part" *]
        set part_count [setting READBACK_PARTITIONS]
        set hierarchical [llength [lsearch -all -exact [lmap cell $models {get_property $cell is_hierarchical}] 1]]
        result "partition cells" [expr {[llength $models] == $part_count && $hierarchical == 0}] \
            "[llength $models] instances of the Liberty cell $part, $part_count expected"
    }

    # A tie cell's output may have no wire, and an output that drives nothing (a spare cell's)
    # needs none.
    read_spef [view ${level}_$corner.spef]
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
              $text -> missing missing_list partial]} {
        stop "the parasitic annotation report could not be read:\n$text"
    }
    set tie_cell [setting READBACK_TIE_CELL]
    set untied {}
    set unconnected 0
    foreach name [split [string trim $missing_list] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && [get_ports -quiet -of_objects $net] eq "")} {
                incr unconnected
                continue
            }
        }
        if {$pin eq "" || [get_property [$pin instance] ref_name] ne $tie_cell} {
            lappend untied $name
        }
    }
    result parasitics [expr {![llength $untied] && $partial == 0}] \
        "[expr {$missing - $unconnected - [llength $untied]}] tie cell outputs without a wire, $unconnected outputs that drive nothing, [llength $untied] other drivers[first $untied], $partial partly annotated"

    set sdc [view ${level}_$mode$suffix.sdc]
    wrap_object_commands
    set failed [catch {read_sdc $sdc} message]
    unwrap_object_commands
    if {$failed} {
        result objects 0 "$sdc stopped: $message"
        finish
    }
    if {[llength $readback_unknown]} {
        result objects 0 "[llength $readback_unknown] objects that [file tail $sdc] names were not found[first $readback_unknown]"
    } else {
        result objects 1 "every object that [file tail $sdc] names was found"
    }

    # Each grade's file must carry its own period, READBACK_PERIOD.
    set clocks {}
    set pass [expr {[llength [all_clocks]] == 1}]
    set period [setting READBACK_PERIOD none]
    foreach clock [all_clocks] {
        set propagated [$clock is_propagated]
        lappend clocks [format "%s of %.3f ns, %s" [get_name $clock] [get_property $clock period] \
                            [expr {$propagated ? "propagated" : "ideal"}]]
        set pass [expr {$pass && $propagated}]
        if {$period ne "none" && abs([get_property $clock period] - $period) >= 0.0005} {
            set pass 0
        }
    }
    set expected "one propagated clock expected"
    if {$period ne "none"} {
        set expected [format "one propagated clock of %.3f ns expected" $period]
    }
    result clocks $pass "[llength $clocks] defined ([join $clocks {; }]), $expected"

    # The top's slacks come from the partitions' models here, to set beside the flat ones.
    foreach side {max min} check {setup hold} {
        set worst [sta::worst_slack_cmd $side]
        if {abs($worst) >= 1.0} {
            result "$check paths" 0 "no path timed"
        } else {
            note [format "$check worst slack %.3f ns, %d endpoints failing" \
                      [sta::time_sta_ui $worst] [sta::endpoint_violation_count $side]]
        }
    }
    finish
}

# FLAT TIMING
# flat_timing.tcl reads the views through its own settings, which make points at the
# hand-off. The typical corner, which has no timing target, only has its parasitics read.
proc reference_from_sdc {args} {
    set stream [open [setting FLAT_SDC]]
    set text [read $stream]
    close $stream
    if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> clock pin]} {
        set ::outside [list -clock $clock -reference_pin [get_pins $pin]]
    }
}

if {$step in {flat parasitics}} {
    set check_name "handoff $step"
    if {$step eq "parasitics"} {
        set flat_load_only 1
    }

    # flat_timing.tcl names the port reference that the project's SDC hands it. The
    # written SDC gives the register in every budget instead, and it is taken from there.
    trace add execution read_sdc leave reference_from_sdc
    source [file join [file dirname [info script]] flat_timing.tcl]
    finish $scope
}

# FIGURES OF THE INTEGRATION NOTES
# The slack of paths that start or end at the SRAM pins, on the SRAM's characterized views,
# is given apart, with the clock arrival at the register that the port budgets count from.
if {$step eq "integration"} {
    set check_name "handoff integration"
    set flat_load_only 1
    trace add execution read_sdc leave reference_from_sdc
    source [file join [file dirname [info script]] flat_timing.tcl]

    if {![info exists ::outside]} {
        stop "[setting FLAT_SDC] names no reference register"
    }
    set pin [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
    set clock [lindex $::outside [expr {[lsearch -exact $::outside -clock] + 1}]]
    set times [rise_arrival $pin $clock]
    if {![llength $times]} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    note [format "port budgets count from %s (clock at %.3f ns)" [get_full_name $pin] \
              [expr {([tcl::mathop::+ {*}$times]) / 2}]]

    set srams [get_cells -quiet -filter "ref_name == [setting READBACK_SRAM]" *]
    if {![llength $srams]} {
        stop "no instance of [setting READBACK_SRAM]"
    }
    foreach direction {from to} {
        foreach side {max min} check {setup hold} {
            set ends [find_timing_paths -$direction $srams -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                result "$check $direction SRAMs" 0 "no path timed"
                continue
            }
            set end [lindex $ends 0]
            set slack [sta::time_sta_ui [$end slack]]
            result "$check $direction SRAMs" [expr {$slack >= 0}] \
                [format "worst slack %.3f ns at %s" $slack [get_full_name [[$end path] pin]]]
        }
    }
    finish $scope
}

stop "unknown step $step"
