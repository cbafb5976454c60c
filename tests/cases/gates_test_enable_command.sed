# The command gate with its test enable tied low, so scan_mode no longer opens it.
/u_command_gate (/,/);/ s/\.test_enable\( *\)(scan_mode)/.test_enable\1(1'b0)/
