kind = "block"
kit = "sky130hd"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 11.4

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.000
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["vec_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_compares_per_cycle"
min = 24.0

[[goal]]
figure = "bench_latency_cycles"
max = 10.0

# The 125 MHz grade keeps the outline fixed at RTL freeze: 2,190 x 2,847 um (H = 1.3 W)
[[goal]]
figure = "die_area_um2"
max = 6234930.0
