# DESIGN
# The flat design is loaded as the flat timing check loads it, with its mode's top
# constraints and the partitions' SPEF, and its annotation check is kept.
set check_name budgets
set flat_load_only 1
source [file join [file dirname [info script]] .. .. checks flat_timing.tcl]

foreach entry $flat_results {
    lassign $entry target pass figure
    if {!$pass} {
        stop "$target: $figure"
    }
}

set part_sdc [setting BUDGET_PART_SDC]
set out_file [setting BUDGET_OUT]
set diode_cell [setting BUDGET_DIODE_CELL]
if {![file exists $part_sdc]} {
    stop "$part_sdc is missing"
}

# PARTITION CONSTRAINTS
# The partition's SDC is run in an interpreter of its own, in which the commands only
# record what it sets. An SDC command without a stub stops the session.
set sdc_reader [interp create]
$sdc_reader eval [list set ::env(SIGNOFF_MODE) $mode]
$sdc_reader eval {
    set recorded(delays) {}
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {patterns} { return $patterns }
    proc all_inputs {} { return * }
    proc all_outputs {} { return * }
    proc all_clocks {} { return * }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load} {
        proc $command {args} {}
    }
    proc create_clock {args} {
        set ::recorded(period) [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
        foreach side {setup hold} {
            if {"-$side" in $args} {
                set ::recorded($side) [lindex $args end-1]
            }
        }
    }
    proc record_delay {direction args} {
        set values {}
        set side ""
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -clock - -reference_pin { incr index }
                -max - -min { set side [string range $word 1 end] }
                -add_delay {}
                default { lappend values $word }
            }
        }
        lassign $values delay patterns
        lappend ::recorded(delays) [list $direction $side $delay $patterns]
    }
    proc set_input_delay {args} { record_delay input {*}$args }
    proc set_output_delay {args} { record_delay output {*}$args }
}
set handle [open $part_sdc]
set sdc_text [read $handle]
close $handle
if {[catch {$sdc_reader eval $sdc_text} message]} {
    stop "$part_sdc could not be read in mode $mode: $message"
}
foreach key {period setup hold delays} {
    if {![$sdc_reader eval [list info exists recorded($key)]] || [$sdc_reader eval [list set recorded($key)]] eq ""} {
        stop "$part_sdc sets no $key in mode $mode"
    }
}
set period [$sdc_reader eval {set recorded(period)}]
set setup_uncertainty [$sdc_reader eval {set recorded(setup)}]
set hold_uncertainty [$sdc_reader eval {set recorded(hold)}]
set part_delays [$sdc_reader eval {set recorded(delays)}]
interp delete $sdc_reader

# The last delay set on a port holds, as in the timer. Port patterns take brackets as
# plain characters.
proc port_delay {port direction side} {
    set found ""
    foreach entry $::part_delays {
        lassign $entry entry_direction entry_side delay patterns
        if {$entry_direction ne $direction || $entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                set found $delay
            }
        }
    }
    return $found
}

# INTERFACE GROUPS
set groups {
    west    input  {smp_hi[*] smp_lo[*] smp_valid vec_expect[*] cmp_valid}
    timesets input {ts_data[*]}
    enables input  {chan_en[*]}
    reset   input  {rst_n}
    fails   output {res_fail[*] res_valid}
    scan_in input  {scan_in[*] scan_en scan_mode}
    scan_out output {scan_out[*]}
}

proc port_group {port direction} {
    foreach {group group_direction patterns} $::groups {
        if {$group_direction ne $direction} continue
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                return $group
            }
        }
    }
    return ""
}

