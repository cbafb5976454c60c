# SETTINGS FROM MAKE
proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting THREADS 4]

# LIBRARIES
# The slow cell library comes first, because it sets the units. Macros and hardened
# blocks follow with their own Liberty, so that they stay black boxes with timing.
read_liberty -dont_use [setting SYNTH_DONT_USE] [setting SYNTH_CELL_LIB]
foreach lib [setting SYNTH_MACRO_LIBS " "] {
    read_liberty $lib
}

# Without the technology LEF the wire estimate falls back to the library's wire load model.
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# REGISTERS
# Every register of the RTL keeps its cell, name and polarity, so that sign-off's register
# match against the RTL and the equivalence check see the same state.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set blackboxes [setting SYNTH_BLACKBOXES " "]
set options {}
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}[setting SYNTH_RTL]
link_design

# Clock gates that the RTL instantiates stay as written, also those held open.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
write_register_record $reports/synth_registers.tsv
write_netlist [setting SYNTH_OUTPUT]
