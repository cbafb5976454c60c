# An output budget on a port that the top does not have.
set_output_delay 4.1 -clock [get_clocks {clk}] -max [get_ports {res_error}]
