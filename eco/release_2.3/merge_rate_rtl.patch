diff -ruN a/rtl/top/oct_cmpl_merge.sv b/rtl/top/oct_cmpl_merge.sv
--- a/rtl/top/oct_cmpl_merge.sv
+++ b/rtl/top/oct_cmpl_merge.sv
@@ -2,10 +2,14 @@
 //
 // Each lane picks one station a cycle by its own round robin, lane 0 first, and registers the grant. The
 // granted heads move into the lanes' output queues in the next cycle, so the arbitration and the record
-// select each have a cycle of their own across the spine. A station is offered to a lane only while the
-// other lane neither holds nor is granted one of its records, so a domain's records leave in order across
-// both lanes. Such a station stays on offer until a lane takes it, and every grant moves the pointer past
-// the granted station, so a lane takes at most seven records of other slices while it could take one of
+// select each have a cycle of their own across the spine. Either lane may take a station that holds a
+// record, but the two lanes never take one station in the same cycle, so a slice that forms a record in
+// every cycle can spread them over both lanes. A lane takes a slice that the other lane holds only while the
+// other lane's host was ready in the cycle before. Such a grant carries the number of records that the other
+// lane holds in all, and the output queue offers the record only once the other lane has transferred that
+// many, so a domain's records leave in order across both lanes. A station stays on offer until a lane takes
+// it, and every grant moves the pointer past the granted station, so in a stretch of cycles in which a lane
+// may take a slice throughout, it takes at most seven records of other slices while it could take one of
 // the slice.
 module oct_cmpl_merge (
   input  logic             clk,
@@ -15,15 +19,21 @@
   input  logic [7:0][92:0] station_rec,
   output logic [7:0]       station_pop,
   input  logic [1:0]       lane0_backlog,
+  input  logic             lane0_head_valid,
   input  logic             lane0_transfer,
+  input  logic             lane0_host_ready,
   input  logic [2:0]       lane0_head_slice,
   output logic             lane0_push,
   output logic [95:0]      lane0_record,
+  output logic [1:0]       lane0_ahead,
   input  logic [1:0]       lane1_backlog,
+  input  logic             lane1_head_valid,
   input  logic             lane1_transfer,
+  input  logic             lane1_host_ready,
   input  logic [2:0]       lane1_head_slice,
   output logic             lane1_push,
   output logic [95:0]      lane1_record,
+  output logic [1:0]       lane1_ahead,
   output logic             holding
 );
 
@@ -33,8 +43,20 @@
   logic [2:0] pointer1;
   logic [1:0] lane0_count [8];
   logic [1:0] lane1_count [8];
+  logic       transfer0_q;
+  logic       transfer1_q;
+  logic [2:0] head0_q;
+  logic [2:0] head1_q;
+  logic       ready0_q;
+  logic       ready1_q;
+  logic [1:0] held0 [8];
+  logic [1:0] held1 [8];
   logic [7:0] lane0_holds;
   logic [7:0] lane1_holds;
+  logic [1:0] total0;
+  logic [1:0] total1;
+  logic [1:0] ahead0_q;
+  logic [1:0] ahead1_q;
   logic [7:0] ready_station;
   logic       space0;
   logic       space1;
@@ -67,31 +89,53 @@
   assign ready_station = station_deep | (station_valid & ~(grant0_q | grant1_q));
 
   // A lane takes a grant while it holds two records or fewer, counting the
-  // grant still to move. The head register is full whenever records queue
-  // behind it. Host ready is left out, so it never reaches
-  // the arbitration.
+  // grant still to move. Host ready is left out, so it never reaches the
+  // arbitration.
   assign space0 = (lane0_backlog == 2'd0) | ((lane0_backlog == 2'd1) & ~lane0_push);
   assign space1 = (lane1_backlog == 2'd0) | ((lane1_backlog == 2'd1) & ~lane1_push);
 
+  // Records of each slice that each lane holds
+  // The counts take a transfer a cycle late, from registers, so that host ready reaches none of them. The
+  // records held at the start of a cycle are the count less the transfer of the cycle before.
   always_comb begin
     for (int s = 0; s < 8; s++) begin
