# The 110 MHz clock read into a 125 MHz session, as if the SDC had ignored FUNC_PERIOD
create_clock -name clk -period 9.090 [get_ports clk]
set_propagated_clock [get_clocks clk]
