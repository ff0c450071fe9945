diff -ruN a/rtl/top/oct_cmpl_merge.sv b/rtl/top/oct_cmpl_merge.sv
--- a/rtl/top/oct_cmpl_merge.sv
+++ b/rtl/top/oct_cmpl_merge.sv
@@ -1,27 +1,12 @@
 // Merge of the return stations onto the two release lanes
 //
-// In each cycle lane 0 and then lane 1 each pick one station by their own
-// round robin and register the grant. In the next cycle the granted heads
-// move into the lanes' output queues and the stations are popped, so the
-// arbitration and the record select each have a cycle of their own across
-// the spine. A station is offered to a lane only while no record of the same
-// slice is granted to or queued in the other lane, and never to both lanes in
-// one cycle, so the records of a domain leave in order across both lanes.
-//
-// Each lane counts, for each slice, the records that it transfers of other
-// slices while the other lane's port shows no record of that slice, and starts
-// again when it transfers one of the slice. The count follows the ports one
-// cycle late, so that host ready reaches only a register. At PASS_LIMIT the
-// lane is urgent on the slice. Its round robin then starts at that station,
-// the urgent stations taken in turn, whenever the station has a record that
-// the lane does not already hold; and from the next cycle on, while the
-// urgent lane has space, the other lane takes no new record of the slice, so
-// that the other lane's records of the slice drain and the urgent lane takes
-// the next one. Lane 0 wins where both lanes are urgent on one slice. The
-// pointers and the bars are registers, so neither adds to the depth of the
-// arbitration. The testbench's merge fairness runs with both lanes ready
-// measure at most 13 passes, against the bound of 16 of the cross-lane order
-// rule.
+// Each lane picks one station a cycle by its own round robin, lane 0 first, and registers the grant. The
+// granted heads move into the lanes' output queues in the next cycle, so the arbitration and the record
+// select each have a cycle of their own across the spine. A station is offered to a lane only while the
+// other lane neither holds nor is granted one of its records, so a domain's records leave in order across
+// both lanes. Such a station stays on offer until a lane takes it, and every grant moves the pointer past
+// the granted station, so a lane takes at most seven records of other slices while it could take one of
+// the slice.
 module oct_cmpl_merge (
   input  logic             clk,
   input  logic             rst_n,
@@ -32,13 +17,11 @@
   input  logic [1:0]       lane0_backlog,
   input  logic             lane0_transfer,
   input  logic [2:0]       lane0_head_slice,
-  input  logic             lane0_head_valid,
   output logic             lane0_push,
   output logic [95:0]      lane0_record,
   input  logic [1:0]       lane1_backlog,
   input  logic             lane1_transfer,
   input  logic [2:0]       lane1_head_slice,
-  input  logic             lane1_head_valid,
   output logic             lane1_push,
   output logic [95:0]      lane1_record,
   output logic             holding
@@ -59,25 +42,6 @@
   logic [7:0] eligible1;
   logic [7:0] grant0;
   logic [7:0] grant1;
-  logic [2:0] passed0 [8];
-  logic [2:0] passed1 [8];
-  logic [7:0] urgent0;
-  logic [7:0] urgent1;
-  logic [7:0] barred0;
-  logic [7:0] barred1;
-  logic [7:0] waiting;
-  logic [7:0] urgent_ready0;
-  logic [7:0] urgent_ready1;
-  logic       forced0;
-  logic       forced1;
-  logic       transfer0_q;
-  logic       transfer1_q;
-  logic [2:0] head0_q;
-  logic [2:0] head1_q;
-  logic       shown0_q;
-  logic       shown1_q;
-
-  localparam logic [2:0] PASS_LIMIT = 3'd4;
 
   // First eligible station at or after the pointer, as a one-hot grant
   function automatic logic [7:0] round_robin(input logic [7:0] eligible, input logic [2:0] first);
@@ -88,18 +52,6 @@
     return candidates & (~candidates + 8'd1);
   endfunction
 
-  // Index of the lowest set bit, for a one-hot grant
-  function automatic logic [2:0] first_index(input logic [7:0] bits);
-    logic [2:0] index;
-    index = 3'd0;
-    for (int k = 7; k >= 0; k--) begin
-      if (bits[k]) begin
-        index = 3'(k);
-      end
-    end
-    return index;
-  endfunction
-
   function automatic logic [2:0] next_pointer(input logic [7:0] grant);
     logic [2:0] pointer;
     pointer = 3'd0;
@@ -128,78 +80,12 @@
     end
   end
 
-  // Urgent slices, and the slices that each lane leaves to the other from the next cycle on
-  always_comb begin
-    for (int s = 0; s < 8; s++) begin
-      urgent0[s] = passed0[s] == PASS_LIMIT;
-      urgent1[s] = passed1[s] == PASS_LIMIT;
-    end
-  end
-  // A lane's pointer goes to an urgent slice whose station has a record and whose records the lane does not
-  // already hold or move, at most every other cycle, so that the round robin grants the slice once.
-  assign urgent_ready0 = urgent0 & ready_station & ~lane0_holds & ~grant0_q & {8{~forced0}};
-  assign urgent_ready1 = urgent1 & ready_station & ~lane1_holds & ~grant1_q & {8{~forced1}};
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      barred0 <= 8'd0;
-      barred1 <= 8'd0;
-    end else begin
-      barred0 <= urgent1 & ~urgent0 & {8{space1}};
-      barred1 <= urgent0 & {8{space0}};
-    end
-  end
-
   // Lane arbitration
-  assign eligible0 = ready_station & ~lane1_holds & ~barred0 & {8{space0}};
+  assign eligible0 = ready_station & ~lane1_holds & {8{space0}};
   assign grant0 = round_robin(eligible0, pointer0);
-  assign eligible1 = ready_station & ~lane0_holds & ~grant0 & ~barred1 & {8{space1}};
+  assign eligible1 = ready_station & ~lane0_holds & ~grant0 & {8{space1}};
   assign grant1 = round_robin(eligible1, pointer1);
 
-  // Passes of each lane, counted from the ports of the cycle before. A slice counts while its station or
-  // either lane has one of its records, and keeps its count while it has none.
-  assign waiting = station_valid | lane0_holds | lane1_holds;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      transfer0_q <= 1'b0;
-      transfer1_q <= 1'b0;
-      head0_q <= 3'd0;
-      head1_q <= 3'd0;
-      shown0_q <= 1'b0;
-      shown1_q <= 1'b0;
-    end else begin
-      transfer0_q <= lane0_transfer;
-      transfer1_q <= lane1_transfer;
-      head0_q <= lane0_head_slice;
-      head1_q <= lane1_head_slice;
-      shown0_q <= lane0_head_valid;
-      shown1_q <= lane1_head_valid;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int s = 0; s < 8; s++) begin
-        passed0[s] <= 3'd0;
-        passed1[s] <= 3'd0;
-      end
-    end else begin
-      for (int s = 0; s < 8; s++) begin
-        if (transfer0_q && head0_q == 3'(s)) begin
-          passed0[s] <= 3'd0;
-        end else if (transfer0_q && waiting[s] && !(shown1_q && head1_q == 3'(s)) && passed0[s] != PASS_LIMIT) begin
-          passed0[s] <= passed0[s] + 3'd1;
-        end
-        if (transfer1_q && head1_q == 3'(s)) begin
-          passed1[s] <= 3'd0;
-        end else if (transfer1_q && waiting[s] && !(shown0_q && head0_q == 3'(s)) && passed1[s] != PASS_LIMIT) begin
-          passed1[s] <= passed1[s] + 3'd1;
-        end
-      end
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       grant0_q <= 8'd0;
@@ -208,23 +94,15 @@
       lane1_push <= 1'b0;
       pointer0 <= 3'd0;
       pointer1 <= 3'd0;
-      forced0 <= 1'b0;
-      forced1 <= 1'b0;
     end else begin
-      forced0 <= urgent_ready0 != 8'd0;
-      forced1 <= urgent_ready1 != 8'd0;
       grant0_q <= grant0;
       grant1_q <= grant1;
       lane0_push <= |grant0;
       lane1_push <= |grant1;
-      if (urgent_ready0 != 8'd0) begin
-        pointer0 <= first_index(round_robin(urgent_ready0, pointer0));
-      end else if (|grant0) begin
+      if (|grant0) begin
         pointer0 <= next_pointer(grant0);
       end
-      if (urgent_ready1 != 8'd0) begin
-        pointer1 <= first_index(round_robin(urgent_ready1, pointer1));
-      end else if (|grant1) begin
+      if (|grant1) begin
         pointer1 <= next_pointer(grant1);
       end
     end
@@ -257,8 +135,7 @@
 
   assign station_pop = grant0_q | grant1_q;
 
-  // Order across the lanes: a station is never granted to a lane while the other lane holds or is granted one
-  // of its records
+  // Order across the lanes
   lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
     (grant0 & (lane1_holds | grant1)) == 8'd0 && (grant1 & lane0_holds) == 8'd0);
 
diff -ruN a/rtl/top/oct_top.sv b/rtl/top/oct_top.sv
--- a/rtl/top/oct_top.sv
+++ b/rtl/top/oct_top.sv
@@ -531,13 +531,11 @@
     .lane0_backlog    (cmpl0_backlog),
     .lane0_transfer   (cmpl0_transfer),
     .lane0_head_slice (cmpl0_head_slice),
-    .lane0_head_valid (cmpl0_head_valid),
     .lane0_push       (merge0_push),
     .lane0_record     (merge0_record),
     .lane1_backlog    (cmpl1_backlog),
     .lane1_transfer   (cmpl1_transfer),
     .lane1_head_slice (cmpl1_head_slice),
-    .lane1_head_valid (cmpl1_head_valid),
     .lane1_push       (merge1_push),
     .lane1_record     (merge1_record),
     .holding          (merge_holding)
