include = "signoff/wcu_part.limits.toml"
design = "designs/wcu_part.json"

[files]
synth = "build/wcu_part/1_synth.v"
def = "build/wcu_part/6_final.def"
gds = "build/wcu_part/6_final.gds"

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
