set_load 0.5 [get_ports res_valid]
