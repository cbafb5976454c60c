source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] top.tcl]
set ::sdc_mode layout
flow_start place [flow_path 2_floorplan.odb]

# conb_1 abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin.
set before [top_inst_names]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
top_join_groups $before

# GLOBAL PLACEMENT
# Cells take a tenth of the free core, so a target density of 0.6 keeps each cone
# together without piling it up at its macro pins. The placer's own buffering while it
# spreads is left out, and repair buffers the final places instead: with it, the routed
# top came out 0.34 ns worse in setup and 0.25 ns worse in hold (slow corner).
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

# SCAN CHAINS
# Stitched by where the first placement put the flops. The partitions carry chains 0 to
# 15, the top's own flops chains 16 to 23.
top_stitch 16 8 sky130_fd_sc_hd__buf_2
top_release_guides

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}[flow_tool_args repair_design]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 {*}[flow_tool_args repair_timing]

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_hook place
flow_report 3_place
report_design_area
flow_save 3_place 1

# CONGESTION
# A trial global route of the saved placement, for its congestion report alone.
top_routing_settings
global_route -allow_congestion -congestion_report_file [flow_path reports/3_place_congestion.rpt]
