# PATCH ON SPARE CELLS
# The release 2.2 missed flag on the spares of islands ram3s, ram4s and ram5s, which stand
# in one row north of the configuration logic, 540 um apart. Each connection names an
# existing net of the release 2.1 layout, or LO and HI for the island's tie outputs. A used
# spare drives the net that its output already has, with its pin diode, so every pin keeps
# its contact.
#
# Taps (strong copies along the configuration channel)
#   net56896  vec_valid_q (buf_12, runs from x 140 to x 960)
#   net63513  smp_valid_q (bufinv_8, x 590 to x 960)
#   net60472  ~u_config.running (bufinv_16 at x 937)
#   net58527  ~read_status (buf_4 at x 1249)
#   net58410  rst_n of the configuration unit (buf_12 at x 959, loads up to x 1303)
#   net58208  u_config.stage2_data[3] (clkbuf_4), into the AND with reset that feeds
#             u_config.stage3_data[3]
#
# ram3s forms the complement of the miss beside the taps and sends it east through its
# strong buffer. ram4s holds the flag and the READ_STATUS copy, beside the decoder's
# ~read_status. ram5s holds the stage 2 copy and merges bit 3 into the stage 3 input.

# REGISTERS OF THE PATCHED RTL
set eco_registers {
    u_config.missed_seen   spare_ram4s_flop_0
    u_config.cmd_missed    spare_ram4s_flop_1
    u_config.stage2_missed spare_ram5s_flop_0
}

# GATES AND FLOPS
# Each entry lists the inputs that change. Inputs not listed stay on the island's LO.
set eco_cells {
    spare_ram3s_nor2_0   {A net60472 B net63513}
    spare_ram3s_nand2_0  {A net56896 B spare_ram3s_nor2_0_Y}
    spare_ram3s_strong_0 {A spare_ram3s_nand2_0_Y}
    spare_ram4s_nand2_0  {A net58527 B spare_ram4s_flop_0_Q}
    spare_ram4s_nand2_1  {A spare_ram4s_nand2_0_Y B spare_ram3s_strong_0_X}
    spare_ram4s_mux2_0   {S net58410 A1 spare_ram4s_nand2_1_Y}
    spare_ram4s_flop_0   {D spare_ram4s_mux2_0_X}
    spare_ram4s_inv_0    {A spare_ram4s_flop_0_Q}
    spare_ram4s_nor2_0   {A net58527 B spare_ram4s_inv_0_Y}
    spare_ram4s_flop_1   {D spare_ram4s_nor2_0_Y}
    spare_ram4s_strong_0 {A spare_ram4s_flop_1_Q}
    spare_ram5s_flop_0   {D spare_ram4s_strong_0_X}
    spare_ram5s_mux2_0   {S spare_ram5s_flop_0_Q A0 net58208 A1 HI}
    spare_ram5s_strong_0 {A spare_ram5s_mux2_0_X}
}

# What each output carries
#   spare_ram3s_nor2_0_Y   running & ~smp_valid_q
#   spare_ram3s_nand2_0_Y  ~missed, and its copy spare_ram3s_strong_0_X
#   spare_ram4s_nand2_0_Y  ~(~read_status & missed_seen)
#   spare_ram4s_nand2_1_Y  (~read_status & missed_seen) | missed
#   spare_ram4s_mux2_0_X   next missed_seen, cleared while rst_n is low
#   spare_ram4s_nor2_0_Y   read_status & missed_seen, next cmd_missed
#   spare_ram4s_strong_0_X cmd_missed towards ram5s
#   spare_ram5s_mux2_0_X   stage2_data[3] | stage2_missed, and its copy spare_ram5s_strong_0_X

# LOADS THAT MOVE
set eco_loads {
    _07809_ B spare_ram5s_strong_0_X
}
