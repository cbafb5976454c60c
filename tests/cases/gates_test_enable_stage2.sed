# The stage 2 gate with its test enable stuck open.
/u_stage2_gate (/,/);/ s/\.test_enable\( *\)(scan_mode)/.test_enable\1(1'b1)/