-      lane0_holds[s] = lane0_count[s] != 2'd0;
-      lane1_holds[s] = lane1_count[s] != 2'd0;
+      held0[s] = lane0_count[s] - 2'(transfer0_q & (head0_q == 3'(s)));
+      held1[s] = lane1_count[s] - 2'(transfer1_q & (head1_q == 3'(s)));
+      lane0_holds[s] = held0[s] != 2'd0;
+      lane1_holds[s] = held1[s] != 2'd0;
     end
   end
 
-  // Lane arbitration
-  assign eligible0 = ready_station & ~lane1_holds & {8{space0}};
+  // A lane takes a slice that the other lane holds only while the other lane's host was ready in the cycle
+  // before, so that a held host stops the other lane only behind a record taken as it dropped ready.
+  assign eligible0 = ready_station & ~(lane1_holds & {8{~ready1_q}}) & {8{space0}};
   assign grant0 = round_robin(eligible0, pointer0);
-  assign eligible1 = ready_station & ~lane0_holds & ~grant0 & {8{space1}};
+  assign eligible1 = ready_station & ~(lane0_holds & {8{~ready0_q}}) & ~grant0 & {8{space1}};
   assign grant1 = round_robin(eligible1, pointer1);
 
+  // Records to wait for
+  // A grant of a slice that the other lane holds waits for every record that the other lane holds at the
+  // start of the cycle. The output queue learns of this cycle's transfer of the other lane a cycle late,
+  // through the registered transfer below.
+  assign total0 = 2'(lane0_head_valid) + lane0_backlog + 2'(lane0_push);
+  assign total1 = 2'(lane1_head_valid) + lane1_backlog + 2'(lane1_push);
+  assign lane0_ahead = ahead0_q - 2'((ahead0_q != 2'd0) & transfer1_q);
+  assign lane1_ahead = ahead1_q - 2'((ahead1_q != 2'd0) & transfer0_q);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       grant0_q <= 8'd0;
       grant1_q <= 8'd0;
       lane0_push <= 1'b0;
       lane1_push <= 1'b0;
+      ahead0_q <= 2'd0;
+      ahead1_q <= 2'd0;
+      transfer0_q <= 1'b0;
+      transfer1_q <= 1'b0;
+      head0_q <= 3'd0;
+      head1_q <= 3'd0;
+      ready0_q <= 1'b0;
+      ready1_q <= 1'b0;
       pointer0 <= 3'd0;
       pointer1 <= 3'd0;
     end else begin
@@ -99,6 +143,14 @@
       grant1_q <= grant1;
       lane0_push <= |grant0;
       lane1_push <= |grant1;
+      ahead0_q <= |(grant0 & lane1_holds) ? total1 : 2'd0;
+      ahead1_q <= |(grant1 & lane0_holds) ? total0 : 2'd0;
+      transfer0_q <= lane0_transfer;
+      transfer1_q <= lane1_transfer;
+      head0_q <= lane0_head_slice;
+      head1_q <= lane1_head_slice;
+      ready0_q <= lane0_host_ready;
+      ready1_q <= lane1_host_ready;
       if (|grant0) begin
         pointer0 <= next_pointer(grant0);
       end
@@ -108,7 +160,6 @@
     end
   end
 
-  // Records of each slice granted to or queued in each lane
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int s = 0; s < 8; s++) begin
@@ -117,8 +168,8 @@
       end
     end else begin
       for (int s = 0; s < 8; s++) begin
