# TARGETS
set latest_limit 6.0
set spread_limit 0.8

# SETTINGS
# Three steps, each in a session of its own: part measures the partition alone at one
# corner, flat measures the whole design at that corner, and document writes the table
# from what both left in CLOCK_OUTPUT.
if {![info exists ::env(CLOCK_STEP)] || $::env(CLOCK_STEP) ni {part flat document}} {
    puts "FAIL clock_table setup: CLOCK_STEP must be part, flat or document"
    exit 1
}
set step $::env(CLOCK_STEP)
set scope "clock_table $step"

proc fail {text} {
    puts "FAIL $::scope: $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_files {files} {
    foreach file $files {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
}

set output [need CLOCK_OUTPUT]
file mkdir $output

# ARRIVALS
# A sink's time is the rising clock edge at its pin, midway between early and late, as
# sign-off takes it. The late time is kept for the latest-sink limit.
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
    if {![regexp "\\($::clock_name \\^\\) r $number:$number" $text -> early late]} {
        return {}
    }
    list [expr {($early + $late) / 2}] $late
}

# Rows are {name midway late}.
proc measure {pins} {
    set rows {}
    foreach pin $pins {
        set times [arrival $pin]
        if {![llength $times]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend rows [list [get_full_name $pin] {*}$times]
    }
    return $rows
}

proc summary {rows} {
    set times [lmap row $rows {lindex $row 1}]
    dict create count [llength $times] early [tcl::mathfunc::min {*}$times] \
        mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] late [tcl::mathfunc::max {*}$times]
}

proc single_clock {} {
    set clocks [all_clocks]
    if {[llength $clocks] != 1} {
        fail "[llength $clocks] clocks, one expected"
    }
    return [lindex $clocks 0]
}

proc write_data {file data} {
    set out [open $file w]
    puts $out [list set measured $data]
    close $out
}

proc read_data {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    source $file
    return $measured
}

# PARTITION ALONE
# The partition's routed database and parasitics with its own constraints, as its build
# times them. Its insertion counts from the arrival at its clock port, which carries the
# delay of the driver that the constraints put on every input.
if {$step eq "part"} {
    set corner [need CLOCK_CORNER]
    set scope "clock_table wcu_part $corner"
    set database [need CLOCK_PART_DB]
    set spef [need CLOCK_PART_SPEF]
    set sdc [need CLOCK_PART_SDC]
    set libs [need CLOCK_PART_LIBS]
    need_files [concat $database $spef $sdc $libs]

    read_db $database
    foreach lib $libs {
        read_liberty $lib
    }
    read_spef $spef
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc

    # Tie cell outputs may have no wire, and outputs that drive nothing (the spares') need none.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
              $text -> missing missing_list partial]} {
        fail "the parasitic annotation report could not be read:\n$text"
    }
    set tie_cell [need CLOCK_TIE_CELL]
    set untied {}
    foreach name [split [string trim $missing_list] \n] {
        set pin [get_pins -quiet [string trim $name]]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && [get_ports -quiet -of_objects $net] eq "")} {
                continue
            }
        }
        if {$pin eq "" || [get_property [$pin instance] ref_name] ne $tie_cell} {
            lappend untied $name
        }
    }
    if {[llength $untied] + $partial} {
        fail "parasitics: [llength $untied] drivers without parasitics, $partial partly annotated"
    }

    set clock [single_clock]
    set clock_name [get_name $clock]
    set port [lindex [$clock sources] 0]
    set port_times [arrival $port]
    if {![llength $port_times]} {
        fail "no clock arrival at the clock port [get_full_name $port]"
    }
    set pins [all_registers -clock_pins]
    if {![llength $pins]} {
        fail "no registers"
    }
    set registers [summary [measure $pins]]
    set port_time [lindex $port_times 0]
    dict set registers port $port_time
    dict set registers insertion [expr {[dict get $registers mean] - $port_time}]
    write_data [file join $output part_$corner.tcl] $registers
    puts [format "%s: %d registers, mean insertion %.3f ns behind the clock port" \
              $scope [dict get $registers count] [dict get $registers insertion]]
    exit 0
}

