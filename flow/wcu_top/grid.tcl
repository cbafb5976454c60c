# SUPPLY NETS
# Cells, SRAMs (vccd1, vssd1) and partitions (their met4 straps) join one supply pair.
set power [flow_setting KIT_POWER]
set ground [flow_setting KIT_GROUND]
add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$} -power
add_global_connection -net $power -pin_pattern {^vccd1$} -power
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$} -ground
add_global_connection -net $ground -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power $power -ground $ground

# CORE GRID
# met5 runs east to west over the whole die and reaches both die edges, where the chip
# grid feeds it. At a 27.2 um pitch there are 110 straps of each net. Taking 300 mW for
# the die (12 SRAMs at 10 mW, the rest an estimate for the partitions and the top), a
# strap fed at both ends and loaded evenly drops I R / 8 = 1.5 mA x 42 ohm / 8 = 8 mV per
# net, 0.9% of 1.8 V for the pair, inside the top's 2.0% share.
# met4 runs north to south between the macros and takes the rails' current up to met5.
# The top's own cells draw little, so a 55.2 um pitch (60 met4 tracks) costs 3% of met4.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# met5 comes down onto the SRAMs' upright met4 supply pins, and onto the partitions' met4
# straps, wherever it crosses them.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -grid_over_boundary \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -macro -cells wcu_part -grid_over_boundary \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {met4 met5}

pdngen
