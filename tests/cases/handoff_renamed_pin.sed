# The top's reset pin under another name, as if the abstract had been written from an
# older netlist.
s/^  PIN rst_n$/  PIN rst_l/
s/^  END rst_n$/  END rst_l/
