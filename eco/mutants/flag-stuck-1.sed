s/rejected_seen <= 1'b0;\n      cmd_rejected <= 1'b0;\n    end else begin\n      rejected_seen <= ~read_status & (rejected_seen | cmd_error);/rejected_seen <= 1'b1;\n      cmd_rejected <= 1'b0;\n    end else begin\n      rejected_seen <= 1'b1;/
