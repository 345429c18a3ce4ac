diff --git a/doc/interface.rst b/doc/interface.rst
index ca30d1d..b7393f5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -314,11 +314,34 @@ disagree (a weak bit) and 0 when they all agree. For S = 3:
      - 1
 
 The last four are not monotonic, and the soft decoder takes them as they are.
-Egress beat w of a map carries codeword bits 128w+127 to 128w. The order of
-maps is free, within a channel too. A map leaves
+Egress beat w of a map carries codeword bits 128w+127 to 128w. A map leaves
 as 256 consecutive beats with ``egr_first`` on beat 0 and ``egr_last`` on
-beat 255, and maps are never interleaved on ``egr_*``. The order of maps
-between channels is free.
+beat 255, and maps are never interleaved on ``egr_*``.
+
+A map is finished when the last sense-data beat of its soft sequence has been
+taken at its channel's port. While the soft decoder holds ``egr_ready`` high,
+the order and the wait of finished maps are bounded as follows:
+
+- Within a channel, maps leave in the order in which they finished. The order
+  of maps of different channels is free.
+- Between the finish of a map and its ``egr_first`` beat, at most 24 other
+  maps start on ``egr_*``, so its first beat leaves within 25 x 256 = 6,400
+  cycles plus the pipeline latency of the partition and the spine.
+
+The bound follows from the two arbiters. At its partition a finished map
+waits behind at most three maps: the one being drained, the older map of its
+own channel and one map of the other channel, since the partition alternates
+between its channels. The spine serves each of the eight partitions one map
+per round, so at most seven maps of other partitions start before each of
+those three maps and before the map itself, which gives 3 + 3 x 7 = 24.
+
+With ``egr_ready`` held low on some cycles neither property holds. A map that
+finishes into a buffer drained after an older map of the same channel had
+finished can leave ahead of that older map, and again each time that buffer
+refills before the partition's next turn, so the wait of the older map is not
+bounded. The cause is the partition's record of the older buffer, which is
+not rewritten when a map finishes while the other buffer stays full. Release
+1.1 leaves the egress logic as it is.
 
 Registers
 ---------
@@ -391,10 +414,11 @@ found by die and command tag.
      - reject, reason ``00``
    * - failure
      - waiting for its report
-     - block and page from the report; step = last retry step + 1 (0 at or
-       after ``LAST_STEP``); hard retries + 1;
-       soft if that count reaches ``MAX_HARD`` or the weight is at or above
-       ``SOFT_WEIGHT``, else hard; ready again
+     - block and page from the report; hard retries + 1; if the last retry
+       step is below ``LAST_STEP``, step = last retry step + 1, and soft if
+       that count reaches ``MAX_HARD`` or the weight is at or above
+       ``SOFT_WEIGHT``, else hard; at or after ``LAST_STEP``, step =
+       ``LAST_STEP`` and soft; ready again
    * - pass
      - waiting for its report
      - free the context; write the report's last retry step to the shift
@@ -409,6 +433,23 @@ found by die and command tag.
 A report whose matching context is picked in the same cycle is therefore
 rejected, because the context was ready when the report was checked.
 
+A context therefore never wraps to step 0. Once the retry table is exhausted
+its next command starts a soft sequence centred on ``LAST_STEP``, whatever its
+count and weight, and the count goes on counting. With ``LAST_STEP`` = 10,
+``MAX_HARD`` = 8, light weights and a shift-history step of 8, the hard
+commands go to steps 8, 9 and 10, and the soft sequence follows at step 10
+on the third failure report for the waiting context. (Release 1.0 wrapped to
+step 0 and walked the table again until the count reached ``MAX_HARD``.)
+
+A first failure takes its step from the shift history or ``DEFAULT_STEP`` as
+it stands, even above ``LAST_STEP``, which happens when ``LAST_STEP`` is
+written lower than a stored entry or than ``DEFAULT_STEP``. The command is
+hard or soft by weight alone, as for any first failure. A shift-history entry
+is a step at which that die and zone last passed, so it remains the best first
+guess, and the step written by the firmware is not second-guessed. If that
+read fails too, its last retry step is at or after ``LAST_STEP``, so the
+context goes to a soft sequence at ``LAST_STEP`` on that report.
+
 The shift history is cleared (no entry valid) by a sweep of 256 cycles after
 every reset. A first failure reads the entry as left by every earlier report
 on the link, including a pass report in the cycle just before it.
