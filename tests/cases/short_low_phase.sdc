# The functional clock at 110 MHz with its high phase widened to 5.6 ns, so that the low
# phase at the SRAM clock pins falls under the 4.875 ns that the ss view asks.
create_clock -name clk -period 9.090 -waveform {0 5.6} [get_ports clk]
set_propagated_clock [get_clocks clk]
