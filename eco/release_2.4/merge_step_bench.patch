--- a/tb/oct_top_tb.sv
+++ b/tb/oct_top_tb.sv
@@ -152,6 +152,10 @@
   longint       rate_first_low[2];
   int           rate_idle;
 
+  // Host ready held low from the first to the last cycle given, per release lane
+  longint       ready_hold_first[2];
+  longint       ready_hold_last[2];
+
   // Merge fairness, one lane at a time
   localparam int FAIR_GAP = 16;
   bit           fairness_window;
@@ -561,6 +565,7 @@
       if (cmpl_ready_percent[lane] >= 100) cmpl_ready[lane] = 1;
       else if (cmpl_ready_percent[lane] <= 0) cmpl_ready[lane] = 0;
       else cmpl_ready[lane] = chance(cmpl_ready_percent[lane]);
+      if (cycle + 1 >= ready_hold_first[lane] && cycle + 1 <= ready_hold_last[lane]) cmpl_ready[lane] = 0;
     end
   end
 
@@ -1144,11 +1149,11 @@
     return domain_of(slice, (lane == 0) ? 5 : 10);
   endfunction
 
-  function automatic void send_rate_head(int lane, int slice);
+  function automatic void send_rate_head(int lane, int slice, bit required = 1);
     int domain;
 
     domain = rate_domain(lane, slice);
