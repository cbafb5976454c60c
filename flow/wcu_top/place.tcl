source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] top.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] spares.tcl]
set ::sdc_mode layout
flow_start place [flow_path 2_floorplan.odb]

# conb_1 abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin.
set before [top_inst_names]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
top_join_groups $before

# SPARE ROOM
set spare_islands [top_spare_islands]
set spare_room [spare_reserve $spare_islands [flow_setting KIT_TIE_CELL] [flow_setting KIT_DIODE]]

# GLOBAL PLACEMENT
# Cells take a tenth of the free core, so a target density of 0.6 keeps each cone
# together without piling it up at its macro pins. The placer's own buffering while it
# spreads is left out, and repair buffers the final places instead: with it, the routed
# top came out 0.34 ns worse in setup and 0.25 ns worse in hold (slow corner).
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

# SCAN CHAINS
# Stitched by where the first placement put the flops. Chains 0 to 15 run through the
# partitions, with top flops of the west strip in front of and behind each, and the top's
# other flops make chains 16 to 23, all of about one length.
set lengths [top_stitch [scan_read_report [flow_setting FLOW_PART_SCAN]] 8 sky130_fd_sc_hd__buf_2]
scan_report [flow_path reports/3_place_scan.rpt] $lengths
top_release_guides

# SPARE CELLS
# After the chains, so that no spare flop joins one, and after the guides, which would
# keep the legalizer from the west strip's islands.
set clock_port [get_full_name [lindex [[lindex [all_clocks] 0] sources] 0]]
spare_release $spare_room
set without_spares [flow_cell_summary]
set spares [spare_insert $spare_islands [[[ord::get_db_block] findBTerm $clock_port] getNet] [flow_setting KIT_TIE_CELL] [flow_setting KIT_DIODE]]
set with_spares [flow_cell_summary]
lappend ::flow_notes [format "spares %d cells, cell area %.0f um2 and utilization %.2f%% before them, %.0f um2 and %.2f%% with them" \
    $spares [dict get $without_spares area] [dict get $without_spares utilization] [dict get $with_spares area] [dict get $with_spares utilization]]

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