# BOUNDARY PINS
# The boundary is taken at the partition's own cell on each port net: the loads of an
# input, the driver of an output. The wires of the net are thus counted on the top's side.
proc boundary_pins {part port direction} {
    set inside {}
    set iterator [[get_pins $part/$port] connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property [$pin instance] ref_name] eq $::diode_cell} continue
        if {![string match $part/* [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq $direction} {
            lappend inside $pin
        }
    }
    $iterator finish
    return $inside
}

# CLOCK REFERENCES
# A register's clock time is the rising edge midway between early and late, as the port
# budgets take it. Each partition's budgets count from the mean of its own registers.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc clock_time {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set clock_name [get_name [lindex [all_clocks] 0]]
set register_clocks [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set time [clock_time $pin]
    if {$time ne ""} {
        dict set register_clocks [get_full_name [$pin instance]] $time
    }
}

set references [dict create]
foreach part $partitions {
    set times {}
    dict for {name time} $register_clocks {
        if {[string match $part/* $name]} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        stop "no clocked register found in $part"
    }
    set entry ""
    set clock_loads [boundary_pins $part $part_clock input]
    if {[llength $clock_loads]} {
        set entry [clock_time [lindex $clock_loads 0]]
    }
    dict set references $part [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $entry [llength $times]]
}

# Clock times of the top's registers that launch into an input or capture from an output,
# less the partition's reference.
proc top_offsets {pins direction reference} {
    if {$direction eq "input"} {
        set ends [get_fanin -to $pins -flat -startpoints_only]
    } else {
        set ends [get_fanout -from $pins -flat -endpoints_only]
    }
    set offsets {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $::register_clocks $name]} {
            lappend offsets [expr {[dict get $::register_clocks $name] - $reference}]
        }
    }
    return $offsets
}

proc worst {values} {
    if {![llength $values]} {
        return -
    }
    format %.3f [tcl::mathfunc::min {*}$values]
}

proc highest {values} {
    if {![llength $values]} {
        return -
    }
    format %.3f [tcl::mathfunc::max {*}$values]
}

# PORT SLACKS
# Each side's slack is the time between the budget and the arrival or required time at
# the boundary pin, for rise and fall apart. The two sides of a pin add up to its flat slack.
set rows {}
set group_ports [dict create]
foreach part $partitions {
    lassign [dict get $references $part] reference
    foreach pin [get_pins $part/*] {
        set port [string range [get_full_name $pin] [string length $part/] end]
        set direction [get_property $pin direction]
        if {$port eq $part_clock} continue
        set group [port_group $port $direction]
        if {$group eq ""} {
            stop "$part/$port ($direction) is in no interface group"
        }
        dict lappend group_ports $group $port
        set max [port_delay $port $direction max]
        set min [port_delay $port $direction min]
        if {$max eq "" || $min eq ""} {
            stop "$part_sdc sets no $direction delay on $port in mode $mode"
        }

        # An input that the partition leaves unread (bit 31 of each timeset word) has no
        # timing and is listed as such.
        set inside [boundary_pins $part $port $direction]
        if {![llength $inside]} {
            if {$direction eq "output"} {
                stop "$part/$port has no driver in the partition"
            }
            lappend rows [list $part $port $group $direction $max $min - - - - - - - - unread]
            continue
        }
        if {$direction eq "input"} {
            set setup_edge [expr {$reference + $max}]
            set hold_edge [expr {$reference + $min}]
        } else {
            set setup_edge [expr {$reference + $period - $max - $setup_uncertainty}]
            set hold_edge [expr {$reference - $min + $hold_uncertainty}]
        }
        set top_setup {}
        set part_setup {}
        set top_hold {}
        set part_hold {}
        set flat_setup {}
        set flat_hold {}
        foreach boundary $inside {
            foreach edge {rise fall} {
                set late [get_property $boundary arrival_max_$edge]
                set early [get_property $boundary arrival_min_$edge]
                set late_slack [get_property $boundary slack_max_$edge]
                set early_slack [get_property $boundary slack_min_$edge]
                set launch_setup {}
                set launch_hold {}
                set capture_setup {}
                set capture_hold {}
                if {[finite $late]} {
                    lappend launch_setup [expr {$setup_edge - $late}]
                    if {[finite $late_slack]} {
                        lappend capture_setup [expr {$late + $late_slack - $setup_edge}]
                        lappend flat_setup $late_slack
                    }
                }
                if {[finite $early]} {
                    lappend launch_hold [expr {$early - $hold_edge}]
                    if {[finite $early_slack]} {
                        lappend capture_hold [expr {$hold_edge - ($early - $early_slack)}]
                        lappend flat_hold $early_slack
                    }
                }
                # The launching side owns the arrival and the capturing side the required
                # time: the top and the partition for an input, the other way round for an output.
                if {$direction eq "input"} {
                    lappend top_setup {*}$launch_setup
                    lappend top_hold {*}$launch_hold
                    lappend part_setup {*}$capture_setup
                    lappend part_hold {*}$capture_hold
                } else {
                    lappend part_setup {*}$launch_setup
                    lappend part_hold {*}$launch_hold
                    lappend top_setup {*}$capture_setup
                    lappend top_hold {*}$capture_hold
                }
            }
        }
        set offsets [top_offsets $inside $direction $reference]
        lappend rows [list $part $port $group $direction $max $min \
            [worst $top_setup] [worst $part_setup] [worst $top_hold] [worst $part_hold] \
            [worst $flat_setup] [worst $flat_hold] [worst $offsets] [highest $offsets] read]
    }
}

# A group must have a port, and a timed one on each side of the boundary.
foreach {group direction patterns} $groups {
    if {![dict exists $group_ports $group]} {
        stop "interface group $group ($patterns) has no port on the partitions"
    }
    foreach column {6 7 8 9} side {"top setup" "partition setup" "top hold" "partition hold"} {
        set timed [lsearch -all -inline -not -exact -index $column \
            [lsearch -all -inline -exact -index 2 $rows $group] -]
        if {![llength $timed]} {
            stop "interface group $group has no port timed on the $side side"
        }
    }
}

# RESULTS
file mkdir [file dirname $out_file]
set handle [open $out_file.tmp w]
puts $handle [join [list budgets $mode $corner] \t]
puts $handle [join [list clock $clock_name $period $setup_uncertainty $hold_uncertainty] \t]
foreach part $partitions {
    lassign [dict get $references $part] reference entry count
    if {$entry eq ""} {
        set entry -
    } else {
        set entry [format %.3f $entry]
    }
    puts $handle [join [list reference $part [format %.3f $reference] $entry $count] \t]
}
foreach row $rows {
    puts $handle [join [concat port $row] \t]
}
close $handle
file rename -force $out_file.tmp $out_file
puts "PASS $scope: [llength $rows] ports of [llength $partitions] partitions measured, see $out_file"
exit 0
