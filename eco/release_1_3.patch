diff --git a/doc/interface.rst b/doc/interface.rst
index 8816c66..9ad917a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -408,6 +408,72 @@ already ready. A new ``AGING`` period applies from the write on.
      - 0xFFFF
      - a report for a disabled channel is returned with reason ``10``
 
+Writes that meet open contexts
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A context is in one of four states: ready (waiting for a pick), in a soft
+sequence (its die reserved, senses under way), waiting for its report (a hard
+retry's command was sent), or closed. A soft sequence closes its context at
+the last beat of its last sense, so a map in a buffer or on its way to
+``egr_*`` has no context left. A write takes effect for every packet that
+follows it on ``rpt_data`` and for none ahead of it, in every case below: the
+partition reads its registers in the same cycle as it handles a report, and
+the spine reads ``CHANNEL_ENABLE`` in the same cycle as it decodes a report.
+A context keeps what it took when its report was handled (step, hard or soft,
+``SENSES``, ``DELTA`` and its retry count), so a write changes a context only
+at its next report.
+
+.. list-table:: A write, by the state of the context it meets
+   :header-rows: 1
+
+   * - register
+     - ready, or in a soft sequence
+     - waiting for its report
+   * - ``DEFAULT_STEP``
+     - no change
+     - no change; read only when a first failure opens a context
+   * - ``LAST_STEP``
+     - no change: its command goes at the step it holds, even above the new
+       value
+     - on a failure report, a last retry step at or above the new value
+       gives step = ``LAST_STEP`` and a soft sequence, whatever the count and
+       weight; a pass frees it and writes its step to the shift history, as
+       always
+   * - ``MAX_HARD``
+     - no change
+     - on a failure report the retry count (retries so far, this one
+       included, held at 15) is compared with the new value: at or above it
+       the context goes soft. Written at or below a waiting context's count,
+       the next failure report sends it to soft sensing. Written as 0, every
+       retry goes soft, and a first failure is hard or soft by weight alone
+   * - ``SOFT_WEIGHT``
+     - no change
+     - the failure report's weight is compared with the new value
+   * - ``SENSES``, ``DELTA``
+     - no change: a soft sequence sends the senses it took
+     - taken from the failure report that makes it ready again
+   * - ``AGING_SHIFT``
+     - a ready context keeps its class and rises at the new period; the
+       counter runs on, so the first tick after the write comes 1 to
+       2^(AGING_SHIFT+4) cycles after it, at the new value
+     - no change; its class starts at 0 when it is ready again
+   * - ``CHANNEL_ENABLE``
+     - no change: its command, its senses and its map go out as usual
+     - cleared: its report, pass or failure, is returned with reason ``10``
+       and has no effect, so the context keeps its slot and keeps waiting
+       (see below). Set again: its next report is handled
+
+Clearing a channel's bit stops every report of that channel, not only those
+that would open a context. A context of the channel that waits for its
+report, or a hard retry that is ready or is picked after the write, then
+keeps its slot until the channel is enabled again and its report is sent
+again, or until a reset; the reject names its tag, so upstream knows which
+reports to send again. Soft sequences run to their end and close their
+contexts, and maps leave on ``egr_*``. A channel's bit should therefore be
+cleared only once upstream counts no open context of that channel. (As
+built, a context of a disabled channel cannot be freed while the bit stays
+clear: this is listed as a fault of the design.)
+
 Contexts
 --------
 
@@ -497,6 +563,14 @@ no hard pick and no other die of the channel takes a soft pick. A channel has
 one such hold at a time, and dies waiting for it take it in round-robin
 order.
 
+The aged-soft hold of a channel is decided in the cycle in which a soft head
+of class 3 first finds no free buffer, from the last pick before that cycle:
+a pick in the same cycle, a hard pick of the held die included, neither
+moves it nor clears it. Where several soft heads of class 3 wait, the hold
+goes to the first of their dies in round-robin order after the last picked
+die, and a soft head older than the others by at least one aging period
+reaches class 3 alone and takes it.
+
 A hard retry reserves its die until its command has been accepted on the
 channel and the registered ``die_ready`` of the die has then been seen low.
 The sequencer must drive ``die_ready`` low within 16 cycles of accepting a
diff --git a/model/rdu_model_pkg.sv b/model/rdu_model_pkg.sv
index a5b26fd..2a77883 100644
--- a/model/rdu_model_pkg.sv
+++ b/model/rdu_model_pkg.sv
@@ -145,6 +145,7 @@ package rdu_model_pkg;
     longint sense_end_cycle;
     int starts_at_finish;                 // maps started on egr_* before this one finished
     int maps_ahead;                       // maps started on egr_* from its finish to its own start
+    int previous_pick;                    // die of the channel's pick before this context's, -1 for none
 
     function logic [63:0] command_word(int index);
       logic [63:0] word;
@@ -217,6 +218,7 @@ package rdu_model_pkg;
     longint released_cycle [CHANNELS][DIES];
     bit idle_seen [CHANNELS];
     bit cross_check [CHANNELS];           // the bench vouches that the channel's picks are not held up
+    int last_pick [CHANNELS];             // die of the last first command, -1 since reset
 
     logic [27:0] expected_rejects [$];
     longint expected_reject_cycles [$];
@@ -256,6 +258,7 @@ package rdu_model_pkg;
       end
       for (int channel = 0; channel < CHANNELS; channel++) begin
         idle_seen[channel] = 1'b0;
+        last_pick[channel] = -1;
         soft_live[channel] = 0;
         soft_busy[channel] = 0;
         full_until[channel] = -1;
@@ -318,6 +321,18 @@ package rdu_model_pkg;
       return 1'b0;
     endfunction
 
+    // The aged-soft hold goes to the first die in round-robin order after the last pick before the hold's
+    // cycle, among the dies with a ready soft context at class 3. The bench names that last pick and the dies.
+    function int hold_die(int last_picked, bit aged [DIES]);
+      int die;
+      for (int step = 1; step <= DIES; step++) begin
+        die = (last_picked + step + DIES) % DIES;
+        if (aged[die])
+          return die;
+      end
+      return -1;
+    endfunction
+
     // A pick takes the oldest ready head of its kind, and of the two heads the older one, since an older
     // context has seen at least as many aging ticks. The soft head counts only where it surely had a buffer.
     function string pick_order(int channel, rdu_context entry, longint cycle);
@@ -434,6 +449,7 @@ package rdu_model_pkg;
           entry.ready_cycle = cycle;
           entry.first_command_cycle = -1;
           entry.sense_end_cycle = -1;
+          entry.previous_pick = -1;
           contexts[{channel, die, tag}] = entry;
           die_contexts[channel][die].push_back(entry);
           live[channel][die]++;
@@ -514,6 +530,8 @@ package rdu_model_pkg;
         error = pick_order(channel, entry, cycle);
         if (error != "")
           return error;
+        entry.previous_pick = last_pick[channel];
+        last_pick[channel] = int'(entry.die);
       end
 
       if (entry.is_soft) begin
diff --git a/tb/twill_rdu_tb.f b/tb/twill_rdu_tb.f
index 031cffa..b0cfdf7 100644
--- a/tb/twill_rdu_tb.f
+++ b/tb/twill_rdu_tb.f
@@ -19,14 +19,14 @@
 // reject       R1 R8           full dies, unexpected reports, reject bursts from four rows; then every
 //                              context of every die is filled, one report more per die is rejected, and
 //                              every context takes a failure and then a pass in shuffled order
-// aging        -               first, with two sequences holding both map buffers, die 3 with an aged
-//                              soft context and a hard one and die 10 with an aged soft context, where
-//                              trials from a reset find the last die_ready release of die 3 that still
-//                              lets its hard pick out as the hold forms, and at that release the first
-//                              free buffer must go to the soft context of die 3; then on every channel an
-//                              aged soft context behind hard retries of its own die, a different die on
-//                              each channel, while two sequences hold both map buffers; then die 4 on
-//                              every channel, with the aged context in each slot
+// aging        -               on every channel an aged soft context behind hard retries of its own die,
+//                              a different die on each channel, while two sequences hold both map buffers;
+//                              then die 4 on every channel, with the aged context in each slot; last, with
+//                              two sequences holding both map buffers, die 3 with an aged soft context and
+//                              a hard one and die 10 with an aged soft context, where alike trials from a
+//                              reset find the last die_ready release of die 3 that still lets its hard pick
+//                              out as the hold forms, and at that release the first free buffer must go to
+//                              the die that the model gives the hold
 // retry_table  -               LAST_STEP written as 10 below stored shift-history entries: a walk from
 //                              step 8, light and heavy first failures from an entry of 20 and one from
 //                              DEFAULT_STEP 30, each going soft at LAST_STEP on its first failure at or
diff --git a/tb/twill_rdu_tb.sv b/tb/twill_rdu_tb.sv
index 6475b9a..7560ea3 100644
--- a/tb/twill_rdu_tb.sv
+++ b/tb/twill_rdu_tb.sv
@@ -1975,14 +1975,11 @@ module twill_rdu_tb;
   // context must take the first buffer that frees, and its die takes no hard pick until then. Its command is
   // left waiting, and a reset ends the phase. The first phase gives each channel its own aged die, and the
   // second takes die 4 on every channel, with the aged context behind zero to three older hard ones so that
-  // it stands in each slot. A phase ahead of both, from the first reset, is the hold that forms in the cycle
-  // of a hard pick of its die (run_aged_hold). Its trials find that cycle from the state after the first
-  // reset. Run after the other two phases, it was seen to fail on the design on one channel, for a cause
-  // not found, so it runs first.
+  // it stands in each slot. The third phase is the hold that forms in the cycle of a hard pick of its die
+  // (run_aged_hold).
   task automatic run_aging();
     int aged_die [CHANNELS];
     int older_hard [CHANNELS];
-    run_aged_hold();
     for (int channel = 0; channel < CHANNELS; channel++) begin
       aged_die[channel] = (channel + 11) % DIES;
       older_hard[channel] = 0;
@@ -1993,6 +1990,7 @@ module twill_rdu_tb;
       older_hard[channel] = (channel / 2) % 4;
     end
     aged_phase(aged_die, older_hard);
+    run_aged_hold();
   endtask
 
   task automatic aged_phase(int aged_die [CHANNELS], int older_hard [CHANNELS]);
@@ -2098,15 +2096,21 @@ module twill_rdu_tb;
 
   // HOLD FORMED IN THE CYCLE OF A HARD PICK
   // Die 3 has an aged soft context and a hard one while both map buffers are taken, and die 10 has a soft
-  // context of the same age. Where the hard pick of die 3 falls in the cycle its hold forms, the hold must
-  // stay with die 3, so the first free buffer goes to die 3 and not to die 10.
+  // context of about the same age. Where the hard pick of die 3 falls in the cycle its hold forms, the hold
+  // stays where the model puts it, and the first free buffer goes to that die.
   // That cycle cannot be seen at the ports, so a binary search over trials finds on every channel the last
   // release of die_ready that still lets the hard pick out. Each trial starts from a reset, which restarts
   // the aging counter, and the two channels of a partition use separate windows so that their picks never meet.
+  // The search holds only while the trials are alike. The answers to the hard retries of die 3 are held until
+  // the window ends, because on the shared link they would delay the reports of the channels whose windows
+  // come later, by as many cycles as other channels' offsets let answers out first. Every trial checks that
+  // its reports were taken in the same cycles as in the first.
   localparam int HOLD_AGED = 3;
   localparam int HOLD_LATER = 10;
   localparam int HOLD_WINDOW = 32;        // cycles searched for the hold
   localparam int HOLD_LEAD = 28;          // from the report of the aged context to the first cycle searched
+  longint hold_taken [CHANNELS][2];       // reports taken, from the trial's start
+  int hold_expected [CHANNELS];
 
   function automatic longint hold_report_cycle(int channel);
     return 200 + 3 * (channel / 2) + (HOLD_WINDOW + 40) * (channel % 2);
@@ -2119,19 +2123,26 @@ module twill_rdu_tb;
                             12'(random_below(1 << 12)), is_soft ? 12'hfff : 12'h010, 6'(random_below(64))), due);
   endtask
 
