source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] clock.tcl]

# ONE VIEW OF HOLD
# A saved stage with the parasitics given for each corner (by default its own), timed in
# a mode at the fast corner. Every end under the limit is written with its slack split
# into launch clock, data, capture clock and check, and the side of the clock plan that
# captures it.
set stage [flow_setting COMPARE_STAGE]
set corners [flow_setting COMPARE_CORNERS]
set ::sdc_mode [flow_setting COMPARE_MODE]
set limit [flow_setting COMPARE_LIMIT 0.15]
set_thread_count [flow_setting THREADS 4]
read_db [flow_path $stage.odb]
flow_read_libs $corners

# The parasitics are read before and after the constraints, so that the port reference
# is picked on the extracted tree and no net keeps an earlier reduced model.
proc read_parasitics {} {
    foreach corner $::corners {
        set spef [flow_setting COMPARE_SPEF_$corner [flow_path ${::stage}_$corner.spef]]
        if {![file exists $spef]} {
            error "hold_compare: no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
}
read_parasitics
set ::clock_tree_built 1
flow_read_sdc
read_parasitics

# SIDES
plan_read [flow_path 5_route_clock_plan.tcl]
set sides [dict create]
dict for {key group} $::plan_groups {
    foreach iterm [concat [dict get $group sinks] [dict get $group measure]] {
        dict set sides [$iterm getInst] [expr {[lindex $key 3] eq "partition" ? "part" : [lindex $key 0]}]
    }
}

# ENDS
set out [open [flow_setting COMPARE_OUT] w]
puts $out "end\tstart\tside\tslack\tlaunch\tdata\tcapture\tcheck"
set count 0
foreach end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $limit] {
    set pin [$end pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    with_output_to_variable text {
        report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded -digits 4
    }

    # The launch is the time just ahead of the start (a port's reference and delay, or the
    # clock at the start register or partition), the capture the clock at the end's pin.
    set previous ""
    set launch ""
    set arrival ""
    set capture ""
    set slack ""
    set part launch
    foreach line [split $text \n] {
        if {[regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> time point]} {
            if {$part eq "launch" && $launch eq "" && $point eq $start_name} {
                set launch $previous
            }
            if {$part eq "capture"} {
                set capture $time
            }
            set previous $time
        } elseif {$part eq "launch" && [regexp {^\s+([-0-9.]+)\s+data arrival time} $line -> time]} {
            set arrival $time
            set part capture
        } elseif {$part eq "capture" && [regexp {data required time} $line]} {
            set part done
        } elseif {[regexp {^\s+([-0-9.]+)\s+slack} $line -> time]} {
            set slack $time
        }
    }
    if {"" in [list $launch $arrival $capture $slack]} {
        error "hold_compare: cannot read the path to $name:\n$text"
    }
    set side none
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $sides $inst]} {
        set side [dict get $sides $inst]
    }
    puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $name $start_name $side $slack $launch \
                   [expr {$arrival - $launch}] $capture [expr {$arrival - $capture - $slack}]]
    incr count
}
close $out
if {!$count} {
    error "hold_compare: no end under $limit ns"
}
puts "hold_compare: $count ends of $stage under $limit ns"
