s/rejected_seen <= ~read_status & (rejected_seen | cmd_error);/rejected_seen <= read_status \& (rejected_seen | cmd_error);/