-        lane0_count[s] <= lane0_count[s] + 2'(grant0[s]) - 2'(lane0_transfer & (lane0_head_slice == 3'(s)));
-        lane1_count[s] <= lane1_count[s] + 2'(grant1[s]) - 2'(lane1_transfer & (lane1_head_slice == 3'(s)));
+        lane0_count[s] <= held0[s] + 2'(grant0[s]);
+        lane1_count[s] <= held1[s] + 2'(grant1[s]);
       end
     end
   end
@@ -135,9 +186,9 @@
 
   assign station_pop = grant0_q | grant1_q;
 
-  // Order across the lanes
+  // One lane a station in each cycle
   lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
-    (grant0 & (lane1_holds | grant1)) == 8'd0 && (grant1 & lane0_holds) == 8'd0);
+    (grant0 & grant1) == 8'd0);
 
   assign holding = lane0_push | lane1_push;
 
diff -ruN a/rtl/top/oct_cmpl_output.sv b/rtl/top/oct_cmpl_output.sv
--- a/rtl/top/oct_cmpl_output.sv
+++ b/rtl/top/oct_cmpl_output.sv
@@ -4,6 +4,8 @@
   input  logic        rst_n,
   input  logic        push,
   input  logic [95:0] push_record,
+  input  logic [1:0]  push_ahead,
+  input  logic        other_transfer,
   output logic        head_valid,
   output logic [2:0]  head_slice,
   output logic [1:0]  backlog,
@@ -16,22 +18,61 @@
   // merge grants a cycle ahead of the move without seeing the host ready, so
   // the lane holds three records. Host ready reaches only the head and the
   // queue pointers, since the queue entries are written on every push.
+  // A record comes with the number of records that the other lane must still
+  // transfer before it, and it waits behind the head until the other lane has
+  // done so. Only a record that may leave enters the head.
   logic [95:0] head_record;
   logic [95:0] queue [2];
+  logic [1:0]  queue_ahead [2];
+  logic [1:0]  queue_after [2];
+  logic [1:0]  queue_met;
+  logic [1:0]  queue_met_on_transfer;
+  logic [1:0]  push_after;
+  logic        push_met;
+  logic        push_met_on_transfer;
   logic        write_pointer;
   logic        read_pointer;
   logic        head_load;
   logic        queued;
-  logic        bypass;
-  logic        queue_push;
-  logic        queue_pop;
+  logic        queue_free [2];
+  logic        push_free [2];
+  logic        head_fill [2];
+  logic        queue_push [2][2];
+  logic        queue_pop [2][2];
+  logic [1:0]  backlog_next [2][2];
+
+  // Records still ahead after a transfer of the other lane
+  always_comb begin
+    for (int e = 0; e < 2; e++) begin
+      queue_after[e] = queue_ahead[e] - 2'(queue_ahead[e] != 2'd0);
+      queue_met[e] = queue_ahead[e] == 2'd0;
+      queue_met_on_transfer[e] = queue_ahead[e][1] == 1'b0;
+    end
+  end
+
+  assign push_after = push_ahead - 2'(push_ahead != 2'd0);
+  assign push_met = push_ahead == 2'd0;
+  assign push_met_on_transfer = push_ahead[1] == 1'b0;
 
   assign transfer = head_valid & cmpl_ready;
   assign head_load = ~head_valid | transfer;
   assign queued = backlog != 2'd0;
-  assign bypass = head_load & ~queued;
-  assign queue_push = push & ~bypass;
-  assign queue_pop = head_load & queued;
+
+  // Next state for each head load and each transfer of the other lane
+  // Both hosts' ready arrive late, so everything is formed from registers for each of the four cases, and
+  // the head load and the other lane's transfer only select the result.
+  always_comb begin
+    for (int moved = 0; moved < 2; moved++) begin
+      queue_free[moved] = moved ? queue_met_on_transfer[read_pointer] : queue_met[read_pointer];
+      push_free[moved] = moved ? push_met_on_transfer : push_met;
+      head_fill[moved] = queued ? queue_free[moved] : push & push_free[moved];
+      for (int load = 0; load < 2; load++) begin
+        queue_push[load][moved] = push & ~(load & ~queued & push_free[moved]);
+        queue_pop[load][moved] = load & queued & queue_free[moved];
+        backlog_next[load][moved] = backlog + 2'(queue_push[load][moved]) - 2'(queue_pop[load][moved]);
+      end
+    end
+  end
 
   // Valids and pointers
   always_ff @(posedge clk) begin
@@ -42,15 +83,15 @@
       read_pointer <= 1'b0;
     end else begin
       if (head_load) begin
-        head_valid <= queued | push;
+        head_valid <= head_fill[other_transfer];
       end
-      if (queue_push) begin
+      if (queue_push[head_load][other_transfer]) begin
         write_pointer <= ~write_pointer;
       end
-      if (queue_pop) begin
+      if (queue_pop[head_load][other_transfer]) begin
         read_pointer <= ~read_pointer;
       end
-      backlog <= backlog + 2'(queue_push) - 2'(queue_pop);
+      backlog <= backlog_next[head_load][other_transfer];
     end
   end
 
@@ -64,11 +105,27 @@
     end
   end
 
+  // Records of the other lane still ahead of each queued record
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queue_ahead[0] <= 2'd0;
+      queue_ahead[1] <= 2'd0;
+    end else begin
+      for (int e = 0; e < 2; e++) begin
+        if (push && write_pointer == 1'(e)) begin
+          queue_ahead[e] <= other_transfer ? push_after : push_ahead;
+        end else begin
+          queue_ahead[e] <= other_transfer ? queue_after[e] : queue_ahead[e];
+        end
+      end
+    end
+  end
+
   assign head_slice = head_record[2:0];
   assign cmpl_data = head_record;
 
   // Queue space
   no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
-    push |-> (bypass || backlog != 2'd2 || queue_pop));
+    push |-> (!queue_push[head_load][other_transfer] || backlog != 2'd2 || queue_pop[head_load][other_transfer]));
 
 endmodule
diff -ruN a/rtl/top/oct_top.sv b/rtl/top/oct_top.sv
--- a/rtl/top/oct_top.sv
+++ b/rtl/top/oct_top.sv
@@ -100,6 +100,8 @@
   logic        merge1_push;
   logic [95:0] merge0_record;
   logic [95:0] merge1_record;
+  logic [1:0]  merge0_ahead;
+  logic [1:0]  merge1_ahead;
   logic        merge_holding;
   logic        cmpl0_head_valid;
   logic        cmpl1_head_valid;
@@ -529,42 +531,52 @@
     .station_rec      (return_rec),
     .station_pop      (return_pop),
     .lane0_backlog    (cmpl0_backlog),
+    .lane0_head_valid (cmpl0_head_valid),
     .lane0_transfer   (cmpl0_transfer),
+    .lane0_host_ready (cmpl0_ready),
     .lane0_head_slice (cmpl0_head_slice),
     .lane0_push       (merge0_push),
     .lane0_record     (merge0_record),
+    .lane0_ahead      (merge0_ahead),
     .lane1_backlog    (cmpl1_backlog),
+    .lane1_head_valid (cmpl1_head_valid),
     .lane1_transfer   (cmpl1_transfer),
+    .lane1_host_ready (cmpl1_ready),
     .lane1_head_slice (cmpl1_head_slice),
     .lane1_push       (merge1_push),
     .lane1_record     (merge1_record),
+    .lane1_ahead      (merge1_ahead),
     .holding          (merge_holding)
   );
 
   oct_cmpl_output u_cmpl0_output (
-    .clk         (spine_clk),
-    .rst_n       (core_rst_sync_n),
-    .push        (merge0_push),
-    .push_record (merge0_record),
-    .head_valid  (cmpl0_head_valid),
-    .head_slice  (cmpl0_head_slice),
-    .backlog     (cmpl0_backlog),
-    .cmpl_data   (cmpl0_data),
-    .cmpl_ready  (cmpl0_ready),
-    .transfer    (cmpl0_transfer)
+    .clk            (spine_clk),
+    .rst_n          (core_rst_sync_n),
+    .push           (merge0_push),
+    .push_record    (merge0_record),
+    .push_ahead     (merge0_ahead),
+    .other_transfer (cmpl1_transfer),
+    .head_valid     (cmpl0_head_valid),
+    .head_slice     (cmpl0_head_slice),
+    .backlog        (cmpl0_backlog),
+    .cmpl_data      (cmpl0_data),
+    .cmpl_ready     (cmpl0_ready),
+    .transfer       (cmpl0_transfer)
   );
 
   oct_cmpl_output u_cmpl1_output (
-    .clk         (spine_clk),
-    .rst_n       (core_rst_sync_n),
-    .push        (merge1_push),
-    .push_record (merge1_record),
-    .head_valid  (cmpl1_head_valid),
-    .head_slice  (cmpl1_head_slice),
-    .backlog     (cmpl1_backlog),
-    .cmpl_data   (cmpl1_data),
-    .cmpl_ready  (cmpl1_ready),
-    .transfer    (cmpl1_transfer)
+    .clk            (spine_clk),
+    .rst_n          (core_rst_sync_n),
+    .push           (merge1_push),
+    .push_record    (merge1_record),
+    .push_ahead     (merge1_ahead),
+    .other_transfer (cmpl0_transfer),
+    .head_valid     (cmpl1_head_valid),
+    .head_slice     (cmpl1_head_slice),
+    .backlog        (cmpl1_backlog),
+    .cmpl_data      (cmpl1_data),
+    .cmpl_ready     (cmpl1_ready),
+    .transfer       (cmpl1_transfer)
   );
 
   // Lane handshake outputs