# WHOLE DESIGN
# The routed top with the partition's routed netlist and parasitics in each copy, loaded
# by the flat timing check. Each corner runs in a session of its own.
if {$step eq "flat"} {
    set check_name clock_table
    set flat_load_only 1
    source [file join [file dirname [info script]] .. .. checks flat_timing.tcl]
    foreach entry $flat_results {
        lassign $entry target pass figure
        if {!$pass} {
            fail "$target: $figure"
        }
    }
    set sram_cell [setting FLAT_SRAM_CELL]
    set clock_name [get_name [single_clock]]
    set own [read_data [file join $output part_$corner.tcl]]

    # SINKS
    set top_sinks {}
    set sram_sinks [dict create]
    set part_sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set part [lindex [split $name /] 0]
        if {$part in $partitions} {
            dict lappend part_sinks $part $pin
        } elseif {[get_property [$pin instance] ref_name] eq $sram_cell} {
            regexp {^[^./]+} $name sram
            dict lappend sram_sinks $sram $pin
        } else {
            lappend top_sinks $pin
        }
    }
    set all_rows {}

    # TOP REGISTER GROUPS
    # The first pattern that an instance name matches sets its group. The band is the RTL's
    # gen_band index. The valid alignment and the west copy of the channel enables count
    # with the alignment registers.
    set patterns {
        input         {^gen_band\[(\d+)\]\.u_band\.gen_channel\[\d+\]\.u_align\.input_}
        alignment     {^gen_band\[(\d+)\]\.u_band\.(?:gen_channel\[\d+\]\.u_align\.|smp_valid_|cmp_|chan_en_west)}
        timeset       {^gen_band\[(\d+)\]\.u_band\.gen_slice\[(\d+)\]\.u_slice\.(?:ts_word0|gen_port1\.word1_q)}
        sram_input    {^gen_band\[(\d+)\]\.u_band\.gen_slice\[\d+\]\.u_slice\.}
        capture       {^gen_band\[(\d+)\]\.u_band\.cap_}
        result        {^u_result\.}
        counters      {^u_counters\.}
        configuration {^u_config\.}
        control       {^[^./]+$}
    }
    set members [dict create]
    set ungrouped {}
    foreach row [measure $top_sinks] {
        regsub {/[^/]+$} [lindex $row 0] {} cell
        set found 0
        foreach {kind pattern} $patterns {
            set band ""
            set slice ""
            if {[regexp $pattern $cell -> band slice]} {
                dict lappend members [list $kind $band $slice] $row
                set found 1
                break
            }
        }
        if {!$found} {
            lappend ungrouped $cell
        }
        lappend all_rows $row
    }
    if {[llength $ungrouped]} {
        fail "[llength $ungrouped] top registers in no group (first: [lindex $ungrouped 0])"
    }

    # Rows of one kind, of one band or of every band
    proc rows_of {kind {band *}} {
        set rows {}
        dict for {key found} $::members {
            if {[lindex $key 0] eq $kind && [string match $band [lindex $key 1]]} {
                set rows [concat $rows $found]
            }
        }
        if {![llength $rows]} {
            fail "no [string map {_ " "} $kind] registers[expr {$band eq "*" ? "" : " in band $band"}]"
        }
        return $rows
    }

    set bands [llength $partitions]
    set groups {}
    lappend groups [list control "control input registers" [summary [rows_of control]]]
    for {set band 0} {$band < $bands} {incr band} {
        lappend groups [list input "band $band input registers" [summary [rows_of input $band]]]
        lappend groups [list alignment "band $band alignment registers" [summary [rows_of alignment $band]]]
    }
    foreach {kind label} {sram_input "SRAM input registers" timeset "timeset registers" \
                              capture "capture registers" result "result registers" \
                              counters "fail counters" configuration "configuration and response registers"} {
        lappend groups [list $kind $label [summary [rows_of $kind]]]
    }

    # The top's aligned registers are all but the input and capture registers. Every
    # offset counts against their mean.
    set aligned {}
    foreach kind {alignment sram_input timeset result counters configuration} {
        set aligned [concat $aligned [rows_of $kind]]
    }
    set top [summary $aligned]
    set top_mean [dict get $top mean]

    # PARTITIONS
    set part_rows {}
    foreach part $partitions {
        set pin [get_pins -quiet $part/$part_clock]
        set pin_times [arrival $pin]
        if {![llength $pin_times]} {
            fail "no clock arrival at $part/$part_clock"
        }
        if {![dict exists $part_sinks $part]} {
            fail "no registers in $part"
        }
        set rows [measure [dict get $part_sinks $part]]
        set all_rows [concat $all_rows $rows]
        set registers [summary $rows]
        if {[dict get $registers count] != [dict get $own count]} {
            fail "$part has [dict get $registers count] registers, the partition alone [dict get $own count]"
        }
        set pin_time [lindex $pin_times 0]
        if {![regexp {(\d+)$} $part -> band]} {
            fail "$part carries no band number"
        }
        set neighbours [dict create]
        foreach kind {capture alignment timeset} {
            set figures [summary [rows_of $kind $band]]
            dict set neighbours $kind [dict get $figures mean]
            dict set neighbours ${kind}_count [dict get $figures count]
        }
        lappend part_rows [dict merge $registers $neighbours [dict create name $part pin $pin_time \
            insertion [expr {[dict get $registers mean] - $pin_time}]]]
    }

    # SRAMS
    # SRAM k sits in band k / n beside slice k % n of that band, n SRAMs to a band.
    if {![dict size $sram_sinks]} {
        fail "no $sram_cell clock pins"
    }
    set per_band [expr {[dict size $sram_sinks] / $bands}]
    set sram_rows {}
    foreach sram [lsort -dictionary [dict keys $sram_sinks]] {
        set pins [lsort -dictionary -index 0 [measure [dict get $sram_sinks $sram]]]
        if {[llength $pins] != 2} {
            fail "$sram has [llength $pins] clock pins, two expected"
        }
        set all_rows [concat $all_rows $pins]
        if {![regexp {(\d+)$} $sram -> index]} {
            fail "$sram carries no SRAM number"
        }
        set key [list timeset [expr {$index / $per_band}] [expr {$index % $per_band}]]
        if {![dict exists $members $key]} {
            fail "no timeset registers beside $sram"
        }
        set timeset [summary [dict get $members $key]]
        set times [lmap row $pins {lindex $row 1}]
        lappend sram_rows [dict create name $sram pins [lmap row $pins {file tail [lindex $row 0]}] \
            times $times mean [expr {[tcl::mathop::+ {*}$times] / 2}] timeset [dict get $timeset mean]]
    }

    # LIMITS
    set latest [lindex [lsort -real -index 2 $all_rows] end]
    set ordered [lsort -real -index 1 $all_rows]
    set first [lindex $ordered 0]
    set last [lindex $ordered end]
    set limits [dict create \
        latest [dict create value [lindex $latest 2] limit $latest_limit where [lindex $latest 0]] \
        spread [dict create value [expr {[lindex $last 1] - [lindex $first 1]}] limit $spread_limit \
                    where [list [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]] \
        sinks [llength $all_rows]]

    write_data [file join $output flat_$corner.tcl] [dict create corner $corner top $top groups $groups \
        partitions $part_rows srams $sram_rows own $own limits $limits]
    set spread [dict get $limits spread value]
    puts [format "%s: %d sinks, aligned top registers at %.3f ns, latest %.3f ns (limit %.1f), spread %.3f ns (limit %.1f)%s" \
              $scope [llength $all_rows] $top_mean [lindex $latest 2] $latest_limit $spread $spread_limit \
              [expr {$spread > $spread_limit || [lindex $latest 2] > $latest_limit ? ", over a limit" : ""}]]
    exit 0
}

