s/if (!rst_n) begin\n      rejected_seen <= 1'b0;/if (!rst_n) begin\n      rejected_seen <= rejected_seen;/