diff --git a/model/murphi/rdu_messages.m b/model/murphi/rdu_messages.m
index 0b3d548..4a6208f 100644
--- a/model/murphi/rdu_messages.m
+++ b/model/murphi/rdu_messages.m
@@ -8,7 +8,7 @@ const
   BUFFERS: 2;               -- map buffers of the channel
   SENSES: 3;
   LAST_STEP: 1;
-  MAX_HARD: 1;
+  MAX_HARD: 2;
   LINK_DEPTH: 2;            -- reports accepted and not yet seen by the partition
   CMD_DEPTH: 4;             -- command queue entries
   ORDER_DEPTH: 6;           -- BUFFERS * SENSES
@@ -194,10 +194,11 @@ begin
   seq_count := seq_count - 1;
 end;
 
-function next_step(s: step_t): step_t;
+-- The step holds at LAST_STEP once the retry table is done.
+function retry_step(s: step_t): step_t;
 begin
-  if s = LAST_STEP then
-    return 0;
+  if s >= LAST_STEP then
+    return LAST_STEP;
   else
     return s + 1;
   end;
@@ -366,9 +367,10 @@ ruleset d: die_t; t: tag_t; pass: boolean; heavy: boolean do
     else
       reads[d][t].state := D_OPEN;
       if reads[d][t].known then
-        reads[d][t].step := next_step(reads[d][t].step);
         reads[d][t].hard := reads[d][t].hard + 1;
-        reads[d][t].soft := heavy | reads[d][t].hard = MAX_HARD;
+        reads[d][t].soft := heavy | reads[d][t].hard = MAX_HARD
+                            | reads[d][t].step >= LAST_STEP;
+        reads[d][t].step := retry_step(reads[d][t].step);
       else
         -- context lost at reset, so this is a first failure again
         undefine reads[d][t].step;
@@ -420,9 +422,10 @@ begin
       history_valid[r.die] := true;
     else
       ctx[r.die][k].state := C_READY;
-      ctx[r.die][k].step := next_step(r.step);
+      ctx[r.die][k].step := retry_step(r.step);
       ctx[r.die][k].hard := ctx[r.die][k].hard + 1;
-      ctx[r.die][k].soft := r.heavy | ctx[r.die][k].hard = MAX_HARD;
+      ctx[r.die][k].soft := r.heavy | ctx[r.die][k].hard = MAX_HARD
+                            | r.step >= LAST_STEP;
     end;
   else
     reject(r, 1);
diff --git a/model/murphi/rdu_pipeline.m b/model/murphi/rdu_pipeline.m
index 00f0aa6..2ba3f7e 100644
--- a/model/murphi/rdu_pipeline.m
+++ b/model/murphi/rdu_pipeline.m
@@ -8,7 +8,7 @@ const
   BUFFERS: 2;
   SENSES: 3;
   LAST_STEP: 1;
-  MAX_HARD: 1;
+  MAX_HARD: 2;
   CMD_DEPTH: 4;
   ORDER_DEPTH: 6;           -- BUFFERS * SENSES
   SEQ_DEPTH: 6;
@@ -42,6 +42,7 @@ type
     slot: slot_t;
     step: step_t;
     heavy: boolean;
+    table_done: boolean;    -- last retry step at or after LAST_STEP
   end;
 
   status_t: enum { S_FREE, S_BUSY, S_READY, S_WAIT, S_SOFT };
@@ -162,9 +163,10 @@ var
 
 -- HELPERS
 
-function next_step(s: step_t): step_t;
+-- The step holds at LAST_STEP once the retry table is done.
+function retry_step(s: step_t): step_t;
 begin
-  if s = LAST_STEP then return 0; else return s + 1; end;
+  if s >= LAST_STEP then return LAST_STEP; else return s + 1; end;
 end;
 
 procedure clear_partition();
@@ -410,9 +412,10 @@ ruleset kind: 1..5; pd: die_t; pt: tag_t do
         ghost_valid[pd] := true;
       elsif reads[pd][pt].known then
         reads[pd][pt].state := D_OPEN;
