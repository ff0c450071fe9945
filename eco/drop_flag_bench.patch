--- a/tb/oct_ref_model.sv
+++ b/tb/oct_ref_model.sv
@@ -12,6 +12,9 @@
 //   context words of k          open, required, end_known, local domain, seq, bytes, message_end and cookie of
 //                               slots[128 * s + k]. Once the end is known the slice may store the bytes
 //                               still missing, which is message_end - bytes.
+//   SLICE_STATUS bit 2          drop_seen of slices[s], fixed only while drop_pending and drop_seen_unknown
+//                               are clear. The bench settles drop_pending once the slice must have processed
+//                               its last drop, and sets drop_seen_unknown when a clearing write raced a drop.
 //
 // check_invariants() tests the facts that make this mapping hold: open_count equals the number of open slots
 // of the domain, every open message lies inside the window and is not done, and no done message lies at
@@ -150,6 +153,10 @@
     bit        status_known;
     bit [31:0] results[4];
     bit [31:0] result_mask[4];
+    bit        drop_seen;
+    bit        drop_pending;
+    bit        drop_seen_unknown;
+    bit        drop_since_mark;
   endclass
 
   class tracker_model;
@@ -209,6 +216,10 @@
         slices[i].cmd = 0;
         slices[i].cmd_status = 0;
         slices[i].status_known = 0;
+        slices[i].drop_seen = 0;
+        slices[i].drop_pending = 0;
+        slices[i].drop_seen_unknown = 0;
+        slices[i].drop_since_mark = 0;
         foreach (slices[i].results[j]) begin
           slices[i].results[j] = 0;
           slices[i].result_mask[j] = 0;
@@ -408,6 +419,10 @@
 
       if (drop != DROP_NONE) begin
         slices[slice].drops[drop]++;
+        slices[slice].drop_seen = 1;
+        slices[slice].drop_pending = 1;
+        slices[slice].drop_seen_unknown = 0;
+        slices[slice].drop_since_mark = 1;
         if (drop != DROP_MALFORMED) state.error = 1;
         note_watched();
         return drop;
@@ -533,8 +548,8 @@
       offset = int'(address[7:0]);
       case (offset)
         8'h00: begin
-          value = 1;
-          mask = 1;
+          value = {29'd0, slices[slice].drop_seen, 2'b01};
+          mask = drop_seen_known(slice) ? 32'hFFFF_FFFD : 32'hFFFF_FFF9;
         end
         8'h01: begin
           value = slices[slice].cmd_arg;
@@ -556,6 +571,17 @@
       endcase
     endfunction
 
+    // DROP_SEEN is fixed once every drop of the slice has been processed and no clear raced one
+    function bit drop_seen_known(int slice);
+      return !slices[slice].drop_pending && !slices[slice].drop_seen_unknown;
+    endfunction
+
+    // A clearing write that met a drop in flight leaves either value, until the next drop sets the bit
+    function void clear_drop_seen(int slice, bit racing);
+      slices[slice].drop_seen = 0;
+      slices[slice].drop_seen_unknown = racing;
+    endfunction
+
     // Returns 1 when the write runs a command, which the caller then passes to run_command
     function bit write_register(bit [11:0] address, bit [31:0] value);
       if (!address[11]) return 0;
--- a/tb/oct_top_tb.sv
+++ b/tb/oct_top_tb.sv
@@ -155,6 +155,23 @@
   longint       passed_over_cycle[2][SLICES];
   int           held_slices[$];
 