-    send(lane, make_descriptor(domain, 64 * lane + rate_slot[lane][slice], sender_seq[domain], 0, 64, 1, 1,
+    send(lane, make_descriptor(domain, 64 * lane + rate_slot[lane][slice], sender_seq[domain], 0, 64, 1, required,
                                'h230000 + 64 * lane + rate_slot[lane][slice]), 0, int'(DROP_NONE), 1);
     sender_seq[domain] = (sender_seq[domain] + 1) % 65536;
     rate_slot[lane][slice] = (rate_slot[lane][slice] + 1) % 64;
@@ -1288,6 +1293,174 @@
     end
   endtask
 
+  // Recovery after a hold of one host
+  // Lane 0 sends whole messages of one domain of slice 0, and lane 1 those of slices 1 and 2 in turn, both
+  // from the same cycle and with required clear. Cycle 0 of a case is the one in which the first two
+  // descriptors transfer. One host then holds ready low for some cycles, and after the hold both descriptor
+  // lanes must be ready again within RECOVERY_CYCLES and stay ready to the end of RECOVERY_WINDOW. The
+  // recovery of a case is the last cycle in which a descriptor ready is low, counted from the last cycle of
+  // the hold.
+  localparam int RECOVERY_CYCLES = 96;
+  localparam int RECOVERY_WINDOW = 3000;
+  localparam int RECOVERY_FIRST_START = 300;
+  localparam int RECOVERY_STARTS = 4;
+  localparam int RECOVERY_LENGTHS = 9;
+  localparam int RECOVERY_LENGTH[RECOVERY_LENGTHS] = '{1, 2, 3, 5, 8, 13, 21, 34, 60};
+
+  typedef struct {
+    string label;
+    int    start;
+    int    length;
+    int    length_index;
+  } recovery_case_t;
+
+  function automatic recovery_case_t new_recovery_case(string label, int start, int length, int length_index);
+    recovery_case_t entry;
+
+    entry.label = label;
+    entry.start = start;
+    entry.length = length;
+    entry.length_index = length_index;
+    return entry;
+  endfunction
+
+  // Each case drains the block and lets it fall asleep, so that every case starts as the first one does after
+  // the power-on clear
+  task automatic ready_recovery(int host);
+    recovery_case_t cases[$];
+    recovery_case_t entry;
+    longint first[2];
+    longint origin;
+    longint hold_first;
+    longint hold_last;
+    longint transfers_start;
+    int count;
+    int waited;
+    int after;
+    int recovery;
+    int idle;
+    int early[2];
+    int low[2];
+    int late[2];
+    int worst[RECOVERY_LENGTHS];
+    int worst_all;
+    string unit;
+    string label;
+    string lows;
+    string by_length;
+    real rate;
+
+    if (host == 0) begin
+      cases.push_back(new_recovery_case("recovery, cmpl0_ready low in cycle 301 after the power-on clear", 301, 1,
+                                        0));
+    end
+    for (int k = 0; k < RECOVERY_LENGTHS; k++) begin
+      for (int start = RECOVERY_FIRST_START; start < RECOVERY_FIRST_START + RECOVERY_STARTS; start++) begin
+        if (RECOVERY_LENGTH[k] == 1) unit = "cycle";
+        else unit = "cycles";
+        label = $sformatf("recovery, cmpl%0d_ready low for %0d %s from cycle %0d", host, RECOVERY_LENGTH[k], unit,
+                          start);
+        cases.push_back(new_recovery_case(label, start, RECOVERY_LENGTH[k], k));
+      end
+    end
+    for (int k = 0; k < RECOVERY_LENGTHS; k++) worst[k] = 0;
+
+    for (int i = 0; i < cases.size(); i++) begin
+      entry = cases[i];
+
+      // Stream of the case
+      count = entry.start + entry.length + RECOVERY_WINDOW + RATE_MARGIN;
+      for (int lane = 0; lane < 2; lane++) begin
+        for (int s = 0; s < SLICES; s++) rate_slot[lane][s] = 0;
+      end
+      first[0] = model.lane_descriptors[0];
+      first[1] = model.lane_descriptors[1];
+      for (int n = 0; n < count; n++) begin
+        send_rate_head(0, 0, 0);
+        send_rate_head(1, (n % 2 == 0) ? 1 : 2, 0);
+      end
+
+      // Cycle 0
+      waited = 0;
+      while ((model.lane_descriptors[0] == first[0] || model.lane_descriptors[1] == first[1]) &&
+             waited <= RATE_START_BOUND) begin
+        wait_cycles(1);
+        waited++;
+      end
+      if (waited > RATE_START_BOUND) begin
+        fail($sformatf("%s: a descriptor lane took nothing in %0d cycles", entry.label, RATE_START_BOUND));
+        break;
+      end
+      if (model.lane_descriptors[0] != first[0] + 1 || model.lane_descriptors[1] != first[1] + 1) begin
+        fail($sformatf("%s: the first descriptors of the two lanes transferred in different cycles", entry.label));
+      end
+      origin = cycle;
+      hold_first = origin + entry.start;
+      hold_last = hold_first + entry.length - 1;
+      ready_hold_first[host] = hold_first;
+      ready_hold_last[host] = hold_last;
+
+      // Descriptor ready before, during and after the hold
+      for (int lane = 0; lane < 2; lane++) begin
+        early[lane] = 0;
+        low[lane] = 0;
+        late[lane] = 0;
+      end
+      recovery = 0;
+      idle = 0;
+      transfers_start = 0;
+      while (cycle < hold_last + RECOVERY_WINDOW) begin
+        wait_cycles(1);
+        if (cycle == hold_last + RECOVERY_CYCLES) transfers_start = desc_transfers;
+        for (int lane = 0; lane < 2; lane++) begin
+          if (!sampled_desc_valid[lane]) begin
+            idle++;
+          end else if (!sampled_desc_ready[lane]) begin
+            after = int'(cycle - hold_last);
+            if (cycle < hold_first) early[lane]++;
+            if (after > 0) low[lane]++;
+            if (after > recovery) recovery = after;
+            if (after > RECOVERY_CYCLES) late[lane]++;
+          end
+        end
+      end
+      ready_hold_first[host] = NEVER;
+      ready_hold_last[host] = LONG_AGO;
+      rate = real'(desc_transfers - transfers_start) / real'(RECOVERY_WINDOW - RECOVERY_CYCLES);
+      lows = $sformatf("desc0_ready low in %0d cycles and desc1_ready in %0d after the hold", low[0], low[1]);
+      $display("NOTE %s: recovery %0d cycles, %s, %0.3f descriptors a cycle past %0d", entry.label, recovery, lows,
+               $floor(rate * 1000.0) / 1000.0, RECOVERY_CYCLES);
+
+      if (idle != 0) fail($sformatf("bench: %s: a lane offered nothing in %0d cycles", entry.label, idle));
+      if (early[0] != 0 || early[1] != 0) begin
+        fail($sformatf("%s: desc0_ready low in %0d and desc1_ready in %0d cycles before the hold", entry.label,
+                       early[0], early[1]));
+      end
+      if (late[0] != 0 || late[1] != 0) begin
+        fail($sformatf("%s: desc0_ready low in %0d cycles and desc1_ready in %0d past %0d after the hold, the last %0d",
+                       entry.label, late[0], late[1], RECOVERY_CYCLES, recovery));
+      end
+      if (recovery > worst[entry.length_index]) worst[entry.length_index] = recovery;
+      drain(entry.label);
+
+      waited = 0;
+      while ((desc_ready[0] || desc_ready[1]) && waited <= 2 * IDLE_STOP_CYCLES) begin
+        wait_cycles(1);
+        waited++;
+      end
+    end
+
+    // Largest recovery by hold length
+    worst_all = 0;
+    by_length = "";
+    for (int k = 0; k < RECOVERY_LENGTHS; k++) begin
+      if (worst[k] > worst_all) worst_all = worst[k];
+      by_length = {by_length, $sformatf(" %0d:%0d", RECOVERY_LENGTH[k], worst[k])};
+    end
+    $display("NOTE recovery after holds of cmpl%0d_ready: at most %0d cycles, against %0d (length:cycles%s)", host,
+             worst_all, RECOVERY_CYCLES, by_length);
+  endtask
+
   // Workload: both lanes busy in every cycle, each descriptor a whole message at its domain's head
   task automatic test_workload();
     longint window_start;
@@ -2973,7 +3146,7 @@
     check_counters("DROP_SEEN");
   endtask
 
-  // Merge rules at the ports, with the terms of release 2.3
+  // Merge rules at the ports, with the terms of release 2.4
   function automatic void open_merge_window();
     merge_plenty.delete();
     for (int lane = 0; lane < 2; lane++) begin
@@ -3084,9 +3257,13 @@
   endfunction
 
   // Whether the lane may be kept from the slice somewhere in cycles first to last. The other lane keeps it away
-  // only in a cycle in which it may hold a record of the slice and its host had ready low in the cycle before.
+  // only in a cycle in which it may hold a record of the slice and is out of step. The ports do not show whether
+  // a lane is in step, but both lanes are in step in every cycle that follows STEP_CYCLES cycles of both hosts
+  // ready, so we count the other lane as out of step wherever either host had ready low in one of those cycles.
   // Lane 1 is also kept from a station that lane 0 may take in the same cycle. Next is the first of the other
   // lane's records of the slice that may still matter, and both its transfer and its earliest take grow with it.
+  localparam int STEP_CYCLES = 4;
+
   function automatic bit merge_blocked(int lane, int slice, longint first, longint last, inout int next);
     int other;
     int record;
@@ -3106,15 +3283,17 @@
       if (hold_first < first) hold_first = first;
       hold_last = merge_records[other][record].transferred;
       if (hold_last > last) hold_last = last;
-      if (hold_first <= hold_last && merge_ready_low(other, hold_first - 1, hold_last - 1)) return 1;
+      if (hold_first > hold_last) continue;
+      if (merge_ready_low(0, hold_first - STEP_CYCLES, hold_last - 1)) return 1;
+      if (merge_ready_low(1, hold_first - STEP_CYCLES, hold_last - 1)) return 1;
     end
     return 0;
   endfunction
 
   // We count a pass of lane L over slice C only where the specification must count one. The take lies in its
-  // interval, C waits throughout it, and the other lane can neither hold nor (for lane 1) take a record of C
-  // anywhere in it. A take of C by the other lane that may lie between a pass and the take judged ends the
-  // count, as does a take of C by L. So our count never exceeds the specification's and the bound applies.
+  // interval, C waits throughout it, and merge_blocked finds nothing that may keep L from C anywhere in it. A
+  // take of C by the other lane that may lie between a pass and the take judged ends the count, as does a take
+  // of C by L. So our count never exceeds the specification's and the bound applies.
   function automatic void judge_lane(string label, int lane);
     int next_block[SLICES];
     int next_reset[SLICES];
@@ -4006,6 +4185,10 @@
     foreach (drop_quiet[slice]) drop_quiet[slice] = 0;
     merge_window = 0;
     rate_window = 0;
+    ready_hold_first[0] = NEVER;
+    ready_hold_first[1] = NEVER;
+    ready_hold_last[0] = LONG_AGO;
+    ready_hold_last[1] = LONG_AGO;
     merge_pattern_on = 0;
     merge_split = NEVER;
     fairness_window = 0;
@@ -4108,7 +4291,13 @@
         test_merge_rules();
         rate_phases();
       end
-      "merge_toggle", "merge_deep", "merge_held": test_merge_rules();
+      "merge_toggle", "merge_deep": test_merge_rules();
+      // The bench has no room for another run, so the recovery cases follow the held-host merge case.
+      "merge_held": begin
+        test_merge_rules();
+        ready_recovery(0);
+        ready_recovery(1);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
