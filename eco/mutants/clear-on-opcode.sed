s/rejected_seen <= ~read_status & (rejected_seen | cmd_error);/rejected_seen <= ~(cfg_valid \& (opcode == OP_READ_STATUS)) \& (rejected_seen | cmd_error);/
