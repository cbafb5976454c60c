source [file join [file dirname [info script]] .. common flow.tcl]

# Each timing view is written in a session with its own corner alone, because with several
# corners loaded every view would take the slow clock-to-output.
set corner [flow_setting ABSTRACT_CORNER]
set level [flow_setting FLOW_LEVEL]
flow_start abstract_$corner [flow_path 6_final.odb] [list $corner]
read_spef -corner $corner [flow_path 6_final_$corner.spef]

set folder [flow_path abstract]
file mkdir $folder
set name ${level}_[flow_setting KIT_CORNER_$corner]
write_timing_model -corner $corner -library_name $name $folder/$name.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef.raw
}
