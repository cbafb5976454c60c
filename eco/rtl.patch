--- a/rtl/wcu_top_config.v
+++ b/rtl/wcu_top_config.v
@@ -203,6 +203,29 @@
     end
   end
 
+  // REJECTION FLAG
+  // Collects cmd_error and is cleared by the READ_STATUS that reports it. That READ_STATUS
+  // also reports cmd_error itself, which holds the rejection of the packet just before it.
+  reg rejected_seen;
+  reg cmd_rejected;
+  reg stage2_rejected;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      rejected_seen <= 1'b0;
+      cmd_rejected <= 1'b0;
+    end else begin
+      rejected_seen <= ~read_status & (rejected_seen | cmd_error);
+      cmd_rejected <= read_status & (rejected_seen | cmd_error);
+    end
+  end
+
+  // The reported flag joins bit 2 of the data at response stage 3. Reset lasts longer than
+  // this register takes to empty, so it needs none.
+  always @(posedge clk) begin
+    stage2_rejected <= cmd_rejected;
+  end
+
   // COUNTER CLEAR
   // Reset reaches the 1,152 counter bits through this register alone, to spare the reset
   // tree that load. They clear one cycle after the rest of the top, still inside the
@@ -255,7 +278,7 @@
       stage3_error <= stage2_error;
       stage3_read_timeset <= stage2_read_timeset;
       stage3_ram <= stage2_ram;
-      stage3_data <= stage2_data;
+      stage3_data <= stage2_data | {13'd0, stage2_rejected, 2'd0};
     end
   end
 
