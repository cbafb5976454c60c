# PATCH ON SPARE CELLS
# The release 1.2 flag on the spares of islands ram4s and ram7n, which lie beside the
# response registers of the configuration logic, where bit 2 of the response data passes
# on its way to stage 3. A net is an existing net of the release 1.1 layout, HI or LO for
# the island's tie cell outputs, or a new net (eco_*).
#
# Taps
#   net49945  u_config.pending (clkbuf_8)
#   net57272  ~cfg_data_q[31] (inv_4)
#   net57481  cfg_data_q[29] (buf_4)
#   net53091  cfg_data_q[28] (inv_6)
#   net53119  cfg_data_q[30] (inv_6)
#   net48314  cfg_valid_q (buf_6)
#   _07225_   rst_n & u_config.cmd_error, next state of u_config.stage2_error (inv_2)
#   _01126_   rst_n (inv_2)
#   _01391_   rst_n & u_config.stage2_data[2], on its way to u_config.stage3_data[2]
#
# The taps are strong copies close to the islands. The decoder's own read_status nets are
# driven by a nand3b_1 and an inv_1, which reach no island within the slew limit, so the
# opcode is decoded again from the copies. Nets between the islands leave through a
# buffer, a NAND or a multiplexer, and NOR, AOI and flop outputs stay inside their island.
# Bit 2 joins the response where its inverter pair to stage 3 starts, beside ram4s.

# REGISTERS OF THE PATCHED RTL
set eco_registers {
    u_config.rejected_seen   spare_ram7n_flop_0
    u_config.cmd_rejected    spare_ram4s_flop_0
    u_config.stage2_rejected spare_ram4s_flop_1
}

# GATES
# read_status = cfg_valid_q & eco_status_op, and eco_rejected_kept_n is the complement of
# rst_n & (rejected_seen | cmd_error).
set eco_gates {
    spare_ram4s_oai21_0 {A1 net49945 A2 net57272 B1 HI Y eco_status_pending_op31}
    spare_ram4s_nor2_0  {A net57481 B net53091 Y eco_status_op29_op28}
    spare_ram4s_nand2_0 {A eco_status_pending_op31 B eco_status_op29_op28 Y eco_status_high_n}
    spare_ram4s_aoi21_0 {A1 _01126_ A2 eco_rejected_seen_copy B1 _07225_ Y eco_rejected_kept_n}
    spare_ram4s_buf_0   {A eco_rejected_kept_n X eco_rejected_kept_n_copy}
    spare_ram4s_mux2_0  {S eco_stage2_rejected A0 _01391_ A1 _01126_ X eco_stage3_data2_next}
    spare_ram7n_nor2_0  {A eco_status_high_n B net53119 Y eco_status_op}
    spare_ram7n_nand2_0 {A eco_status_op B net48314 Y eco_read_status_n}
    spare_ram7n_inv_0   {A eco_read_status_n Y eco_read_status}
    spare_ram7n_oai21_0 {A1 eco_read_status A2 eco_rejected_kept_n_copy B1 HI Y eco_seen_next}
    spare_ram7n_mux2_0  {S eco_rejected_kept_n_copy A0 eco_read_status A1 LO X eco_cmd_rejected_next}
    spare_ram7n_buf_0   {A eco_rejected_seen X eco_rejected_seen_copy}
}

# FLOPS
# Clock and scan pins are left to the scan step.
set eco_flops {
    spare_ram7n_flop_0 {D eco_seen_next Q eco_rejected_seen}
    spare_ram4s_flop_0 {D eco_cmd_rejected_next Q eco_cmd_rejected}
    spare_ram4s_flop_1 {D eco_cmd_rejected Q eco_stage2_rejected}
}

# LOADS THAT MOVE
set eco_loads {
    rebuffer58458 A eco_stage3_data2_next
}
