# The SRAM write-data gate without its reset force, in every slice.
/u_write_gate (/,/);/ s/ | ~rst_n)/)/
