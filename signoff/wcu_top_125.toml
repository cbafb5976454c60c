include = ["signoff/wcu_top_125.limits.toml", "signoff/wcu_top.power.toml"]
design = "designs/wcu_top_125.json"

[files]
synth = "build/wcu_top/1_synth.v"
def = "build/wcu_top/6_final.def"
gds = "build/wcu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcu_top.sdc", "constraints/wcu_top_sram_views.sdc"]
vars = { FUNC_PERIOD = "8.000" }

[[mode]]
name = "shift"
sdc = ["constraints/wcu_top.sdc", "constraints/wcu_top_sram_views.sdc"]
vars = { FUNC_PERIOD = "8.000" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
# The SRAM views characterized at each corner on the extracted macro, as the configuration
# sram_1kbyte signs them off. The flow repairs with the kit's typical view.
lib = { slow = "sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

[[macro]]
name = "wcu_part"
lef = "build/wcu_part/abstract/wcu_part.lef"
gds = "build/wcu_part/6_final.gds"
report = "build/signoff/wcu_part_125/report.json"
lib = { slow = "build/wcu_part/abstract/wcu_part_ss_100C_1v60.lib", typical = "build/wcu_part/abstract/wcu_part_tt_025C_1v80.lib", fast = "build/wcu_part/abstract/wcu_part_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_part*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties the top's own scan_out bits low. The partitions' scan_in pins take top chain flops in place of the RTL's scan_in ports; with scan_en at 0 the partition reads no scan_in (its RTL leaves it unread, and its own equiv and rtl checks prove its netlist so), so they are held at 0 in both designs"

# The SRAM view asks 0.04 ns of transition on these inputs, which no kit cell can drive;
# they are held to the SDC's 0.75 ns limit instead.
[[timing.macro_pin]]
name = ["u_ram*.u_sram/addr0[*]", "u_ram*.u_sram/addr1[*]", "u_ram*.u_sram/wmask0[*]"]
reason = "the SRAM Liberty's 0.04 ns transition limit on address and mask pins is met by no kit cell; the SDC holds them to 0.75 ns"
