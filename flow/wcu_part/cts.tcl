source [file join [file dirname [info script]] .. common flow.tcl]
flow_start cts [flow_path 3_place.odb]
set_placement_padding -masters [flow_setting KIT_TIE_CELL] -left 1 -right 1

# CLOCK TREE
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    {*}[flow_tool_args clock_tree_synthesis]
set_propagated_clock [all_clocks]
detailed_placement

# The port budgets now count from the mean register clock of the built tree.
set ::clock_tree_built 1
flow_read_sdc

# REPAIR
# Hold is repaired with 0.1 ns in hand at the fast corner, for the routed wires to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 {*}[flow_tool_args repair_timing]
repair_timing -hold -hold_margin 0.1 {*}[flow_tool_args repair_timing]
detailed_placement
check_placement -verbose

flow_hook cts
estimate_parasitics -placement
flow_report 4_cts
flow_clock_report 4_cts
flow_save 4_cts
