source [file join [file dirname [info script]] .. .. flow common flow.tcl]

# PATCHED LAYOUT
set ::sdc_mode layout
set ::flow_stage eco
set ::flow_started [clock seconds]
set_thread_count [flow_setting THREADS 4]
file mkdir [flow_path reports]
flow_read_lefs
read_def [flow_path 6_final.def]
flow_read_libs {slow fast}
set ::clock_tree_built 1
flow_read_sdc
flow_read_rc

set antennas [check_antennas -report_file [flow_path reports/eco_antennas.rpt]]
check_placement -verbose
write_db [flow_path 6_final.odb]
write_verilog -remove_cells [flow_physical_cells] [flow_path 6_final.v]

# PARASITICS
foreach corner {slow typ fast} {
    extract_parasitics -ext_model_file [flow_setting KIT_RCX_$corner]
    write_spef [flow_path 6_final_$corner.spef]
}
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path 6_final_$corner.spef]
}
flow_read_sdc
lappend ::flow_notes "antenna violations $antennas"
flow_report eco
flow_clock_report eco

# PATCHED PATHS
# Every path through a net that the patch touches, at both corners, and the slew at each
# of its pins.
set touched {}
set file [open [flow_path reports/eco_nets.txt]]
foreach name [split [string trim [read $file]] \n] {
    lappend touched [get_nets $name]
}
close $file
set report [flow_path reports/eco_paths.rpt]
set out [open $report w]
close $out
foreach corner {slow fast} side {max min} {
    foreach net $touched {
        set out [open $report a]
        puts $out "# $corner $side through [get_full_name $net]"
        close $out
        report_checks -corner $corner -path_delay $side -through $net -format end >> $report
    }
}
set out [open $report a]
puts $out "# slew at ss of every pin on a touched net (ns)"
foreach net $touched {
    foreach pin [get_pins -of_objects $net] {
        puts $out [format "%-60s %.3f" [get_full_name $pin] [get_property $pin slew_max]]
    }
}
close $out
