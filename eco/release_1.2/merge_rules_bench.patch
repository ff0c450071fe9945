--- a/tb/oct_top_tb.sv
+++ b/tb/oct_top_tb.sv
@@ -155,17 +155,38 @@
   longint       passed_over_cycle[2][SLICES];
   int           held_slices[$];
 
-  // Merge fairness with both release lanes ready, judged after the drain. A lane holds a record of a slice
-  // while its port shows that record.
+  // Merge rules, judged from the ports once a window has drained. A lane transfers its records in the order in
+  // which it took them, so we number them in transfer order and place each take in the interval of cycles that
+  // the ports leave open for it.
   typedef struct {
-    longint   cycle;
-    int       slice;
-    bit [7:0] waiting;
-    bit [7:0] other_holds;
-  } lane_transfer_t;
-
-  bit             both_lanes_window;
-  lane_transfer_t lane_transfers[2][$];
+    int     slice;
+    longint shown;
+    longint transferred;
+    longint earliest;
+    longint latest;
+  } lane_record_t;
+
+  // The pass bound follows from the round robin over eight stations. A slice counts as waiting while it has
+  // PLENTY records due. The lanes hold at most three of them and one more may be taken in the cycle, and once a
+  // backlog has filled the slice's station the slice refills it at one record a cycle, so one of the others waits
+  // there. This rests on the station depth and the slice's rate, which the ports do not show.
+  localparam int PASS_BOUND = 7;
+  localparam int PLENTY = 8;
+  localparam longint LONG_AGO = -64'sd1_000_000_000;
+  localparam longint NEVER = 64'sd1_000_000_000;
+
+  bit           merge_window;
+  bit           merge_pattern_on;
+  longint       merge_start;
+  longint       merge_judge_from;
+  longint       merge_split;
+  bit [7:0]     merge_plenty[$];
+  int           merge_gaps[SLICES][$];
+  int           merge_waiting_slices[$];
+  int           merge_of_slice[2][SLICES][$];
+  bit           merge_shown[2][$];
+  lane_record_t merge_records[2][$];
+  int           merge_early_most[2][SLICES];
 
   // DROP_SEEN settles once the slice has had this many cycles with no record due after its last drop. The
   // input queue, the pipeline and the credit loop of a slice drain well within that.
@@ -450,23 +471,30 @@
                      record_text(sampled_record[0]), record_text(sampled_record[1])));
     end
 
-    // Transfers with both lanes ready, with the slices that had records due and those the other lane showed
-    if (both_lanes_window) begin
-      bit [7:0] waiting;
-
-      waiting = '0;
-      for (int slice = 0; slice < SLICES; slice++) waiting[slice] = expected_per_slice[slice] != 0;
+    // Release lanes while a merge window is open: each new record at a port, its transfer, and the slices
+    // with plenty of records due
+    if (merge_window) begin
+      bit [7:0] plenty;
+
+      if (merge_plenty.size() == 0) merge_start = cycle;
+      for (int slice = 0; slice < SLICES; slice++) plenty[slice] = expected_per_slice[slice] >= PLENTY;
+      merge_plenty.push_back(plenty);
       for (int lane = 0; lane < 2; lane++) begin
-        if (checks_armed && sampled_cmpl_valid[lane] && sampled_cmpl_ready[lane]) begin
-          lane_transfer_t entry;
+        if (sampled_cmpl_valid[lane] &&
+            (merge_shown[lane].size() == 0 || !previous_presented[lane] || previous_taken[lane])) begin
+          lane_record_t entry;
 
-          entry.cycle = cycle;
           entry.slice = int'(sampled_record[lane].domain[2:0]);
-          entry.waiting = waiting;
-          entry.other_holds = '0;
-          if (sampled_cmpl_valid[1 - lane]) entry.other_holds[sampled_record[1 - lane].domain[2:0]] = 1'b1;
-          lane_transfers[lane].push_back(entry);
+          entry.shown = cycle;
+          entry.transferred = NEVER;
+          entry.earliest = LONG_AGO;
+          entry.latest = NEVER;
+          merge_records[lane].push_back(entry);
+        end
+        if (sampled_cmpl_valid[lane] && sampled_cmpl_ready[lane]) begin
+          merge_records[lane][merge_records[lane].size() - 1].transferred = cycle;
         end
