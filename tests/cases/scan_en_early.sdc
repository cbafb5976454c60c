set_input_delay {*}$outside -min -3.0 [get_ports scan_en]