# DOCUMENT
set corners [need CLOCK_CORNERS]
set document_file [need CLOCK_TABLE]
set data [dict create]
foreach corner $corners {
    dict set data $corner [read_data [file join $output flat_$corner.tcl]]
}

proc ns {value} {
    format %.3f $value
}

# A simple table under a title: rows of cells, the first row the header. Figures are set
# to the right.
proc table {title rows} {
    set widths {}
    foreach row $rows {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] {  }]\n"
    set text ".. table:: $title\n\n$rule"
    set line 0
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths {
            set align [expr {[llength $cells] && $line && [string is double -strict $cell] ? "" : "-"}]
            lappend cells [format "%${align}${width}s" $cell]
        }
        append text "   [string trimright [join $cells {  }]]\n"
        if {!$line} {
            append text $rule
        }
        incr line
    }
    return "$text$rule\n"
}

# Each unit is {value weight}. Least, weighted mean and most.
proc spread_of {units} {
    set total 0.0
    set weight 0
    foreach unit $units {
        lassign $unit value count
        set total [expr {$total + $value * $count}]
        incr weight $count
    }
    set values [lmap unit $units {lindex $unit 0}]
    list [ns [tcl::mathfunc::min {*}$values]] [ns [expr {$total / $weight}]] [ns [tcl::mathfunc::max {*}$values]]
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]\n\n"
}

