set_min_pulse_width -high 5.0 [get_clocks clk]
