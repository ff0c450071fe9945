--- a/tb/oct_ref_model.sv
+++ b/tb/oct_ref_model.sv
@@ -15,6 +15,8 @@
 //   SLICE_STATUS bit 2          drop_seen of slices[s], fixed only while drop_pending and drop_seen_unknown
 //                               are clear. The bench settles drop_pending once the slice must have processed
 //                               its last drop, and sets drop_seen_unknown when a clearing write raced a drop.
+//   SLICE_STATUS bit 3          error_seen of slices[s], fixed only while error_pending and error_seen_unknown
+//                               are clear, in the same way for the drops that set a domain's error flag.
 //
 // check_invariants() tests the facts that make this mapping hold: open_count equals the number of open slots
 // of the domain, every open message lies inside the window and is not done, and no done message lies at
@@ -36,7 +38,7 @@
   localparam int STATUS_REFUSED = 1;
   localparam int STATUS_NO_MATCH = 2;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F43_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4F43_5402;
 
   typedef enum int {
     DROP_MALFORMED = 0,
@@ -157,6 +159,10 @@
     bit        drop_pending;
     bit        drop_seen_unknown;
     bit        drop_since_mark;
+    bit        error_seen;
+    bit        error_pending;
+    bit        error_seen_unknown;
+    bit        error_since_mark;
   endclass
 
   class tracker_model;
@@ -220,6 +226,10 @@
         slices[i].drop_pending = 0;
         slices[i].drop_seen_unknown = 0;
         slices[i].drop_since_mark = 0;
+        slices[i].error_seen = 0;
+        slices[i].error_pending = 0;
+        slices[i].error_seen_unknown = 0;
+        slices[i].error_since_mark = 0;
         foreach (slices[i].results[j]) begin
           slices[i].results[j] = 0;
           slices[i].result_mask[j] = 0;
@@ -423,7 +433,13 @@
         slices[slice].drop_pending = 1;
         slices[slice].drop_seen_unknown = 0;
         slices[slice].drop_since_mark = 1;
-        if (drop != DROP_MALFORMED) state.error = 1;
+        if (drop != DROP_MALFORMED) begin
+          state.error = 1;
+          slices[slice].error_seen = 1;
+          slices[slice].error_pending = 1;
+          slices[slice].error_seen_unknown = 0;
+          slices[slice].error_since_mark = 1;
+        end
         note_watched();
         return drop;
       end
@@ -548,8 +564,10 @@
       offset = int'(address[7:0]);
       case (offset)
         8'h00: begin
-          value = {29'd0, slices[slice].drop_seen, 2'b01};
-          mask = drop_seen_known(slice) ? 32'hFFFF_FFFD : 32'hFFFF_FFF9;
+          value = {28'd0, slices[slice].error_seen, slices[slice].drop_seen, 2'b01};
+          mask = 32'hFFFF_FFFD;
+          if (!drop_seen_known(slice)) mask[2] = 1'b0;
+          if (!error_seen_known(slice)) mask[3] = 1'b0;
         end
         8'h01: begin
           value = slices[slice].cmd_arg;
@@ -582,6 +600,27 @@
       slices[slice].drop_seen_unknown = racing;
     endfunction
 
+    // Drops of a slice counted so far, all classes or those that set a domain's error flag
+    function bit [31:0] drops_counted(int slice, bit errors_only);
+      bit [31:0] total;
+
+      total = errors_only ? 0 : slices[slice].drops[DROP_MALFORMED];
+      for (int kind = int'(DROP_TAG_MISMATCH); kind <= int'(DROP_OVERRUN); kind++) begin
+        total += slices[slice].drops[kind];
+      end
+      return total;
+    endfunction
+
+    // ERROR_SEEN follows the same rules for the drops that set a domain's error flag
+    function bit error_seen_known(int slice);
+      return !slices[slice].error_pending && !slices[slice].error_seen_unknown;
+    endfunction
+
+    function void clear_error_seen(int slice, bit racing);
+      slices[slice].error_seen = 0;
+      slices[slice].error_seen_unknown = racing;
+    endfunction
+
     // Returns 1 when the write runs a command, which the caller then passes to run_command
     function bit write_register(bit [11:0] address, bit [31:0] value);
       if (!address[11]) return 0;
--- a/tb/oct_top_tb.sv
+++ b/tb/oct_top_tb.sv
@@ -220,6 +220,7 @@
   lane_item_t lane_current[2];
   bit         lane_holding[2];
   longint     lane_offer_cycle[2];
+  longint     lane_accept_cycle[2];
   longint     desc_transfers;
   int         cmpl_ready_percent[2];
 
@@ -297,6 +298,7 @@
     drop = model.take_descriptor(item.bits, released, record);
     model.lane_descriptors[lane]++;
     desc_transfers++;
+    lane_accept_cycle[lane] = cycle;
 
     if (drop != DROP_NONE) drop_quiet[int'(item.bits[2:0])] = 0;
     if (item.expect_drop >= 0 && int'(drop) != item.expect_drop) begin
@@ -511,7 +513,10 @@
       if (model.slices[slice].drop_pending) begin
         if (expected_per_slice[slice] != 0) drop_quiet[slice] = 0;
         else drop_quiet[slice]++;
-        if (drop_quiet[slice] >= DROP_SETTLE_CYCLES) model.slices[slice].drop_pending = 0;
+        if (drop_quiet[slice] >= DROP_SETTLE_CYCLES) begin
+          model.slices[slice].drop_pending = 0;
+          model.slices[slice].error_pending = 0;
+        end
       end
     end
 
@@ -773,6 +778,8 @@
     bit completed;
     bit clearing;
     bit racing;
+    bit error_clearing;
+    bit error_racing;
     int slice;
 
     if (model.write_register(address, value)) begin
@@ -784,12 +791,20 @@
     clearing = address[11] && address[7:0] == 8'h00 && value[2];
     racing = model.slices[slice].drop_pending;
     model.slices[slice].drop_since_mark = 0;
+    error_clearing = address[11] && address[7:0] == 8'h00 && value[3];
+    error_racing = model.slices[slice].error_pending;
+    model.slices[slice].error_since_mark = 0;
     reg_access(1, address, value, ignored, completed);
     if (clearing) begin
       racing |= model.slices[slice].drop_since_mark;
       if (completed) model.clear_drop_seen(slice, racing);
       else if (racing || model.slices[slice].drop_seen) model.slices[slice].drop_seen_unknown = 1;
     end
+    if (error_clearing) begin
+      error_racing |= model.slices[slice].error_since_mark;
+      if (completed) model.clear_error_seen(slice, error_racing);
+      else if (error_racing || model.slices[slice].error_seen) model.slices[slice].error_seen_unknown = 1;
+    end
   endtask
 
   task automatic check_register_body(bit [11:0] address, string label);
@@ -798,11 +813,24 @@
     bit [31:0] mask;
     bit completed;
     bit drop_known;
+    bit error_known;
+    bit [31:0] drops_before;
+    bit [31:0] errors_before;
+    int slice;
 
-    drop_known = !address[11] || model.drop_seen_known(int'(address[10:8]));
+    slice = int'(address[10:8]);
+    drop_known = !address[11] || model.drop_seen_known(slice);
+    error_known = !address[11] || model.error_seen_known(slice);
+    drops_before = model.drops_counted(slice, 0);
+    errors_before = model.drops_counted(slice, 1);
     reg_access_body(0, address, 0, value, completed);
     model.read_register(address, want, mask);
-    if (address[11] && address[7:0] == 8'h00 && !drop_known) mask[2] = 1'b0;
+
+    // A drop taken while the read was under way may fall on either side of it
+    if (address[11] && address[7:0] == 8'h00) begin
+      if (!drop_known || model.drops_counted(slice, 0) != drops_before) mask[2] = 1'b0;
+      if (!error_known || model.drops_counted(slice, 1) != errors_before) mask[3] = 1'b0;
+    end
     if (((value ^ want) & mask) != 0) begin
       fail($sformatf("%s: register 0x%03h reads 0x%08h, the model expects 0x%08h under mask 0x%08h", label,
                      address, value, want, mask));
@@ -3195,6 +3223,365 @@
     merge_cases.delete();
   endtask
 
+  // ERROR_SEEN of SLICE_STATUS and the register map revision
+  task automatic expect_revision(string label);
+    bit [31:0] value;
+
+    reg_read(12'h000, value);
+    if (value != 32'h4F43_5402) begin
+      fail($sformatf("%s: ID reads 0x%08h, not 0x4F435402 with the register map revision 0x02", label, value));
+    end
+  endtask
+
+  task automatic expect_seen(int slice, bit drop_want, bit error_want, string label);
+    if (!model.drop_seen_known(slice) || model.slices[slice].drop_seen != drop_want ||
+        !model.error_seen_known(slice) || model.slices[slice].error_seen != error_want) begin
+      fail($sformatf("bench: %s: the model holds DROP_SEEN %0d (%s) and ERROR_SEEN %0d (%s) of slice %0d, %s",
+                     label, model.slices[slice].drop_seen, model.drop_seen_known(slice) ? "fixed" : "open",
+                     model.slices[slice].error_seen, model.error_seen_known(slice) ? "fixed" : "open", slice,
+                     $sformatf("the test meant %0d and %0d", drop_want, error_want)));
+    end
+    check_register(slice_address(slice, 8'h00), $sformatf("%s, slice %0d", label, slice));
+  endtask
+
+  // Out-of-window drops in local domain 47 of a slice, on one lane or, for lane -1, on both. The domain accepts
+  // no descriptor, so its window stays where it is.
+  function automatic void send_error_stream(int lane, int slice, int count, int first_slot);
+    int domain;
+    int seq;
+
+    domain = domain_of(slice, 47);
+    for (int i = 0; i < count; i++) begin
+      seq = int'(model.domains[domain].next_seq) + model.window + i % 64;
+      send(lane < 0 ? i % 2 : lane, make_descriptor(domain, first_slot + i % 4, seq, 0, 20, 1, 1, 'h2F0000 + i), 0,
+           int'(DROP_OUT_OF_WINDOW), 0);
+    end
+  endfunction
+
+  // A flush of a required message sets its domain's error flag, which the next record reports, and leaves both
+  // bits clear. Local domain 44 and slots 20 to 22 of each slice are kept for this.
+  task automatic error_seen_flush();
+    int slice;
+    int domain;
+    int seq;
+
+    for (int i = 0; i < 4; i++) begin
+      slice = 2 * i + 1;
+      domain = domain_of(slice, 44);
+      seq = sender_seq[domain];
+      send(slice / 4, make_descriptor(domain, 20, (seq + 1) % 65536, 0, 10, 0, 1, 'h2C0000 + i), 0,
+           int'(DROP_NONE), 0);
+      send(slice / 4, make_descriptor(domain, 21, seq, 0, 10, 0, i % 2, 'h2C0100 + i), 0, int'(DROP_NONE), 0);
+      settle("flushes, open messages");
+      slot_flush(domain, 20, STATUS_DONE, "SLOT_FLUSH of a required message behind the head");
+      domain_read(domain, "DOMAIN_READ after the flush of a required message");
+      expect_seen(slice, 0, 0, "SLICE_STATUS after the flush of a required message");
+      slot_flush(domain, 21, STATUS_DONE, "SLOT_FLUSH of the head");
+      slot_flush(domain, 22, STATUS_NO_MATCH, "SLOT_FLUSH of a free slot");
+      sender_seq[domain] = (seq + 2) % 65536;
+      send_whole(slice / 4, domain, 22, 0, 1);
+      settle("flushes");
+      expect_seen(slice, 0, 0, "SLICE_STATUS after the flushes and the next record");
+    end
+  endtask
+
+  // Each drop class in five of the slices, slice 0 taking a different class in every round, and accepted traffic
+  // in the others. Then writes that must leave ERROR_SEEN set, and clears of bit [3] alone and with bit [2].
+  task automatic error_seen_rounds();
+    int drop_slices[2][5];
+    int kind_of[SLICES];
+    bit drop_want[SLICES];
+    bit error_want[SLICES];
+    int error_slices[$];
+    bit [31:0] clear_words[4];
+    bit [31:0] word;
+    int slice;
+    int malformed;
+    string label;
+
+    drop_slices = '{'{0, 1, 3, 4, 7}, '{0, 2, 5, 6, 7}};
+    clear_words = '{32'h0000_0008, 32'h0000_000C, 32'hFFFF_FFFF, 32'h8000_0008};
+
+    for (int round = 0; round < 5; round++) begin
+      label = $sformatf("round %0d", round);
+      foreach (kind_of[i]) kind_of[i] = int'(DROP_NONE);
+      error_slices.delete();
+      for (int kind = 0; kind < 5; kind++) begin
+        slice = drop_slices[round % 2][(kind - round + 5) % 5];
+        send_drop(slice, kind, round + 5);
+        kind_of[slice] = kind;
+      end
+      for (slice = 0; slice < SLICES; slice++) begin
+        if (kind_of[slice] == int'(DROP_NONE)) send_whole(slice / 4, domain_of(slice, 50), 24 + round, 0, 1);
+      end
+      settle_drops("ERROR_SEEN rounds");
+      for (slice = 0; slice < SLICES; slice++) begin
+        drop_want[slice] = kind_of[slice] != int'(DROP_NONE);
+        error_want[slice] = drop_want[slice] && kind_of[slice] != int'(DROP_MALFORMED);
+        if (error_want[slice]) error_slices.push_back(slice);
+        if (kind_of[slice] == int'(DROP_MALFORMED)) malformed = slice;
+        expect_seen(slice, drop_want[slice], error_want[slice], {"SLICE_STATUS after the drops of ", label});
+      end
+
+      // Writes that must not clear ERROR_SEEN: bit [2] alone, bit [3] at 0, other offsets and the top space
+      slice = error_slices[round % 4];
+      reg_write(slice_address(slice, 8'h00), 32'h0000_0004);
+      reg_write(slice_address(slice, 8'h00), 32'hFFFF_FFF7);
+      reg_write(slice_address(slice, 8'h10 << (round % 4)), 32'h0000_0008);
+      reg_write(slice_address(slice, 8'h01), 32'h0000_0008);
+      reg_write({1'b0, 3'(slice), 8'h00}, 32'h0000_0008);
+      drop_want[slice] = 0;
+      expect_seen(slice, 0, 1, {"ERROR_SEEN after writes that do not clear it, ", label});
+      reg_write(slice_address(malformed, 8'h00), 32'h0000_0008);
+      expect_seen(malformed, 1, 0, {"DROP_SEEN after a clear of bit [3] alone, ", label});
+
+      // Clearing writes one slice at a time, the next slice keeping its bit
+      for (int i = 0; i < 4; i++) begin
+        slice = error_slices[(i + round) % 4];
+        word = clear_words[(i + round) % 4];
+        reg_write(slice_address(slice, 8'h00), word);
+        if (word[2]) drop_want[slice] = 0;
+        error_want[slice] = 0;
+        label = $sformatf("round %0d, slice %0d cleared with 0x%08h", round, slice, word);
+        expect_seen(slice, drop_want[slice], 0, {"SLICE_STATUS after its clearing write, ", label});
+        if (i < 3) begin
+          slice = error_slices[(i + round + 1) % 4];
+          expect_seen(slice, drop_want[slice], 1, {"ERROR_SEEN after the clear of another slice, ", label});
+        end
+      end
+
+      // Both bits clear in every slice for the next round
+      label = $sformatf("round %0d", round);
+      for (slice = 0; slice < SLICES; slice++) begin
+        if (drop_want[slice]) reg_write(slice_address(slice, 8'h00), 32'h0000_000C);
+        expect_seen(slice, 0, 0, {"SLICE_STATUS at the end of ", label});
+      end
+    end
+  endtask
+
+  // A clearing write of bits [3:2] against a short stream of out-of-window drops in one slice, swept so that the
+  // stream's last drop falls in each cycle around the write. A drop sets both bits in the same cycle and the write
+  // clears both in one cycle, so they must read equal after every trial: both clear where the stream ended before
+  // the write, and both set where its last drop came in the cycle of the write or later. The offset counts core
+  // cycles from the edge that takes the request at the register side to the transfer of the last descriptor.
+  localparam int RACE_FIRST_OFFSET = -12;
+  localparam int RACE_LAST_OFFSET = 12;
+  localparam int RACE_STREAM = 4;
+
+  task automatic error_seen_race(int slice);
+    bit [1:0] seen_at[int];
+    bit [31:0] value;
+    longint taken_cycle;
+    real taken_margin;
+    real start_time;
+    int edges_to_take;
+    int offset;
+    int measured;
+    int skew;
+    int trials;
+    int first_set;
+    int last_clear;
+    string label;
+
+    label = $sformatf("clearing write of bits [3:2] against drops of slice %0d", slice);
+    trials = 0;
+    skew = 0;
+    offset = RACE_FIRST_OFFSET;
+    while (offset <= RACE_LAST_OFFSET) begin
+      if (seen_at.exists(offset)) begin
+        offset++;
+        continue;
+      end
+      trials++;
+      if (trials > 3 * (RACE_LAST_OFFSET - RACE_FIRST_OFFSET + 1)) begin
+        fail($sformatf("bench: %s: the sweep never met offset %0d", label, offset));
+        return;
+      end
+
+      // The request rises one register cycle after this edge and is taken at the next
+      @(posedge reg_clk);
+      start_time = $realtime;
+      #0.5;
+      edges_to_take = int'($floor((start_time + 2.0 * REG_PERIOD_NS - core_edge_time) / core_edge_period));
+      fork
+        reg_write(slice_address(slice, 8'h00), 32'h0000_000C);
+        begin
+          wait (reg_req === 1'b1);
+          @(posedge reg_clk);
+          taken_cycle = cycle;
+          taken_margin = $realtime - core_edge_time;
+        end
+        begin
+          repeat (offset - skew + edges_to_take - RACE_STREAM) @(posedge core_clk);
+          #(drive_ns / 2.0);
+          send_error_stream(slice / 4, slice, RACE_STREAM, 28);
+        end
+      join
+      settle_drops(label);
+      reg_read(slice_address(slice, 8'h00), value);
+
+      // A trial whose register edge meets a core edge is not used, since the synchronizer may take either cycle.
+      // The next trial aims by the offset that this one reached, which a wake-up of the spine can delay.
+      measured = int'(lane_accept_cycle[slice / 4] - taken_cycle);
+      skew = measured - (offset - skew);
+      if (taken_margin > EDGE_MARGIN_NS && taken_margin < period_ns - EDGE_MARGIN_NS) begin
+        seen_at[measured] = value[3:2];
+      end
+    end
+
+    first_set = RACE_LAST_OFFSET + 1;
+    last_clear = RACE_FIRST_OFFSET - 1;
+    foreach (seen_at[at]) begin
+      if (seen_at[at][1] != seen_at[at][0]) begin
+        fail($sformatf("%s: ERROR_SEEN reads %0d and DROP_SEEN %0d with the last drop at offset %0d", label,
+                       seen_at[at][1], seen_at[at][0], at));
+      end
+      if (seen_at[at] != 2'b00 && at < first_set) first_set = at;
+      if (seen_at[at] != 2'b11 && at > last_clear) last_clear = at;
+    end
+    if (last_clear >= first_set) begin
+      fail($sformatf("%s: a bit is still set with the last drop at offset %0d, or clear at offset %0d", label,
+                     first_set, last_clear));
+    end else if (first_set <= RACE_FIRST_OFFSET || last_clear >= RACE_LAST_OFFSET) begin
+      fail($sformatf("bench: %s: the bits change at offset %0d, at an end of the sweep", label, first_set));
+    end
+    $display("%s: both bits set from offset %0d on, in %0d trials", label, first_set, trials);
+
+    settle_drops(label);
+    reg_write(slice_address(slice, 8'h00), 32'h0000_000C);
+    expect_seen(slice, 0, 0, {label, ", cleared again"});
+  endtask
+
+  // A clear of bit [3] alone while the slice drops an out-of-window descriptor in every cycle, from one lane or
+  // both. Some drop falls in the cycle of the write, and the drops after it must leave the bit set.
+  task automatic error_seen_stream(int slice, int lane, int count);
+    longint start;
+    string label;
+
+    label = $sformatf("clear of bit [3] against a drop in every cycle of slice %0d", slice);
+    send_error_stream(lane, slice, count, 36);
+    start = desc_transfers;
+    while (desc_transfers < start + 4) wait_cycles(1);
+    wait_cycles(random_range(5, 40));
+    reg_write(slice_address(slice, 8'h00), 32'h0000_0008);
+    if (!lanes_busy()) fail($sformatf("bench: %s: the stream ended before the write was acknowledged", label));
+    wait_lanes_empty(label);
+    settle_drops(label);
+    expect_seen(slice, 1, 1, label);
+    reg_write(slice_address(slice, 8'h00), 32'h0000_000C);
+    expect_seen(slice, 0, 0, {label, ", cleared again"});
+  endtask
+
+  // The register reset leaves both bits, alone and in traffic, and the core reset clears them, alone and in
+  // traffic. Each reset is followed by an access in its first cycle.
+  task automatic error_seen_resets();
+    bit [31:0] value;
+    bit completed;
+
+    send_drop(1, int'(DROP_TAG_MISMATCH), 11);
+    send_drop(2, int'(DROP_MALFORMED), 12);
+    send_drop(4, int'(DROP_DUPLICATE), 13);
+    send_drop(6, int'(DROP_OVERRUN), 14);
+    settle_drops("ERROR_SEEN before the resets");
+
+    // Register reset alone, idle
+    assert_reg_reset();
+    release_reg_reset_after(REG_RESET_CYCLES);
+    expect_seen(1, 1, 1, "SLICE_STATUS in the first cycle after a register reset");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      expect_seen(slice, slice inside {1, 2, 4, 6}, slice inside {1, 4, 6}, "SLICE_STATUS after a register reset");
+    end
+    expect_revision("ID after a register reset");
+
+    // Register reset in traffic, during a read of a slice whose error drops are in flight
+    send_error_stream(1, 5, 120, 36);
+    for (int i = 0; i < 40; i++) send_whole(0, domain_of(i % 4, 51), 40 + i % 8);
+    cmpl_ready_percent[0] = 60;
+    fork
+      reg_access(0, slice_address(5, 8'h00), 0, value, completed);
+      begin
+        wait (reg_req === 1'b1);
+        #(REG_PERIOD_NS * 3.4);
+        assert_reg_reset();
+        release_reg_reset_after(REG_RESET_CYCLES);
+      end
+    join
+    check_register(slice_address(5, 8'h00), "SLICE_STATUS in the first cycle after a register reset in traffic");
+    cmpl_ready_percent[0] = 100;
+    settle_drops("register reset in traffic");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      expect_seen(slice, slice inside {1, 2, 4, 5, 6}, slice inside {1, 4, 5, 6},
+                  "SLICE_STATUS after a register reset in traffic");
+    end
+
+    // A clearing write cut off by a register reset may or may not take effect. The next error drop sets the bit.
+    fork
+      reg_write(slice_address(4, 8'h00), 32'h0000_0008);
+      begin
+        wait (reg_req === 1'b1);
+        #(REG_PERIOD_NS * 2.6);
+        assert_reg_reset();
+        release_reg_reset_after(REG_RESET_CYCLES);
+      end
+    join
+    check_register(slice_address(4, 8'h00), "SLICE_STATUS after a clear of bit [3] cut off by a register reset");
+    send_drop(4, int'(DROP_OUT_OF_WINDOW), 15);
+    settle_drops("ERROR_SEEN after a cut-off clear");
+    expect_seen(4, 1, 1, "SLICE_STATUS after a cut-off clear and a new error drop");
+
+    // Core reset alone, idle
+    core_reset_pulse(period_ns * 0.4, CORE_RESET_CYCLES, 0);
+    first_cycle_access(slice_address(6, 8'h00), "SLICE_STATUS in the first cycle after the core reset");
+    wait_clear("ERROR_SEEN core reset");
+    settle_drops("ERROR_SEEN core reset");
+    for (int slice = 0; slice < SLICES; slice++) expect_seen(slice, 0, 0, "SLICE_STATUS after the core reset");
+    expect_revision("ID after the core reset");
+
+    // Core reset in traffic, with error drops in flight and records held back. The out-of-window stream has lane
+    // 1 to itself, so a descriptor that the lane holds through the reset is one of its drops.
+    send_drop(0, int'(DROP_DUPLICATE), 16);
+    send_drop(3, int'(DROP_TAG_MISMATCH), 17);
+    send_error_stream(1, 7, 200, 36);
+    for (int i = 0; i < 60; i++) send_whole(0, domain_of(i % SLICES, 51), 40 + i % 8);
+    cmpl_ready_percent[0] = 30;
+    cmpl_ready_percent[1] = 50;
+    wait_cycles(random_range(40, 90));
+    if (!lanes_busy()) fail("bench: the traffic ended before the core reset");
+    core_reset_pulse(period_ns * 0.71, CORE_RESET_CYCLES + random_range(0, 8), 0);
+    cmpl_ready_percent[0] = 100;
+    cmpl_ready_percent[1] = 100;
+    first_cycle_access(slice_address(7, 8'h00), "SLICE_STATUS in the first cycle after a core reset in traffic");
+    wait_clear("ERROR_SEEN core reset in traffic");
+    settle_drops("ERROR_SEEN core reset in traffic");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      expect_seen(slice, slice == 7 && valid_at_reset[1], slice == 7 && valid_at_reset[1],
+                  "SLICE_STATUS after a core reset in traffic");
+    end
+    reg_write(slice_address(7, 8'h00), 32'h0000_000C);
+
+    // Both bits work again after the core reset
+    expect_seen(7, 0, 0, "SLICE_STATUS after a clear that follows the core reset");
+    send_drop(3, int'(DROP_OUT_OF_WINDOW), 18);
+    send_drop(0, int'(DROP_MALFORMED), 19);
+    settle_drops("ERROR_SEEN after the core reset");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      expect_seen(slice, slice inside {0, 3}, slice == 3, "SLICE_STATUS for drops after the core reset");
+    end
+  endtask
+
+  task automatic test_error_seen();
+    expect_revision("ID after power-on");
+    for (int slice = 0; slice < SLICES; slice++) expect_seen(slice, 0, 0, "SLICE_STATUS after power-on");
+    error_seen_flush();
+    error_seen_rounds();
+    error_seen_race(2);
+    error_seen_race(5);
+    error_seen_stream(1, 0, 400);
+    error_seen_stream(6, -1, 400);
+    error_seen_resets();
+    check_counters("ERROR_SEEN");
+  endtask
+
   // Watchdog
   initial begin
     #2_000_000;
@@ -3312,6 +3699,7 @@
       "resets": test_resets();
       "crossing": test_crossing();
       "drop_seen": test_drop_seen();
+      "error_seen": test_error_seen();
       "fairness", "merge_toggle", "merge_deep", "merge_held": test_merge_rules();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