set text ".. Generated by flow/wcu_top/clock_table.tcl through make clock-table. Do not edit.\n\n"
append text "=======================\nClock plan measurements\n=======================\n\n"
append text "Clock arrivals of the routed top with each partition's routed netlist and parasitics in\
its copy, in func mode, each corner in a session of its own. Times are in ns from the edge at\
the clk port, whose driver is the one the top's constraints set. A time is midway between the\
early and late arrival of the rising edge, as sign-off takes it, but for the latest sink, which\
is its late arrival. The top's aligned registers are all its registers but the input and\
capture registers, and every offset is counted against their mean. One layout serves both\
grades (110 MHz and 125 MHz). Its clock arrivals do not depend on the period, so these figures\
hold at both.\n\n"
append text "A partition's own insertion is measured on its routed database and parasitics alone, with\
its own constraints. It counts from the arrival at its clock port, behind the driver that those\
constraints set. The flat figure counts from the arrival at the partition's clock pin.\n\n"

# SUMMARY ACROSS CORNERS
proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

append text [heading Summary =]
set rows [list [concat figure $corners] {"aligned top registers, mean"} {"partition clock pins, mean"} \
              {"partition insertion, flat"} {"partition insertion, own build"} {"SRAM clock pins, mean"} \
              {"latest sink (late)"} {"spread of all sinks"}]
foreach corner $corners {
    set corner_data [dict get $data $corner]
    set parts [dict get $corner_data partitions]
    set srams [dict get $corner_data srams]
    set figures [list [dict get $corner_data top mean] \
                     [average [lmap part $parts {dict get $part pin}]] \
                     [average [lmap part $parts {dict get $part insertion}]] \
                     [dict get $corner_data own insertion] \
                     [average [lmap sram $srams {dict get $sram mean}]] \
                     [dict get $corner_data limits latest value] \
                     [dict get $corner_data limits spread value]]
    for {set index 0} {$index < [llength $figures]} {incr index} {
        lset rows [expr {$index + 1}] end+1 [ns [lindex $figures $index]]
    }
}
append text [table "Key figures by corner, ns" $rows]