+        merge_shown[lane].push_back(sampled_cmpl_valid[lane]);
       end
     end
 
@@ -2726,81 +2754,448 @@
     check_counters("DROP_SEEN");
   endtask
 
-  // Merge fairness with both release lanes always ready. The busy slices first build a backlog with both lanes
-  // held.
-  // For each lane and slice we count the lane's transfers of other slices while the slice had records due and
-  // the other lane's port did not show one of its records; serving the slice, or its running out of records,
-  // starts the count again.
-  task automatic both_lanes_fairness(int slices, int backlog, string label);
-    lane_transfer_t entry;
-    int passed[SLICES];
-    int worst;
-    int worst_slice;
-    int worst_index;
-    int served[2][SLICES];
-    string trace;
+  // Merge rules of release 1.2 at the ports
+  function automatic void open_merge_window();
+    merge_plenty.delete();
+    for (int lane = 0; lane < 2; lane++) begin
+      merge_shown[lane].delete();
+      merge_records[lane].delete();
+    end
+    merge_judge_from = NEVER;
+    merge_window = 1;
+  endfunction
 
-    cmpl_ready_percent[0] = 0;
-    cmpl_ready_percent[1] = 0;
-    for (int i = 0; i < backlog; i++) begin
-      for (int slice = 0; slice < slices; slice++) begin
-        send_whole(slice / 4, domain_of(slice, 16 + i % 4), 32 + i % 32);
+  // A slice has a record waiting in every cycle from first to last, from the judged part of the window only
+  function automatic bit merge_waiting(int slice, longint first, longint last);
+    int from;
+    int to;
+
+    if (first < merge_start || first > last || last - merge_start + 1 >= merge_gaps[slice].size()) return 0;
+    from = first - merge_start;
+    to = last - merge_start + 1;
+    return merge_gaps[slice][to] == merge_gaps[slice][from];
+  endfunction
+
+  // Host ready of one lane, high for the given cycles out of every period
+  task automatic drive_ready_pattern(int lane, int high, int period);
+    while (merge_pattern_on) begin
+      cmpl_ready_percent[lane] = (int'((cycle + 1) % period) < high) ? 100 : 0;
+      wait_cycles(1);
+    end
+  endtask
+
+  // The lane's take of its record k can lie only after the last cycle before the record was shown in which the
+  // port was empty, less one, after the take of record k - 1, and after the transfer of record k - 3, because
+  // a lane holds at most three records. It lies at least two cycles before the record is shown, since the
+  // record moves into the lane's queue in the cycle after the take.
+  function automatic void place_takes(int lane);
+    longint last_empty;
+    longint scan;
+    longint earliest;
+    int index;
+
+    last_empty = LONG_AGO;
+    scan = merge_start;
+    for (int k = 0; k < merge_records[lane].size(); k++) begin
+      while (scan < merge_records[lane][k].shown) begin
+        index = scan - merge_start;
+        if (!merge_shown[lane][index]) last_empty = scan;
+        scan++;
+      end
+      earliest = last_empty - 1;
+      if (k >= 1 && merge_records[lane][k - 1].earliest + 1 > earliest) begin
+        earliest = merge_records[lane][k - 1].earliest + 1;
+      end
+      if (k >= 3 && merge_records[lane][k - 3].transferred + 1 > earliest) begin
+        earliest = merge_records[lane][k - 3].transferred + 1;
+      end
+      merge_records[lane][k].earliest = earliest;
+      merge_records[lane][k].latest = merge_records[lane][k].shown - 2;
+    end
+    for (int k = merge_records[lane].size() - 2; k >= 0; k--) begin
+      if (merge_records[lane][k + 1].latest - 1 < merge_records[lane][k].latest) begin
+        merge_records[lane][k].latest = merge_records[lane][k + 1].latest - 1;
+      end
+    end
+    for (int k = 0; k < merge_records[lane].size(); k++) begin
+      if (merge_records[lane][k].transferred == NEVER) begin
+        fail($sformatf("bench: merge window closed before lane %0d transferred its record shown at cycle %0d", lane,
+                       merge_records[lane][k].shown));
+      end else if (merge_records[lane][k].earliest > merge_records[lane][k].latest) begin
+        fail($sformatf("lane %0d shows its record of slice %0d at cycle %0d, which no take of one record a cycle %s",
+                       lane, merge_records[lane][k].slice, merge_records[lane][k].shown,
+                       "into a queue of three can explain"));
       end
     end
-    wait_cycles(300);
+  endfunction
 
-    lane_transfers[0].delete();
-    lane_transfers[1].delete();
-    both_lanes_window = 1;
-    cmpl_ready_percent[0] = 100;
-    cmpl_ready_percent[1] = 100;
-    wait_lanes_empty(label);
-    wait_records(label);
-    both_lanes_window = 0;
+  // Whether the other lane may hold, or for lane 1 also take, a record of the slice somewhere in cycles first
+  // to last. Next is the first of the other lane's records of the slice that may still matter, and both its
+  // transfer and its earliest take grow with it.
+  function automatic bit merge_blocked(int lane, int slice, longint first, longint last, inout int next);
+    int other;
+    int record;
 
-    for (int lane = 0; lane < 2; lane++) begin
-      worst = 0;
-      worst_slice = -1;
-      worst_index = 0;
-      foreach (passed[slice]) passed[slice] = 0;
-      for (int slice = 0; slice < SLICES; slice++) served[lane][slice] = 0;
-      foreach (lane_transfers[lane][i]) begin
-        entry = lane_transfers[lane][i];
-        served[lane][entry.slice]++;
-        for (int slice = 0; slice < SLICES; slice++) begin
-          if (slice == entry.slice || !entry.waiting[slice]) begin
-            passed[slice] = 0;
-          end else if (!entry.other_holds[slice]) begin
-            passed[slice]++;
-            if (passed[slice] > worst) begin
-              worst = passed[slice];
-              worst_slice = slice;
-              worst_index = i;
-            end
+    other = 1 - lane;
+    while (next < merge_of_slice[other][slice].size() &&
+           merge_records[other][merge_of_slice[other][slice][next]].transferred < first) begin
+      next++;
+    end
+    if (next >= merge_of_slice[other][slice].size()) return 0;
+    record = merge_of_slice[other][slice][next];
+    return merge_records[other][record].earliest + ((lane == 0) ? 1 : 0) <= last;
+  endfunction
+
+  // We count a pass of lane L over slice C only where the specification must count one. The take lies in its
+  // interval, C waits throughout it, and the other lane can neither hold nor (for lane 1) take a record of C
+  // anywhere in it. A take of C by the other lane that may lie between a pass and the take judged ends the
+  // count, as does a take of C by L. So our count never exceeds the specification's and the bound applies.
+  function automatic void judge_lane(string label, int lane);
+    int next_block[SLICES];
+    int next_reset[SLICES];
+    longint reset_after[SLICES];
+    longint passes[SLICES][$];
+    int served[SLICES];
+    int other;
+    int slice;
+    int record;
+    int most;
+    int most_slice;
+    int most_index;
+    int idle;
+    int could_take;
+    int could_slice;
+    longint could_cycle;
+    longint finish;
+    longint take_cycle;
+    lane_record_t take;
+    bit due;
+    bit could;
+    int index;
+    string text;
+
+    other = 1 - lane;
+    finish = merge_start + merge_plenty.size() - 1;
+    most = 0;
+    most_slice = -1;
+    most_index = 0;
+    for (int s = 0; s < SLICES; s++) begin
+      next_block[s] = 0;
+      next_reset[s] = 0;
+      reset_after[s] = LONG_AGO;
+      served[s] = 0;
+      merge_early_most[lane][s] = 0;
+    end
+
+    // Passes over the slices that wait at some time
+    for (int k = 0; k < merge_records[lane].size(); k++) begin
+      take = merge_records[lane][k];
+      served[take.slice]++;
+      for (int w = 0; w < merge_waiting_slices.size(); w++) begin
+        slice = merge_waiting_slices[w];
+        if (slice == take.slice) begin
+          passes[slice].delete();
+          continue;
+        end
+
+        while (next_reset[slice] < merge_of_slice[other][slice].size() &&
+               merge_records[other][merge_of_slice[other][slice][next_reset[slice]]].earliest <= take.latest) begin
+          record = merge_of_slice[other][slice][next_reset[slice]];
+          reset_after[slice] = merge_records[other][record].latest;
+          next_reset[slice]++;
+        end
+        while (passes[slice].size() != 0 && passes[slice][0] <= reset_after[slice]) void'(passes[slice].pop_front());
+
+        if (!merge_blocked(lane, slice, take.earliest, take.latest, next_block[slice]) &&
+            take.earliest > reset_after[slice] && merge_waiting(slice, take.earliest, take.latest)) begin
+          passes[slice].push_back(take.earliest);
+          if (passes[slice].size() > most) begin
+            most = passes[slice].size();
+            most_slice = slice;
+            most_index = k;
+          end
+          if (take.latest < merge_split && passes[slice].size() > merge_early_most[lane][slice]) begin
+            merge_early_most[lane][slice] = passes[slice].size();
           end
         end
       end
-      $display("merge fairness on both lanes, %s: lane %0d took %0d records, %p by slice", label, lane,
-               lane_transfers[lane].size(), served[lane]);
-      $display("merge fairness on both lanes, %s: lane %0d passed over a waiting slice at most %0d times (slice %0d)",
-               label, lane, worst, worst_slice);
-      if (worst > FAIR_GAP) begin
-        trace = "";
-        for (int i = worst_index - worst + 1; i <= worst_index; i++) begin
-          if (i >= 0) trace = {trace, $sformatf(" %0d", lane_transfers[lane][i].slice)};
-        end
-        fail($sformatf("%s: lane %0d passed over slice %0d %0d times up to cycle %0d, %s%s", label, lane, worst_slice,
-                       worst, lane_transfers[lane][worst_index].cycle,
-                       "with both lanes ready and no record of the slice on the other lane, serving slices", trace));
+    end
+
+    // Work conservation. A port empty in cycle u means that the lane had space in cycle u - 2 and took
+    // nothing, so no slice that it could take may wait then.
+    idle = 0;
+    could_take = 0;
+    could_slice = -1;
+    could_cycle = 0;
+    for (int s = 0; s < SLICES; s++) next_block[s] = 0;
+    for (longint u = merge_judge_from + 2; u <= finish; u++) begin
+      index = u - merge_start;
+      if (merge_shown[lane][index]) continue;
+      take_cycle = u - 2;
+      due = 0;
+      could = 0;
+      for (int w = 0; w < merge_waiting_slices.size(); w++) begin
+        slice = merge_waiting_slices[w];
+        if (!merge_waiting(slice, take_cycle, take_cycle)) continue;
+        due = 1;
+        if (!merge_blocked(lane, slice, take_cycle, take_cycle, next_block[slice]) && !could) begin
+          could = 1;
+          if (could_take == 0) begin
+            could_slice = slice;
+            could_cycle = take_cycle;
+          end
+        end
       end
+      if (due) idle++;
+      if (could) could_take++;
+    end
+
+    text = "";
+    for (int s = 0; s < SLICES; s++) begin
+      if (served[s] != 0) text = {text, $sformatf(" %0d:%0d", s, served[s])};
+    end
+    $display("merge %s: lane %0d transferred %0d records (slice:records%s), at most %0d passes (slice %0d)", label,
+             lane, merge_records[lane].size(), text, most, most_slice);
+    $display("merge %s: lane %0d idle %0d cycles with records due, %0d of them with a slice it could take", label,
+             lane, idle, could_take);
+
+    if (most > PASS_BOUND) begin
+      text = "";
+      for (int k = most_index - most - 2; k <= most_index; k++) begin
+        if (k >= 0) text = {text, $sformatf(" %0d", merge_records[lane][k].slice)};
+      end
+      fail($sformatf("%s: lane %0d passed over slice %0d %0d times up to its transfer at cycle %0d, taking%s", label,
+                     lane, most_slice, most, merge_records[lane][most_index].transferred, text));
+    end
+    if (could_take != 0) begin
+      fail($sformatf("%s: lane %0d took nothing in %0d cycles in which it could take a record, first of slice %0d %s",
+                     label, lane, could_take, could_slice, $sformatf("in cycle %0d", could_cycle)));
+    end
+  endfunction
+
+  function automatic void judge_merge(string label);
+    bit seen;
+    bit waiting;
+
+    // Judged cycles in which each slice waits, as running counts of those in which it does not
+    merge_waiting_slices.delete();
+    for (int s = 0; s < SLICES; s++) begin
+      merge_gaps[s].delete();
+      merge_gaps[s].push_back(0);
+      seen = 0;
+      for (int i = 0; i < merge_plenty.size(); i++) begin
+        waiting = merge_plenty[i][s] && merge_start + i >= merge_judge_from;
+        seen |= waiting;
+        merge_gaps[s].push_back(merge_gaps[s][i] + (waiting ? 0 : 1));
+      end
+      if (seen) merge_waiting_slices.push_back(s);
     end
-    drain(label);
-  endtask
 
-  task automatic test_fairness();
-    both_lanes_fairness(SLICES, 16, "eight busy slices");
-    both_lanes_fairness(6, 24, "six busy slices");
-    both_lanes_fairness(3, 24, "three busy slices");
+    place_takes(0);
+    place_takes(1);
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int s = 0; s < SLICES; s++) merge_of_slice[lane][s].delete();
+      for (int k = 0; k < merge_records[lane].size(); k++) begin
+        merge_of_slice[lane][merge_records[lane][k].slice].push_back(k);
+      end
+    end
+    judge_lane(label, 0);
+    judge_lane(label, 1);
+  endfunction
+
+  // One window: the busy slices build a backlog with both release lanes held, after lead records that fill
+  // lane 0 and then lane 1, written as slice digits. Then the other lane is always ready, and this lane's host
+  // ready is high for the given cycles of every period, or at random for the given percentage where the period
+  // is 0, after it has been held for the given cycles more.
+  typedef struct {
+    string    label;
+    bit [7:0] busy;
+    int       records;
+    string    lead0;
+    string    lead1;
+    int       lane;
+    int       high;
+    int       period;
+    int       hold;
+  } merge_case_t;
+
+  merge_case_t merge_cases[$];
+
+  function automatic void add_merge_case(string label, bit [7:0] busy, int records, string lead0, string lead1,
+                                         int lane, int high, int period, int hold = 0);
+    merge_case_t entry;
+
+    entry.label = label;
+    entry.busy = busy;
+    entry.records = records;
+    entry.lead0 = lead0;
+    entry.lead1 = lead1;
+    entry.lane = lane;
+    entry.high = high;
+    entry.period = period;
+    entry.hold = hold;
+    merge_cases.push_back(entry);
+  endfunction
+
+  // Lane 1 was held with a record of slice C queued behind one of slice A, while lane 0 was ready. Lane 0 may
+  // not take C then, so none of its transfers is a pass over C, and C must be served soon after lane 1 lets its
+  // held records go.
+  function automatic void check_held_lane(string label, int first_slice, int held_slice, longint held_from,
+                                          longint lane1_free);
+    longint last_held;
+    longint next_served;
+    int served_lane;
+    int while_held;
+    int shown_passes;
+    int index;
+
+    if (merge_records[1].size() < 2 || merge_records[1][0].slice != first_slice ||
+        merge_records[1][1].slice != held_slice || merge_records[1][0].transferred < lane1_free ||
+        merge_records[1][1].latest >= lane1_free) begin
+      fail($sformatf("bench: %s: lane 1 did not hold a record of slice %0d behind one of slice %0d", label,
+                     held_slice, first_slice));
+      return;
+    end
+
+    // Lane 0's transfers while lane 1 was held, which the 1.1 definition counted as passes over C because lane
+    // 1's port showed A
+    while_held = 0;
+    shown_passes = 0;
+    for (int k = 0; k < merge_records[0].size(); k++) begin
+      if (merge_records[0][k].transferred >= held_from && merge_records[0][k].transferred < lane1_free) begin
+        while_held++;
+        index = merge_records[0][k].transferred - merge_start;
+        if (merge_plenty[index][held_slice]) shown_passes++;
+      end
+    end
+
+    // Slice C after lane 1 has let its held records go
+    last_held = LONG_AGO;
+    for (int k = 0; k < merge_records[1].size(); k++) begin
+      if (merge_records[1][k].slice == held_slice && merge_records[1][k].latest < lane1_free) begin
+        last_held = merge_records[1][k].transferred;
+      end
+    end
+    next_served = NEVER;
+    served_lane = -1;
+    for (int lane = 0; lane < 2; lane++) begin
+      for (int k = 0; k < merge_records[lane].size(); k++) begin
+        if (merge_records[lane][k].slice == held_slice && merge_records[lane][k].transferred > last_held &&
+            merge_records[lane][k].transferred < next_served) begin
+          next_served = merge_records[lane][k].transferred;
+          served_lane = lane;
+        end
+      end
+    end
+
+    $display("merge %s: lane 0 transferred %0d records while lane 1 was held, passes over slice %0d %0d, %s %0d",
+             label, while_held, held_slice, merge_early_most[0][held_slice], "by the 1.1 definition", shown_passes);
+    $display("merge %s: slice %0d next transferred %0d cycles after lane 1's last held record of it, on lane %0d",
+             label, held_slice, next_served - last_held, served_lane);
+    if (while_held < 40) begin
+      fail($sformatf("bench: %s: lane 0 transferred only %0d records while lane 1 was held", label, while_held));
+    end
+    if (merge_early_most[0][held_slice] != 0) begin
+      fail($sformatf("%s: lane 0 counted %0d passes over slice %0d while lane 1 held it", label,
+                     merge_early_most[0][held_slice], held_slice));
+    end
+
+    // From the cycle after, lane 0 could take C in every cycle, so one of the lanes takes it within
+    // PASS_BOUND + 1 cycles, and the lane's port shows it two cycles later
+    if (!merge_waiting(held_slice, last_held + 1, last_held + PASS_BOUND + 1)) begin
+      fail($sformatf("bench: %s: slice %0d ran short of records after lane 1 was freed", label, held_slice));
+    end else if (next_served > last_held + PASS_BOUND + 3) begin
+      fail($sformatf("%s: slice %0d next transferred %0d cycles after lane 1's last held record of it, over %0d",
+                     label, held_slice, next_served - last_held, PASS_BOUND + 3));
+    end
+  endfunction
+
+  // Merge rules of release 1.2. The fairness run has both lanes always ready. The toggle run has one lane's host
+  // ready toggling, then in longer periods, then at random, and in its first case lane 0 settles on slice 0 while
+  // lane 1 alternates slices 1 and 2. The deep run has three to eight deep stations and both lanes ready, and in
+  // its first case lane 0 alternates slices 0 and 2 while lane 1 takes slice 1. The cases run from this one
+  // place, since the simulator copies a task's body into every call.
+  task automatic test_merge_rules();
+    merge_case_t entry;
+    longint lane1_free;
+
+    case (test_name)
+      "fairness": begin
+        add_merge_case("fairness, eight busy slices", 8'hFF, 16, "", "", 0, 100, 0);
+        add_merge_case("fairness, six busy slices", 8'h3F, 24, "", "", 0, 100, 0);
+        add_merge_case("fairness, three busy slices", 8'h07, 24, "", "", 0, 100, 0);
+      end
+      "merge_toggle": begin
+        add_merge_case("toggle, lane 0 ready every other cycle, slices 0 to 2", 8'h07, 24, "000", "", 0, 1, 2);
+        add_merge_case("toggle, lane 0 ready every other cycle, slices 0 to 5", 8'h3F, 16, "", "", 0, 1, 2);
+        add_merge_case("toggle, lane 0 ready 2 cycles in 4, slices 0 to 5", 8'h3F, 16, "000", "", 0, 2, 4);
+        add_merge_case("toggle, lane 1 ready 3 cycles in 6, slices 2 to 7", 8'hFC, 16, "", "", 1, 3, 6);
+        add_merge_case("toggle, lane 0 ready 4 cycles in 8, all slices", 8'hFF, 12, "", "", 0, 4, 8);
+        add_merge_case("toggle, lane 1 ready 5 cycles in 10, all slices", 8'hFF, 12, "444", "555", 1, 5, 10);
+        add_merge_case("toggle, lane 0 ready 30% at random, all slices", 8'hFF, 12, "", "", 0, 30, 0);
+        add_merge_case("toggle, lane 1 ready 50% at random, slices 0 to 4", 8'h1F, 16, "111", "222", 1, 50, 0);
+      end
+      "merge_deep": begin
+        add_merge_case("deep, stations 0 to 2", 8'h07, 24, "000", "111", 0, 100, 0);
+        add_merge_case("deep, stations 1, 4 and 6", 8'h52, 24, "", "", 0, 100, 0);
+        add_merge_case("deep, stations 0, 2, 3 and 5", 8'h2D, 20, "333", "000", 0, 100, 0);
+        add_merge_case("deep, stations 0 to 4", 8'h1F, 20, "", "", 0, 100, 0);
+        add_merge_case("deep, stations 2 to 7", 8'hFC, 16, "222", "777", 0, 100, 0);
+        add_merge_case("deep, all stations", 8'hFF, 12, "", "", 0, 100, 0);
+      end
+      "merge_held": begin
+        add_merge_case("held, lane 1 on slices 5 and 6", 8'h4F, 16, "444", "566", 1, 100, 0, 80);
+      end
+      default: fail($sformatf("bench: no merge cases for test %s", test_name));
+    endcase
+
+    for (int i = 0; i < merge_cases.size(); i++) begin
+      entry = merge_cases[i];
+      open_merge_window();
+      cmpl_ready_percent[0] = 0;
+      cmpl_ready_percent[1] = 0;
+
+      // A lone record goes to lane 0 while it has space
+      for (int k = 0; k < entry.lead0.len(); k++) begin
+        send_whole(0, domain_of(entry.lead0[k] - "0", 20), 48 + k);
+        wait_cycles(20);
+      end
+      for (int k = 0; k < entry.lead1.len(); k++) begin
+        send_whole(1, domain_of(entry.lead1[k] - "0", 20), 52 + k);
+        wait_cycles(20);
+      end
+      for (int k = 0; k < entry.records; k++) begin
+        for (int slice = 0; slice < SLICES; slice++) begin
+          if (entry.busy[slice]) send_whole(slice / 4, domain_of(slice, 16 + k % 4), 32 + k % 32);
+        end
+      end
+      wait_cycles(200);
+
+      merge_judge_from = cycle + 1;
+      cmpl_ready_percent[1 - entry.lane] = 100;
+      if (entry.hold != 0) wait_cycles(entry.hold);
+      lane1_free = cycle + 1;
+      merge_split = lane1_free;
+      cmpl_ready_percent[entry.lane] = (entry.period == 0) ? entry.high : 0;
+      merge_pattern_on = entry.period != 0;
+      if (merge_pattern_on) begin
+        fork
+          drive_ready_pattern(entry.lane, entry.high, entry.period);
+        join_none
+      end
+      wait_lanes_empty(entry.label);
+      wait_records(entry.label);
+      merge_pattern_on = 0;
+      merge_window = 0;
+      wait_cycles(1);
+      judge_merge(entry.label);
+      if (entry.hold != 0) begin
+        check_held_lane(entry.label, entry.lead1[0] - "0", entry.lead1[1] - "0", merge_judge_from, lane1_free);
+      end
+      merge_split = NEVER;
+      drain(entry.label);
+    end
+    merge_cases.delete();
   endtask
 
   // Watchdog
@@ -2832,7 +3227,9 @@
     expected_total = 0;
     foreach (expected_per_slice[slice]) expected_per_slice[slice] = 0;
     foreach (drop_quiet[slice]) drop_quiet[slice] = 0;
-    both_lanes_window = 0;
+    merge_window = 0;
+    merge_pattern_on = 0;
+    merge_split = NEVER;
     fairness_window = 0;
     fairness_lane = 0;
     count_lane_waits = 0;
@@ -2918,7 +3315,7 @@
       "resets": test_resets();
       "crossing": test_crossing();
       "drop_seen": test_drop_seen();
-      "fairness": test_fairness();
+      "fairness", "merge_toggle", "merge_deep", "merge_held": test_merge_rules();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
