--- a/tb/oct_top_tb.sv
+++ b/tb/oct_top_tb.sv
@@ -146,6 +146,12 @@
   bit           count_lane_waits;
   int           lane_waits[2];
 
+  // Rate windows, in which both lanes offer a descriptor in every cycle to two different slices
+  bit           rate_window;
+  int           rate_low[2];
+  longint       rate_first_low[2];
+  int           rate_idle;
+
   // Merge fairness, one lane at a time
   localparam int FAIR_GAP = 16;
   bit           fairness_window;
@@ -164,10 +170,11 @@
     longint transferred;
     longint earliest;
     longint latest;
+    longint waits_until;
   } lane_record_t;
 
   // The pass bound follows from the round robin over eight stations. A slice counts as waiting while it has
-  // PLENTY records due. The lanes hold at most three of them and one more may be taken in the cycle, and once a
+  // PLENTY records due. Each lane holds at most three of them and one more may be taken in the cycle, and once a
   // backlog has filled the slice's station the slice refills it at one record a cycle, so one of the others waits
   // there. This rests on the station depth and the slice's rate, which the ports do not show.
   localparam int PASS_BOUND = 7;
@@ -185,6 +192,8 @@
   int           merge_waiting_slices[$];
   int           merge_of_slice[2][SLICES][$];
   bit           merge_shown[2][$];
+  bit           merge_ready[2][$];
+  int           merge_ready_lows[2][$];
   lane_record_t merge_records[2][$];
   int           merge_early_most[2][SLICES];
 
@@ -439,6 +448,18 @@
                      IDLE_STOP_CYCLES, idle_since));
     end
 
+    // Both lanes take a descriptor in every cycle of a rate window
+    if (rate_window) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if (!sampled_desc_valid[lane]) begin
+          rate_idle++;
+        end else if (!sampled_desc_ready[lane]) begin
+          if (rate_low[lane] == 0) rate_first_low[lane] = cycle;
+          rate_low[lane]++;
+        end
+      end
+    end
+
     // Descriptor transfers
     for (int lane = 0; lane < 2; lane++) begin
       if (count_lane_waits && sampled_desc_valid[lane] && !sampled_desc_ready[lane]) lane_waits[lane]++;
@@ -491,12 +512,14 @@
           entry.transferred = NEVER;
           entry.earliest = LONG_AGO;
           entry.latest = NEVER;
+          entry.waits_until = LONG_AGO;
           merge_records[lane].push_back(entry);
         end
         if (sampled_cmpl_valid[lane] && sampled_cmpl_ready[lane]) begin
           merge_records[lane][merge_records[lane].size() - 1].transferred = cycle;
         end
         merge_shown[lane].push_back(sampled_cmpl_valid[lane]);
+        merge_ready[lane].push_back(sampled_cmpl_ready[lane]);
       end
     end
 
@@ -1094,6 +1117,177 @@
     else awake_seen++;
   endtask
 
