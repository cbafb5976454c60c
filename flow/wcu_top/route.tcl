source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] clock.tcl]
set ::sdc_mode layout
flow_start route [flow_path 4_cts.odb]
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# GLOBAL ROUTE
top_routing_settings
global_route -congestion_report_file [flow_path reports/5_route_congestion.rpt] {*}[flow_tool_args global_route]

# CLOCK BALANCE
# The tree is balanced again on the global routes. The SDC picks the register nearest the
# mean clock arrival as the port reference, so it is read again whenever the tree or the
# parasitics change.
estimate_parasitics -global_routing
global_route -start_incremental
plan_read [flow_path 4_cts_clock_plan.tcl]
plan_thaw
set before [plan_balance $plan_offsets]
plan_report [flow_path reports/5_route_global_clock_plan.rpt] $before
plan_freeze
detailed_placement
estimate_parasitics -global_routing
flow_read_sdc

# REPAIR
# The antenna diodes that follow add load to the nets, which broke the slew limit at a
# margin of 20%. With 30% in hand, repair leaves room for them and for the hold buffers.
# Hold waits for the extracted wires.
repair_design -slew_margin 30 -cap_margin 20 {*}[flow_tool_args repair_design]
repair_timing -setup -setup_margin 0.02 {*}[flow_tool_args repair_timing]
repair_design -slew_margin 30 -cap_margin 20 {*}[flow_tool_args repair_design]
detailed_placement
global_route -end_incremental

# ANTENNAS
# A 30% margin below the ratios covers what the detailed routes add.
repair_antennas [flow_setting KIT_DIODE] -ratio_margin 30 -diode_only
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [flow_path reports/5_route_first_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[flow_tool_args detailed_route]

# ROUNDS ON EXTRACTED WIRES
# The global routes put the long clock wires of the east about 0.3 ns (slow corner) later
# than their extraction, and the west 0.1 ns. In the first round each group's difference
# between the two is taken as a correction, which pads beside the nodes don't change,
# and the tree is balanced once more on the estimates with it. Pads are not put into
# extracted nets, whose parasitics would no longer match them. Every round then repairs
# slew, setup and hold on the extracted wires and routes the nets of each new, moved or
# rewired cell again. The antenna diodes that this adds to long port nets of the west
# strip can break the slew limit, so another round follows while the extraction shows
# a miss.
proc extract {} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [flow_setting KIT_RCX_$corner]
        write_spef [flow_path 5_route_$corner.spef]
    }
}

proc read_extracted {} {
    foreach corner {slow fast} {
        read_spef -corner $corner [flow_path 5_route_$corner.spef]
    }
    flow_read_sdc
}

proc misses {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set slews [regexp -all -line {VIOLATED} $text]
    list $slews [top_slack_all max slow] [top_slack_all min fast]
}

# The hold cells go in among the west strip's registers. The clock cells stay where they
# are, so that the trimmed tree keeps its wires.
proc fix_clock_places {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                $inst setPlacementStatus FIRM
            }
        }
    }
}

proc places {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# Wires go from the nets of cells that are new or moved, and from the input nets of plan
# nodes whose pads changed.
proc unroute_changed {before} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set place [concat [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $place} {
            if {![dict exists $::plan_pads $name]} continue
            set iterms [list [$inst findITerm A]]
        } else {
            set iterms [$inst getITerms]
        }
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $changed]
}

# Sign-off's extraction reads the clock trunks later than the flow's, and the fill after
# this stage adds to the long east trunk. On the release 2.0 layout, ends that the west
# strip captures lost at most 0.014 ns of hold from these rounds to sign-off, so this
# margin leaves them 0.02 ns.
set hold_margin 0.035
set hold_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1}
for {set round 1} {$round <= 3} {incr round} {
    extract
    read_extracted
    lassign [misses] slews setup hold
    lappend ::flow_notes [format "round %d: %d slew and load misses, worst setup %.3f ns (slow), \
        hold %.3f ns (fast)" $round $slews $setup $hold]
    if {$round > 1 && $slews == 0 && $setup >= 0.0 && $hold >= $hold_margin - 0.01} break
    set before [places]
    if {$round == 1} {
        set extracted [plan_times]
        estimate_parasitics -global_routing
        flow_read_sdc
        plan_correct $extracted [plan_times]
        global_route -start_incremental
        plan_thaw
        set times [plan_balance $plan_offsets]
        plan_report [flow_path reports/5_route_clock_plan.rpt] $times
        plan_write [flow_path 5_route_clock_plan.tcl]
        plan_freeze
        detailed_placement
        read_extracted
        report_checks -corner fast -path_delay min -group_path_count 3000 -endpoint_path_count 1 \
            -format end -digits 3 > [flow_path reports/5_route_hold_before.rpt]
    } else {
        global_route -start_incremental
    }
    fix_clock_places
    top_fix_hold $hold_margin $hold_cells
    # A wider slew margin here buffered the counters' carry chains and cost them 0.9 ns.
    repair_design -slew_margin 10 -cap_margin 10 {*}[flow_tool_args repair_design]
    repair_timing -setup -setup_margin 0.02 {*}[flow_tool_args repair_timing]
    top_fix_hold $hold_margin $hold_cells
    detailed_placement
    lappend ::flow_notes "round $round: [unroute_changed $before] nets routed again"
    global_route -end_incremental
    repair_antennas [flow_setting KIT_DIODE] -ratio_margin 30 -diode_only
    check_placement -verbose
    detailed_route -output_drc [flow_path reports/5_route_drc.rpt] \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[flow_tool_args detailed_route]
}

