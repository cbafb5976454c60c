diff -ruN a/rtl/wcu_part_channel.v b/rtl/wcu_part_channel.v
--- a/rtl/wcu_part_channel.v
+++ b/rtl/wcu_part_channel.v
@@ -114,7 +114,7 @@
 
   wire strobe_level = decode_strobe_cmp & ((vote_hi ^ decode_expect_hi) | (vote_lo ^ decode_expect_lo));
   wire strobe_both = (strobe_a_hi & strobe_a_lo) | (strobe_b_hi & strobe_b_lo) | (strobe_c_hi & strobe_c_lo);
-  wire strobe_conflict = decode_conflict_chk & strobe_both;
+  wire strobe_conflict = decode_conflict_chk & decode_strobe_cmp & strobe_both;
 
   // FLAG REGISTERS
   reg        flag_level;
diff -ruN a/rtl/wcu_top.v b/rtl/wcu_top.v
--- a/rtl/wcu_top.v
+++ b/rtl/wcu_top.v
@@ -65,6 +65,7 @@
   // COMPARE QUALIFICATION
   wire running;
   wire cmp = running & vec_valid_q & smp_valid_q;
+  wire missed = running & vec_valid_q & ~smp_valid_q;
 
   // CONFIGURATION
   wire [CHANNELS-1:0] chan_en;
@@ -86,6 +87,7 @@
     .cfg_valid      (cfg_valid_q),
     .cfg_data       (cfg_data_q),
     .running        (running),
+    .missed         (missed),
     .chan_en        (chan_en),
     .ts_access      (ts_access),
     .ts_write       (ts_write),
diff -ruN a/rtl/wcu_top_config.v b/rtl/wcu_top_config.v
--- a/rtl/wcu_top_config.v
+++ b/rtl/wcu_top_config.v
@@ -13,6 +13,7 @@
 
   // run state and enables
   output reg                  running,
+  input  wire                 missed,         // vector while running without valid samples
   output reg  [CHANNELS-1:0]  chan_en,
 
   // timeset access on SRAM port 0, registered beside each SRAM
@@ -244,6 +245,27 @@
     end
   end
 
+  // MISSED VECTOR FLAG
+  // Collects every missed vector and is cleared by the READ_STATUS that reports it. A miss
+  // in the cycle of that READ_STATUS stays for the next one. Bit 3 of READ_STATUS, carried
+  // to the response beside the status word.
+  reg missed_seen;
+  reg cmd_missed;
+  reg stage2_missed;  // no reset: reset lasts 4 cycles, and the two stages empty in 2
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      missed_seen <= 1'b0;
+    end else begin
+      missed_seen <= (~read_status & missed_seen) | missed;
+    end
+  end
+
+  always @(posedge clk) begin
+    cmd_missed <= read_status & missed_seen;
+    stage2_missed <= cmd_missed;
+  end
+
   // COUNTER CLEAR
   // Reset reaches the 1,152 counter bits through this register alone, to spare the reset
   // tree that load. They clear one cycle after the rest of the top, still inside the
@@ -313,7 +335,7 @@
       stage3_error <= stage2_error;
       stage3_read_timeset <= stage2_read_timeset;
       stage3_ram <= stage2_ram;
-      stage3_data <= stage2_data;
+      stage3_data <= stage2_data | {12'd0, stage2_missed, 3'd0};
     end
   end
 
