--- a/model/wcu_model.sv
+++ b/model/wcu_model.sv
@@ -76,10 +76,12 @@
     COV_ACCEPT_AT_IDLE_EDGE, COV_SECOND_WORD_GAP, COV_WRITE_THEN_READ, COV_WRITE_TWICE,
     COV_START_WITH_VECTOR, COV_STOP_WITH_VECTOR, COV_START_RUNNING, COV_STOP_STOPPED,
     COV_STATUS_RUNNING, COV_STATUS_DRAIN, COV_STATUS_IDLE,
+    COV_STATUS_REJECTED, COV_STATUS_REJECT_BEFORE, COV_STATUS_TWICE, COV_STATUS_KEPT,
+    COV_STATUS_RESET_CLEARED, COV_REJECT_SECOND_GAP, COV_SECOND_WORD_AS_STATUS,
     COV_COUNTER_SATURATE, COV_READ_AT_INCREMENT, COV_CLEAR_AT_INCREMENT, COV_READ_AFTER_CLEAR,
     COV_DISABLED_NOT_COUNTED,
     COV_RESET_FULL, COV_RESET_MIN, COV_RESET_HALF_PACKET,
-    COV_FIRST_PACKET, COV_FIRST_START, COV_FIRST_VECTOR,
+    COV_FIRST_PACKET, COV_FIRST_START, COV_FIRST_VECTOR, COV_FIRST_REJECT,
     COV_COUNT
   } cover_e;
 
@@ -103,6 +105,14 @@
     longint      reset_start;
     longint      reset_end;
 
+    // Rejections since the last READ_STATUS
+    bit          rejected_since_status;
+    longint      last_reject_cycle;
+    bit          accepted_since_reject;
+    bit          cleared_by_reset;
+    bit          last_status_rejected;
+    longint      last_status_cycle;
+
     // Timeset store
     bit [31:0]   store [CHANNELS][INDICES];
     bit          store_known [CHANNELS][INDICES];
@@ -127,10 +137,12 @@
     bit [767:0]  carry_hi;
     bit [767:0]  carry_lo;
 
-    // Vector results, for the bench's own measures
+    // Vector results and status reports, for the bench's own measures
     longint      result_vector [$];
     bit [71:0]   result_fail [$];
     bit [6:0]    result_index [$];
+    longint      status_cycle [$];
+    bit [2:0]    status_report [$];
 
     int unsigned hits [COV_COUNT];
     string       misuse [$];
@@ -164,6 +176,12 @@
       in_reset = 1'b0;
       reset_start = -1000;
       reset_end = -1000;
+      rejected_since_status = 1'b0;
+      last_reject_cycle = -1000;
+      accepted_since_reject = 1'b0;
+      cleared_by_reset = 1'b0;
+      last_status_rejected = 1'b0;
+      last_status_cycle = -1000;
       last_write_cycle = -1000;
       last_write_channel = -1;
       last_write_index = -1;
@@ -436,6 +454,8 @@
 
       case (opcode)
         OP_WRITE_TIMESET: begin
+          if (second[31:28] == OP_READ_STATUS && rejected_since_status)
+            hit(COV_SECOND_WORD_AS_STATUS);
           if (!idle_now) begin
             error = 1'b1;
             hit(running ? COV_REJECT_RUN_WRITE : COV_REJECT_DRAIN_WRITE);
@@ -455,6 +475,7 @@
             if (now - first_word_cycle > 1) hit(COV_SECOND_WORD_GAP);
             if (now == idle_from) hit(COV_ACCEPT_AT_IDLE_EDGE);
           end
+          if (error && now - first_word_cycle > 1) hit(COV_REJECT_SECOND_GAP);
         end
         OP_READ_TIMESET: begin
           if (!idle_now) begin
@@ -520,11 +541,24 @@
           hit(COV_ACCEPT_STOP);
         end
         OP_READ_STATUS: begin
