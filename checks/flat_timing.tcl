# RESULTS
# The SDC sets globals of its own (results among them), so these names carry a prefix.
set flat_results {}
proc result {target pass figure} {
    lappend ::flat_results [list $target $pass $figure]
}

set flat_notes {}
proc note {text} {
    lappend ::flat_notes $text
}

# A result may also be open: failed, but listed in the pending file.
proc finish {scope} {
    set failed 0
    foreach entry $::flat_results {
        lassign $entry target pass figure
        if {$pass eq "open"} {
            puts "OPEN $scope $target: $figure"
            continue
        }
        puts "[expr {$pass ? "PASS" : "FAIL"}] $scope $target: $figure"
        if {!$pass} {
            incr failed
        }
    }
    foreach text $::flat_notes {
        puts "note $scope: $text"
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

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# Slacks beyond 1 s mean that no path was timed.
proc timed {seconds} {
    expr {abs($seconds) < 1.0}
}

# The early and late arrival in ns of the clock's rising edge at a pin, empty where it
# does not arrive.
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
    if {[regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# SETTINGS
# clock_tree.tcl names its own check before it reads this file. The scope grows once the
# mode and corner are known.
if {![info exists check_name]} {
    set check_name flat
}
set scope $check_name
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set scope "$check_name $mode $corner"

# A grade names its functional period in FUNC_PERIOD, which the SDC reads.
set grade [setting FLAT_GRADE none]
if {$grade ne "none"} {
    set scope "$check_name $grade $mode $corner"
    set grade_period [setting FUNC_PERIOD]
}
set top [setting FLAT_TOP]
set part_module [setting FLAT_PART_MODULE]
set part_count [setting FLAT_PARTITIONS]
set top_spef [setting FLAT_TOP_SPEF]
set part_spef [setting FLAT_PART_SPEF]
set sdc [setting FLAT_SDC]
set reports [setting FLAT_REPORTS]
foreach file [concat [setting FLAT_LEFS] [setting FLAT_LIBS] [setting FLAT_PART_NETLIST] \
                  [setting FLAT_TOP_NETLIST] $top_spef $part_spef $sdc [setting FLAT_VIEW_SDC]] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
file mkdir $reports

# DESIGN
# The partition enters as its routed netlist, so the timer sees its registers and its
# clock tree. Linking with -hier keeps its ports, which read_spef -path needs.
foreach lef [setting FLAT_LEFS] {
    read_lef $lef
}
foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
}
read_verilog [setting FLAT_PART_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design -hier $top

# Linking gives each further copy of the partition a module name of its own
# (wcu_part_u_part1 and so on).
set partitions {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
    set cell [$iterator next]
    set module [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical] && ($module eq $part_module || [string match ${part_module}_* $module])} {
        lappend partitions [get_full_name $cell]
    }
}
$iterator finish
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $part_count} {
    stop "[llength $partitions] instances of $part_module found, $part_count expected"
}

# PARASITICS
read_spef $top_spef
foreach part $partitions {
    read_spef -path $part $part_spef
}

# CONSTRAINTS
# The SDC picks its mode from SIGNOFF_MODE, and propagates the clock once told that the
# tree is built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The SDC counts the top's port budgets from the register nearest the mean clock arrival
# of the registers it sees. Flat, it would also see the partitions' registers and pick
# another register than the top's sign-off does, so the partitions' clock entries are cut
# while it is read.
set part_clock [setting FLAT_PART_CLOCK]
set entries {}
foreach part $partitions {
    set port [get_pins -quiet $part/$part_clock]
    if {$port eq ""} {
        stop "$part has no clock pin $part_clock"
    }
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![get_property $pin is_hierarchical] && [string match $part/* [get_full_name $pin]]} {
            lappend entries $pin
        }
    }
    $iterator finish
}
if {[llength $entries] < [llength $partitions]} {
    stop "the clock pins of the partitions reach [llength $entries] leaf pins inside them"
}
set_disable_timing $entries
read_sdc $sdc
unset_disable_timing $entries

# The SRAM views' constraints follow the project's, and test cases add their own.
read_sdc [setting FLAT_VIEW_SDC]
foreach extra [setting FLAT_EXTRA_SDC none] {
    if {$extra ne "none"} {
        read_sdc $extra
    }
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        stop "clock [get_name $clock] is not propagated after $sdc"
    }
}

# GRADE
# The functional clock must run at the grade's period. Shift keeps its own period at
# every grade.
if {$grade ne "none"} {
    set periods [lmap clock [all_clocks] {format "%s of %.3f ns" [get_name $clock] [get_property $clock period]}]
    if {$mode eq "func"} {
        set matching [lmap clock [all_clocks] {
            expr {abs([get_property $clock period] - $grade_period) < 0.0005}
        }]
        result period [expr {[llength $matching] == 1 && [lindex $matching 0]}] \
            "[join $periods {, }] against FUNC_PERIOD $grade_period ns"
    } else {
        note "[join $periods {, }] in $mode mode, at FUNC_PERIOD $grade_period ns"
    }
}

# ANNOTATION
# A tie cell's output may have no wire, and carries no timing, nor does an output on no
# net (the spare cells').
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
          $text -> missing missing_list partial partial_list]} {
    stop "the parasitic annotation report could not be read:\n$text"
}
set tie_cell [setting FLAT_TIE_CELL]
set untied {}
set unconnected 0
foreach name [split [string trim $missing_list] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] eq ""} {
        incr unconnected
        continue
    }
    if {$pin eq "" || [get_property [$pin instance] ref_name] ne $tie_cell} {
        lappend untied $name
    }
}
if {[llength $untied] + $partial == 0} {
    set figure "every driver annotated but [expr {$missing - $unconnected}] tie cell outputs and $unconnected outputs on no net"
} else {
    set figure "[llength $untied] drivers without parasitics, $partial partly annotated"
    if {[llength $untied]} {
        append figure " (first: [lindex $untied 0])"
    }
}
result parasitics [expr {[llength $untied] == 0 && $partial == 0}] $figure

# clock_tree.tcl reads the design through this file and carries on from here.
if {[info exists flat_load_only]} {
    return
}

# PORT REFERENCE
set reference "no register"
if {[info exists ::outside] && [lsearch -exact $::outside -reference_pin] >= 0} {
    set pin [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
    set clock [lindex $::outside [expr {[lsearch -exact $::outside -clock] + 1}]]
    set reference [get_full_name $pin]
    set times [rise_arrival $pin $clock]
    if {[llength $times]} {
        append reference [format " (clock at %.3f ns)" [expr {([tcl::mathop::+ {*}$times]) / 2}]]
    }
}
note "port budgets count from $reference"

# WHOLE DESIGN
# Paths that start or end at an SRAM pin are judged apart from the rest. On the characterized
# SRAM views the read and the SRAM input hold miss, and each such miss must have a row
# flat:TARGET:GRADE/MODE/CORNER in the pending file (TARGET with underscores, globs allowed).
set flat_sram_cell [setting FLAT_SRAM_CELL]
set flat_pending_file [setting FLAT_PENDING]
if {![file readable $flat_pending_file]} {
    stop "the pending file $flat_pending_file cannot be read"
}
set flat_pending {}
set stream [open $flat_pending_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^flat:(\S+):(\S+)\s} "$line " -> target item]} {
        lappend flat_pending [list $target $item]
    }
}
close $stream

proc on_sram {pin} {
    if {$pin in {NULL {}} || [$pin is_top_level_port]} {
        return 0
    }
    expr {[get_property [$pin instance] ref_name] eq $::flat_sram_cell}
}

proc listed {target} {
    set item "$::grade/$::mode/$::corner"
    foreach row $::flat_pending {
        lassign $row key pattern
        if {[string match $key [string map {" " _} $target]] && [string match $pattern $item]} {
            return 1
        }
    }
    return 0
}

# The scan mode times the change of scan_en alone. Every other path of scan mode is timed
# in func or shift.
proc find_ends {side} {
    if {$::mode eq "scan"} {
        return [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    }
    sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1
}

foreach side {max min} check {setup hold} {
    if {$mode eq "scan"} {
        set values [lsort -real [lmap end [find_ends $side] {$end slack}]]
        if {![llength $values]} {
            result "scan_en $check" 0 "no path timed from scan_en"
            continue
        }
        set failing [llength [lsearch -all -inline -regexp $values {^-}]]
        result "scan_en $check" [expr {[lindex $values 0] >= 0}] \
            "worst slack [ns [lindex $values 0]] ns, $failing of [llength $values] endpoints failing"
        report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew capacitance} -digits 3 > $reports/${mode}_${corner}_$check.rpt
        continue
    }
    set flat_slacks [dict create other {} "SRAM read" {} "SRAM input" {}]
    foreach end [find_ends $side] {
        if {[on_sram [$end pin]]} {
            set group "SRAM input"
        } elseif {[on_sram [get_property $end startpoint]]} {
            set group "SRAM read"
        } else {
            set group other
        }
        dict lappend flat_slacks $group [$end slack]
    }
    if {![llength [dict get $flat_slacks other]]} {
        result $check 0 "no path timed"
        continue
    }
    dict for {group values} $flat_slacks {
        set target [expr {$group eq "other" ? $check : "$group $check"}]
        # In shift mode every flop takes its scan input, so no path from an SRAM is timed there.
        if {![llength $values]} {
            if {$mode eq "shift" && $group eq "SRAM read"} {
                note "$target: no path timed, as every flop takes its scan input"
            } else {
                result $target 0 "no path timed"
            }
            continue
        }
        set values [lsort -real $values]
        set failing [llength [lsearch -all -inline -regexp $values {^-}]]
        set total 0.0
        foreach value [lrange $values 0 [expr {$failing - 1}]] {
            set total [expr {$total + $value}]
        }
        set figure "worst slack [ns [lindex $values 0]] ns, TNS [ns $total] ns, $failing of [llength $values] endpoints failing"
        if {$group eq "other"} {
            append figure ", paths from and to SRAM pins apart"
        }
        set pass [expr {[lindex $values 0] >= 0}]
        if {!$pass && $group ne "other" && [listed $target]} {
            set pass open
            append figure " (listed in the pending file)"
        }
        result $target $pass $figure
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance} -digits 3 > $reports/${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
        -format end -digits 3 > $reports/${mode}_${corner}_${check}_ends.rpt
}

# ELECTRICAL
# Transition, capacitance and pulse width at every pin of both levels, at the limits of the
# libraries and the SDC. Two kinds of SRAM miss are judged apart, as the SRAM paths are: the
# transitions and loads of the SRAM outputs, at their pins and at the loads on their nets,
# and the pulse widths at the SRAM pins, one group for each phase. A miss in such a group
# must have a row in the pending file. Every other SRAM pin, inputs and clocks, is held to
# the same limits as any other pin. The scan mode's clock stands for the scan_en budget, not
# for a clock that the tester runs, so pulse widths are judged in func and shift.
set sram_all {}
set sram_outputs {}
foreach cell [get_cells -quiet -filter "ref_name == $flat_sram_cell" *] {
    foreach pin [get_pins -of_objects $cell] {
        dict set sram_all [get_full_name $pin] 1
        if {[get_property $pin direction] ne "output"} continue
        dict set sram_outputs [get_full_name $pin] 1
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set load [$iterator next]
            if {![get_property $load is_hierarchical]} {
                dict set sram_outputs [get_full_name $load] 1
            }
        }
        $iterator finish
    }
}
if {![dict size $sram_all]} {
    stop "no instance of $flat_sram_cell found"
}
if {![dict size $sram_outputs]} {
    stop "no output pin found on the instances of $flat_sram_cell"
}

# The top's transition limit is its own. A partition's pins are held to it only where they
# lie on a net that crosses the partition's ports, as at the top's sign-off; the rest keep
# the partition's own limits, which its sign-off judges.
set boundary_pins {}
foreach part $partitions {
    foreach port [get_pins $part/*] {
        set iterator [$port connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![get_property $pin is_hierarchical]} {
                dict set boundary_pins [get_full_name $pin] 1
            }
        }
        $iterator finish
    }
}

# The group of a violator is the name of its result: the target itself for the pins that
# are judged alone, "SRAM output TARGET" for SRAM outputs and the loads on their nets, "SRAM
# PHASE pulse width" for a pulse width at an SRAM pin, and partition for the pins inside a
# partition that its own limits judge.
proc pin_group {kind target name phase} {
    if {$kind eq "min_pulse_width"} {
        if {[dict exists $::sram_all $name]} {
            return [string trim "SRAM $phase $target"]
        }
        return $target
    }
    if {[dict exists $::sram_outputs $name]} {
        return "SRAM output $target"
    }
    if {$kind eq "max_slew" && ![dict exists $::boundary_pins $name]} {
        foreach part $::partitions {
            if {[string match $part/* $name]} {
                return partition
            }
        }
    }
    return $target
}

# Each violator line is PIN [(PHASE)] LIMIT VALUE SLACK (VIOLATED), PHASE high or low. Any
# other line that is not a title or a rule stops the check.
proc violators {kind} {
    with_output_to_variable text {report_check_types -$kind -violators -digits 3}
    set number {(-?[0-9]+\.[0-9]+)}
    set rows {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || $line in {"max slew" "max capacitance"}
            || [regexp {^(Pin\s+(Limit\s+(Slew|Cap)|Width\s+Width)\s+Slack|Required\s+Actual)$} $line]} {
            continue
        }
        if {[regexp "^(\\S+)(?: \\((high|low)\\))?\\s+$number\\s+$number\\s+$number \\(VIOLATED\\)\$" $line -> pin phase limit value slack]} {
            lappend rows [list $pin $limit $value $slack $phase]
            continue
        }
        stop "unread line in the $kind report: $line"
    }
    return $rows
}

foreach kind {max_slew max_capacitance min_pulse_width} target {slew capacitance "pulse width"} unit {ns pF ns} {
    if {$kind eq "min_pulse_width" && $mode eq "scan"} {
        note "pulse width: judged in func and shift"
        continue
    }
    set rows [violators $kind]
    if {$kind ne "min_pulse_width" && [llength $rows] != [sta::${kind}_violation_count]} {
        stop "$target: [llength $rows] violators read, [sta::${kind}_violation_count] counted"
    }
    if {$kind eq "min_pulse_width"} {
        set groups [dict create $target {} "SRAM high $target" {} "SRAM low $target" {} partition {}]
        set apart ", SRAM pins apart"
    } else {
        set groups [dict create $target {} "SRAM output $target" {} partition {}]
        set apart ", SRAM outputs and the loads on their nets apart"
    }
    foreach row $rows {
        dict lappend groups [pin_group $kind $target [lindex $row 0] [lindex $row 4]] $row
    }
    set inner [lsort -real -index 3 [dict get $groups partition]]
    if {[llength $inner]} {
        lassign [lindex $inner 0] pin limit value slack
        note "$target: [llength $inner] pins inside the partitions over the top's limit, worst $pin at $value $unit against $limit $unit, left to the partition's own limits"
    }
    dict unset groups partition
    dict for {name found} $groups {
        if {![llength $found]} {
            set figure "no pin over its limit"
            if {$name eq $target} {
                append figure $apart
            }
            result $name 1 $figure
            continue
        }
        set found [lsort -real -index 3 $found]
        lassign [lindex $found 0] pin limit value slack phase
        set figure "[llength $found] pins over their limit, worst $pin[expr {$phase eq "" ? "" : " ($phase)"}] at $value $unit against $limit $unit"
        set pass 0
        if {$name ne $target && [listed $name]} {
            set pass open
            append figure " (listed in the pending file)"
        }
        result $name $pass $figure
    }
    report_check_types -$kind -violators -digits 3 > $reports/${mode}_${corner}_$kind.rpt
}

# PARTITION BOUNDARY
# The slack at a partition port is the worst at its leaf pins on the far side: inside
# the partition for an input, at the top for an output. Clock ports are left out, known
# by their leaf pins, which the timer marks as clock pins.
proc boundary_slacks {part direction side} {
    set found {}
    foreach port [get_pins -filter "direction == $direction" $part/*] {
        set worst 1e30
        set clock 0
        set iterator [$port connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[get_property $pin is_hierarchical]} continue
            if {[sta::is_clock $pin]} {
                set clock 1
            }
            if {[get_property $pin direction] ne "input"} continue
            set inside [string match $part/* [get_full_name $pin]]
            if {$inside != ($direction eq "input")} continue
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        $iterator finish
        if {!$clock} {
            lappend found [list [get_full_name $port] $worst]
        }
    }
    return $found
}

foreach direction {input output} side {min max} check {hold setup} {
    if {$mode eq "scan"} break
    set rows {}
    foreach part $partitions {
        set rows [concat $rows [boundary_slacks $part $direction $side]]
    }
    set rows [lsort -real -index 1 $rows]
    set constrained [lsearch -all -inline -not -exact -index 1 -real $rows 1e30]
    set failing [llength [lsearch -all -inline -index 1 -regexp $constrained {^-}]]
    set out [open $reports/${mode}_${corner}_partition_${direction}s.rpt w]
    puts $out "partition ${direction}s, $check slack in ns, worst first"
    foreach row $rows {
        lassign $row port slack
        if {$slack == 1e30} {
            puts $out [format "%-40s untimed" $port]
        } else {
            puts $out [format "%-40s %.3f" $port $slack]
        }
    }
    close $out
    set target "partition ${direction}s $check"
    if {![llength $constrained]} {
        result $target 0 "no path timed through [llength $rows] ports"
        continue
    }
    lassign [lindex $constrained 0] port worst
    result $target [expr {$worst >= 0}] [format "worst slack %.3f ns at %s, %d of %d ports timed, %d failing" \
        $worst $port [llength $constrained] [llength $rows] $failing]
}

finish $scope