+  // Merge fairness with both release lanes ready, judged after the drain. A lane holds a record of a slice
+  // while its port shows that record.
+  typedef struct {
+    longint   cycle;
+    int       slice;
+    bit [7:0] waiting;
+    bit [7:0] other_holds;
+  } lane_transfer_t;
+
+  bit             both_lanes_window;
+  lane_transfer_t lane_transfers[2][$];
+
+  // DROP_SEEN settles once the slice has had this many cycles with no record due after its last drop. The
+  // input queue, the pipeline and the credit loop of a slice drain well within that.
+  localparam int DROP_SETTLE_CYCLES = 64;
+  int           drop_quiet[SLICES];
+
   // Descriptor lanes
   typedef struct {
     logic [127:0] bits;
@@ -260,6 +277,7 @@
     model.lane_descriptors[lane]++;
     desc_transfers++;
 
+    if (drop != DROP_NONE) drop_quiet[int'(item.bits[2:0])] = 0;
     if (item.expect_drop >= 0 && int'(drop) != item.expect_drop) begin
       fail($sformatf("bench: the model calls %s %s, the test meant %s", descriptor_text(item.bits),
                      drop_name(drop), drop_name(drop_class_e'(item.expect_drop))));
@@ -432,6 +450,26 @@
                      record_text(sampled_record[0]), record_text(sampled_record[1])));
     end
 
+    // Transfers with both lanes ready, with the slices that had records due and those the other lane showed
+    if (both_lanes_window) begin
+      bit [7:0] waiting;
+
+      waiting = '0;
+      for (int slice = 0; slice < SLICES; slice++) waiting[slice] = expected_per_slice[slice] != 0;
+      for (int lane = 0; lane < 2; lane++) begin
+        if (checks_armed && sampled_cmpl_valid[lane] && sampled_cmpl_ready[lane]) begin
+          lane_transfer_t entry;
+
+          entry.cycle = cycle;
+          entry.slice = int'(sampled_record[lane].domain[2:0]);
+          entry.waiting = waiting;
+          entry.other_holds = '0;
+          if (sampled_cmpl_valid[1 - lane]) entry.other_holds[sampled_record[1 - lane].domain[2:0]] = 1'b1;
+          lane_transfers[lane].push_back(entry);
+        end
+      end
+    end
+
     for (int lane = 0; lane < 2; lane++) begin
       previous_presented[lane] = checks_armed && sampled_cmpl_valid[lane];
       previous_taken[lane] = previous_presented[lane] && sampled_cmpl_ready[lane];
@@ -440,6 +478,15 @@
     end
     core_reset_since_edge = 0;
 
+    // Drops settle in slices whose records are not held back
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (model.slices[slice].drop_pending) begin
+        if (expected_per_slice[slice] != 0) drop_quiet[slice] = 0;
+        else drop_quiet[slice]++;
+        if (drop_quiet[slice] >= DROP_SETTLE_CYCLES) model.slices[slice].drop_pending = 0;
+      end
+    end
+
     #(drive_ns);
 
     for (int lane = 0; lane < 2; lane++) begin
@@ -696,11 +743,25 @@
   task automatic reg_write(bit [11:0] address, bit [31:0] value);
     bit [31:0] ignored;
     bit completed;
+    bit clearing;
+    bit racing;
+    int slice;
 
     if (model.write_register(address, value)) begin
       fail("bench: command written through reg_write");
     end
+
+    // A clearing write races every drop that the slice may process while the write is under way
+    slice = int'(address[10:8]);
+    clearing = address[11] && address[7:0] == 8'h00 && value[2];
+    racing = model.slices[slice].drop_pending;
+    model.slices[slice].drop_since_mark = 0;
     reg_access(1, address, value, ignored, completed);
+    if (clearing) begin
+      racing |= model.slices[slice].drop_since_mark;
+      if (completed) model.clear_drop_seen(slice, racing);
+      else if (racing || model.slices[slice].drop_seen) model.slices[slice].drop_seen_unknown = 1;
+    end
   endtask
 
   task automatic check_register_body(bit [11:0] address, string label);
@@ -708,9 +769,12 @@
     bit [31:0] want;
     bit [31:0] mask;
     bit completed;
+    bit drop_known;
 
+    drop_known = !address[11] || model.drop_seen_known(int'(address[10:8]));
     reg_access_body(0, address, 0, value, completed);
     model.read_register(address, want, mask);
+    if (address[11] && address[7:0] == 8'h00 && !drop_known) mask[2] = 1'b0;
     if (((value ^ want) & mask) != 0) begin
       fail($sformatf("%s: register 0x%03h reads 0x%08h, the model expects 0x%08h under mask 0x%08h", label,
                      address, value, want, mask));
@@ -2300,6 +2364,337 @@
     settle("after the crossing sweep");
   endtask
 
+  // DROP_SEEN of SLICE_STATUS
+  function automatic bit drops_pending();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (model.slices[slice].drop_pending) return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic settle_drops(string label);
+    int waited;
+
+    settle(label);
+    waited = 0;
+    while (drops_pending()) begin
+      wait_cycles(1);
+      waited++;
+      if (waited > DRAIN_TIMEOUT) begin
+        fail($sformatf("%s: drops still in flight after %0d cycles", label, DRAIN_TIMEOUT));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_drop_seen(int slice, bit want, string label);
+    if (!model.drop_seen_known(slice) || model.slices[slice].drop_seen != want) begin
+      fail($sformatf("bench: %s: the model holds DROP_SEEN %0d of slice %0d as %s, the test meant %0d", label,
+                     model.slices[slice].drop_seen, slice, model.drop_seen_known(slice) ? "fixed" : "open",
+                     want));
+    end
+    check_register(slice_address(slice, 8'h00), $sformatf("%s, slice %0d", label, slice));
+  endtask
+
+  // One drop of the given class in a slice, with the packets that the class needs around it. Local domains 48
+  // and 49 and slots 8 to 13 of each slice are kept for these.
+  function automatic void send_drop(int slice, int kind, int variant);
+    logic [127:0] bits;
+    int domain;
+    int other;
+    int lane;
+    int seq;
+    int cookie;
+
+    domain = domain_of(slice, 48);
+    other = domain_of(slice, 49);
+    lane = slice / 4;
+    seq = sender_seq[domain];
+    cookie = 'h300000 + kind * 256 + variant;
+    case (kind)
+      int'(DROP_MALFORMED): begin
+        bits = make_descriptor(domain, 8, seq, 0, (variant % 2 == 0) ? 10 : 0, 1, 1, cookie);
+        if (variant % 2 == 0) bits[106 + variant % 22] = 1'b1;
+        send(lane, bits, 0, int'(DROP_MALFORMED), 0);
+      end
+
+      int'(DROP_TAG_MISMATCH): begin
+        send(lane, make_descriptor(domain, 9, seq, 0, 10, 0, 1, cookie), 0, int'(DROP_NONE), 0);
+        if (variant % 2 == 0) begin
+          send(lane, make_descriptor(domain, 9, (seq + 1) % 65536, 0, 10, 1, 1, cookie), 0,
+               int'(DROP_TAG_MISMATCH), 0);
+        end else begin
+          send(lane, make_descriptor(other, 9, sender_seq[other], 0, 10, 1, 1, cookie), 0,
+               int'(DROP_TAG_MISMATCH), 0);
+        end
+        send(lane, make_descriptor(domain, 9, seq, 10, 10, 1, 1, cookie), 0, int'(DROP_NONE), 1);
+        sender_seq[domain] = (seq + 1) % 65536;
+      end
+
+      int'(DROP_OUT_OF_WINDOW): begin
+        send(lane, make_descriptor(domain, 10, (seq + model.window + variant) % 65536, 0, 10, 1, 1, cookie), 0,
+             int'(DROP_OUT_OF_WINDOW), 0);
+      end
+
+      int'(DROP_DUPLICATE): begin
+        send(lane, make_descriptor(domain, 11, (seq + 1) % 65536, 0, 10, 1, 0, cookie), 0, int'(DROP_NONE), 0);
+        send(lane, make_descriptor(domain, 11, (seq + 1) % 65536, 0, 10, 1, 0, cookie), 0, int'(DROP_DUPLICATE),
+             0);
+        send(lane, make_descriptor(domain, 12, seq, 0, 20, 1, 1, cookie), 0, int'(DROP_NONE), 2);
+        sender_seq[domain] = (seq + 2) % 65536;
+      end
+
+      default: begin
+        // Past a known end, or past the end that the last packet itself brings
+        if (variant % 2 == 0) begin
+          send(lane, make_descriptor(domain, 13, seq, 50, 50, 1, 1, cookie), 0, int'(DROP_NONE), 0);
+          send(lane, make_descriptor(domain, 13, seq, 0, 51, 0, 1, cookie), 0, int'(DROP_OVERRUN), 0);
+          send(lane, make_descriptor(domain, 13, seq, 0, 50, 0, 1, cookie), 0, int'(DROP_NONE), 1);
+        end else begin
+          send(lane, make_descriptor(domain, 13, seq, 0, 10, 0, 1, cookie), 0, int'(DROP_NONE), 0);
+          send(lane, make_descriptor(domain, 13, seq, 0, 15, 1, 1, cookie), 0, int'(DROP_OVERRUN), 0);
+          send(lane, make_descriptor(domain, 13, seq, 10, 5, 1, 1, cookie), 0, int'(DROP_NONE), 1);
+        end
+        sender_seq[domain] = (seq + 1) % 65536;
+      end
+    endcase
+  endfunction
+
+  // Each class in five of the slices, slice 0 taking a different class in every round. The other slices see
+  // accepted traffic only.
+  task automatic drop_seen_rounds();
+    int drop_slices[2][5];
+    bit [31:0] clear_words[5];
+    bit [7:0] idle_offsets[4];
+    bit dropped[SLICES];
+    int slice;
+    int first;
+    int quiet;
+
+    drop_slices = '{'{0, 2, 3, 5, 6}, '{0, 1, 4, 6, 7}};
+    clear_words = '{32'h0000_0004, 32'hFFFF_FFFF, 32'h0000_0007, 32'h8000_0004, 32'h0000_0006};
+    idle_offsets = '{8'h10, 8'h20, 8'h40, 8'h80};
+
+    for (int round = 0; round < 5; round++) begin
+      foreach (dropped[i]) dropped[i] = 0;
+      for (int kind = 0; kind < 5; kind++) begin
+        slice = drop_slices[round % 2][(kind - round + 5) % 5];
+        send_drop(slice, kind, round);
+        dropped[slice] = 1;
+      end
+      quiet = -1;
+      for (slice = 0; slice < SLICES; slice++) begin
+        if (dropped[slice]) continue;
+        send_whole(slice / 4, domain_of(slice, 50), 20 + round, 0, 1);
+        if (quiet < 0) quiet = slice;
+      end
+      settle_drops("DROP_SEEN rounds");
+      for (slice = 0; slice < SLICES; slice++) begin
+        expect_drop_seen(slice, dropped[slice], $sformatf("DROP_SEEN after the drops of round %0d", round));
+      end
+
+      // Writes that must not clear: bit 2 at 0, other offsets and the top space with the same slice bits
+      first = drop_slices[round % 2][round];
+      reg_write(slice_address(first, 8'h00), 32'hFFFF_FFFB);
+      reg_write(slice_address(first, idle_offsets[round % 4]), 32'h0000_0004);
+      reg_write(slice_address(first, 8'h01), 32'h0000_0004);
+      reg_write({1'b0, 3'(first), 8'h00}, 32'h0000_0004);
+      expect_drop_seen(first, 1, "DROP_SEEN after writes that do not clear it");
+      reg_write(slice_address(quiet, 8'h00), 32'h0000_0004);
+      expect_drop_seen(quiet, 0, "DROP_SEEN after a clearing write with no drop");
+
+      // Clearing writes one slice at a time, the next slice keeping its bit
+      for (int i = 0; i < 5; i++) begin
+        slice = drop_slices[round % 2][(i + round) % 5];
+        reg_write(slice_address(slice, 8'h00), clear_words[(i + round) % 5]);
+        expect_drop_seen(slice, 0, "DROP_SEEN after its clearing write");
+        if (i < 4) begin
+          expect_drop_seen(drop_slices[round % 2][(i + round + 1) % 5], 1,
+                           "DROP_SEEN after the clearing write of another slice");
+        end
+      end
+      for (slice = 0; slice < SLICES; slice++) begin
+        check_register(slice_address(slice, 8'h00), $sformatf("SLICE_STATUS after the clears of round %0d", round));
+      end
+    end
+  endtask
+
+  // A clearing write while the slice drops a descriptor in every cycle, from one lane or both. The bench cannot
+  // place the write on a given core cycle, so some drop falls in the cycle of the write, and the drops after it
+  // must leave the bit set.
+  task automatic drop_seen_stream(int slice, bit both_lanes, int count);
+    logic [127:0] bits;
+    longint start;
+    string label;
+
+    label = $sformatf("clearing write against a drop in every cycle of slice %0d", slice);
+    for (int i = 0; i < count; i++) begin
+      bits = make_descriptor(domain_of(slice, 52), 16 + i % 8, i % 7, 0, (i % 3 == 0) ? 0 : 20, 1, 1,
+                             'h340000 + i);
+      if (i % 3 != 0) bits[106 + i % 22] = 1'b1;
+      send(both_lanes ? i % 2 : slice / 4, bits, 0, int'(DROP_MALFORMED), 0);
+    end
+
+    // Count lane waits from the first transfers, so that a wake-up is not counted
+    start = desc_transfers;
+    while (desc_transfers < start + 4) wait_cycles(1);
+    lane_waits[0] = 0;
+    lane_waits[1] = 0;
+    count_lane_waits = 1;
+    start = desc_transfers;
+    wait_cycles(random_range(5, 40));
+    reg_write(slice_address(slice, 8'h00), 32'h0000_0004);
+    if (!lanes_busy()) fail($sformatf("bench: %s: the stream ended before the write was acknowledged", label));
+    wait_lanes_empty(label);
+    count_lane_waits = 0;
+    if (!both_lanes && lane_waits[slice / 4] != 0) begin
+      fail($sformatf("%s: descriptors waited %0d cycles on lane %0d", label, lane_waits[slice / 4], slice / 4));
+    end
+    settle_drops(label);
+    expect_drop_seen(slice, 1, label);
+    reg_write(slice_address(slice, 8'h00), 32'h0000_0004);
+    expect_drop_seen(slice, 0, {label, ", cleared again"});
+  endtask
+
+  task automatic drop_seen_resets();
+    bit [31:0] value;
+    bit completed;
+
+    send_drop(0, int'(DROP_OUT_OF_WINDOW), 1);
+    send_drop(3, int'(DROP_MALFORMED), 2);
+    send_drop(5, int'(DROP_OVERRUN), 3);
+    send_drop(7, int'(DROP_DUPLICATE), 4);
+    settle_drops("DROP_SEEN before the resets");
+    reg_write(slice_address(0, 8'h00), 32'h0000_0003);
+    expect_drop_seen(0, 1, "DROP_SEEN after a write with bit 2 at 0");
+
+    // Register reset alone, idle, then a read in its first cycle
+    assert_reg_reset();
+    release_reg_reset_after(REG_RESET_CYCLES);
+    expect_drop_seen(0, 1, "DROP_SEEN in the first cycle after a register reset");
+    for (int slice = 1; slice < SLICES; slice++) begin
+      expect_drop_seen(slice, slice inside {3, 5, 7}, "DROP_SEEN after a register reset");
+    end
+
+    // A clearing write cut off by a register reset may or may not take effect
+    fork
+      reg_write(slice_address(3, 8'h00), 32'h0000_0004);
+      begin
+        wait (reg_req === 1'b1);
+        #(REG_PERIOD_NS * 2.6);
+        assert_reg_reset();
+        release_reg_reset_after(REG_RESET_CYCLES);
+      end
+    join
+    check_register(slice_address(3, 8'h00), "SLICE_STATUS after a clearing write cut off by a register reset");
+    send_drop(3, int'(DROP_TAG_MISMATCH), 1);
+    settle_drops("DROP_SEEN after a cut-off clear");
+    expect_drop_seen(3, 1, "DROP_SEEN after a cut-off clear and a new drop");
+
+    // Core reset clears every slice's bit
+    core_reset_pulse(period_ns * 0.4, CORE_RESET_CYCLES, 0);
+    first_cycle_access(slice_address(5, 8'h00), "SLICE_STATUS in the first cycle after the core reset");
+    wait_clear("DROP_SEEN core reset");
+    settle_drops("DROP_SEEN core reset");
+    for (int slice = 0; slice < SLICES; slice++) expect_drop_seen(slice, 0, "DROP_SEEN after the core reset");
+
+    // The bit works again after the reset
+    send_drop(5, int'(DROP_TAG_MISMATCH), 6);
+    send_drop(0, int'(DROP_MALFORMED), 7);
+    settle_drops("DROP_SEEN after the core reset");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      expect_drop_seen(slice, slice inside {0, 5}, "DROP_SEEN for drops after the core reset");
+    end
+    reg_read(slice_address(5, 8'h00), value);
+    if (value[2] !== 1'b1) fail("DROP_SEEN of slice 5 not set by a drop after the core reset");
+  endtask
+
+  task automatic test_drop_seen();
+    for (int slice = 0; slice < SLICES; slice++) expect_drop_seen(slice, 0, "DROP_SEEN after power-on");
+    drop_seen_rounds();
+    drop_seen_stream(0, 0, 400);
+    drop_seen_stream(6, 1, 400);
+    drop_seen_resets();
+    check_counters("DROP_SEEN");
+  endtask
+
+  // Merge fairness with both release lanes always ready. The busy slices first build a backlog with both lanes
+  // held.
+  // For each lane and slice we count the lane's transfers of other slices while the slice had records due and
+  // the other lane's port did not show one of its records; serving the slice, or its running out of records,
+  // starts the count again.
+  task automatic both_lanes_fairness(int slices, int backlog, string label);
+    lane_transfer_t entry;
+    int passed[SLICES];
+    int worst;
+    int worst_slice;
+    int worst_index;
+    int served[2][SLICES];
+    string trace;
+
+    cmpl_ready_percent[0] = 0;
+    cmpl_ready_percent[1] = 0;
+    for (int i = 0; i < backlog; i++) begin
+      for (int slice = 0; slice < slices; slice++) begin
+        send_whole(slice / 4, domain_of(slice, 16 + i % 4), 32 + i % 32);
+      end
+    end
+    wait_cycles(300);
+
+    lane_transfers[0].delete();
+    lane_transfers[1].delete();
+    both_lanes_window = 1;
+    cmpl_ready_percent[0] = 100;
+    cmpl_ready_percent[1] = 100;
+    wait_lanes_empty(label);
+    wait_records(label);
+    both_lanes_window = 0;
+
+    for (int lane = 0; lane < 2; lane++) begin
+      worst = 0;
+      worst_slice = -1;
+      worst_index = 0;
+      foreach (passed[slice]) passed[slice] = 0;
+      for (int slice = 0; slice < SLICES; slice++) served[lane][slice] = 0;
+      foreach (lane_transfers[lane][i]) begin
+        entry = lane_transfers[lane][i];
+        served[lane][entry.slice]++;
+        for (int slice = 0; slice < SLICES; slice++) begin
+          if (slice == entry.slice || !entry.waiting[slice]) begin
+            passed[slice] = 0;
+          end else if (!entry.other_holds[slice]) begin
+            passed[slice]++;
+            if (passed[slice] > worst) begin
+              worst = passed[slice];
+              worst_slice = slice;
+              worst_index = i;
+            end
+          end
+        end
+      end
+      $display("merge fairness on both lanes, %s: lane %0d took %0d records, %p by slice", label, lane,
+               lane_transfers[lane].size(), served[lane]);
+      $display("merge fairness on both lanes, %s: lane %0d passed over a waiting slice at most %0d times (slice %0d)",
+               label, lane, worst, worst_slice);
+      if (worst > FAIR_GAP) begin
+        trace = "";
+        for (int i = worst_index - worst + 1; i <= worst_index; i++) begin
+          if (i >= 0) trace = {trace, $sformatf(" %0d", lane_transfers[lane][i].slice)};
+        end
+        fail($sformatf("%s: lane %0d passed over slice %0d %0d times up to cycle %0d, %s%s", label, lane, worst_slice,
+                       worst, lane_transfers[lane][worst_index].cycle,
+                       "with both lanes ready and no record of the slice on the other lane, serving slices", trace));
+      end
+    end
+    drain(label);
+  endtask
+
+  task automatic test_fairness();
+    both_lanes_fairness(SLICES, 16, "eight busy slices");
+    both_lanes_fairness(6, 24, "six busy slices");
+    both_lanes_fairness(3, 24, "three busy slices");
+  endtask
+
   // Watchdog
   initial begin
     #2_000_000;
@@ -2328,6 +2723,8 @@
     sleep_cycles_max = 0;
     expected_total = 0;
     foreach (expected_per_slice[slice]) expected_per_slice[slice] = 0;
+    foreach (drop_quiet[slice]) drop_quiet[slice] = 0;
+    both_lanes_window = 0;
     fairness_window = 0;
     fairness_lane = 0;
     count_lane_waits = 0;
@@ -2412,6 +2809,8 @@
       "backpressure": test_backpressure();
       "resets": test_resets();
       "crossing": test_crossing();
+      "drop_seen": test_drop_seen();
+      "fairness": test_fairness();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
