include = ["signoff/wcu_top.limits.toml", "signoff/wcu_top.power.toml"]
design = "designs/wcu_top_eco.json"

# The release 2.2 top: the release 2.1 routed top with the missed flag made on spare cells
# in met1 to met3, around the ECO partition. The synthesized patched RTL is the reference
# for equivalence.
[files]
synth = "build/eco/wcu_top/1_synth.v"
def = "build/eco/wcu_top/6_final.def"
gds = "build/eco/wcu_top/6_final.gds"

[frozen]
start = "build/wcu_top/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "via3", "met4", "via4", "met5"]
reason = "a metal-only fix on the release 2.1 base layers, which changes met1, via, met2, via2 and met3 and keeps every contact, so li1 and mcon stay, as do via3 and the layers above it"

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
sdc = ["constraints/wcu_top.sdc", "constraints/wcu_top_sram_views.sdc"]
vars = { FUNC_PERIOD = "9.090" }

[[mode]]
name = "shift"
sdc = ["constraints/wcu_top.sdc", "constraints/wcu_top_sram_views.sdc"]
vars = { FUNC_PERIOD = "9.090" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
# The SRAM views characterized at each corner on the extracted macro, as the configuration
# sram_1kbyte signs them off. The flow repairs with the kit's typical view.
lib = { slow = "sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", fast = "sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

[[macro]]
name = "wcu_part"
lef = "build/eco/wcu_part/abstract/wcu_part.lef"
gds = "build/eco/wcu_part/6_final.gds"
report = "build/signoff/wcu_part_eco/report.json"
lib = { slow = "build/eco/wcu_part/abstract/wcu_part_ss_100C_1v60.lib", typical = "build/eco/wcu_part/abstract/wcu_part_tt_025C_1v80.lib", fast = "build/eco/wcu_part/abstract/wcu_part_ff_n40C_1v95.lib" }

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
