diff -ruN a/rtl/top/oct_cmpl_merge.sv b/rtl/top/oct_cmpl_merge.sv
--- a/rtl/top/oct_cmpl_merge.sv
+++ b/rtl/top/oct_cmpl_merge.sv
@@ -5,12 +5,14 @@
 // select each have a cycle of their own across the spine. Either lane may take a station that holds a
 // record, but the two lanes never take one station in the same cycle, so a slice that forms a record in
 // every cycle can spread them over both lanes. A lane takes a slice that the other lane holds only while the
-// other lane's host was ready in the cycle before. Such a grant carries the number of records that the other
-// lane holds in all, and the output queue offers the record only once the other lane has transferred that
-// many, so a domain's records leave in order across both lanes. A station stays on offer until a lane takes
-// it, and every grant moves the pointer past the granted station, so in a stretch of cycles in which a lane
-// may take a slice throughout, it takes at most seven records of other slices while it could take one of
-// the slice.
+// other lane is in step: its host was ready in the cycle before, its queue is empty but for the record moving
+// in, and that one waits for nothing but the record at this lane's port. Such a grant carries the number of
+// records that the other lane holds in all, and the output queue offers the record only once the other lane
+// has transferred that many, so a domain's records leave in order across both lanes. A record held back
+// longer puts its lane out of step, so every chain of waits ends at a port, and once both hosts are
+// ready the lanes come back in step. A station stays on offer until a lane takes it, and every grant moves
+// the pointer past the granted station, so in a stretch of cycles in which a lane may take a slice
+// throughout, it takes at most seven records of other slices while it could take one of the slice.
 module oct_cmpl_merge (
   input  logic             clk,
   input  logic             rst_n,
@@ -57,6 +59,8 @@
   logic [1:0] total1;
   logic [1:0] ahead0_q;
   logic [1:0] ahead1_q;
+  logic       step0;
+  logic       step1;
   logic [7:0] ready_station;
   logic       space0;
   logic       space1;
@@ -106,11 +110,20 @@
     end
   end
 
-  // A lane takes a slice that the other lane holds only while the other lane's host was ready in the cycle
-  // before, so that a held host stops the other lane only behind a record taken as it dropped ready.
-  assign eligible0 = ready_station & ~(lane1_holds & {8{~ready1_q}}) & {8{space0}};
+  // A lane is in step while its host was ready in the cycle before, its queue is empty but for the record
+  // moving in, and that one waits at most for the record at the other lane's port, so that while both hosts
+  // stay ready every record that it holds is transferred by the next cycle. All of it is from registers.
+  assign step0 = ready0_q & (lane0_backlog == 2'd0)
+                 & ((lane0_ahead == 2'd0) | ((lane0_ahead == 2'd1) & lane1_head_valid));
+  assign step1 = ready1_q & (lane1_backlog == 2'd0)
+                 & ((lane1_ahead == 2'd0) | ((lane1_ahead == 2'd1) & lane0_head_valid));
+
+  // A lane takes a slice that the other lane holds only while the other lane is in step, so that a new record
+  // waits at most for records that reach their ports in time, and a held host stops a ready lane only behind
+  // a record taken as the host dropped ready or in the cycle before.
+  assign eligible0 = ready_station & ~(lane1_holds & {8{~step1}}) & {8{space0}};
   assign grant0 = round_robin(eligible0, pointer0);
-  assign eligible1 = ready_station & ~(lane0_holds & {8{~ready0_q}}) & ~grant0 & {8{space1}};
+  assign eligible1 = ready_station & ~(lane0_holds & {8{~step0}}) & ~grant0 & {8{space1}};
   assign grant1 = round_robin(eligible1, pointer1);
 
   // Records to wait for
