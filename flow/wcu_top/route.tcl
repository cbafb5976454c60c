source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] top.tcl]
set ::sdc_mode layout
flow_start route [flow_path 4_cts.odb]
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# GLOBAL ROUTE
top_routing_settings
global_route -congestion_report_file [flow_path reports/5_route_congestion.rpt] {*}[flow_tool_args global_route]

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
# The antenna diodes that follow add load to the nets, which broke the slew limit at a
# margin of 20%. With 30% in hand, repair leaves room for them and for the hold buffers.
repair_design -slew_margin 30 -cap_margin 20 {*}[flow_tool_args repair_design]
repair_timing -setup -setup_margin 0.02 {*}[flow_tool_args repair_timing]
repair_timing -hold -hold_margin 0.05 {*}[flow_tool_args repair_timing]
repair_design -slew_margin 30 -cap_margin 20 {*}[flow_tool_args repair_design]
detailed_placement
global_route -end_incremental

# ANTENNAS
# A 30% margin below the ratios covers what the detailed routes add.
repair_antennas [flow_setting KIT_DIODE] -ratio_margin 30 -diode_only
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [flow_path reports/5_route_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[flow_tool_args detailed_route]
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
estimate_parasitics -global_routing
flow_report 5_route
flow_save 5_route
