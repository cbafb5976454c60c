# Partition 2's pin driver as a clock delay buffer, which puts its pin about 0.15 ns late
# at the fast corner, as partition 1's was in release 2.0. The pins of both cells are A
# and X, so the parasitics still match.
s/^\( *\)sky130_fd_sc_hd__clkbuf_[0-9]* clock_tap_west_2_0_partition (/\1sky130_fd_sc_hd__clkdlybuf4s25_1 clock_tap_west_2_0_partition (/
