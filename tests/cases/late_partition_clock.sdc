# Partition 0's clock root buffer runs 1.5 ns late, as if its tree had been built
# without the top's clock plan.
set_assigned_delay -cell -from [get_pins u_part0/clkbuf_0_clk/A] -to [get_pins u_part0/clkbuf_0_clk/X] 1.5
