source [file join [file dirname [info script]] .. common flow.tcl]

set level [flow_setting FLOW_LEVEL]
set folder [flow_path abstract]
file mkdir $folder
set mode [flow_setting ABSTRACT_MODE ""]

if {$mode ne ""} {
    # CONSTRAINTS OF ONE MODE
    # The parasitics are read ahead of the constraints, so that the port budgets count from
    # the register nearest the mean clock arrival on the extracted tree.
    set_thread_count [flow_setting THREADS 4]
    read_db [flow_path 6_final.odb]
    flow_read_libs {slow fast}
    foreach corner {slow fast} {
        read_spef -corner $corner [flow_path 6_final_$corner.spef]
    }
    set ::clock_tree_built 1
    set ::sdc_mode $mode
    flow_read_sdc
    write_sdc -no_timestamp $folder/${level}_$mode.sdc.raw
} else {
    # TIMING VIEW OF ONE CORNER
    # Each corner is written in a session of its own, because with several corners loaded every
    # view would take the slow clock-to-output.
    set corner [flow_setting ABSTRACT_CORNER]
    set ::sdc_mode func
    flow_start abstract_$corner [flow_path 6_final.odb] [list $corner]
    read_spef -corner $corner [flow_path 6_final_$corner.spef]

    # The chip's own constraints choose the mode, so the view keeps the arcs of both. The test
    # pins are left free, and the layout mode's multicycle path from scan_en stays out.
    unset_case_analysis [get_ports {scan_mode scan_en}]

    set name ${level}_[flow_setting KIT_CORNER_$corner]
    write_timing_model -corner $corner -library_name $name $folder/$name.lib

    # LEF AND POWER NETLIST
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $folder/$level.lef.raw
        write_verilog -include_pwr_gnd -remove_cells [flow_physical_cells] \
            $folder/${level}_pg.v
    }
}
