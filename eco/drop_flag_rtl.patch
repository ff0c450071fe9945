diff -ruN a/rtl/slice/oct_slice.sv b/rtl/slice/oct_slice.sv
--- a/rtl/slice/oct_slice.sv
+++ b/rtl/slice/oct_slice.sv
@@ -450,6 +450,10 @@
   // Configuration registers and commands
   logic        cfg_ack_next;
   logic [31:0] cfg_rdata_next;
+  logic        drop_event;
+
+  assign drop_event = count_malformed || count_tag_mismatch || count_out_of_window || count_duplicate ||
+                      count_overrun;
 
   oct_slice_config u_config (
     .clk                 (core_clk),
@@ -482,7 +486,8 @@
     .tag_mismatch_count  (tag_mismatch_count),
     .out_of_window_count (out_of_window_count),
     .duplicate_count     (duplicate_count),
-    .overrun_count       (overrun_count)
+    .overrun_count       (overrun_count),
+    .drop_event          (drop_event)
   );
 
   // Output pin registers
diff -ruN a/rtl/slice/oct_slice_config.sv b/rtl/slice/oct_slice_config.sv
--- a/rtl/slice/oct_slice_config.sv
+++ b/rtl/slice/oct_slice_config.sv
@@ -33,7 +33,8 @@
   input  logic [31:0] tag_mismatch_count,
   input  logic [31:0] out_of_window_count,
   input  logic [31:0] duplicate_count,
-  input  logic [31:0] overrun_count
+  input  logic [31:0] overrun_count,
+  input  logic        drop_event
 );
 
   localparam logic [7:0] SLICE_STATUS = 8'h00;
@@ -67,6 +68,8 @@
   logic [23:0] result_word3;
   logic        command_write;
   logic        serve;
+  logic        drop_seen;
+  logic        drop_seen_clear;
 
   assign capture = (state == IDLE) && !request;
   assign open = state != IDLE;
@@ -112,6 +115,24 @@
     end
   end
 
+  // Drop flag
+  // A drop in the cycle of a clearing write keeps the flag set, because the write clears only the drops
+  // that software has already seen.
+  assign drop_seen_clear = serve && write && (address == SLICE_STATUS) && write_data[2];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drop_seen <= 1'b0;
+    end else if (drop_event) begin
+      drop_seen <= 1'b1;
+    end else if (drop_seen_clear) begin
+      drop_seen <= 1'b0;
+    end
+  end
+
+  drop_wins_over_clear: assert property (@(posedge clk) disable iff (reset)
+    (drop_event && drop_seen_clear) |=> drop_seen);
+
   // Command results
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -138,7 +159,7 @@
   // Read data
   always_comb begin
     case (address)
-      SLICE_STATUS:       read_data = {30'd0, traffic_busy, clear_done};
+      SLICE_STATUS:       read_data = {29'd0, drop_seen, traffic_busy, clear_done};
       CMD_ARG:            read_data = {16'd0, argument};
       CMD:                read_data = command_word;
       CMD_STATUS:         read_data = {30'd0, status};