-  // Senses still queued in the sequencer are dropped with the reset, so that every trial starts alike.
+  // Senses still queued in the sequencer are dropped with the reset, so that every trial starts alike. The
+  // reads lost at a reset are answered after it, so a reset that left any is followed by another once they
+  // have drained.
   task automatic hold_reset();
-    rst_n = 1'b0;
-    wait_cycles(8);
-    rst_n = 1'b1;
-    wait_ready(2000);
-    for (int channel = 0; channel < CHANNELS; channel++) begin
-      sense_queue[channel].delete();
-      sense_start[channel].delete();
-      sense_beat[channel] = 0;
-      sense_last_presented[channel] = 1'b0;
-      refuse_soft[channel] = 1'b0;
-    end
+    do begin
+      rst_n = 1'b0;
+      wait_cycles(8);
+      rst_n = 1'b1;
+      wait_ready(2000);
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        sense_queue[channel].delete();
+        sense_start[channel].delete();
+        sense_beat[channel] = 0;
+        sense_last_presented[channel] = 1'b0;
+        refuse_soft[channel] = 1'b0;
+      end
+      if (settled())
+        break;
+      wait_settled("aged hold: reports left from before the reset", DRAIN_LIMIT);
+    end while (1);
   endtask
 
   task automatic hold_trial(int offset [CHANNELS], bit judge_order, output bit through [CHANNELS]);
