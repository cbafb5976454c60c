# TARGETS
# Every sink (top registers, SRAM clock pins, partition registers) within 0.8 ns of every
# other and no later than 6.0 ns, at every corner.
set latest_limit 6.0
set spread_limit 0.8

# The partition's registers lead the top registers that launch into it, at every corner,
# and the top delivers its side of the partition's input hold budget, which counts from
# the mean clock of the partition's registers.
set input_hold_budget 0.15
set boundary_groups {
    west    {smp_hi[*] smp_lo[*] smp_valid vec_expect[*] cmp_valid}
    timeset {ts_data[*]}
}

# DESIGN
set check_name clock
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set sram_cell [setting FLAT_SRAM_CELL]
set grades [setting LAYOUT_GRADES none]
if {$grades ne "none"} {
    note "$grades, and its clock arrivals do not depend on the period"
}

# SINK ARRIVALS
# A sink's time is the rising clock edge at its pin, midway between early and late as
# sign-off takes it. The late time alone is held to the latest limit.
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    stop "[llength $clocks] clocks, one expected"
}
set clock_name [get_name [lindex $clocks 0]]
proc sink_times {pin} {
    set times [rise_arrival $pin $::clock_name]
    if {![llength $times]} {
        return {}
    }
    lassign $times early late
    list [expr {($early + $late) / 2}] $late
}

