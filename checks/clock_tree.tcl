# TARGETS
# Every sink (top registers, SRAM clock pins, partition registers) within 0.8 ns of every
# other and no later than 6.0 ns, at every corner.
set latest_limit 6.0
set spread_limit 0.8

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

finish $scope
