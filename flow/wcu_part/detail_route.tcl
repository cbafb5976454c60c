source [file join [file dirname [info script]] .. common flow.tcl]
flow_start detail_route [flow_path 5_1_grt.odb]

# DETAILED ROUTE
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc [flow_path reports/5_route_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[flow_tool_args detailed_route]
set antennas [check_antennas -report_file [flow_path reports/5_route_antennas.rpt]]

# The router's report lists one violation a marker; the counts go into the stage report.
set drc [flow_path reports/5_route_drc.rpt]
set violations 0
if {[file exists $drc]} {
    set file [open $drc]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "detail_route: $drc holds text but no violation could be read from it"
    }
}
lappend ::flow_notes "router violations $violations, antenna violations $antennas"

flow_hook detail_route
estimate_parasitics -global_routing
flow_report 5_route
flow_save 5_route
