source [file join [file dirname [info script]] .. common flow.tcl]

# TIMING IN A SIGN-OFF MODE
# The flow times the layout mode. This session reads a saved stage again under one of the
# sign-off modes (func or shift), with the case analysis that the mode holds.
# The stage's own name tells flow_start whether the clock tree is built yet.
set stage [flow_setting REPORT_STAGE]
set ::sdc_mode [flow_setting REPORT_MODE]
regexp {^[0-9]+_([a-z]+)} $stage -> step
flow_start $step [flow_path $stage.odb]
if {$step in {floorplan place cts}} {
    estimate_parasitics -placement
} else {
    # The routing and final stages leave their extracted parasitics beside the database.
    foreach corner {slow fast} {
        read_spef -corner $corner [flow_path ${stage}_$corner.spef]
    }
}

# A saved tree stage has its tree built, though the stage started without one. The port
# reference is picked again from the arrivals with these parasitics.
if {$step eq "cts"} {
    set ::clock_tree_built 1
}
flow_read_sdc

set name ${stage}_$::sdc_mode
flow_report $name
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > [flow_path reports]/${name}_slow_setup_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end > [flow_path reports]/${name}_fast_hold_ends.rpt

# SCAN OUTPUTS
# They carry the functional output budget in func, so their slack is watched apart.
report_checks -corner slow -path_delay max -to [get_ports {scan_out[*]}] -group_path_count 24 \
    -endpoint_path_count 1 -format end > [flow_path reports]/${name}_slow_scan_out.rpt
