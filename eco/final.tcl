source [file join [file dirname [info script]] .. flow common flow.tcl]

# PATCHED LAYOUT
set ::sdc_mode layout
set ::flow_stage eco
set ::flow_started [clock seconds]
set_thread_count [flow_setting THREADS 4]
flow_read_lefs
read_def [flow_path eco.def]
flow_read_libs {slow fast}
set ::clock_tree_built 1
flow_read_sdc
flow_read_rc

set antennas [check_antennas -report_file [flow_path reports/eco_antennas.rpt]]
check_placement -verbose
write_db [flow_path eco.odb]
write_verilog -remove_cells [flow_physical_cells] [flow_path eco.v]

# PARASITICS
foreach corner {slow typ fast} {
    extract_parasitics -ext_model_file [flow_setting KIT_RCX_$corner]
    write_spef [flow_path eco_$corner.spef]
}
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path eco_$corner.spef]
}
flow_read_sdc
lappend ::flow_notes "antenna violations $antennas"
flow_report eco
flow_clock_report eco

# PATCHED PATHS
# Every path through a net that the patch made, at both corners.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        lappend nets [get_nets [$net getName]]
    }
}
set report [flow_path reports/eco_paths.rpt]
set out [open $report w]
close $out
foreach corner {slow fast} side {max min} {
    foreach net $nets {
        set out [open $report a]
        puts $out "# $corner $side through [get_full_name $net]"
        close $out
        report_checks -corner $corner -path_delay $side -through $net -format end >> $report
    }
}
report_checks -corner slow -path_delay max -through [lindex $nets 0] -fields {slew capacitance fanout} \
    -digits 3 >> $report
foreach net $nets {
    report_net -connections $net >> $report
}