# EAST PORT ENDS
# Ends that a port launches and the east tree captures lost up to 0.045 ns from the rounds
# to sign-off, because a port's delay counts from the clock at a register near the mean
# arrival, which moves less than the east trunk. Once the rounds are done they are brought
# to a margin of their own on the last extraction, which leaves them the same 0.02 ns.
# With that margin inside the rounds, each later round repaired other cells, and the third
# left scan_out[7] 0.35 ns short of setup on its routed wires.
set hold_east_margin 0.065

# Port paths captured on the east tree
proc east_port_ends {margin} {
    set east [dict create]
    dict for {key group} $::plan_groups {
        if {[lindex $key 0] ne "east"} continue
        foreach iterm [concat [dict get $group sinks] [dict get $group measure]] {
            dict set east [$iterm getInst] 1
        }
    }
    set found [dict create]
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                     -corner fast -slack_max $margin] {
        set pin [$end pin]
        if {[get_property $pin is_port] || ![get_property [get_property $end startpoint] is_port]} continue
        if {[dict exists $east [sta::sta_to_db_inst [$pin instance]]]} {
            dict set found [get_full_name $pin] $margin
        }
    }
    return $found
}

extract
read_extracted
set raised [east_port_ends $hold_east_margin]
lappend ::flow_notes "east port ends: [dict size $raised] short of $hold_east_margin ns"
if {[dict size $raised]} {
    set before [places]
    global_route -start_incremental

    # Only the new cells are legalized, and only their short nets are routed again, with no
    # antenna repair. Repair after this global route gave a net of the scan_out[7] path 14
    # more diodes, which cost that path 0.04 ns of setup. The antenna check at the end of
    # the stage still covers these nets.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    top_fix_hold 0.0 $hold_cells $raised
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lappend ::flow_notes "east port ends: [dict size $nets] nets routed again"
    global_route -end_incremental
    check_placement -verbose
    detailed_route -output_drc [flow_path reports/5_route_drc.rpt] \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[flow_tool_args detailed_route]
}

# SLEW MARGIN
# Sign-off's extraction read an SRAM address pin's slew 3.7% over the flow's (0.765 ns
# against 0.738 ns, limit 0.75 ns). Counting the last rounds' near misses as misses made
# each round buffer the same nets again, and setup fell by 1.4 ns. Instead, once the
# rounds are done, the buffer or inverter that drives a pin above 0.72 ns is swapped for
# the next size up, in place, and its nets are routed again.
proc slew_near_misses {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators}
    flow_read_sdc
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set found [get_pins -quiet $pin]
        if {$found ne ""} {
            set net [[sta::sta_to_db_pin $found] getNet]
        } elseif {[get_ports -quiet $pin] ne ""} {
            set net [[[ord::get_db_block] findBTerm [get_full_name [get_ports $pin]]] getNet]
        } else {
            error "route: no pin or port $pin in the slew report"
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers [[$other getInst] getName] [$other getInst]
            }
        }
    }
    return [dict values $drivers]
}

proc upsize {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*__(?:buf|clkbuf|inv|clkinv))_([0-9]+)$} $name -> family size]} {
        return 0
    }
    foreach bigger {2 4 6 8 12 16} {
        if {$bigger <= $size} continue
        set master [[ord::get_db] findMaster ${family}_$bigger]
        if {$master ne "NULL" && $master ne ""} {
            $inst swapMaster $master
            return 1
        }
    }
    return 0
}

extract
read_extracted
set before [places]
set drivers [slew_near_misses 0.72]
set resized 0
foreach inst $drivers {
    incr resized [upsize $inst]
}
lappend ::flow_notes "slew margin: [llength $drivers] drivers of pins over 0.72 ns, $resized of them sized up"
if {$resized} {
    global_route -start_incremental
    detailed_placement
    set rerouted [unroute_changed $before]
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    global_route -end_incremental
    repair_antennas [flow_setting KIT_DIODE] -ratio_margin 30 -diode_only
    check_placement -verbose
    detailed_route -output_drc [flow_path reports/5_route_drc.rpt] \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[flow_tool_args detailed_route]
}
set antennas [check_antennas -report_file [flow_path reports/5_route_antennas.rpt]]

# The router's report lists one violation a marker.
set drc [flow_path reports/5_route_drc.rpt]
set violations 0
if {[file exists $drc]} {
    set file [open $drc]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "route: $drc holds text but no violation could be read from it"
    }
}
lappend ::flow_notes "router violations $violations, antenna violations $antennas"

flow_hook route
extract
read_extracted
flow_report 5_route
flow_save 5_route
