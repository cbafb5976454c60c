include = "signoff/wcu_part.limits.toml"
design = "designs/wcu_part_eco.json"

# The release 2.2 partition: the release 2.1 routed partition with strobe conflict gated by
# strobe_cmp on spare cells. The synthesized patched RTL is the reference for equivalence.
[files]
synth = "build/eco/wcu_part/1_synth.v"
def = "build/eco/wcu_part/6_final.def"
gds = "build/eco/wcu_part/6_final.gds"

[frozen]
start = "build/wcu_part/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "a metal-only fix on the release 2.1 base layers: it lands new contacts on the used spare outputs and the tie's HI, so it changes li1 and mcon, it routes the new and rerouted nets on met1, via, met2, via2 and met3, and it changes via3 and met4 only where the window net _04777_ of channel 2, which moves to another pin and is routed again, loses its 2.0 um met4 jumper and the via3 cuts at its ends; via4 and met5 keep their release 2.1 shapes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/wcu_part.sdc"]
vars = { FUNC_PERIOD = "9.090" }

[[mode]]
name = "shift"
sdc = ["constraints/wcu_part.sdc"]
vars = { FUNC_PERIOD = "9.090" }

# Partition budgets of the plan: the top's side of each port keeps 4.5 ns at both grades,
# and 0.15 ns of minimum input delay is what the top's launch offset and clock-to-output
# give at the fast corner.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.15, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
# 0.375% of the 40 ns shift period is the same 0.15 ns of minimum input delay.
input_pct = [0.375, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ts_data[31]", "ts_data[63]", "ts_data[95]", "ts_data[127]", "ts_data[159]", "ts_data[191]"]
reason = "bit 31 of a timeset word is reserved: the top stores and reads it back, and the compare never uses it"
