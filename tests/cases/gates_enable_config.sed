# The configuration word gate with its enable stuck open.
/u_config_gate (/,/);/ s/\.enable\( *\)(.*)/.enable\1(1'b1)/
