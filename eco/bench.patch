diff -ruN a/model/wcu_model.sv b/model/wcu_model.sv
--- a/model/wcu_model.sv
+++ b/model/wcu_model.sv
@@ -63,6 +63,7 @@
     COV_CARRY_NOT_COMPARED, COV_CARRY_OVERLAP,
     COV_STROBE_HI_ONLY, COV_STROBE_LO_ONLY, COV_VOTE_HI_SPLIT, COV_VOTE_LO_SPLIT,
     COV_CONFLICT_WINDOW, COV_CONFLICT_STROBE, COV_CONFLICT_CARRY, COV_CONFLICT_ALONE,
+    COV_CONFLICT_STROBE_UNJUDGED,
     COV_DR11,
     COV_GLITCH, COV_GLITCH_WRAP,
     COV_DONT_CARE, COV_MID_BAND_FAIL, COV_MID_BAND_PASS, COV_DISABLED,
@@ -78,6 +79,10 @@
     COV_STATUS_RUNNING, COV_STATUS_DRAIN, COV_STATUS_IDLE,
     COV_STATUS_REJECTED, COV_STATUS_REJECT_BEFORE, COV_STATUS_TWICE, COV_STATUS_KEPT,
     COV_STATUS_RESET_CLEARED, COV_REJECT_SECOND_GAP, COV_SECOND_WORD_AS_STATUS,
+    COV_MISS, COV_MISS_START, COV_MISS_STOP, COV_MISS_AT_STATUS, COV_NOT_MISSED_STOPPED,
+    COV_NOT_MISSED_START, COV_NOT_MISSED_RESET,
+    COV_STATUS_MISSED, COV_STATUS_MISS_BEFORE, COV_STATUS_MISS_TWICE, COV_STATUS_MISS_RESET_CLEARED,
+    COV_STATUS_MISS_AND_REJECT,
     COV_COUNTER_SATURATE, COV_READ_AT_INCREMENT, COV_CLEAR_AT_INCREMENT, COV_READ_AFTER_CLEAR,
     COV_DISABLED_NOT_COUNTED,
     COV_RESET_FULL, COV_RESET_MIN, COV_RESET_HALF_PACKET,
@@ -104,6 +109,7 @@
     bit          in_reset;
     longint      reset_start;
     longint      reset_end;
+    bit          rules_2_1;     // release 2.1 behaviour, for runs on its RTL
 
     // Rejections since the last READ_STATUS
     bit          rejected_since_status;
@@ -113,6 +119,11 @@
     bit          last_status_rejected;
     longint      last_status_cycle;
 
+    // Missed vectors since the last READ_STATUS
+    bit          missed_since_status;
+    longint      last_miss_cycle;
+    bit          miss_cleared_by_reset;
+
     // Timeset store
     bit [31:0]   store [CHANNELS][INDICES];
     bit          store_known [CHANNELS][INDICES];
@@ -142,7 +153,7 @@
     bit [71:0]   result_fail [$];
     bit [6:0]    result_index [$];
     longint      status_cycle [$];
-    bit [2:0]    status_report [$];
+    bit [3:0]    status_report [$];
 
     int unsigned hits [COV_COUNT];
     string       misuse [$];
@@ -176,12 +187,16 @@
       in_reset = 1'b0;
       reset_start = -1000;
       reset_end = -1000;
+      rules_2_1 = 1'b0;
       rejected_since_status = 1'b0;
       last_reject_cycle = -1000;
       accepted_since_reject = 1'b0;
       cleared_by_reset = 1'b0;
       last_status_rejected = 1'b0;
       last_status_cycle = -1000;
+      missed_since_status = 1'b0;
+      last_miss_cycle = -1000;
+      miss_cleared_by_reset = 1'b0;
       last_write_cycle = -1000;
       last_write_channel = -1;
       last_write_index = -1;
@@ -309,7 +324,7 @@
 
       level = (ts[27] && strobe_differs) || (ts[28] && window_differs);
       glitch = ts[29] && glitch_any;