-        reads[pd][pt].step := next_step(pkt.step);
+        reads[pd][pt].step := retry_step(pkt.step);
         reads[pd][pt].hard := reads[pd][pt].hard + 1;
-        reads[pd][pt].soft := pkt.heavy | reads[pd][pt].hard = MAX_HARD;
+        reads[pd][pt].soft := pkt.heavy | reads[pd][pt].hard = MAX_HARD
+                              | pkt.step >= LAST_STEP;
         reads[pd][pt].index := 0;
       else
         -- context lost at reset: the partition takes it as a first failure
@@ -656,7 +659,7 @@ ruleset pick: 0..2; sd: die_t;
         w.soft := op_reg.heavy;
       else
         w.hard := store[op_reg.die][op_reg.slot].hard + 1;
-        w.soft := op_reg.heavy | w.hard = MAX_HARD;
+        w.soft := op_reg.heavy | w.hard = MAX_HARD | op_reg.table_done;
       end;
       store[op_reg.die][op_reg.slot] := w;
       assert status[op_reg.die][op_reg.slot] = S_BUSY "context write to a slot not allocated";
@@ -717,7 +720,8 @@ ruleset pick: 0..2; sd: die_t;
           op_reg.die := in_reg.die;
           op_reg.slot := k;
           op_reg.heavy := in_reg.heavy;
-          op_reg.step := next_step(in_reg.step);
+          op_reg.step := retry_step(in_reg.step);
+          op_reg.table_done := in_reg.step >= LAST_STEP;
         end;
       else
         error "report not expected by its context";
diff --git a/model/rdu_model_pkg.sv b/model/rdu_model_pkg.sv
index b1418a9..db2179e 100644
--- a/model/rdu_model_pkg.sv
+++ b/model/rdu_model_pkg.sv
@@ -139,6 +139,8 @@ package rdu_model_pkg;
     longint ready_cycle;
     longint first_command_cycle;
     longint sense_end_cycle;
+    int starts_at_finish;                 // maps started on egr_* before this one finished
+    int maps_ahead;                       // maps started on egr_* from its finish to its own start
 
     function logic [63:0] command_word(int index);
       logic [63:0] word;
@@ -217,6 +219,7 @@ package rdu_model_pkg;
 
     int commands_hard;
     int commands_soft;
+    int maps_started;
     int maps_done;
     int rejects_seen;
 
@@ -225,6 +228,7 @@ package rdu_model_pkg;
       reset();
       commands_hard = 0;
       commands_soft = 0;
+      maps_started = 0;
       maps_done = 0;
       rejects_seen = 0;
     endfunction
@@ -436,10 +440,17 @@ package rdu_model_pkg;
           expect_reject(REASON_UNEXPECTED, packet, cycle);
           return OUTCOME_REJECTED;
         end
-        entry.step = (report_step >= last_step) ? 6'd0 : report_step + 6'd1;
+        // At the end of the retry table the step stays at LAST_STEP and the context goes soft at once,
+        // whatever its count and weight.
         entry.hard_count++;
