diff -ruN a/rtl/slice/oct_slice.sv b/rtl/slice/oct_slice.sv
--- a/rtl/slice/oct_slice.sv
+++ b/rtl/slice/oct_slice.sv
@@ -451,9 +451,11 @@
   logic        cfg_ack_next;
   logic [31:0] cfg_rdata_next;
   logic        drop_event;
+  logic        error_event;
 
   assign drop_event = count_malformed || count_tag_mismatch || count_out_of_window || count_duplicate ||
                       count_overrun;
+  assign error_event = count_tag_mismatch || count_out_of_window || count_duplicate || count_overrun;
 
   oct_slice_config u_config (
     .clk                 (core_clk),
@@ -487,7 +489,8 @@
     .out_of_window_count (out_of_window_count),
     .duplicate_count     (duplicate_count),
     .overrun_count       (overrun_count),
-    .drop_event          (drop_event)
+    .drop_event          (drop_event),
+    .error_event         (error_event)
   );
 
   // Output pin registers
diff -ruN a/rtl/slice/oct_slice_config.sv b/rtl/slice/oct_slice_config.sv
--- a/rtl/slice/oct_slice_config.sv
+++ b/rtl/slice/oct_slice_config.sv
@@ -34,7 +34,8 @@
   input  logic [31:0] out_of_window_count,
   input  logic [31:0] duplicate_count,
   input  logic [31:0] overrun_count,
-  input  logic        drop_event
+  input  logic        drop_event,
+  input  logic        error_event
 );
 
   localparam logic [7:0] SLICE_STATUS = 8'h00;
@@ -70,6 +71,8 @@
   logic        serve;
   logic        drop_seen;
   logic        drop_seen_clear;
+  logic        error_seen;
+  logic        error_seen_clear;
 
   assign capture = (state == IDLE) && !request;
   assign open = state != IDLE;
@@ -133,6 +136,24 @@
   drop_wins_over_clear: assert property (@(posedge clk) disable iff (reset)
     (drop_event && drop_seen_clear) |=> drop_seen);
 
+  // Error flag
+  // Malformed drops are left out, because they set no domain's error flag. As for the drop flag, an error in
+  // the cycle of a clearing write keeps the flag set.
+  assign error_seen_clear = serve && write && (address == SLICE_STATUS) && write_data[3];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_seen <= 1'b0;
+    end else if (error_event) begin
+      error_seen <= 1'b1;
+    end else if (error_seen_clear) begin
+      error_seen <= 1'b0;
+    end
+  end
+
+  error_wins_over_clear: assert property (@(posedge clk) disable iff (reset)
+    (error_event && error_seen_clear) |=> error_seen);
+
   // Command results
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -159,7 +180,7 @@
   // Read data
   always_comb begin
     case (address)
-      SLICE_STATUS:       read_data = {29'd0, drop_seen, traffic_busy, clear_done};
+      SLICE_STATUS:       read_data = {28'd0, error_seen, drop_seen, traffic_busy, clear_done};
       CMD_ARG:            read_data = {16'd0, argument};
       CMD:                read_data = command_word;
       CMD_STATUS:         read_data = {30'd0, status};
diff -ruN a/rtl/top/oct_reg_core.sv b/rtl/top/oct_reg_core.sv
--- a/rtl/top/oct_reg_core.sv
+++ b/rtl/top/oct_reg_core.sv
@@ -31,7 +31,7 @@
   output logic              holding
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4F43_5401;
+  localparam logic [31:0] IDENTIFIER = 32'h4F43_5402;
 
   logic        state_run;
   logic        state_wait;