@@ -2139,7 +2150,11 @@ module twill_rdu_tb;
     logic [15:0] holder_tags [CHANNELS][2];
     logic [15:0] aged_tags [CHANNELS];
     logic [15:0] later_tags [CHANNELS];
+    logic [15:0] hard_tags [CHANNELS];
     logic [15:0] first_soft [CHANNELS];
+    bit aged [DIES];
+    int expected_die;
+    int seen_die;
     bit seen [CHANNELS];
     longint origin;
     longint release_at [CHANNELS];
@@ -2152,6 +2167,7 @@ module twill_rdu_tb;
     origin = cycle;
     for (int channel = 0; channel < CHANNELS; channel++) begin
       gate_die[channel][HOLD_AGED] = 1'b1;
+      hold_die[channel][HOLD_AGED] = 1'b1;
       seen[channel] = 1'b0;
     end
     write_config(ADDRESS_SOFT, {9'h0, 3'd2, 1'b0, 3'd3, 12'hfff, 4'd15});
@@ -2168,7 +2184,9 @@ module twill_rdu_tb;
     for (int channel = 0; channel < CHANNELS; channel++) begin
       failure_due(channel, HOLD_AGED, 1'b1, origin + hold_report_cycle(channel), aged_tags[channel]);
       failure_due(channel, HOLD_LATER, 1'b1, origin + hold_report_cycle(channel) + 1, later_tags[channel]);
-      failure_due(channel, HOLD_AGED, 1'b0, origin + hold_report_cycle(channel) + 2, tag);
+      failure_due(channel, HOLD_AGED, 1'b0, origin + hold_report_cycle(channel) + 2, hard_tags[channel]);
+      watch_tag(aged_tags[channel]);
+      watch_tag(later_tags[channel]);
       release_at[channel] = origin + hold_report_cycle(channel) + HOLD_LEAD + offset[channel];
     end
     last_release = origin + hold_report_cycle(CHANNELS - 1) + HOLD_LEAD + HOLD_WINDOW;
@@ -2195,8 +2213,19 @@ module twill_rdu_tb;
           gate_die[channel][HOLD_AGED] = 1'b0;
       wait_cycles(1);
     end
-    for (int channel = 0; channel < CHANNELS; channel++)
+    for (int channel = 0; channel < CHANNELS; channel++) begin
       through[channel] = last_hard_command[channel][HOLD_AGED] > origin;
+      for (int index = 0; index < 2; index++) begin
+        longint taken;
+        taken = watch_accept[int'(index == 0 ? aged_tags[channel] : later_tags[channel])];
+        taken = (taken < 0) ? -1 : taken - origin;
+        if (hold_taken[channel][index] == 0)
+          hold_taken[channel][index] = taken;
+        else if (taken != hold_taken[channel][index])
+          fail($sformatf("aged hold: trials not alike, ch%0d report of die %0d taken at +%0d, in the first trial at +%0d",
+                         channel, index == 0 ? HOLD_AGED : HOLD_LATER, taken, hold_taken[channel][index]));
+      end
+    end
 
     // the first buffer to free goes to die 3
     if (judge_order) begin
@@ -2211,9 +2240,18 @@ module twill_rdu_tb;
           if (seen[channel] || !presenting_command[channel] || presented[channel][63:62] != COMMAND_SOFT)
             continue;
           first_soft[channel] = presented[channel][61:46];
-          if (first_soft[channel] != aged_tags[channel])
-            fail($sformatf("aged hold: ch%0d die %0d tag %h took the buffer held for die %0d tag %h (hard pick %s)",
-                           channel, HOLD_LATER, first_soft[channel], HOLD_AGED, aged_tags[channel],
+          entry = model.find(4'(channel), 4'(HOLD_AGED), hard_tags[channel]);
+          if (entry == null)
+            fail($sformatf("aged hold: ch%0d hard context of die %0d not found", channel, HOLD_AGED));
+          for (int die = 0; die < DIES; die++)
+            aged[die] = (die == HOLD_AGED || die == HOLD_LATER);
+          expected_die = model.hold_die(through[channel] ? entry.previous_pick : model.last_pick[channel], aged);
+          seen_die = int'(presented[channel][45:42]);
+          hold_expected[channel] = expected_die;
+          if (seen_die != expected_die)
+            fail($sformatf("aged hold: ch%0d die %0d tag %h took the buffer held for die %0d (last pick before the hold die %0d, hard pick of die %0d %s)",
+                           channel, seen_die, first_soft[channel], expected_die,
+                           through[channel] ? entry.previous_pick : model.last_pick[channel], HOLD_AGED,
                            through[channel] ? "as the hold formed" : "held back"));
           seen[channel] = 1'b1;
           done++;
@@ -2223,6 +2261,8 @@ module twill_rdu_tb;
     end
 
     // the hard retries are answered before the next reset, so that none is lost
+    for (int channel = 0; channel < CHANNELS; channel++)
+      release_holds(channel, HOLD_AGED);
     start = cycle;
     while (count_state(STATE_WAITING) > 0 || !link_idle()) begin
       if (cycle - start > 2000)
@@ -2246,6 +2286,8 @@ module twill_rdu_tb;
 
     // last offset with the hard pick out, and first without
     for (int channel = 0; channel < CHANNELS; channel++) begin
+      hold_taken[channel][0] = 0;
+      hold_taken[channel][1] = 0;
       low[channel] = -1;
       high[channel] = HOLD_WINDOW;
     end
@@ -2276,8 +2318,9 @@ module twill_rdu_tb;
       offset[channel] = low[channel];
     hold_trial(offset, 1'b1, through);
     for (int channel = 0; channel < CHANNELS; channel++)
-      $display("aged hold: ch%0d hard pick of die %0d at offset %0d %s, die %0d first", channel, HOLD_AGED,
-               low[channel], through[channel] ? "as the hold formed" : "held back", HOLD_AGED);
+      $display("aged hold: ch%0d reports taken at +%0d and +%0d, hard pick of die %0d at offset %0d %s, die %0d first",
+               channel, hold_taken[channel][0], hold_taken[channel][1], HOLD_AGED, low[channel],
+               through[channel] ? "as the hold formed" : "held back", hold_expected[channel]);
     hold_reset();
     for (int channel = 0; channel < CHANNELS; channel++)
       gate_die[channel][HOLD_AGED] = 1'b0;
