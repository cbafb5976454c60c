set_input_delay {*}$outside -max 23.0 [get_ports scan_en]
