source [file join [file dirname [info script]] .. common flow.tcl]
flow_start final [flow_path 5_route.odb]

# FILL
filler_placement [flow_setting KIT_FILL_GAPS]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
flow_save 6_final 1
# Fill, decaps and taps have no function, so the netlist leaves them out.
write_verilog -remove_cells [flow_physical_cells] [flow_path 6_final.v]

# PARASITICS
foreach corner {slow typ fast} {
    extract_parasitics -ext_model_file [flow_setting KIT_RCX_$corner]
    write_spef [flow_path 6_final_$corner.spef]
}
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path 6_final_$corner.spef]
}

flow_hook final
flow_report 6_final
flow_clock_report 6_final