set groups [dict create]
set midway [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group top
    if {[get_property [$pin instance] ref_name] eq $sram_cell} {
        set group sram
    }
    foreach part $partitions {
        if {[string match $part/* $name]} {
            set group $part
        }
    }
    set times [sink_times $pin]
    if {![llength $times]} {
        lappend unclocked $name
        continue
    }
    dict lappend groups $group [list $name {*}$times]
    dict set midway $name [lindex $times 0]
}

# PORT REGISTERS
# The top's registers that take data ports or drive them. Clock and scan ports are left
# out, as the port budgets of func mode leave them.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![string match scan_* $name]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
                 [get_fanin -to $data_outputs -flat -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [$pin instance]]
    if {[lsearch -exact $partitions [lindex [split $cell /] 0]] >= 0} continue
    if {[dict exists $clock_pins $cell]} {
        dict set port_registers $cell [dict get $clock_pins $cell]
    }
}
foreach pin [dict values $port_registers] {
    set times [sink_times $pin]
    if {[llength $times]} {
        dict lappend groups ports [list [get_full_name $pin] {*}$times]
    }
}

# PARTITION CLOCK PINS
# The partition's own insertion counts from the first leaf pin inside it on its clock.
proc clock_entry {part} {
    set entry {}
    foreach port [get_pins -filter "direction == input" $part/*] {
        set iterator [$port connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![get_property $pin is_hierarchical] && [string match $part/* [get_full_name $pin]]
                && [sta::is_clock $pin]} {
                set times [sink_times $pin]
                if {[llength $times] && ($entry eq "" || [lindex $times 0] < $entry)} {
                    set entry [lindex $times 0]
                }
            }
        }
        $iterator finish
    }
    return $entry
}

# TABLE
# Times are the midway ones but for the late column. The entry column is the arrival at
# a partition's clock pin.
proc statistics {rows} {
    set midway [lmap row $rows {lindex $row 1}]
    set late [lmap row $rows {lindex $row 2}]
    list [llength $rows] [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}] \
        [tcl::mathfunc::min {*}$midway] [tcl::mathfunc::max {*}$midway] [tcl::mathfunc::max {*}$late]
}

set labels [list top "top registers" sram "SRAM clock pins"]
foreach part $partitions {
    lappend labels $part "$part registers"
}
lappend labels ports "top port registers"
puts [format "%-30s %7s %7s %7s %7s %7s %7s" "$scope, ns" sinks mean min max late entry]
foreach {group label} $labels {
    if {![dict exists $groups $group]} {
        puts [format "%-30s %7d" $label 0]
        continue
    }
    lassign [statistics [dict get $groups $group]] count mean low high late
    set entry ""
    if {$group in $partitions} {
        set entry [clock_entry $group]
        if {$entry ne ""} {
            set entry [format "%.3f" $entry]
        }
    }
    puts [format "%-30s %7d %7.3f %7.3f %7.3f %7.3f %7s" $label $count $mean $low $high $late $entry]
    if {$group in $partitions && $entry ne ""} {
        lappend inside [format "%s %.3f" $group [expr {$mean - $entry}]]
    }
    if {$group eq "ports"} {
        note [format "mean clock arrival at the top's %d port registers %.3f ns" $count $mean]
    }
}
if {[info exists inside]} {
    note "mean insertion inside each partition, from its clock pin: [join $inside {, }] ns"
}

# PARTITION BOUNDARY
# Each input is taken at the partition's own cells on its net, so that the wire up to
# them counts on the top's side, as the partition's budgets count it. An antenna diode
# drives nothing and is passed over.
proc drives {cell} {
    set iterator [$cell pin_iterator]
    set found 0
    while {[$iterator has_next]} {
        if {[get_property [$iterator next] direction] eq "output"} {
            set found 1
        }
    }
    $iterator finish
    return $found
}

proc boundary_loads {port part} {
    set loads {}
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical] || ![string match $part/* [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input" && [drives [$pin instance]]} {
            lappend loads $pin
        }
    }
    $iterator finish
    return $loads
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The budgets' reference is the mean clock of the partition's edge-triggered registers.
set register_times [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $midway $name]} {
        dict set register_times [get_full_name [$pin instance]] [dict get $midway $name]
    }
}

set boundary [dict create]
foreach part $partitions {
    set own {}
    dict for {name time} $register_times {
        if {[string match $part/* $name]} {
            lappend own $time
        }
    }
    if {![llength $own]} {
        stop "no edge-triggered register in $part"
    }
    set reference [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    dict set boundary $part reference $reference
    foreach {group patterns} $boundary_groups {
        set loads {}
        set ports [dict create]
        foreach pattern $patterns {
            foreach port [get_pins -quiet $part/$pattern] {
                foreach pin [boundary_loads $port $part] {
                    lappend loads $pin
                    dict set ports [get_full_name $pin] [get_full_name $port]
                }
            }
        }
        if {![llength $loads]} {
            stop "$part has no cell on its $group inputs ($patterns)"
        }

        # Earliest change at the partition's cells, against the budget's edge
        set worst {}
        foreach pin $loads {
            foreach edge {rise fall} {
                set early [get_property $pin arrival_min_$edge]
                if {![finite $early]} continue
                set split [expr {$early - $reference - $input_hold_budget}]
                if {![llength $worst] || $split < [lindex $worst 0]} {
                    set worst [list $split [dict get $ports [get_full_name $pin]]]
                }
            }
        }
        if {![llength $worst]} {
            stop "no data arrival at the $group inputs of $part"
        }
        dict set boundary $part $group hold $worst

        # Top registers that launch into the group
        set launch {}
        foreach pin [get_fanin -to $loads -flat -startpoints_only] {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [$pin instance]]
            if {[string match $part/* $name] || ![dict exists $register_times $name]} continue
            dict set launch $name [dict get $register_times $name]
        }
        if {![dict size $launch]} {
            stop "no top register launches into the $group inputs of $part"
        }
        set times [dict values $launch]
        dict set boundary $part $group launch [list [dict size $launch] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}

# Times are the midway ones. The mean is that of the partition's registers, launch that of
# the top registers that launch into the group, and the top's side of the hold budget is
# the worst over the group's pins.
puts [format "%-30s %7s %7s %9s %7s %7s %9s" "$scope, ns" pin mean launchers launch lead "top hold"]
foreach part $partitions {
    set pin_time [clock_entry $part]
    if {$pin_time ne ""} {
        set pin_time [format %.3f $pin_time]
    }
    set reference [dict get $boundary $part reference]
    foreach {group patterns} $boundary_groups {
        lassign [dict get $boundary $part $group launch] count mean
        set lead [expr {$mean - $reference}]
        dict set boundary $part $group lead $lead
        puts [format "%-30s %7s %7.3f %9d %7.3f %7.3f %9.3f" "$part $group inputs" $pin_time $reference \
                  $count $mean $lead [lindex [dict get $boundary $part $group hold] 0]]
    }
}

# A group without sinks means that the design was not read as expected.
set sinks {}
foreach {group label} $labels {
    if {$group eq "ports"} continue
    if {![dict exists $groups $group]} {
        result "sinks" 0 "no $label found"
        finish $scope
    }
    set sinks [concat $sinks [dict get $groups $group]]
}

# TARGETS
set figure "[llength $unclocked] register clock pins without a clock arrival"
if {[llength $unclocked]} {
    append figure " (first: [lindex $unclocked 0])"
}
result reach [expr {[llength $unclocked] == 0}] $figure

set latest [lindex [lsort -real -index 2 $sinks] end]
result insertion [expr {[lindex $latest 2] <= $latest_limit}] \
    [format "latest sink %.3f ns late at %s (limit %.1f ns)" [lindex $latest 2] [lindex $latest 0] $latest_limit]

set ordered [lsort -real -index 1 $sinks]
set first [lindex $ordered 0]
set last [lindex $ordered end]
set spread [expr {[lindex $last 1] - [lindex $first 1]}]
result spread [expr {$spread <= $spread_limit}] \
    [format "%.3f ns across %d sinks, from %.3f ns at %s to %.3f ns at %s (limit %.1f ns)" \
         $spread [llength $sinks] [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0] $spread_limit]

# Each partition against the top registers that launch into it
foreach part $partitions {
    set leads {}
    set splits {}
    set lead_pass 1
    set split_pass 1
    foreach {group patterns} $boundary_groups {
        set lead [dict get $boundary $part $group lead]
        lassign [dict get $boundary $part $group hold] split pin
        lappend leads [format "%.3f ns on the %s inputs" $lead $group]
        lappend splits [format "%+.3f ns on the %s inputs (%s)" $split $group $pin]
        if {$lead <= 0.0} {
            set lead_pass 0
        }
        if {$split < 0.0} {
            set split_pass 0
        }
    }
    result "offset $part" $lead_pass \
        "launching registers after the partition's by [join $leads {, }] (must be later)"
    result "hold split $part" $split_pass \
        "top's side of the $input_hold_budget ns input hold budget [join $splits {, }] (limit 0)"
}

finish $scope
