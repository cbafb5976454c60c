source [file join [file dirname [info script]] .. common flow.tcl]

set level [flow_setting FLOW_LEVEL]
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
    set ::env(SIGNOFF_MODE) $mode
    flow_read_sdc

    set folder [flow_path abstract]
    file mkdir $folder
    write_sdc -no_timestamp $folder/${level}_$mode.sdc.raw
} else {
    # Each timing view is written in a session with its own corner alone, because with several
    # corners loaded every view would take the slow clock-to-output.
    set corner [flow_setting ABSTRACT_CORNER]
    flow_start abstract_$corner [flow_path 6_final.odb] [list $corner]
    read_spef -corner $corner [flow_path 6_final_$corner.spef]

    set folder [flow_path abstract]
    file mkdir $folder
    set name ${level}_[flow_setting KIT_CORNER_$corner]
    write_timing_model -corner $corner -library_name $name $folder/$name.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $folder/$level.lef.raw
    }
}
