s/cmd_rejected <= read_status & (rejected_seen | cmd_error);/cmd_rejected <= 1'b0;/