-      conflict = ts[30] && (window_conflict || strobe_conflict);
+      conflict = ts[30] && (window_conflict || ((ts[27] || rules_2_1) && strobe_conflict));
 
       if (record && code != 2'd3) begin
         if (ts[28]) begin
@@ -344,7 +359,8 @@
         end
         if (ts[30]) begin
           if (window_conflict && !strobe_conflict) hit(COV_CONFLICT_WINDOW);
-          if (strobe_conflict && !window_conflict) hit(COV_CONFLICT_STROBE);
+          if (ts[27] && strobe_conflict && !window_conflict) hit(COV_CONFLICT_STROBE);
+          if (!ts[27] && strobe_conflict && !window_conflict) hit(COV_CONFLICT_STROBE_UNJUDGED);
           if (carry_conflict && !own_conflict && !strobe_conflict) hit(COV_CONFLICT_CARRY);
           if (conflict && ts[29:27] == 3'b000) hit(COV_CONFLICT_ALONE);
           if (conflict && ts[29:27] == 3'b001 && !strobe_conflict && !strobe_differs &&
@@ -541,7 +557,7 @@
           hit(COV_ACCEPT_STOP);
         end
         OP_READ_STATUS: begin
-          data = {29'd0, rejected_since_status, idle_now, running};
+          data = {28'd0, missed_since_status && !rules_2_1, rejected_since_status, idle_now, running};
           hit(COV_ACCEPT_READ_STATUS);
           if (running) hit(COV_STATUS_RUNNING);
           else if (idle_now) hit(COV_STATUS_IDLE);
@@ -554,11 +570,21 @@
             if (last_status_rejected && last_status_cycle == now - 1) hit(COV_STATUS_TWICE);
             if (cleared_by_reset) hit(COV_STATUS_RESET_CLEARED);
           end
+          if (missed_since_status) begin
+            hit(COV_STATUS_MISSED);
+            if (last_miss_cycle == now - 1) hit(COV_STATUS_MISS_BEFORE);
+            if (last_miss_cycle == now - 1 && last_status_cycle == now - 1) hit(COV_STATUS_MISS_TWICE);
+            if (rejected_since_status) hit(COV_STATUS_MISS_AND_REJECT);
+          end else if (miss_cleared_by_reset) begin
+            hit(COV_STATUS_MISS_RESET_CLEARED);
+          end
           status_cycle.push_back(now);
-          status_report.push_back(data[2:0]);
+          status_report.push_back(data[3:0]);
           last_status_cycle = now;
           rejected_since_status = 1'b0;
           cleared_by_reset = 1'b0;
+          missed_since_status = 1'b0;
+          miss_cleared_by_reset = 1'b0;
         end
         default: begin
           error = 1'b1;
@@ -595,6 +621,7 @@
         reset_start = now;
         if (half) hit(COV_RESET_HALF_PACKET);
         if (rejected_since_status) cleared_by_reset = 1'b1;
+        if (missed_since_status) miss_cleared_by_reset = 1'b1;
         begin
           int in_flight;
           bit counting;
@@ -628,6 +655,7 @@
       carry_wait = 1'b0;
       rejected_since_status = 1'b0;
       last_status_rejected = 1'b0;
+      missed_since_status = 1'b0;
       for (int c = 0; c < CHANNELS; c++)
         for (int k = 0; k < 3; k++)
           counter[c][k] = '0;
@@ -671,8 +699,11 @@
     // ONE CYCLE OF INPUTS
     function void step(port_in_t in);
       bit compared;
+      bit missed;
+      bit [3:0] opcode;
 
       if (!in.rst_n) begin
+        if (in.vec_valid && !in.smp_valid && running) hit(COV_NOT_MISSED_RESET);
         reset_cycle();
         now++;
         return;
@@ -731,6 +762,12 @@
           hit(COV_DISABLED_NOT_COUNTED);
       end
 
+      // Missed vector, by the run state that decides the compare
+      missed = running && in.vec_valid && !in.smp_valid;
+      opcode = (in.cfg_valid && !half) ? in.cfg_data[31:28] : 4'd0;
+      if (in.vec_valid && !in.smp_valid && !running)
+        hit(opcode == OP_START ? COV_NOT_MISSED_START : COV_NOT_MISSED_STOPPED);
+
       // Configuration word
       if (in.cfg_valid) begin
         if (in.cfg_data[31:28] == OP_START && !running && in.vec_valid && in.smp_valid)
@@ -749,6 +786,16 @@
         end
       end
 
+      // A READ_STATUS in this cycle has read the bit, so this cycle's miss goes to the next one.
+      if (missed) begin
+        hit(COV_MISS);
+        if (opcode == OP_START) hit(COV_MISS_START);
+        if (opcode == OP_STOP) hit(COV_MISS_STOP);
+        if (opcode == OP_READ_STATUS) hit(COV_MISS_AT_STATUS);
+        missed_since_status = 1'b1;
+        last_miss_cycle = now;
+      end
+
       update_counters();
       now++;
     endfunction
diff -ruN a/model/wcu_part_model.sv b/model/wcu_part_model.sv
--- a/model/wcu_part_model.sv
+++ b/model/wcu_part_model.sv
@@ -30,8 +30,9 @@
 
   // COMPARE OF ONE CHANNEL
   // Returns {conflict, glitch, level}; 'carried' says whether positions 32 to 63 are evaluated.
+  // 'rules_2_1' checks the strobe phases for conflict whatever strobe_cmp says, as release 2.1 does.
   function automatic bit [2:0] compare(bit [31:0] ts, bit [1:0] code, bit [31:0] hi0, bit [31:0] lo0,
-                                       bit carried, bit [31:0] hi1, bit [31:0] lo1);
+                                       bit carried, bit [31:0] hi1, bit [31:0] lo1, bit rules_2_1 = 1'b0);
     bit [63:0] hi;
     bit [63:0] lo;
     bit [1:0]  want;
@@ -80,7 +81,7 @@
     for (int s = 0; s < 3; s++) begin
       votes_hi += int'(hi0[strobe[s]]);
       votes_lo += int'(lo0[strobe[s]]);
-      if (ts[30] && hi0[strobe[s]] && lo0[strobe[s]])
+      if (ts[30] && (ts[27] || rules_2_1) && hi0[strobe[s]] && lo0[strobe[s]])
         conflict = 1'b1;
     end
     if (ts[27] && {votes_hi >= 2, votes_lo >= 2} != want)
@@ -101,6 +102,7 @@
     longint             hold_to;
     bit                 settled;           // a reset has acted, so every output is predicted
     bit                 last_settled;
+    bit                 rules_2_1;         // release 2.1 behaviour, for runs on its RTL
     bit [2:0]           last_fail [CHANNELS];
 
     // Prediction of the current cycle
@@ -117,6 +119,7 @@
     longint             cleared_disabled;
     longint             cleared_enabled;
     longint             carried_dropped;
+    longint             conflict_rule_results;   // results in which the two releases' conflict rules differ
     string              misuse [$];
 
     function new();
@@ -130,6 +133,7 @@
       hold_to = -2;
       settled = 1'b0;
       last_settled = 1'b0;
+      rules_2_1 = 1'b0;
       for (int j = 0; j < CHANNELS; j++)
         last_fail[j] = 3'b000;
       valid_known = 1'b0;
@@ -142,6 +146,7 @@
       cleared_disabled = 0;
       cleared_enabled = 0;
       carried_dropped = 0;
+      conflict_rule_results = 0;
     endfunction
 
     function part_in_t at(longint cycle);
@@ -200,14 +205,18 @@
             fail_known[j] = 1'b1;
             fail[j] = compare(vector.ts_data[32*j +: 32], vector.vec_expect[2*j +: 2],
                               vector.smp_hi[32*j +: 32], vector.smp_lo[32*j +: 32],
-                              next.smp_valid, next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32]);
+                              next.smp_valid, next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32], rules_2_1);
             exact_results++;
             if (fail[j] != 3'b000)
               failing_results++;
             if (!next.smp_valid && compare(vector.ts_data[32*j +: 32], vector.vec_expect[2*j +: 2],
                                            vector.smp_hi[32*j +: 32], vector.smp_lo[32*j +: 32],
-                                           1'b1, next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32]) != fail[j])
+                                           1'b1, next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32], rules_2_1) != fail[j])
               carried_dropped++;
+            if (compare(vector.ts_data[32*j +: 32], vector.vec_expect[2*j +: 2],
+                        vector.smp_hi[32*j +: 32], vector.smp_lo[32*j +: 32], next.smp_valid,
+                        next.smp_hi[32*j +: 32], next.smp_lo[32*j +: 32], !rules_2_1) != fail[j])
+              conflict_rule_results++;
           end
         end
       end
diff -ruN a/tb/wcu_part_tb.sv b/tb/wcu_part_tb.sv
--- a/tb/wcu_part_tb.sv
+++ b/tb/wcu_part_tb.sv
@@ -110,6 +110,9 @@
   int            seed;
   longint        results_seen;
   longint        first_result;
+  bit [17:0]     worked_out [longint];  // res_fail worked out by hand, by the cycle in which it stands
+  longint        worked_checks;
+  int            mismatch_limit;
 
   function void bench_error(string text);
     $display("BENCH ERROR cycle %0d: %s", cycle, text);
@@ -145,7 +148,15 @@
       if (model.fail_known[j] && res_fail[3*j +: 3] !== model.fail[j])
         mismatch($sformatf("channel %0d res_fail %b, expected %b%s", j, res_fail[3*j +: 3], model.fail[j],
                            model.holding ? " (reset)" : ""));
-    if (mismatches >= MISMATCH_LIMIT) begin
+    if (worked_out.exists(cycle)) begin
+      for (int j = 0; j < CHANNELS; j++)
+        if (!model.fail_known[j] || model.fail[j] != worked_out[cycle][3*j +: 3])
+          bench_error($sformatf("channel %0d: model gives %03b, worked out %03b", j, model.fail[j],
+                                worked_out[cycle][3*j +: 3]));
+      worked_checks++;
+      worked_out.delete(cycle);
+    end
+    if (mismatches >= mismatch_limit) begin
       $display("BENCH FAIL test=%s: %0d mismatches, stopped", test_name, mismatches);
       $fatal(1, "bench failed");
     end
@@ -548,6 +559,115 @@
     end
     drive.chan_en = '1;
     run_cycles(8);
+
+    if (model.conflict_rule_results == 0)
+      bench_error("no result depended on the strobe_cmp rule of conflict");
+  endtask
+
+  // TEST: CONFLICT
+  // Strobe conflicts count only with strobe_cmp 1, window conflicts whatever strobe_cmp and
+  // window_cmp say. Each scenario puts one conflict at a strobe phase, in the window or both:
+  //   0 strobe outside an own window       4 strobe, window carried only, same phases clean in n+1
+  //   1 own window only                    5 carried window only
+  //   2 strobe inside the own window       6 strobe and carried window
+  //   3 strobe outside and own window      7 strobe and the carried part of a window across 31/32
+  // The window and the strobes hold the expected pair elsewhere, and all else is random.
+  function automatic void conflict_case(int scenario, bit [3:0] checks, int which, bit [1:0] code,
+                                        bit next_valid, output bit [31:0] ts, output bit [63:0] hi,
+                                        output bit [63:0] lo, output bit [2:0] want);
+    int       open;
+    int       close;
+    int       strobe [3];
+    int       window_at;
+    bit       at_strobe;
+    bit       in_window;
+    bit [1:0] pair;
+
+    case (scenario)
+      0, 1, 3: begin open = 20; close = 26; strobe = '{4, 8, 12}; end
+      2: begin open = 20; close = 26; strobe = '{22, 23, 24}; end
+      4, 5, 6: begin open = 36; close = 44; strobe = '{4, 8, 12}; end
+      default: begin open = 28; close = 35; strobe = '{10, 14, 18}; end
+    endcase
+    case (scenario)
+      1, 3: window_at = 23;
+      5, 6: window_at = 40;
+      7: window_at = 34;
+      default: window_at = -1;
+    endcase
+    at_strobe = scenario inside {0, 2, 3, 4, 6, 7};
+    ts = timeset(open, close, checks, strobe[0], strobe[1], strobe[2]);
+
+    pair = code_pair(code);
+    hi = {gen.word(), gen.word()};
+    lo = {gen.word(), gen.word()};
+    for (int p = open; p <= close; p++)
+      {hi[p], lo[p]} = pair;
+    for (int k = 0; k < 3; k++)
+      {hi[strobe[k]], lo[strobe[k]]} = pair;
+    if (at_strobe)
+      {hi[strobe[which]], lo[strobe[which]]} = PAIR_BOTH;
+    if (window_at >= 0)
+      {hi[window_at], lo[window_at]} = PAIR_BOTH;
+
+    // The conflict is in the window interior, so it also differs and glitches there.
+    in_window = (scenario == 2) || (window_at >= 0 && (window_at < 32 || next_valid));
+    want[0] = checks[1] && in_window;
+    want[1] = checks[2] && in_window;
+    want[2] = checks[3] && (in_window || (checks[0] && at_strobe));
+  endfunction
+
+  task automatic test_conflict();
+    bit [63:0] hi;
+    bit [63:0] lo;
+    bit [31:0] next_hi [CHANNELS];
+    bit [31:0] next_lo [CHANNELS];
+    bit [31:0] word;
+    bit [2:0]  want;
+    bit [17:0] wanted;
+    bit [1:0]  code;
+
+    for (int pass = 0; pass < 3; pass++)
+      for (int checks = 0; checks < 16; checks++)
+        for (int turn = 0; turn < 8; turn++)
+          for (int next_valid = 0; next_valid < 2; next_valid++) begin
+            drive.cmp_valid = 1'b1;
+            drive.smp_valid = 1'b1;
+            for (int j = 0; j < CHANNELS; j++) begin
+              code = 2'((turn + 2 * j + pass) % 3);
+              conflict_case((turn + j) % 8, 4'(checks), (pass + checks + j) % 3, code, next_valid[0],
+                            word, hi, lo, want);
+              drive.vec_expect[2*j +: 2] = code;
+              drive.ts_data[32*j +: 32] = word;
+              drive.smp_hi[32*j +: 32] = hi[31:0];
+              drive.smp_lo[32*j +: 32] = lo[31:0];
+              next_hi[j] = hi[63:32];
+              next_lo[j] = lo[63:32];
+              wanted[3*j +: 3] = want;
+            end
+            worked_out[cycle + LATENCY] = wanted;
+            step();
+
+            // The next cycle holds the carried samples, and now and then a vector of its own
+            drive.smp_valid = next_valid[0];
+            drive.cmp_valid = next_valid[0] && turn % 2 == 1;
+            for (int j = 0; j < CHANNELS; j++) begin
+              drive.smp_hi[32*j +: 32] = next_hi[j];
+              drive.smp_lo[32*j +: 32] = next_lo[j];
+            end
+            step();
+          end
+    quiet();
+    run_cycles(LATENCY + 2);
+
+    $display("conflict: %0d results checked against worked-out classes, %0d channel results decided by the strobe_cmp rule",
+             worked_checks, model.conflict_rule_results);
+    if (worked_checks != 3 * 16 * 8 * 2)
+      bench_error($sformatf("conflict: %0d worked-out results checked", worked_checks));
+    if (model.conflict_rule_results == 0)
+      bench_error("no result depended on the strobe_cmp rule of conflict");
+    if (model.carried_dropped == 0)
+      bench_error("no carried part was dropped by smp_valid");
   endtask
 
   // TEST: WORKLOAD
@@ -603,13 +723,18 @@
     bench_errors = 0;
     results_seen = 0;
     first_result = -1;
+    worked_checks = 0;
 
     test_name = "windows";
     void'($value$plusargs("test=%s", test_name));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    // A higher limit shows every mismatch of a run, for comparisons against other RTL.
+    mismatch_limit = MISMATCH_LIMIT;
+    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
     gen = new(seed);
     model = new();
+    model.rules_2_1 = $test$plusargs("rules=2.1");
     reset_inputs();
 
     // Power-up reset, long enough for a random start state
@@ -624,6 +749,7 @@
       "enables": test_enables();
       "random": test_random();
       "workload": test_workload();
+      "conflict": test_conflict();
       default: bench_error($sformatf("no test named %s", test_name));
     endcase
     quiet();
@@ -631,6 +757,8 @@
     run_cycles(8);
 
     // VERDICT
+    if (worked_out.size() > 0)
+      bench_error($sformatf("%0d worked-out results were never reached", worked_out.size()));
     foreach (model.misuse[i])
       bench_error($sformatf("model: %s", model.misuse[i]));
     if (model.exact_results == 0)
diff -ruN a/tb/wcu_tb.sv b/tb/wcu_tb.sv
--- a/tb/wcu_tb.sv
+++ b/tb/wcu_tb.sv
@@ -282,6 +282,7 @@
   longint       cycle;
   longint       cycle_limit;
   int           mismatches;
+  int           mismatch_limit;
   int           bench_errors;
   bit           drive_rst_n;
   bit           cfg_noise;
@@ -316,7 +317,7 @@
 
   function void mismatch(string port, string text);
     mismatches++;
-    if (mismatches <= 40)
+    if (mismatches <= mismatch_limit)
       $display("MISMATCH test=%s cycle %0d port %s: %s", test_name, cycle, port, text);
   endfunction
 
@@ -591,22 +592,26 @@
   endfunction
 
   // READ_STATUS with its data worked out by hand, checked against the model in packet order
-  bit [2:0]  status_wanted [$];
+  bit [3:0]  status_wanted [$];
   string     status_labels [$];
 
-  function void expect_status(bit rejected, bit idle, bit running, string label);
+  function void expect_report(bit missed, bit rejected, bit idle, bit running, string label);
     read_status();
-    status_wanted.push_back({rejected, idle, running});
+    status_wanted.push_back({missed, rejected, idle, running});
     status_labels.push_back(label);
   endfunction
 
+  function void expect_status(bit rejected, bit idle, bit running, string label);
+    expect_report(1'b0, rejected, idle, running, label);
+  endfunction
+
   function void check_status_reports();
     if (model.status_report.size() != status_wanted.size())
       bench_error($sformatf("status: model answered %0d reads, %0d were sent", model.status_report.size(),
                             status_wanted.size()));
     foreach (status_wanted[i])
       if (i < model.status_report.size() && model.status_report[i] != status_wanted[i])
-        bench_error($sformatf("%s: model reports %03b in cycle %0d, worked out %03b", status_labels[i],
+        bench_error($sformatf("%s: model reports %04b in cycle %0d, worked out %04b", status_labels[i],
                               model.status_report[i], model.status_cycle[i], status_wanted[i]));
     $display("status: %0d reads checked against worked-out values", status_wanted.size());
   endfunction
@@ -748,7 +753,7 @@
 
     expect_model(1, 0, 3'b100, "DR-11 conflict at window phase 6");
     expect_model(2, 0, 3'b100, "conflict check alone, window phase");
-    expect_model(3, 0, 3'b100, "conflict check alone, strobe phase 26");
+    expect_model(3, 0, model.rules_2_1 ? 3'b100 : 3'b000, "conflict check alone, strobe phase 26 with strobe_cmp 0");
     expect_model(4, 0, 3'b000, "conflict check alone, conflict outside window and strobes");
     expect_model(5, 0, 3'b011, "glitch from phase 31 to 0");
     expect_model(6, 0, 3'b000, "glitch across the boundary dropped with smp_valid low");
@@ -1554,9 +1559,300 @@
     settle();
 
     need(COV_LEVEL_WINDOW); need(COV_GLITCH); need(COV_CONFLICT_WINDOW); need(COV_CARRY_EVAL);
+    need(COV_CONFLICT_STROBE_UNJUDGED); need(COV_STATUS_MISSED); need(COV_MISS_AT_STATUS);
     need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_KEPT);
   endtask
 
+  // TEST: CONFLICT
+  // Strobe conflicts count only with strobe_cmp 1, window conflicts whatever strobe_cmp and
+  // window_cmp say. Index i holds check fields i for every channel, and channel c takes
+  // scenario c mod 8, each with one conflict at a strobe phase, in the window or both:
+  //   0 strobe outside an own window       4 strobe, window carried only, same phases clean in n+1
+  //   1 own window only                    5 carried window only
+  //   2 strobe inside the own window       6 strobe and carried window
+  //   3 strobe outside and own window      7 strobe and the carried part of a window across 31/32
+  // The window and the strobes hold the expected pair elsewhere, and all else is random.
+  function bit [31:0] conflict_timeset(int scenario, bit [3:0] modes);
+    case (scenario)
+      0, 1, 3: return gen.timeset(20, 0, 26, 0, 4, 8, 12, modes);
+      2: return gen.timeset(20, 0, 26, 0, 22, 23, 24, modes);
+      4, 5, 6: return gen.timeset(4, 1, 12, 1, 4, 8, 12, modes);
+      default: return gen.timeset(28, 0, 3, 1, 10, 14, 18, modes);
+    endcase
+  endfunction
+
+  function void conflict_samples(int scenario, bit [3:0] modes, int which, bit [1:0] code, bit next_valid,
+                                 output bit [63:0] hi, output bit [63:0] lo, output bit [2:0] want);
+    int       open;
+    int       close;
+    int       strobe [3];
+    int       window_at;
+    bit       at_strobe;
+    bit       in_window;
+    bit [1:0] pair;
+
+    case (scenario)
+      0, 1, 3: begin open = 20; close = 26; strobe = '{4, 8, 12}; end
+      2: begin open = 20; close = 26; strobe = '{22, 23, 24}; end
+      4, 5, 6: begin open = 36; close = 44; strobe = '{4, 8, 12}; end
+      default: begin open = 28; close = 35; strobe = '{10, 14, 18}; end
+    endcase
+    case (scenario)
+      1, 3: window_at = 23;
+      5, 6: window_at = 40;
+      7: window_at = 34;
+      default: window_at = -1;
+    endcase
+    at_strobe = scenario inside {0, 2, 3, 4, 6, 7};
+
+    pair = expected_pair(code);
+    hi = {gen.random32(), gen.random32()};
+    lo = {gen.random32(), gen.random32()};
+    for (int p = open; p <= close; p++)
+      {hi[p], lo[p]} = pair;
+    for (int k = 0; k < 3; k++)
+      {hi[strobe[k]], lo[strobe[k]]} = pair;
+    if (at_strobe)
+      {hi[strobe[which]], lo[strobe[which]]} = 2'b11;
+    if (window_at >= 0)
+      {hi[window_at], lo[window_at]} = 2'b11;
+
+    // The conflict is in the window interior, so it also differs and glitches there.
+    in_window = (scenario == 2) || (window_at >= 0 && (window_at < 32 || next_valid));
+    want[0] = modes[1] && in_window;
+    want[1] = modes[2] && in_window;
+    want[2] = modes[3] && (in_window || (modes[0] && at_strobe));
+  endfunction
+
+  task test_conflict();
+    bit [31:0] words [24];
+    vec_item_t item;
+    vec_item_t next;
+    bit [63:0] hi;
+    bit [63:0] lo;
+    bit [2:0]  want [$];
+    bit [2:0]  fail;
+    bit [1:0]  code;
+    int        tag;
+    int        checked;
+
+    for (int i = 0; i < 16; i++) begin
+      for (int c = 0; c < 24; c++)
+        words[c] = conflict_timeset(c % 8, 4'(i));
+      program_index(i, words);
+    end
+    flush();
+    start_run();
+    flush();
+
+    // The cycle after each vector holds its carried samples, valid or not; with valid samples
+    // it brings a vector of its own on the second pass.
+    tag = 100;
+    for (int pass = 0; pass < 2; pass++)
+      for (int i = 0; i < 16; i++)
+        for (int next_valid = 1; next_valid >= 0; next_valid--) begin
+          item = gen.make_vector(7'(i), gen.all_codes(2'd0), STYLE_CLEAN);
+          next = gen.make_vector(7'(i), gen.random_codes(), STYLE_CLEAN);
+          next.vec_valid = next_valid[0] && pass == 1;
+          next.smp_valid = next_valid[0];
+          for (int c = 0; c < 24; c++) begin
+            code = 2'((c + i + pass) % 3);
+            conflict_samples(c % 8, 4'(i), (c / 8 + i + pass) % 3, code, next_valid[0], hi, lo, fail);
+            item.codes[2*c +: 2] = code;
+            set_channel(item, c, hi[31:0], lo[31:0]);
+            set_channel(next, c, hi[63:32], lo[63:32]);
+            want.push_back(fail);
+          end
+          push_tagged(item, tag);
+          vec_queue.push_back(next);
+          tag++;
+        end
+    flush();
+    stop_run();
+    settle();
+
+    checked = 0;
+    for (int t = 100; t < tag; t++)
+      for (int c = 0; c < 24; c++) begin
+        expect_model(t, c, want[checked], $sformatf("conflict vector %0d channel %0d scenario %0d", t - 100, c, c % 8));
+        checked++;
+      end
+    $display("conflict: %0d channel results checked against worked-out classes", checked);
+
+    need(COV_CONFLICT_STROBE); need(COV_CONFLICT_STROBE_UNJUDGED); need(COV_CONFLICT_WINDOW);
+    need(COV_CONFLICT_CARRY); need(COV_CONFLICT_ALONE); need(COV_CARRY_DROP); need(COV_CARRY_EVAL);
+  endtask
+
+  // TEST: MISSED
+  // Bit 3 of READ_STATUS, worked out by hand for every read. The timesets judge strobes, so
+  // the results do not depend on the conflict rule.
+  // One vector item per character: v compared, m vec_valid without smp_valid, s samples
+  // alone, - neither.
+  function void traffic(string cycles, bit [6:0] index = 7'd0);
+    vec_item_t item;
+    for (int k = 0; k < cycles.len(); k++) begin
+      item = gen.make_vector(index, gen.random_codes(), STYLE_MIXED);
+      item.vec_valid = cycles[k] == "v" || cycles[k] == "m";
+      item.smp_valid = cycles[k] == "v" || cycles[k] == "s";
+      vec_queue.push_back(item);
+    end
+  endfunction
+
+  task test_missed();
+    bit [31:0] words [24];
+
+    for (int c = 0; c < 24; c++)
+      words[c] = gen.timeset(0, 0, 31, 0, c, c + 1, c + 2, 4'b1111);
+    program_index(0, words);
+    for (int c = 0; c < 24; c++)
+      words[c] = gen.timeset(20, 0, 13, 1, 4, 12, 20, 4'b1111);
+    program_index(1, words);
+    flush();
+    expect_report(0, 0, 1, 0, "after the timeset writes");
+    flush();
+
+    // Stopped: vec_valid without smp_valid is no miss, nor with START in its cycle
+    traffic("mmmmm");
+    pause(4);
+    expect_report(0, 0, 1, 0, "vec_valid without smp_valid while stopped");
+    flush();
+    traffic("mm");
+    start_run();
+    expect_report(0, 0, 0, 1, "START in the cycle of vec_valid alone, miss at the read");
+    expect_report(1, 0, 0, 1, "miss in the cycle of the read before");
+    expect_report(0, 0, 0, 1, "third read in a row");
+    flush();
+
+    // Miss in the cycle before a read, and long before it
+    traffic("vmv");
+    pause(2);
+    expect_report(1, 0, 0, 1, "miss in the cycle before");
+    expect_report(0, 0, 0, 1, "read after that");
+    flush();
+    traffic("mvvvvvvvvvvv");
+    pause(10);
+    expect_report(1, 0, 0, 1, "miss ten cycles before");
+    expect_report(0, 0, 0, 1, "read after a reported miss");
+    flush();
+
+    // Reads in a row with misses in their own cycles
+    traffic("mmmvv");
+    pause(1);
+    expect_report(1, 0, 0, 1, "miss before the read and at it");
+    expect_report(1, 0, 0, 1, "second read, misses at the first and at itself");
+    expect_report(1, 0, 0, 1, "third read, miss at the second");
+    expect_report(0, 0, 0, 1, "fourth read");
+    flush();
+
+    // Gaps without a vector, and samples alone, are no miss
+    traffic("v-s-sv--");
+    pause(7);
+    expect_report(0, 0, 0, 1, "gaps and samples alone while running");
+    flush();
+
+    // Other packets neither set nor clear the bit, and bit 2 stays its own
+    traffic("vmvv");
+    pause(1);
+    start_run();
+    clear_counters();
+    read_counter(3, 1);
+    bad_opcode();
+    write_enable(24'hffffff);
+    read_timeset(0, 0);
+    expect_report(1, 1, 0, 1, "miss with START while running, then other packets and rejections");
+    expect_report(0, 0, 0, 1, "read after that");
+    bad_opcode();
+    expect_report(0, 1, 0, 1, "rejection alone");
+    flush();
+
+    // A carried part dropped by smp_valid low is no miss; a vector there is one
+    traffic("v-v", 7'd1);
+    pause(3);
+    expect_report(0, 0, 0, 1, "carried part dropped by smp_valid low");
+    flush();
+    traffic("vm", 7'd1);
+    pause(2);
+    expect_report(1, 0, 0, 1, "carried part dropped by a missed vector");
+    flush();
+
+    // STOP in the cycle of a missed vector; the drain and stopped cycles miss nothing
+    traffic("vmmmmmmmmmmmmm");
+    pause(1);
+    stop_run();
+    pause(2);
+    expect_report(1, 0, 0, 0, "STOP in the cycle of a missed vector, read in the drain");
+    expect_report(0, 0, 0, 0, "read in the drain after that");
+    pause(6);
+    expect_report(0, 0, 1, 0, "read at t+11 after STOP, vec_valid alone throughout");
+    flush();
+
+    // A miss, then reset: the first read after reset gives 0
+    start_run();
+    flush();
+    traffic("vvm");
+    flush();
+    reset_unit(RESET_MIN_CYCLES);
+    expect_report(0, 0, 1, 0, "miss in the cycle before reset, read first after it");
+    flush();
+    start_run();
+    flush();
+    traffic("vm");
+    flush();
+    run(3);
+    traffic("mmmmm");
+    reset_unit(RESET_MIN_CYCLES + 1);
+    traffic("mm");
+    start_run();
+    expect_report(0, 0, 0, 1, "misses before and during reset, START first after it");
+    expect_report(1, 0, 0, 1, "miss at the read after reset");
+    flush();
+
+    // Reset in mid-traffic, with the read in the first cycle after it
+    auto_indices = '{7'd0, 7'd1};
+    auto_style = STYLE_MIXED;
+    auto_vec_percent = 80;
+    auto_smp_percent = 60;
+    auto_count = 60;
+    run(40);
+    send_all();
+    reset_unit(RESET_MIN_CYCLES);
+    expect_report(0, 0, 1, 0, "reset in mid-traffic, read first after it");
+    flush();
+    start_run();
+    flush();
+    traffic("vvvv");
+    pause(3);
+    expect_report(0, 0, 0, 1, "first read of the run after reset");
+    stop_run();
+    settle();
+    check_status_reports();
+
+    // Random traffic, START, STOP and reads, every read judged by the model
+    start_run();
+    auto_vec_percent = 85;
+    auto_smp_percent = 70;
+    auto_count = 600;
+    while (auto_count > 0) begin
+      case (gen.below(10))
+        0, 1, 2, 3: read_status();
+        4: start_run();
+        5: stop_run();
+        6: bad_opcode();
+        default: pause(gen.below(4));
+      endcase
+      send_all();
+      run(gen.below(3));
+    end
+    stop_run();
+    settle();
+
+    need(COV_MISS); need(COV_MISS_START); need(COV_MISS_STOP); need(COV_MISS_AT_STATUS);
+    need(COV_NOT_MISSED_STOPPED); need(COV_NOT_MISSED_START); need(COV_NOT_MISSED_RESET);
+    need(COV_STATUS_MISSED); need(COV_STATUS_MISS_BEFORE); need(COV_STATUS_MISS_TWICE);
+    need(COV_STATUS_MISS_RESET_CLEARED); need(COV_STATUS_MISS_AND_REJECT); need(COV_CARRY_DROP);
+    need(COV_FIRST_PACKET);
+  endtask
+
   // TEST: SWEEP
   // Channel c takes phase (step + c) mod 32 at each step, through one timeset index for
   // all channels, so every channel meets every phase and the channels run side by side.
@@ -1712,7 +2008,7 @@
           hi[31:0] = '1;
           lo[31:0] = '1;
         end
-        // The strobes sit on a clean phase, since conflict_chk also reads them.
+        // The strobes sit on a clean phase, so either conflict rule gives the same class.
         {hi[away], lo[away]} = pair;
         if (pattern == 4)
           want = 3'b000;
@@ -1995,9 +2291,13 @@
     void'($value$plusargs("test=%s", test_name));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    // A higher limit shows every mismatch of a run, for comparisons against other RTL.
+    mismatch_limit = 40;
+    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
     gen = new(seed);
     cycle_limit = (test_name == "counters") ? 72000 : (test_name == "sweep") ? 16000 : 12000;
     model = new();
+    model.rules_2_1 = $test$plusargs("rules=2.1");
 
     // Power-up reset, long enough for a random start state
     reset_unit(RESET_MIN_CYCLES + 2);
@@ -2013,6 +2313,14 @@
       "workload": test_workload();
       "sweep": test_sweep();
       "status": test_status();
+      "conflict": test_conflict();
+      "missed": test_missed();
+      // Both release 2.2 tests in one run, since sign-off takes at most twelve runs
+      "eco": begin
+        test_conflict();
+        settle();
+        test_missed();
+      end
       default: bench_error($sformatf("no test named %s", test_name));
     endcase
     settle();