+  // Two descriptors a cycle to different slices
+  // In each phase both lanes offer a descriptor in every cycle, lane 0 to one slice and lane 1 to another. Apart
+  // from the packet phase every descriptor is a whole message at its domain's head, so the slices form two
+  // records a cycle and the release lanes must carry them at that rate.
+  localparam int RATE_ALTERNATE = 0;
+  localparam int RATE_ONE_RANDOM = 1;
+  localparam int RATE_BOTH_RANDOM = 2;
+  localparam int RATE_PACKETS = 3;
+  localparam int RATE_CYCLES = 3000;
+  localparam int RATE_MARGIN = 32;
+  localparam int RATE_START_BOUND = 200;
+
+  typedef struct {
+    string label;
+    int    kind;
+    int    slice0;
+    int    slice1_even;
+    int    slice1_odd;
+  } rate_case_t;
+
+  int rate_slot[2][SLICES];
+
+  // Lane 0 uses local domain 5 of each slice on slots 0 to 63, lane 1 local domain 10 on slots 64 to 127
+  function automatic int rate_domain(int lane, int slice);
+    return domain_of(slice, (lane == 0) ? 5 : 10);
+  endfunction
+
+  function automatic void send_rate_head(int lane, int slice);
+    int domain;
+
+    domain = rate_domain(lane, slice);
+    send(lane, make_descriptor(domain, 64 * lane + rate_slot[lane][slice], sender_seq[domain], 0, 64, 1, 1,
+                               'h230000 + 64 * lane + rate_slot[lane][slice]), 0, int'(DROP_NONE), 1);
+    sender_seq[domain] = (sender_seq[domain] + 1) % 65536;
+    rate_slot[lane][slice] = (rate_slot[lane][slice] + 1) % 64;
+  endfunction
+
+  function automatic int rate_other_slice(int slice);
+    return (slice + random_range(1, SLICES - 1)) % SLICES;
+  endfunction
+
+  // Messages of one to four packets of 64 bytes on lane 0, each message's packets in random order, so only the
+  // packet that completes a message forms a record
+  function automatic void send_rate_packets(int slice, int count);
+    int domain;
+    int packets;
+    int order[4];
+    int pick;
+    int swap;
+    int sent;
+
+    domain = rate_domain(0, slice);
+    sent = 0;
+    while (sent < count) begin
+      packets = random_range(1, 4);
+      for (int p = 0; p < 4; p++) order[p] = p;
+      for (int p = packets - 1; p > 0; p--) begin
+        pick = random_range(0, p);
+        swap = order[p];
+        order[p] = order[pick];
+        order[pick] = swap;
+      end
+      for (int p = 0; p < packets; p++) begin
+        send(0, make_descriptor(domain, rate_slot[0][slice], sender_seq[domain], 64 * order[p], 64,
+                                order[p] == packets - 1, 1, 'h231000 + rate_slot[0][slice]), 0, int'(DROP_NONE),
+             (p == packets - 1) ? 1 : 0);
+      end
+      sent += packets;
+      sender_seq[domain] = (sender_seq[domain] + 1) % 65536;
+      rate_slot[0][slice] = (rate_slot[0][slice] + 1) % 64;
+    end
+  endfunction
+
+  // Enough descriptors on each lane for the window and the cycles before it
+  function automatic void build_rate_phase(rate_case_t entry);
+    int count;
+    int slice0;
+    int slice1;
+
+    count = RATE_CYCLES + RATE_MARGIN;
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int s = 0; s < SLICES; s++) rate_slot[lane][s] = 0;
+    end
+    if (entry.kind == RATE_PACKETS) send_rate_packets(entry.slice0, count);
+    for (int n = 0; n < count; n++) begin
+      if (entry.kind == RATE_BOTH_RANDOM) slice0 = random_range(0, SLICES - 1);
+      else slice0 = entry.slice0;
+      if (entry.kind == RATE_ALTERNATE) slice1 = (n % 2 == 0) ? entry.slice1_even : entry.slice1_odd;
+      else slice1 = rate_other_slice(slice0);
+      if (entry.kind != RATE_PACKETS) send_rate_head(0, slice0);
+      send_rate_head(1, slice1);
+    end
+  endfunction
+
+  function automatic rate_case_t new_rate_case(string label, int kind, int slice0, int slice1_even = 0,
+                                               int slice1_odd = 0);
+    rate_case_t entry;
+
+    entry.label = label;
+    entry.kind = kind;
+    entry.slice0 = slice0;
+    entry.slice1_even = slice1_even;
+    entry.slice1_odd = slice1_odd;
+    return entry;
+  endfunction
+
+  task automatic rate_phases();
+    rate_case_t cases[$];
+    rate_case_t entry;
+    longint first[2];
+    longint transfers_start;
+    int slice;
+    int waited;
+    real rate;
+
+    cases.push_back(new_rate_case("rate, slice 0 against slices 1 and 2", RATE_ALTERNATE, 0, 1, 2));
+    cases.push_back(new_rate_case("rate, slice 2 against slices 5 and 7", RATE_ALTERNATE, 2, 5, 7));
+    cases.push_back(new_rate_case("rate, slice 4 against slices 1 and 6", RATE_ALTERNATE, 4, 1, 6));
+    slice = random_range(0, SLICES - 1);
+    cases.push_back(new_rate_case($sformatf("rate, slice %0d against random slices", slice), RATE_ONE_RANDOM,
+                                  slice));
+    cases.push_back(new_rate_case("rate, random pairs of slices", RATE_BOTH_RANDOM, 0));
+    slice = random_range(0, SLICES - 1);
+    cases.push_back(new_rate_case($sformatf("rate, packets on slice %0d against random slices", slice),
+                                  RATE_PACKETS, slice));
+
+    for (int i = 0; i < cases.size(); i++) begin
+      entry = cases[i];
+      first[0] = model.lane_descriptors[0];
+      first[1] = model.lane_descriptors[1];
+      build_rate_phase(entry);
+
+      // The window opens in the cycle after both lanes have transferred their first descriptor of the phase,
+      // because the block may be asleep until then. A block that takes none is stuck, and the drain at the end
+      // of the run reports what it holds.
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
+      rate_low[0] = 0;
+      rate_low[1] = 0;
+      rate_idle = 0;
+      transfers_start = desc_transfers;
+      rate_window = 1;
+      wait_cycles(RATE_CYCLES);
+      rate_window = 0;
+      rate = real'(desc_transfers - transfers_start) / real'(RATE_CYCLES);
+      $display("NOTE %s: %0.3f descriptors a cycle, ready low in %0d cycles on lane 0 and %0d on lane 1",
+               entry.label, $floor(rate * 1000.0) / 1000.0, rate_low[0], rate_low[1]);
+
+      if (rate_idle != 0) fail($sformatf("bench: %s: a lane offered nothing in %0d cycles", entry.label, rate_idle));
+      for (int lane = 0; lane < 2; lane++) begin
+        if (rate_low[lane] != 0) begin
+          fail($sformatf("%s: desc%0d_ready low in %0d of %0d cycles, first at cycle %0d", entry.label, lane,
+                         rate_low[lane], RATE_CYCLES, rate_first_low[lane]));
+        end
+      end
+      if (desc_transfers - transfers_start < 2 * longint'(RATE_CYCLES)) begin
+        fail($sformatf("%s: %0d descriptors in %0d cycles, below two a cycle", entry.label,
+                       desc_transfers - transfers_start, RATE_CYCLES));
+      end
+      drain(entry.label);
+    end
+  endtask
+
   // Workload: both lanes busy in every cycle, each descriptor a whole message at its domain's head
   task automatic test_workload();
     longint window_start;
@@ -1132,8 +1326,8 @@
     $display("FIGURE workload_end_ns %0.1f", $realtime);
     $display("FIGURE desc_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
     if (desc_transfers - transfers_start < 2 * longint'(window_cycles)) begin
-      $display("NOTE %0d descriptors in %0d cycles, below two a cycle", desc_transfers - transfers_start,
-               window_cycles);
+      fail($sformatf("workload: %0d descriptors in %0d cycles, below two a cycle", desc_transfers - transfers_start,
+                     window_cycles));
     end
 
     drain("workload");
@@ -2779,11 +2973,12 @@
     check_counters("DROP_SEEN");
   endtask
 
-  // Merge rules of release 1.2 at the ports
+  // Merge rules at the ports, with the terms of release 2.3
   function automatic void open_merge_window();
     merge_plenty.delete();
     for (int lane = 0; lane < 2; lane++) begin
       merge_shown[lane].delete();
+      merge_ready[lane].delete();
       merge_records[lane].delete();
     end
     merge_judge_from = NEVER;
@@ -2813,18 +3008,46 @@
   // port was empty, less one, after the take of record k - 1, and after the transfer of record k - 3, because
   // a lane holds at most three records. It lies at least two cycles before the record is shown, since the
   // record moves into the lane's queue in the cycle after the take.
+  // A record of slice C can wait behind an empty port until the other lane has transferred every record that
+  // it held when the record was taken, whatever their slices, provided that one of them was of C, and the
+  // lane's later records wait behind it. Where the other lane transferred a record of C before this record was
+  // shown, an empty port up to the other lane's last transfer before the record was shown therefore says
+  // nothing of the take.
   function automatic void place_takes(int lane);
     longint last_empty;
     longint scan;
     longint earliest;
     int index;
+    int other;
+    int slice;
+    int next_other[SLICES];
+    int next_any;
+    longint last_other;
 
+    other = 1 - lane;
+    for (int s = 0; s < SLICES; s++) next_other[s] = 0;
+    next_any = 0;
+    last_other = LONG_AGO;
     last_empty = LONG_AGO;
     scan = merge_start;
     for (int k = 0; k < merge_records[lane].size(); k++) begin
+      slice = merge_records[lane][k].slice;
+      while (next_other[slice] < merge_of_slice[other][slice].size() &&
+             merge_records[other][merge_of_slice[other][slice][next_other[slice]]].transferred <
+             merge_records[lane][k].shown) begin
+        merge_records[lane][k].waits_until =
+          merge_records[other][merge_of_slice[other][slice][next_other[slice]]].transferred;
+        next_other[slice]++;
+      end
+      while (next_any < merge_records[other].size() &&
+             merge_records[other][next_any].transferred < merge_records[lane][k].shown) begin
+        last_other = merge_records[other][next_any].transferred;
+        next_any++;
+      end
+      if (merge_records[lane][k].waits_until != LONG_AGO) merge_records[lane][k].waits_until = last_other;
       while (scan < merge_records[lane][k].shown) begin
         index = scan - merge_start;
-        if (!merge_shown[lane][index]) last_empty = scan;
+        if (!merge_shown[lane][index] && scan > merge_records[lane][k].waits_until) last_empty = scan;
         scan++;
       end
       earliest = last_empty - 1;
@@ -2854,21 +3077,38 @@
     end
   endfunction
 
-  // Whether the other lane may hold, or for lane 1 also take, a record of the slice somewhere in cycles first
-  // to last. Next is the first of the other lane's records of the slice that may still matter, and both its
-  // transfer and its earliest take grow with it.
+  // Host ready of a lane low in some cycle from first to last. Cycles outside the window count as low.
+  function automatic bit merge_ready_low(int lane, longint first, longint last);
+    if (first < merge_start || last - merge_start + 1 >= merge_ready_lows[lane].size()) return 1;
+    return merge_ready_lows[lane][last - merge_start + 1] != merge_ready_lows[lane][first - merge_start];
+  endfunction
+
+  // Whether the lane may be kept from the slice somewhere in cycles first to last. The other lane keeps it away
+  // only in a cycle in which it may hold a record of the slice and its host had ready low in the cycle before.
+  // Lane 1 is also kept from a station that lane 0 may take in the same cycle. Next is the first of the other
+  // lane's records of the slice that may still matter, and both its transfer and its earliest take grow with it.
   function automatic bit merge_blocked(int lane, int slice, longint first, longint last, inout int next);
     int other;
     int record;
+    longint hold_first;
+    longint hold_last;
 
     other = 1 - lane;
     while (next < merge_of_slice[other][slice].size() &&
            merge_records[other][merge_of_slice[other][slice][next]].transferred < first) begin
       next++;
     end
-    if (next >= merge_of_slice[other][slice].size()) return 0;
-    record = merge_of_slice[other][slice][next];
-    return merge_records[other][record].earliest + ((lane == 0) ? 1 : 0) <= last;
+    for (int k = next; k < merge_of_slice[other][slice].size(); k++) begin
+      record = merge_of_slice[other][slice][k];
+      if (merge_records[other][record].earliest > last) break;
+      if (lane == 1 && merge_records[other][record].latest >= first) return 1;
+      hold_first = merge_records[other][record].earliest + 1;
+      if (hold_first < first) hold_first = first;
+      hold_last = merge_records[other][record].transferred;
+      if (hold_last > last) hold_last = last;
+      if (hold_first <= hold_last && merge_ready_low(other, hold_first - 1, hold_last - 1)) return 1;
+    end
+    return 0;
   endfunction
 
   // We count a pass of lane L over slice C only where the specification must count one. The take lies in its
@@ -2888,6 +3128,7 @@
     int most_slice;
     int most_index;
     int idle;
+    int next_shown;
     int could_take;
     int could_slice;
     longint could_cycle;
@@ -2946,16 +3187,19 @@
       end
     end
 
-    // Work conservation. A port empty in cycle u means that the lane had space in cycle u - 2 and took
-    // nothing, so no slice that it could take may wait then.
+    // Work conservation. A port empty in cycle u, with no record of the lane waiting behind it, means that the
+    // lane had space in cycle u - 2 and took nothing, so no slice that it could take may wait then.
     idle = 0;
     could_take = 0;
     could_slice = -1;
     could_cycle = 0;
+    next_shown = 0;
     for (int s = 0; s < SLICES; s++) next_block[s] = 0;
     for (longint u = merge_judge_from + 2; u <= finish; u++) begin
       index = u - merge_start;
       if (merge_shown[lane][index]) continue;
+      while (next_shown < merge_records[lane].size() && merge_records[lane][next_shown].shown <= u) next_shown++;
+      if (next_shown < merge_records[lane].size() && u <= merge_records[lane][next_shown].waits_until) continue;
       take_cycle = u - 2;
       due = 0;
       could = 0;
@@ -3016,14 +3260,20 @@
       if (seen) merge_waiting_slices.push_back(s);
     end
 
-    place_takes(0);
-    place_takes(1);
+    // Each lane's records by slice, and its cycles of host ready low as running counts
     for (int lane = 0; lane < 2; lane++) begin
       for (int s = 0; s < SLICES; s++) merge_of_slice[lane][s].delete();
       for (int k = 0; k < merge_records[lane].size(); k++) begin
         merge_of_slice[lane][merge_records[lane][k].slice].push_back(k);
       end
+      merge_ready_lows[lane].delete();
+      merge_ready_lows[lane].push_back(0);
+      for (int i = 0; i < merge_ready[lane].size(); i++) begin
+        merge_ready_lows[lane].push_back(merge_ready_lows[lane][i] + (merge_ready[lane][i] ? 0 : 1));
+      end
     end
+    place_takes(0);
+    place_takes(1);
     judge_lane(label, 0);
     judge_lane(label, 1);
   endfunction
@@ -3755,6 +4005,7 @@
     foreach (expected_per_slice[slice]) expected_per_slice[slice] = 0;
     foreach (drop_quiet[slice]) drop_quiet[slice] = 0;
     merge_window = 0;
+    rate_window = 0;
     merge_pattern_on = 0;
     merge_split = NEVER;
     fairness_window = 0;
@@ -3851,7 +4102,13 @@
         settle("register port, core reset between the cases");
         test_held_records();
       end
-      "fairness", "merge_toggle", "merge_deep", "merge_held": test_merge_rules();
+      // The rate phases run after the merge cases of the run with both hosts ready, so that the workload run,
+      // whose activity gives the power figures, stays as it was.
+      "fairness": begin
+        test_merge_rules();
+        rate_phases();
+      end
+      "merge_toggle", "merge_deep", "merge_held": test_merge_rules();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