-          data = {30'd0, idle_now, running};
+          data = {29'd0, rejected_since_status, idle_now, running};
           hit(COV_ACCEPT_READ_STATUS);
           if (running) hit(COV_STATUS_RUNNING);
           else if (idle_now) hit(COV_STATUS_IDLE);
           else hit(COV_STATUS_DRAIN);
+          if (rejected_since_status) begin
+            hit(COV_STATUS_REJECTED);
+            if (last_reject_cycle == now - 1) hit(COV_STATUS_REJECT_BEFORE);
+            if (accepted_since_reject) hit(COV_STATUS_KEPT);
+          end else begin
+            if (last_status_rejected && last_status_cycle == now - 1) hit(COV_STATUS_TWICE);
+            if (cleared_by_reset) hit(COV_STATUS_RESET_CLEARED);
+          end
+          status_cycle.push_back(now);
+          status_report.push_back(data[2:0]);
+          last_status_cycle = now;
+          rejected_since_status = 1'b0;
+          cleared_by_reset = 1'b0;
         end
         default: begin
           error = 1'b1;
@@ -532,8 +566,18 @@
         end
       endcase
 
-      if (error)
+      // A READ_STATUS is never rejected, so setting the flag here cannot undo its clear.
+      if (error) begin
         data = '0;
+        rejected_since_status = 1'b1;
+        last_reject_cycle = now;
+        accepted_since_reject = 1'b0;
+        cleared_by_reset = 1'b0;
+        if (now == reset_end) hit(COV_FIRST_REJECT);
+      end else if (opcode != OP_READ_STATUS && rejected_since_status) begin
+        accepted_since_reject = 1'b1;
+      end
+      last_status_rejected = (opcode == OP_READ_STATUS) && data[2];
       if (now == reset_end) hit(COV_FIRST_PACKET);
       predicted[where].rsp_valid = 1'b1;
       predicted[where].rsp_error = error;
@@ -550,6 +594,7 @@
             mode[slot(now + d)] = CHECK_ZERO_OR_EXACT;
         reset_start = now;
         if (half) hit(COV_RESET_HALF_PACKET);
+        if (rejected_since_status) cleared_by_reset = 1'b1;
         begin
           int in_flight;
           bit counting;
@@ -581,6 +626,8 @@
       enable = '1;
       half = 1'b0;
       carry_wait = 1'b0;
+      rejected_since_status = 1'b0;
+      last_status_rejected = 1'b0;
       for (int c = 0; c < CHANNELS; c++)
         for (int k = 0; k < 3; k++)
           counter[c][k] = '0;
--- a/tb/wcu_tb.sv
+++ b/tb/wcu_tb.sv
@@ -470,6 +470,14 @@
     end
   endfunction
 
+  // A cycle with cfg_valid low and a chosen word on cfg_data
+  function void idle_word(bit [31:0] word);
+    cfg_item_t item;
+    item.valid = 1'b0;
+    item.data = word;
+    cfg_queue.push_back(item);
+  endfunction
+
   function bit [31:0] channel_word(bit [3:0] opcode, int channel, int index);
     return gen.fill(32'hf01f_007f, {opcode, 7'd0, 5'(channel), 9'd0, 7'(index)});
   endfunction
@@ -512,6 +520,10 @@
     simple_packet(OP_READ_STATUS);
   endfunction
 
+  function void bad_opcode();
+    send(gen.fill(32'hf000_0000, {4'(9 + gen.below(7)), 28'd0}));
+  endfunction
+
   task program_index(int index, bit [31:0] words [24]);
     for (int c = 0; c < 24; c++)
       write_timeset(c, index, words[c]);
@@ -578,6 +590,27 @@
     required.push_back(point);
   endfunction
 
+  // READ_STATUS with its data worked out by hand, checked against the model in packet order
+  bit [2:0]  status_wanted [$];
+  string     status_labels [$];
+
+  function void expect_status(bit rejected, bit idle, bit running, string label);
+    read_status();
+    status_wanted.push_back({rejected, idle, running});
+    status_labels.push_back(label);
+  endfunction
+
+  function void check_status_reports();
+    if (model.status_report.size() != status_wanted.size())
+      bench_error($sformatf("status: model answered %0d reads, %0d were sent", model.status_report.size(),
+                            status_wanted.size()));
+    foreach (status_wanted[i])
+      if (i < model.status_report.size() && model.status_report[i] != status_wanted[i])
+        bench_error($sformatf("%s: model reports %03b in cycle %0d, worked out %03b", status_labels[i],
+                              model.status_report[i], model.status_cycle[i], status_wanted[i]));
+    $display("status: %0d reads checked against worked-out values", status_wanted.size());
+  endfunction
+
   // TEST: WINDOWS
   task test_windows();
     bit [31:0] cases [16];
@@ -873,6 +906,172 @@
     need(COV_ACCEPT_AT_IDLE_EDGE); need(COV_SECOND_WORD_GAP); need(COV_WRITE_THEN_READ); need(COV_WRITE_TWICE);
     need(COV_START_RUNNING); need(COV_STOP_STOPPED);
     need(COV_STATUS_RUNNING); need(COV_STATUS_DRAIN); need(COV_STATUS_IDLE);
+    need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_KEPT);
+  endtask
+
+  // TEST: STATUS
+  // Bit 2 of READ_STATUS, worked out by hand for every read. No vector is compared, so idle
+  // follows from the packets alone (after STOP in cycle t the unit is idle from cycle t+10).
+  task test_status();
+    // First packet after reset rejected, then reads in a row
+    send(gen.fill(32'hf000_0000, {4'd12, 28'd0}));
+    expect_status(1, 1, 0, "rejected first packet after reset, read in the next cycle");
+    expect_status(0, 1, 0, "second of two reads in a row");
+    expect_status(0, 1, 0, "third read in a row");
+
+    // Opcodes outside the table, each read just before the next rejection
+    send(gen.fill(32'hf000_0000, 32'h0000_0000));
+    expect_status(1, 1, 0, "opcode 0 in the cycle before");
+    for (int op = 9; op < 16; op++) begin
+      send(gen.fill(32'hf000_0000, {4'(op), 28'd0}));
+      pause(op % 3);
+      expect_status(1, 1, 0, $sformatf("opcode %0d, %0d idle cycles before the read", op, op % 3));
+    end
+
+    // Channels above 23 and class 3
+    write_timeset(24, 0, gen.random32());
+    expect_status(1, 1, 0, "timeset write to channel 24");
+    read_timeset(31, 127);
+    expect_status(1, 1, 0, "timeset read of channel 31");
+    read_counter(25, 1);
+    pause(2);
+    expect_status(1, 1, 0, "counter read of channel 25, two idle cycles");
+    read_counter(7, 3);
+    expect_status(1, 1, 0, "counter read of class 3");
+    read_counter(29, 3);
+    expect_status(1, 1, 0, "counter read of channel 29 and class 3");
+    expect_status(0, 1, 0, "read after the class 3 read");
+
+    // Accepted packets alone leave the bit clear
+    write_timeset(4, 7, 32'h8123_4567);
+    read_timeset(4, 7);
+    write_enable(24'hffffff);
+    read_counter(4, 0);
+    read_counter(23, 2);
+    clear_counters();
+    stop_run();
+    start_run();
+    stop_run();
+    expect_status(0, 0, 0, "accepted packets only, read in the drain");
+    pause(8);
+    expect_status(0, 1, 0, "accepted packets only, read at t+10 after STOP");
+
+    // A rejection, then every accepted packet, then the read
+    bad_opcode();
+    write_timeset(4, 8, 32'h1111_2222);
+    read_timeset(4, 8);
+    write_enable(24'hfffffe);
+    read_counter(4, 0);
+    clear_counters();
+    stop_run();
+    write_enable(24'hffffff);
+    expect_status(1, 1, 0, "every accepted packet after a rejection");
+    expect_status(0, 1, 0, "read after that");
+
+    // Rejections while running and in the drain
+    start_run();
+    expect_status(0, 0, 1, "running, nothing rejected");
+    write_enable(24'h00ffff);
+    expect_status(1, 0, 1, "enable write while running");
+    read_timeset(4, 7);
+    pause(1);
+    expect_status(1, 0, 1, "timeset read while running, one idle cycle");
+    write_timeset(4, 7, gen.random32());
+    expect_status(1, 0, 1, "timeset write while running");
+    write_timeset(5, 7, gen.random32(), 4);
+    start_run();
+    expect_status(1, 0, 1, "second word after a gap while running, START after it");
+    stop_run();
+    write_enable(24'h0000ff);
+    expect_status(1, 0, 0, "enable write in cycle t+1 after STOP");
+    read_timeset(4, 7);
+    expect_status(1, 0, 0, "timeset read in cycle t+3 after STOP");
+    write_timeset(4, 7, gen.random32());
+    expect_status(1, 0, 0, "timeset write ending in cycle t+6 after STOP");
+    pause(2);
+    expect_status(0, 1, 0, "read at t+10 after STOP");
+    read_timeset(4, 7);
+    expect_status(0, 1, 0, "rejected writes left the timeset");
+
+    // Second word after a gap, rejected for its channel, with the READ_STATUS opcode in it
+    send(channel_word(OP_WRITE_TIMESET, 29, 3));
+    pause(5);
+    send({OP_READ_STATUS, 28'h000_0006});
+    expect_status(1, 1, 0, "second word after a gap, channel 29");
+    send(channel_word(OP_WRITE_TIMESET, 30, 3));
+    pause(2);
+    send(gen.random32());
+    pause(3);
+    expect_status(1, 1, 0, "second word after a gap, channel 30, three idle cycles");
+
+    // Second word after a gap, accepted after a rejection, with the READ_STATUS opcode
+    bad_opcode();
+    send(channel_word(OP_WRITE_TIMESET, 6, 9));
+    pause(6);
+    send({OP_READ_STATUS, 28'h000_0000});
+    expect_status(1, 1, 0, "accepted second word after a gap");
+    read_timeset(6, 9);
+    expect_status(0, 1, 0, "accepted timeset read");
+
+    // Words with cfg_valid low are not packets, whatever they hold
+    read_counter(30, 0);
+    idle_word({OP_READ_STATUS, 28'h000_0000});
+    idle_word({OP_READ_STATUS, 28'h5a5_a5a5});
+    send(channel_word(OP_WRITE_TIMESET, 7, 9));
+    idle_word({OP_READ_STATUS, 28'h000_0000});
+    send(32'h2468_ace0);
+    idle_word({OP_READ_STATUS, 28'h000_0000});
+    expect_status(1, 1, 0, "READ_STATUS words with cfg_valid low");
+
+    // Reset clears the bit: a rejection in the cycle before reset, read first after it
+    bad_opcode();
+    send_all();
+    reset_unit(RESET_MIN_CYCLES);
+    expect_status(0, 1, 0, "first packet after reset, rejection in the cycle before reset");
+
+    // Rejected first packet after a reset, read after a gap
+    send_all();
+    reset_unit(RESET_MIN_CYCLES);
+    read_counter(2, 3);
+    pause(4);
+    expect_status(1, 1, 0, "rejected first packet after reset, read after a gap");
+
+    // Words during reset are not packets, and a half packet is discarded
+    bad_opcode();
+    send(channel_word(OP_WRITE_TIMESET, 31, 0));
+    send_all();
+    bad_opcode();
+    read_status();
+    send(channel_word(OP_WRITE_TIMESET, 31, 0));
+    reset_unit(RESET_MIN_CYCLES + 2);
+    clear_counters();
+    write_enable(24'hffffff);
+    expect_status(0, 1, 0, "rejection before reset, packets during it, accepted after it");
+
+    // Reset while running after a rejection
+    start_run();
+    write_enable(24'h000000);
+    send_all();
+    run(3);
+    reset_unit(RESET_MIN_CYCLES);
+    start_run();
+    expect_status(0, 0, 1, "START first after reset, rejection before reset");
+    write_timeset(0, 0, gen.random32());
+    stop_run();
+    pause(9);
+    expect_status(1, 1, 0, "rejection while running, read at t+10 after STOP");
+    expect_status(0, 1, 0, "last read");
+    flush();
+    check_status_reports();
+
+    need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_TWICE); need(COV_STATUS_KEPT);
+    need(COV_STATUS_RESET_CLEARED); need(COV_REJECT_SECOND_GAP); need(COV_SECOND_WORD_AS_STATUS);
+    need(COV_FIRST_REJECT); need(COV_FIRST_PACKET); need(COV_RESET_HALF_PACKET); need(COV_SECOND_WORD_GAP);
+    need(COV_REJECT_OPCODE); need(COV_REJECT_CHANNEL_WRITE); need(COV_REJECT_CHANNEL_READ);
+    need(COV_REJECT_CHANNEL_COUNTER); need(COV_REJECT_CLASS);
+    need(COV_REJECT_RUN_WRITE); need(COV_REJECT_RUN_READ); need(COV_REJECT_RUN_ENABLE);
+    need(COV_REJECT_DRAIN_WRITE); need(COV_REJECT_DRAIN_READ); need(COV_REJECT_DRAIN_ENABLE);
+    need(COV_STATUS_RUNNING); need(COV_STATUS_DRAIN); need(COV_STATUS_IDLE);
   endtask
 
   // TEST: RUN AND STOP
@@ -1355,6 +1554,7 @@
     settle();
 
     need(COV_LEVEL_WINDOW); need(COV_GLITCH); need(COV_CONFLICT_WINDOW); need(COV_CARRY_EVAL);
+    need(COV_STATUS_REJECTED); need(COV_STATUS_REJECT_BEFORE); need(COV_STATUS_KEPT);
   endtask
 
   // TEST: SWEEP
@@ -1812,6 +2012,7 @@
       "random": test_random();
       "workload": test_workload();
       "sweep": test_sweep();
+      "status": test_status();
       default: bench_error($sformatf("no test named %s", test_name));
     endcase
     settle();