-        if (entry.hard_count >= int'(max_hard) || weight >= soft_weight)
+        if (report_step >= last_step) begin
+          entry.step = last_step;
           make_soft(entry);
+        end else begin
+          entry.step = report_step + 6'd1;
+          if (entry.hard_count >= int'(max_hard) || weight >= soft_weight)
+            make_soft(entry);
+        end
         entry.state = STATE_READY;
         entry.ready_cycle = cycle;
         return OUTCOME_RETRY;
@@ -545,6 +556,7 @@ package rdu_model_pkg;
       if (entry.senses_done == entry.senses) begin
         entry.state = STATE_MAP;
         entry.sense_end_cycle = cycle;
+        entry.starts_at_finish = maps_started;
         finished.push_back(entry);
         if (owner[channel][die] == entry) begin
           owner[channel][die] = null;
@@ -566,9 +578,24 @@ package rdu_model_pkg;
       if (soft_busy[channel] == 2)
         full_until[channel] = cycle;
       soft_busy[channel]--;
+      entry.maps_ahead = maps_started - entry.starts_at_finish;
+      maps_started++;
       return map_order(channel, entry, cycle);
     endfunction
 
+    // Maps of one channel in the order in which they finished.
+    function string channel_order(rdu_context entry);
+      foreach (finished[index]) begin
+        if (finished[index] == entry)
+          break;
+        if (finished[index].channel == entry.channel)
+          return $sformatf("%s leaves ahead of the map of %s, which finished earlier (cycle %0d, %0d)",
+                           entry.name(), finished[index].name(), finished[index].sense_end_cycle,
+                           entry.sense_end_cycle);
+      end
+      return "";
+    endfunction
+
     // A partition picks its next map as the last word of the previous one is read, well after that map's
     // first beat reached egr_*. A map of the other channel finished before that beat was waiting at the
     // pick, so the channel that sent the previous map must not send this one.
diff --git a/rtl/part_ingress.sv b/rtl/part_ingress.sv
index c356d76..6b49bb1 100644
--- a/rtl/part_ingress.sv
+++ b/rtl/part_ingress.sv
@@ -191,7 +191,9 @@ module part_ingress #(
   logic reject_no_context;
   logic reject_unexpected;
   logic heavy;
+  logic table_done;
   logic [3:0] count_next;
+  (* keep *) logic soft_by_count;
   logic goes_soft;
   logic [1:0] update_index;
 
@@ -204,8 +206,13 @@ module part_ingress #(
   assign reject_unexpected = (is_failure || is_pass) && matched && !matched_waiting;
 
   assign heavy      = (weight >= soft_weight);
+  assign table_done = (report_step >= last_step);
   assign count_next = !retry ? 4'd0 : (matched_count == 4'd15) ? 4'd15 : matched_count + 4'd1;
-  assign goes_soft       = heavy || (retry && count_next >= max_hard);
+  // Release 1.1 sends a retry at the end of the table to soft sensing. It was made as an ECO on the
+  // routed partition, so the rule of release 1.0 stays a net of its own, and the retry is read from the
+  // count, which is non-zero exactly on a retry.
+  assign soft_by_count = heavy || (retry && count_next >= max_hard);
+  assign goes_soft     = soft_by_count || (table_done && count_next != 4'd0);
 
   for (genvar d = 0; d < 32; d++) begin : g_die_decode
     assign update_die[d] = (die == 5'(d));
@@ -287,7 +294,7 @@ module part_ingress #(
     word_die          <= die;
     word_index        <= update_index;
     word_default_step <= default_step;
-    word_retry_step   <= (report_step >= last_step) ? 6'd0 : report_step + 6'd1;
+    word_retry_step   <= table_done ? last_step : report_step + 6'd1;
     context_tag       <= tag;
     context_block     <= block;
     context_page      <= page;
diff --git a/tb/bench.mk b/tb/bench.mk
index f85f729..afbaf4a 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,6 +1,6 @@
 # TESTBENCH
 BENCH_BUILD := build/bench
-BENCH_RUNS := workload latency burst reset config backpressure interleave reject aging
+BENCH_RUNS := workload latency burst reset config backpressure interleave reject aging retry_table egress_order
 BENCH_SEED ?= 1
 BENCH_PERIOD_NS ?= 1.111
 BENCH_THREADS ?= 4
diff --git a/tb/twill_rdu_tb.f b/tb/twill_rdu_tb.f
index 23678b6..87ae4db 100644
--- a/tb/twill_rdu_tb.f
+++ b/tb/twill_rdu_tb.f
@@ -22,6 +22,14 @@
 // aging        -               on every channel an aged soft context behind hard retries of its own die,
 //                              a different die on each channel, while two sequences hold both map buffers;
 //                              then die 4 on every channel, with the aged context in each slot
+// retry_table  -               LAST_STEP written as 10 below stored shift-history entries: a walk from
+//                              step 8, light and heavy first failures from an entry of 20 and one from
+//                              DEFAULT_STEP 30, each going soft at LAST_STEP on its first failure at or
+//                              after it, with no wrap to step 0
+// egress_order -               soft sequences on all 16 channels with egr_ready held high; every map leaves
+//                              after the earlier finished maps of its channel, and at most 24 other maps
+//                              start on egr_* between its finish and its first beat (+egress_maps=N maps,
+//                              128 by default)
 // Every run also checks R2 and P6: no second command for a context and step, no command to a reserved
 // die or to a die whose die_ready has been low since its release, the oldest ready head of each kind
 // first, at most two soft sequences a channel until their maps start on egr_*, valid and data held on
diff --git a/tb/twill_rdu_tb.sv b/tb/twill_rdu_tb.sv
index eb0eaef..074aa14 100644
--- a/tb/twill_rdu_tb.sv
+++ b/tb/twill_rdu_tb.sv
@@ -4,6 +4,7 @@ module twill_rdu_tb;
   localparam int GRACE = 16;              // cycles for the synchronized reset to reach every output
   localparam longint REJECT_LIMIT = 4000;
   localparam longint DRAIN_LIMIT = 40000;
+  localparam int MAPS_AHEAD_LIMIT = 24;   // maps started on egr_* from a map's finish to its own first beat
 
   // RUN SETTINGS
   string test_name = "workload";
@@ -11,6 +12,7 @@ module twill_rdu_tb;
   real period_ns = 1.111;
   int contexts = 128;
   longint cycle_limit = 200000;
+  int egress_maps = 128;
 
   // DUT PORTS
   logic clk = 1'b0;
@@ -261,6 +263,14 @@ module twill_rdu_tb;
   logic [15:0] last_soft_command_tag [CHANNELS];
   int rejects_seen = 0;
   longint ready_low_cycles = 0;
+  logic [63:0] command_log [int][$];      // every command of a logged tag, in order
+
+  // egress order and wait
+  bit egress_watch = 1'b0;
+  int egress_checked = 0;
+  int egress_most_ahead = 0;
+  longint egress_longest_wait = 0;
+  string egress_worst = "none";
 
   // RANDOM
   function automatic int unsigned random_next();
@@ -519,6 +529,8 @@ module twill_rdu_tb;
       error = model.command(channel, word, cycle);
       if (error != "")
         fail(error);
+      if (command_log.exists(int'(word[61:46])))
+        command_log[int'(word[61:46])].push_back(word);
       if (watch_accept.exists(int'(word[61:46])) && !watch_command.exists(int'(word[61:46])))
         watch_command[int'(word[61:46])] = cycle;
       die = int'(word[45:42]);
@@ -605,6 +617,28 @@ module twill_rdu_tb;
       fail(error);
   endtask
 
+  // EGRESS ORDER AND WAIT
+  // Maps that start on egr_* in the cycle of the finish count as started ahead of the finished map.
+  task automatic check_egress(rdu_context entry);
+    string error;
+    longint waited;
+    error = model.channel_order(entry);
+    if (error != "")
+      fail(error);
+    waited = cycle - entry.sense_end_cycle;
+    if (entry.maps_ahead > egress_most_ahead) begin
+      egress_most_ahead = entry.maps_ahead;
+      egress_worst = $sformatf("%s, finished at cycle %0d, first beat at %0d", entry.name(), entry.sense_end_cycle,
+                               cycle);
+    end
+    if (waited > egress_longest_wait)
+      egress_longest_wait = waited;
+    if (entry.maps_ahead > MAPS_AHEAD_LIMIT)
+      fail($sformatf("map of %s starts after %0d other maps in the %0d cycles since its finish, at most %0d allowed",
+                     entry.name(), entry.maps_ahead, waited, MAPS_AHEAD_LIMIT));
+    egress_checked++;
+  endtask
+
   // EGRESS SINK
   task automatic watch_egress();
     string error;
@@ -616,6 +650,8 @@ module twill_rdu_tb;
         error = model.map_begin(int'(egr_channel), int'(egr_die), egr_tag, cycle, map_context);
         if (error != "")
           fail(error);
+        if (egress_watch)
+          check_egress(map_context);
         map_open = 1'b1;
         map_beat = 0;
         map_tag = egr_tag;
@@ -816,8 +852,7 @@ module twill_rdu_tb;
 
   // CONFIGURATION WRITES
   // A write is held back while a context that it would change is in flight, since it is open whether
-  // SENSES and DELTA bind at the report or at the pick, and whether a count or step beyond a lowered
-  // limit wraps.
+  // SENSES and DELTA bind at the report or at the pick, and what a count beyond a lowered MAX_HARD does.
   function automatic bit config_safe(logic [7:0] address, logic [31:0] data);
     rdu_context entry;
     if (presenting)
@@ -829,8 +864,6 @@ module twill_rdu_tb;
         return 1'b0;
       if (address == ADDRESS_SOFT && !entry.is_soft && entry.hard_count >= int'(data[3:0]))
         return 1'b0;
-      if (address == ADDRESS_RETRY && entry.step >= data[13:8])
-        return 1'b0;
     end
     return 1'b1;
   endfunction
@@ -1353,7 +1386,7 @@ module twill_rdu_tb;
   task automatic run_config();
     rdu_context entry;
     logic [15:0] tag;
-    logic [15:0] wrap_tag;
+    logic [15:0] end_tag;
     logic [15:0] enabled_tag;
     logic [15:0] count_tag;
     int rejected;
@@ -1374,15 +1407,15 @@ module twill_rdu_tb;
     write_config(ADDRESS_RETRY, {18'h0, 6'd43, 2'b0, 6'd40});
     wait_cycles(2);
 
-    // a fresh die and zone starts at DEFAULT_STEP, and a failure at LAST_STEP wraps to step 0
+    // a fresh die and zone starts at DEFAULT_STEP, and a failure at LAST_STEP goes soft at LAST_STEP
     hold_die[14][15] = 1'b1;
-    wrap_tag = new_tag();
-    watch_tag(wrap_tag);
-    first_failure_at(14, 15, 14'h3abc, wrap_tag);
-    wait_command(int'(wrap_tag), 2000, "config: DEFAULT_STEP");
+    end_tag = new_tag();
+    watch_tag(end_tag);
+    first_failure_at(14, 15, 14'h3abc, end_tag);
+    wait_command(int'(end_tag), 2000, "config: DEFAULT_STEP");
     drop_holds(14, 15);
-    entry = model.find(4'd14, 4'd15, wrap_tag);
-    link_push(report_packet(KIND_FAILURE, wrap_tag, 4'd14, 4'd15, entry.block, entry.page, 12'h010, 6'd43), cycle);
+    entry = model.find(4'd14, 4'd15, end_tag);
+    link_push(report_packet(KIND_FAILURE, end_tag, 4'd14, 4'd15, entry.block, entry.page, 12'h010, 6'd43), cycle);
     wait_cycles(600);
 
     // five senses at a wider spacing, and soft after two hard retries
@@ -1723,6 +1756,121 @@ module twill_rdu_tb;
       release_holds(channels[index], 13);
   endtask
 
+  // RETRY TABLE
+  // LAST_STEP is written as 10 once the shift-history entries are stored. Each channel takes one of four
+  // first failures, so that each kind is seen in four partitions: a walk from an entry of 8 to the end of
+  // the table, a light and a heavy failure that start from an entry of 20, and one that starts from
+  // DEFAULT_STEP, which is 30. The decoder fails every hard read with a light weight, so each hard context
+  // must go soft at LAST_STEP on its first failure at or after it, with no wrap to step 0.
+  function automatic string command_steps(logic [63:0] words [$]);
+    string text;
+    text = "";
+    foreach (words[index])
+      text = {text, index > 0 ? ", " : "", $sformatf("%s %0d", words[index][63:62] == COMMAND_SOFT ? "soft" : "hard",
+                                                     words[index][15:10])};
+    return text;
+  endfunction
+
+  function automatic string soft_steps(int step);
+    string text;
+    text = $sformatf("soft %0d", step);
+    for (int index = 1; index < model.soft_senses(); index++)
+      text = {text, $sformatf(", soft %0d", step)};
+    return text;
+  endfunction
+
+  task automatic run_retry_table();
+    logic [15:0] tags [CHANNELS];
+    string expected [CHANNELS];
+    string seen;
+    int die;
+    logic [2:0] zone;
+    logic [11:0] weight;
+    all_channels(100, 100);
+    egr_ready_mode = 1;
+    pass_percent = 0;
+    soft_fail_percent = 0;
+    failure_weights = 12'h100;
+    write_config(ADDRESS_SOFT, {9'h0, 3'd2, 1'b0, 3'd3, 12'h400, 4'd8});
+
+    // shift history, stored while LAST_STEP is 63
+    for (int channel = 0; channel < CHANNELS; channel++)
+      link_push(report_packet(KIND_PASS, new_tag(), 4'(channel), 4'd5, {3'd2, 11'h155}, 12'h0, 12'h001,
+                              channel % 4 == 0 ? 6'd8 : 6'd20), cycle);
+    while (!link_idle())
+      wait_cycles(1);
+    write_config(ADDRESS_RETRY, {18'h0, 6'd10, 2'b0, 6'd30});
+    while (!link_idle())
+      wait_cycles(1);
+
+    // first failures
+    stage = "retry table";
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      die = 5;
+      zone = 3'd2;
+      weight = 12'h010;
+      case (channel % 4)
+        0: expected[channel] = {"hard 8, hard 9, hard 10, ", soft_steps(10)};
+        1: expected[channel] = {"hard 20, ", soft_steps(10)};
+        2: begin
+          weight = 12'hfff;
+          expected[channel] = soft_steps(20);
+        end
+        default: begin
+          zone = 3'd6;
+          expected[channel] = {"hard 30, ", soft_steps(10)};
+        end
+      endcase
+      tags[channel] = new_tag();
+      command_log[int'(tags[channel])] = {};
+      planned[channel][die]++;
+      link_push(report_packet(KIND_FAILURE, tags[channel], 4'(channel), 4'(die), {zone, 11'(random_below(2048))},
+                              12'(random_below(1 << 12)), weight, 6'(random_below(64))), cycle);
+    end
+    wait_settled("retry table", DRAIN_LIMIT);
+
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      seen = command_steps(command_log[int'(tags[channel])]);
+      if (seen != expected[channel])
+        fail($sformatf("retry table: ch%0d tag %h took commands %s, expected %s", channel, tags[channel], seen,
+                       expected[channel]));
+    end
+    if (!failed)
+      $display("retry table: %0d contexts reached LAST_STEP 10 with no wrap", CHANNELS);
+  endtask
+
+  // SATURATED EGRESS
+  // Every channel keeps soft sequences going while egr_ready stays high, so the south port is the
+  // bottleneck. Every map must leave after the maps of its channel that finished before it, and behind
+  // at most MAPS_AHEAD_LIMIT other maps started from its finish on.
+  task automatic run_egress_order();
+    real per_map;
+    all_channels(100, 100);
+    egr_ready_mode = 1;
+    hard_permille = 0;
+    soft_channels = '1;
+    soft_target = 4;
+    egress_watch = 1'b1;
+    traffic_on = 1'b1;
+    stage = "saturated egress";
+    while (egress_checked + model.live_total() < egress_maps)
+      wait_cycles(16);
+    traffic_on = 1'b0;
+    wait_settled("egress order", DRAIN_LIMIT);
+    egress_watch = 1'b0;
+
+    $display("egress maps checked %0d", egress_checked);
+    $display("egress max maps ahead %0d", egress_most_ahead);
+    $display("egress max wait cycles %0d", egress_longest_wait);
+    $display("egress most maps ahead for %s", egress_worst);
+
+    // port use once every channel has its sequences going
+    if (map_starts.size() > 64) begin
+      per_map = real'(map_starts[map_starts.size() - 1] - map_starts[32]) / real'(map_starts.size() - 33);
+      $display("egress cycles per map %0.1f after the first 32", per_map);
+    end
+  endtask
+
   // AGED SOFT CONTEXT
   // On every channel two sequences hold both map buffers while a soft context of another die ages to class 3
   // behind a stream of hard retries of its own die, and a young soft context of a third die follows. The aged
@@ -1856,6 +2004,7 @@ module twill_rdu_tb;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("contexts=%d", contexts));
     void'($value$plusargs("cycles=%d", cycle_limit));
+    void'($value$plusargs("egress_maps=%d", egress_maps));
     random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
     if (random_state == 0)
       random_state = 1;
@@ -1907,6 +2056,8 @@ module twill_rdu_tb;
       "interleave": run_interleave();
       "reject": run_reject();
       "aging": run_aging();
+      "retry_table": run_retry_table();
+      "egress_order": run_egress_order();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     drain();
