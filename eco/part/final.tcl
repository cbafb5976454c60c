source [file join [file dirname [info script]] .. .. flow common flow.tcl]

# ECO PARTITION
# The spliced DEF holds the release 2.1 cells, fill and wires, with the touched nets
# routed again. It is written out under the final stage's names, so that the release 2.1
# abstract script makes the ECO partition's views unchanged.
set ::flow_stage eco
set ::flow_started [clock seconds]
set_thread_count [flow_setting THREADS 4]
flow_hook start eco_final
flow_read_lefs
read_def [flow_path eco.def]
flow_read_libs {slow fast}
set ::clock_tree_built 1
flow_read_sdc
flow_read_rc

set antennas [check_antennas -report_file [flow_path reports/eco_antennas.rpt]]
check_placement -verbose
flow_save 6_final 1
write_verilog -remove_cells [flow_physical_cells] [flow_path 6_final.v]

# PARASITICS
foreach corner {slow typ fast} {
    extract_parasitics -ext_model_file [flow_setting KIT_RCX_$corner]
    write_spef [flow_path 6_final_$corner.spef]
}
foreach corner {slow fast} {
    read_spef -corner $corner [flow_path 6_final_$corner.spef]
}
lappend ::flow_notes "antenna violations $antennas"
flow_report 6_final
flow_clock_report 6_final

# PATHS AND SLEW OF THE TOUCHED NETS
# Every path through a new net at both corners, and the worst slew on each touched net at
# the slow corner against the 0.75 ns limit of the kit.
set block [ord::get_db_block]
set file [open [flow_path reports/eco_nets.txt]]
set touched {}
foreach line [split [string trim [read $file]] \n] {
    lappend touched [lindex [split $line \t] 0]
}
close $file
set report [flow_path reports/eco_paths.rpt]
set out [open $report w]
close $out
foreach corner {slow fast} side {max min} {
    foreach name $touched {
        if {![string match eco_* $name]} continue
        set out [open $report a]
        puts $out "# $corner $side through $name"
        close $out
        report_checks -corner $corner -path_delay $side -through [get_nets $name] -format end >> $report
    }
}

set out [open [flow_path reports/eco_slew.rpt] w]
puts $out "net\tdriver\tpins\tworst slew at ss (ns)\tload (pF)"
set worst 0.0
foreach name $touched {
    set net [get_nets $name]
    set slew 0.0
    set pins 0
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        incr pins
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set load [get_property $net capacitance]
    set worst [expr {max($worst, $slew)}]
    puts $out [format "%s\t%s\t%d\t%.3f\t%.4f" $name $driver $pins $slew $load]
}
puts $out [format "# worst %.3f ns on %d touched nets" $worst [llength $touched]]
close $out
puts [format "eco: worst slew %.3f ns on the touched nets, antenna violations %d" $worst $antennas]
