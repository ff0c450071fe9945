diff -ruN a/rtl/slice/oct_slice.sv b/rtl/slice/oct_slice.sv
--- a/rtl/slice/oct_slice.sv
+++ b/rtl/slice/oct_slice.sv
@@ -120,15 +120,19 @@
   logic [3:0] out_queue_count;
   logic [3:0] reserved_records;
   logic       issue_enable;
+  logic       descriptor_enable;
 
-  // The enable is registered, so it allows for one more issue in the cycle that it is computed in.
+  // The enables are registered, so each allows for one more issue in the cycle that it is computed in.
+  // Descriptors stop two places short of a SLOT_FLUSH, so a flush never waits for the hosts behind traffic.
   assign reserved_records = out_queue_count + {3'd0, p0_valid} + {3'd0, p1_valid} + {3'd0, p2_valid};
 
   always_ff @(posedge core_clk) begin
     if (reset) begin
       issue_enable <= 1'b0;
+      descriptor_enable <= 1'b0;
     end else begin
       issue_enable <= clear_done && (reserved_records < 4'd7);
+      descriptor_enable <= clear_done && (reserved_records < 4'd5);
     end
   end
 
@@ -165,6 +169,7 @@
     .clk                  (core_clk),
     .reset                (reset),
     .issue_enable         (issue_enable),
+    .descriptor_enable    (descriptor_enable),
     .queue_valid          (queue_valid),
     .queue_data           (queue_data),
     .queue_pop            (queue_pop),
diff -ruN a/rtl/slice/oct_slice_decode.sv b/rtl/slice/oct_slice_decode.sv
--- a/rtl/slice/oct_slice_decode.sv
+++ b/rtl/slice/oct_slice_decode.sv
@@ -1,12 +1,14 @@
 // P0: issue, decode and table read addresses.
-// A pending command wins the issue slot over the queue head, and nothing issues until the output queue has room
-// for a record from every operation in flight. P0 drives the read addresses of all three tables, works out the
-// parts of P1 that depend on the descriptor alone, and compares its addresses against the operation in P1, whose
-// write lands on the same edge as this read.
+// A pending command wins the issue slot over the queue head. A descriptor or a SLOT_FLUSH issues only while the
+// output queue has room for a record from every operation in flight, and a descriptor also leaves room for a
+// flush. The other commands form no record and issue at once. P0 drives the read addresses of all three
+// tables, works out the parts of P1 that depend on the descriptor alone, and compares its addresses against the
+// operation in P1, whose write lands on the same edge as this read.
 module oct_slice_decode (
   input  logic         clk,
   input  logic         reset,
   input  logic         issue_enable,
+  input  logic         descriptor_enable,
   input  logic         queue_valid,
   input  logic [103:0] queue_data,
   output logic         queue_pop,
@@ -48,9 +50,11 @@
 
   // Issue
   logic issue;
+  logic command_flush;
 
-  assign command_take = issue_enable && command_request;
-  assign queue_pop = issue_enable && !command_request && queue_valid;
+  assign command_flush = command_opcode == SLOT_FLUSH;
+  assign command_take = command_request && (issue_enable || !command_flush);
+  assign queue_pop = descriptor_enable && !command_request && queue_valid;
   assign issue = command_take || queue_pop;
 
   // P0 register
