source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] spares.tcl]
flow_start place [flow_path 2_floorplan.odb]

# The tie cell breaks npc.2 beside some cells, so it keeps one site free on each side.
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# SPARE ROOM
set spare_islands [part_spare_islands]
set spare_room [spare_reserve $spare_islands [flow_setting KIT_TIE_CELL] [flow_setting KIT_DIODE]]

# GLOBAL PLACEMENT
# A target density near the 60% start leaves the cells spread evenly for the tree and
# the repairs that follow.
global_placement -timing_driven -density 0.66 {*}[flow_tool_args global_placement]

# SCAN CHAINS
# The lengths go to a report, from which the top balances its chains through the partition.
set lengths [scan_stitch [llength [get_ports {scan_in[*]}]] sky130_fd_sc_hd__buf_2]
scan_report [flow_path reports/3_place_scan.rpt] $lengths

# SPARE CELLS
# After the chains, so that no spare flop joins one.
spare_release $spare_room
set without_spares [flow_cell_summary]
set spares [spare_insert $spare_islands [[[ord::get_db_block] findBTerm clk] getNet] [flow_setting KIT_TIE_CELL] [flow_setting KIT_DIODE]]
set with_spares [flow_cell_summary]
lappend ::flow_notes [format "spares %d cells, cell area %.0f um2 and utilization %.2f%% before them, %.0f um2 and %.2f%% with them" \
    $spares [dict get $without_spares area] [dict get $without_spares utilization] [dict get $with_spares area] [dict get $with_spares utilization]]

# REPAIR
estimate_parasitics -placement
repair_design {*}[flow_tool_args repair_design]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 {*}[flow_tool_args repair_timing]
detailed_placement
check_placement -verbose

flow_hook place
estimate_parasitics -placement
flow_report 3_place
flow_save 3_place 1
