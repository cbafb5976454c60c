source [file join [file dirname [info script]] .. common flow.tcl]
flow_start global_route [flow_path 4_cts.odb]
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# GLOBAL ROUTE
# met1 loses most capacity to the cells' pins and rails, met4 to the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.25
set_global_routing_layer_adjustment met4 0.25
global_route -congestion_report_file [flow_path reports/5_1_congestion.rpt] {*}[flow_tool_args global_route]

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}[flow_tool_args repair_design]
repair_timing -setup -setup_margin 0.02 {*}[flow_tool_args repair_timing]
repair_timing -hold -hold_margin 0.05 {*}[flow_tool_args repair_timing]
detailed_placement
global_route -end_incremental

# ANTENNAS
# A 30% margin below the ratios covers what the detailed routes add. Diodes alone, so that
# no gate is left with an open output.
repair_antennas [flow_setting KIT_DIODE] -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file [flow_path reports/5_1_antennas.rpt]

flow_hook global_route
estimate_parasitics -global_routing
flow_report 5_1_grt
flow_save 5_1_grt
