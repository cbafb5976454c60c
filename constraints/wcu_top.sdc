# MODE
# func and shift are the sign-off modes. layout is the flow's own: func timing with scan_en and scan_mode left
# free, so that placement and repair also see the shift paths and give them hold repair. scan times the change
# of scan_en between shift and capture, in scan mode.
if {![info exists sdc_mode]} {
  if {[info exists SIGNOFF_MODE]} {
    set sdc_mode $SIGNOFF_MODE
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set sdc_mode func
  }
}
if {$sdc_mode ni {func shift layout scan}} {
  error "unknown constraint mode $sdc_mode"
}

# CLOCK
# Two grades share one layout: 110 MHz (9.090 ns, the default) and 125 MHz (8.000 ns). A
# grade's sign-off and the flow name the functional period in FUNC_PERIOD, as a Tcl or an
# environment variable. Shift runs the chains at 25 MHz in both.
set func_period 9.090
if {[info exists ::FUNC_PERIOD]} {
  set func_period $::FUNC_PERIOD
} elseif {[info exists ::env(FUNC_PERIOD)]} {
  set func_period $::env(FUNC_PERIOD)
}
if {$func_period ni {9.090 8.000}} {
  error "FUNC_PERIOD $func_period is neither grade's period (9.090 or 8.000 ns)"
}
if {$sdc_mode eq "shift"} {
  set period 40.0
} elseif {$sdc_mode eq "scan"} {
  # The scan_en window is counted in cycles of 8.000 ns at both grades.
  set period 8.000
} else {
  set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST CONTROL
if {$sdc_mode eq "func"} {
  # Function mode leaves every clock gate to its own enable.
  set_case_analysis 0 [get_ports scan_mode]
  # Function mode never shifts.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds every clock gate open through its test enable.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode selects the scan input of every flop.
  set_case_analysis 1 [get_ports scan_en]
}
if {$sdc_mode eq "scan"} {
  set_case_analysis 1 [get_ports scan_mode]
}

# PORT ELECTRICS
# The timing views leave the driver out (SDC_PORT_DRIVERS=0), because a driver on the
# clock port would be counted into every arc of the view.
set port_drivers 1
if {[info exists ::env(SDC_PORT_DRIVERS)]} {
  set port_drivers $::env(SDC_PORT_DRIVERS)
}
if {$port_drivers} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM timing tables stop at 0.04 ns, which no cell meets, so its address and mask pins are held to this
# limit instead. It is half the kit's own 1.5 ns.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and checks get twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# PORT GROUPS
set samples [get_ports {smp_valid smp_hi[*] smp_lo[*]}]
set sequencer [get_ports {vec_valid vec_expect[*] vec_tsidx[*] cfg_valid cfg_data[*] rst_n}]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set results [get_ports {res_valid res_fail[*]}]
set responses [get_ports {rsp_valid rsp_error rsp_data[*]}]
set test_outputs [get_ports {scan_out[*]}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
  set budget [expr {0.25 * $period}]
  foreach group [list $samples $sequencer $test_inputs] {
    set_input_delay {*}$outside -max $budget $group
    set_input_delay {*}$outside -min 0.0 $group
  }
  foreach group [list $results $responses $test_outputs] {
    set_output_delay {*}$outside -max $budget $group
    set_output_delay {*}$outside -min 0.0 $group
  }
} else {
  # Sampler, beside the west edge
  set_input_delay {*}$outside -max 3.6 $samples
  set_input_delay {*}$outside -min 0.0 $samples

  # Sequencer vectors, configuration and reset
  set_input_delay {*}$outside -max 4.5 $sequencer
  set_input_delay {*}$outside -min 0.0 $sequencer

  # Scan inputs
  set_input_delay {*}$outside -max 3.6 $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs

  # Fail capture, east
  set_output_delay {*}$outside -max 4.1 $results
  set_output_delay {*}$outside -min 0.0 $results

  # Configuration responses, east
  set_output_delay {*}$outside -max 4.5 $responses
  set_output_delay {*}$outside -min 0.0 $responses

  # Scan outputs
  set_output_delay {*}$outside -max 4.1 $test_outputs
  set_output_delay {*}$outside -min 0.0 $test_outputs
}

# SCAN ENABLE
if {$sdc_mode in {layout scan}} {
  # scan_en changes only in scan mode, whose clock runs at 40 ns, and its tree reaches every
  # flop of the die. Its paths get three cycles of 8.000 ns. The 20.4 ns that these leave
  # after the 3.6 ns budget is less than the 30 ns that shift leaves, and the scan shift
  # bench asserts the window that they give on the port.
  set_multicycle_path -setup 3 -from [get_ports scan_en]
  # Hold stays at the launch edge.
  set_multicycle_path -hold 2 -from [get_ports scan_en]
}
