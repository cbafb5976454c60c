# SRAM VIEWS
# Read after wcu_top.sdc wherever the SRAM's characterized views of each corner are loaded. The
# doubled derate there stands for the kit's typical-only view, which the flow still repairs with;
# with a view of its own at each corner, the SRAM takes the design's derates like any cell.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
