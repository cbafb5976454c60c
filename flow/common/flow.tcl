# SETTINGS FROM MAKE
proc flow_setting {name args} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "flow: $name is not set"
}

proc flow_path {name} {
    return [file join [flow_setting FLOW_BUILD] $name]
}

# TOOL HOOKS
# A tool layer may name a Tcl file in FLOW_TOOL_HOOKS. It defines procs named hook_POINT,
# which run at fixed points of each stage, and may fill tool_args(COMMAND) with options
# that only its own tool takes. Without the file every stage is plain OpenROAD.
proc flow_hook {point args} {
    set hooks [flow_setting FLOW_TOOL_HOOKS ""]
    if {$hooks ne "" && ![info exists ::flow_hooks_read]} {
        source $hooks
        set ::flow_hooks_read 1
    }
    if {[info commands hook_$point] ne ""} {
        hook_$point {*}$args
    }
}

proc flow_tool_args {command} {
    if {[info exists ::tool_args($command)]} {
        return $::tool_args($command)
    }
    return {}
}

# KIT AND LIBRARIES
# Corners are named slow, typ and fast. Macro views come as lists in FLOW_MACRO_LEFS and
# FLOW_MACRO_LIBS_<corner>.
proc flow_read_lefs {} {
    read_lef [flow_setting KIT_TECH_LEF]
    read_lef [flow_setting KIT_CELL_LEF]
    foreach lef [flow_setting FLOW_MACRO_LEFS ""] {
        read_lef $lef
    }
}

proc flow_read_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [flow_setting KIT_LIB_$corner]
        foreach lib [flow_setting FLOW_MACRO_LIBS_$corner ""] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use [flow_setting KIT_DONT_USE]
}

# Estimates before routing take the kit's fitted layer values at every corner. After
# routing, extraction takes the kit's rules of each corner (final stage).
proc flow_read_rc {} {
    source [flow_setting KIT_RC]
}

proc flow_read_sdc {} {
    foreach sdc [flow_setting FLOW_SDC] {
        read_sdc $sdc
    }
}

# STAGE START
# A stage starts from a netlist (.v) or from the database that the stage before saved.
proc flow_start {stage input {corners {slow fast}}} {
    set ::flow_stage $stage
    set ::flow_started [clock seconds]
    set_thread_count [flow_setting THREADS 4]
    file mkdir [flow_path reports] [flow_path logs]
    if {[file extension $input] eq ".v"} {
        flow_read_lefs
        flow_read_libs $corners
        read_verilog $input
        link_design [flow_setting FLOW_LEVEL]
    } else {
        read_db $input
        flow_read_libs $corners
    }
    if {$stage ni {synth floorplan place}} {
        set ::clock_tree_built [expr {$stage ne "cts"}]
    }
    flow_read_sdc
    flow_read_rc
    flow_hook start $stage
}

# STAGE END
proc flow_save {stage {def 0}} {
    write_db [flow_path $stage.odb]
    if {$def} {
        write_def [flow_path $stage.def]
    }
}

# REPORTS
proc flow_time {value} {
    return [format %.3f [sta::time_sta_ui $value]]
}

# Cells without function: fill, decaps and taps.
proc flow_physical_cells {} {
    concat [flow_setting KIT_FILL] [flow_setting KIT_DECAP] [flow_setting KIT_TAP_CELL]
}

# Fill and decaps are counted apart from the cells, and their area is not in the cell area.
proc flow_cell_summary {} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    set taps 0
    set fill 0
    set flops 0
    set decaps 0
    set decap_area 0.0
    set decap_masters [flow_setting KIT_DECAP]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            incr fill
            continue
        }
        if {[$master getName] in $decap_masters} {
            incr decaps
            set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
            continue
        }
        if {$type eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr count
        }
        if {[$master isSequential]} {
            incr flops
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set area [expr {$area / $unit / $unit}]
    set decap_area [expr {$decap_area / $unit / $unit}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    set utilization [expr {$core_area > 0 ? 100.0 * $area / $core_area : 0.0}]
    return [dict create cells $count flops $flops taps $taps fill $fill decaps $decaps decap_area $decap_area area $area \
                core_area $core_area utilization $utilization]
}

proc flow_report {stage {corners {slow fast}}} {
    set reports [flow_path reports]
    set summary [flow_cell_summary]
    set line [list $stage]
    set text "stage $stage of [flow_setting FLOW_LEVEL]\n"
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} name {setup hold} {
            set worst [flow_time [sta::worst_slack_scene $scene $side]]
            set total [flow_time [sta::total_negative_slack_scene_cmd $scene $side]]
            append text [format "%-6s %-5s wns %8s ns  tns %10s ns\n" $corner $name $worst $total]
            lappend line $worst $total
        }
    }
    dict with summary {
        append text [format "cells %d (flops %d), taps %d, cell area %.0f um2, core %.0f um2, utilization %.1f%%\n" \
                         $cells $flops $taps $area $core_area $utilization]
        if {$decaps} {
            append text [format "decaps %d, decap area %.0f um2 (%.1f%% of the core)\n" $decaps $decap_area \
                             [expr {100.0 * $decap_area / $core_area}]]
        }
        lappend line $cells $flops $taps [format %.0f $area] [format %.1f $utilization]
    }
    if {[info exists ::flow_notes]} {
        foreach note $::flow_notes {
            append text "$note\n"
        }
    }
    set seconds [expr {[clock seconds] - $::flow_started}]
    append text "run time $seconds s\n"
    lappend line $seconds
    puts $text

    set out [open $reports/$stage.rpt w]
    puts $out $text
    close $out
    foreach corner $corners {
        report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > $reports/${stage}_${corner}_setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
            -digits 3 > $reports/${stage}_${corner}_hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_design_area > $reports/${stage}_area.rpt

    # One row a stage in summary.tsv: a stage that runs again replaces its row.
    set head {stage}
    foreach corner $corners {
        lappend head ${corner}_setup_wns ${corner}_setup_tns ${corner}_hold_wns ${corner}_hold_tns
    }
    lappend head cells flops taps area_um2 utilization_pct seconds
    set rows {}
    set table $reports/summary.tsv
    if {[file exists $table]} {
        set in [open $table]
        foreach row [lrange [split [string trim [read $in]] \n] 1 end] {
            if {[lindex [split $row \t] 0] ne $stage} {
                lappend rows $row
            }
        }
        close $in
    }
    lappend rows [join $line \t]
    set out [open $table w]
    puts $out [join $head \t]
    puts $out [join [lsort $rows] \n]
    close $out
}

# CLOCK REPORT
# The mean register clock arrival at each corner is what the top balances this level to.
proc flow_clock_report {stage {clock clk} {corners {slow fast}}} {
    set file [flow_path reports/${stage}_clock.rpt]
    set out [open $file w]
    foreach corner $corners {
        puts $out [format "%-6s mean register clock arrival %.3f ns" $corner [mean_clock_arrival $clock $corner]]
    }
    close $out
    report_clock_skew >> $file
    report_clock_latency >> $file
}
