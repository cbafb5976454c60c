# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow runs without it, in mode flow: the
# functional clock with the test pins left free, so that repair sees the functional paths
# and the shift paths (hold on the chains, the scan_en tree) in one pass.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "wcu_part.sdc: unknown mode $mode"
}

# CLOCK
# Two grades share one layout: 110 MHz (9.090 ns, the default) and 125 MHz (8.000 ns). A
# grade's sign-off and the flow name the functional period in FUNC_PERIOD, as a Tcl or an
# environment variable. Shift runs the chains at 25 MHz in both.
set period 9.090
if {[info exists ::FUNC_PERIOD]} {
    set period $::FUNC_PERIOD
} elseif {[info exists ::env(FUNC_PERIOD)]} {
    set period $::env(FUNC_PERIOD)
}
if {$period ni {9.090 8.000}} {
    error "wcu_part.sdc: FUNC_PERIOD $period is neither grade's period (9.090 or 8.000 ns)"
}
if {$mode eq "shift"} {
    set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
# 5% early and late on cells and nets, the sign-off margin. The partition holds no macro
# with a typical view only, so no instance derate is needed.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROL
# In func the tester holds the chains and the clock-gate test enables off. In shift
# scan_mode opens every clock gate and scan_en selects the chain input of every flop, so
# only the shift paths are timed.
if {$mode eq "func"} {
    # Functional mode: clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: flops take their D inputs.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: every clock gate is open.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: flops take their chain inputs.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Every input is driven by a repeater or register of the top across a short wire, taken
# as buf_4. Each output sees about 100 um of met3 to a register of the top (0.2 fF/um).
# The timing views leave the driver out (SDC_PORT_DRIVERS=0), because a driver on the
# clock port would be counted into every arc of the view.
set port_drivers 1
if {[info exists ::env(SDC_PORT_DRIVERS)]} {
    set port_drivers $::env(SDC_PORT_DRIVERS)
}
if {$port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Budgets count from the partition's mean register clock, before the tree from the ideal edge.
# The top's side of each port keeps 4.5 ns at both grades, which it used up to 4.48 ns of in
# release 1.1 (the reset, at ss); the partition keeps the rest less the setup uncertainty,
# 4.32 ns at 9.090 ns and 3.23 ns at 8.000 ns, against at most 2.26 ns used. In shift each
# side takes a quarter of the 40 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 4.5
if {$mode eq "shift"} {
    set budget 10.0
}

# WEST INTERFACE: SAMPLES, EXPECT CODES, VALIDS, ENABLES, RESET
# The top's alignment registers launch, the input registers here capture. The minimum of
# 0.15 ns is what the top's launch offset and clock-to-output give at the fast corner
# without hold buffers.
set west_inputs [get_ports {rst_n smp_valid cmp_valid smp_hi[*] smp_lo[*] vec_expect[*] chan_en[*]}]
set_input_delay {*}$outside -max $budget $west_inputs
set_input_delay {*}$outside -min 0.15 $west_inputs

# EAST INTERFACE: TIMESETS
set east_inputs [get_ports {ts_data[*]}]
set_input_delay {*}$outside -max $budget $east_inputs
set_input_delay {*}$outside -min 0.15 $east_inputs

# EAST INTERFACE: FAIL CLASSES
# The top's capture registers take the rest of the period. Their hold is met at the
# top, so the data may change right at the edge here.
set east_outputs [get_ports {res_fail[*] res_valid}]
set_output_delay {*}$outside -max $budget $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# SCAN
# Outside shift the scan ports take the functional budgets, so that the flow's free scan_en
# tree fits the functional clock.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.15 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