foreach corner $corners {
    set corner_data [dict get $data $corner]
    set top_mean [dict get $corner_data top mean]
    set own [dict get $corner_data own]
    append text [heading $corner =]

    # Partitions
    set rows {{partition "clock pin" earliest mean latest registers "insertion, flat" "insertion, own build" "flat minus own"}}
    foreach part [dict get $corner_data partitions] {
        dict with part {
            lappend rows [list "``$name``" [ns $pin] [ns $early] [ns $mean] [ns $late] $count [ns $insertion] \
                              [ns [dict get $own insertion]] [ns [expr {$insertion - [dict get $own insertion]}]]]
        }
    }
    append text [table "Partitions at $corner, ns" $rows]

    # SRAMs
    set rows {}
    foreach sram [dict get $corner_data srams] {
        dict with sram {
            if {![llength $rows]} {
                set rows [list [concat SRAM $pins {"ahead of the top" "ahead of its timeset registers"}]]
            }
            lappend rows [concat "``$name``" [lmap time $times {ns $time}] \
                              [list [ns [expr {$top_mean - $mean}]] [ns [expr {$timeset - $mean}]]]]
        }
    }
    append text [table "SRAM clock pins at $corner, ns" $rows]

    # Top register groups
    set rows {{group registers earliest mean latest "offset from the top"}}
    foreach group [dict get $corner_data groups] {
        lassign $group kind label figures
        dict with figures {
            lappend rows [list $label $count [ns $early] [ns $mean] [ns $late] [ns [expr {$mean - $top_mean}]]]
        }
    }
    dict with corner_data top {
        lappend rows [list "aligned top registers" $count [ns $early] [ns $mean] [ns $late] [ns 0.0]]
    }
    append text [table "Top register groups at $corner, ns" $rows]

    # Offsets
    set inputs {}
    foreach group [dict get $corner_data groups] {
        lassign $group kind label figures
        if {$kind in {input control}} {
            lappend inputs [list [expr {$top_mean - [dict get $figures mean]}] [dict get $figures count]]
        }
    }
    set lags {}
    set captures {}
    set launches [dict create alignment {} timeset {}]
    foreach part [dict get $corner_data partitions] {
        dict with part {
            lappend lags [list [expr {$top_mean - $mean}] $count]
            lappend captures [list [expr {$mean - $capture}] $capture_count]
            dict lappend launches alignment [list [expr {$alignment - $mean}] $alignment_count]
            dict lappend launches timeset [list [expr {$timeset - $mean}] $timeset_count]
        }
    }
    set sram_leads {}
    set read_leads {}
    foreach sram [dict get $corner_data srams] {
        lappend sram_leads [list [expr {$top_mean - [dict get $sram mean]}] 2]
        lappend read_leads [list [expr {[dict get $sram timeset] - [dict get $sram mean]}] 2]
    }
    set rows {{offset least mean most}}
    lappend rows [concat [list "input registers ahead of the top, by band and control group"] [spread_of $inputs]]
    lappend rows [concat [list "partition registers ahead of the top, by partition"] [spread_of $lags]]
    lappend rows [concat [list "band's alignment registers after its partition's registers"] \
                      [spread_of [dict get $launches alignment]]]
    lappend rows [concat [list "band's timeset registers after its partition's registers"] \
                      [spread_of [dict get $launches timeset]]]
    lappend rows [concat [list "band's capture registers ahead of its partition's registers"] [spread_of $captures]]
    lappend rows [concat [list "SRAM clock pins ahead of the top, by SRAM"] [spread_of $sram_leads]]
    lappend rows [concat [list "SRAM clock pins ahead of their timeset registers, by SRAM"] [spread_of $read_leads]]
    append text [table "Offsets at $corner, ns" $rows]

    # Limits
    set limits [dict get $corner_data limits]
    set rows {{figure value limit where result}}
    dict with limits latest {
        lappend rows [list "latest sink (late)" [ns $value] [format %.1f $limit] "``$where``" \
                          [expr {$value <= $limit ? "met" : "missed"}]]
    }
    dict with limits spread {
        lassign $where first_pin first_time last_pin last_time
        lappend rows [list "spread of [dict get $limits sinks] sinks" [ns $value] [format %.1f $limit] \
                          "``$first_pin`` ([ns $first_time]) to ``$last_pin`` ([ns $last_time])" \
                          [expr {$value <= $limit ? "met" : "missed"}]]
    }
    append text [table "Limits at $corner, ns" $rows]
}

file mkdir [file dirname $document_file]
set out [open $document_file.tmp w]
puts -nonewline $out [string trimright $text]\n
close $out
file rename -force $document_file.tmp $document_file
puts "$scope: [llength $corners] corners written to $document_file"
