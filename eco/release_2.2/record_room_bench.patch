--- a/tb/oct_top_tb.sv
+++ b/tb/oct_top_tb.sv
@@ -3582,6 +3582,149 @@
     check_counters("ERROR_SEEN");
   endtask
 
+  // Register commands against a slice whose records the hosts hold
+  // While the watch is on, each access is timed in register cycles from the rise of reg_req. An access still
+  // waiting after ACK_BOUND cycles is failed, or counted where the test expects it to wait, and the hosts are
+  // then made ready so that it can finish.
+  localparam int ACK_BOUND = 20;
+
+  bit    ack_watch;
+  bit    ack_wait_expected;
+  string ack_label;
+  int    ack_count;
+  int    ack_waits;
+  int    ack_cycles_most;
+  int    ack_after_ready;
+
+  task automatic watch_acknowledge();
+    int  edges;
+    int  ready_edges;
+    bit  acknowledged;
+    bit  waited;
+
+    edges = -1;
+    acknowledged = 0;
+    waited = 0;
+    while (ack_watch) begin
+      @(posedge reg_clk);
+      #1.5;
+      if (!reg_req) begin
+        edges = -1;
+        acknowledged = 0;
+        waited = 0;
+      end else begin
+        edges++;
+        if (reg_ack && !acknowledged) begin
+          acknowledged = 1;
+          ack_count++;
+          if (waited) ack_after_ready = edges - ready_edges;
+          else if (edges > ack_cycles_most) ack_cycles_most = edges;
+        end else if (!reg_ack && !acknowledged && !waited && edges > ACK_BOUND) begin
+          waited = 1;
+          ack_waits++;
+          if (!ack_wait_expected) begin
+            fail($sformatf("%s: no reg_ack %0d register cycles after the request, with both release lanes held",
+                           ack_label, ACK_BOUND));
+          end
+          ready_edges = edges;
+          cmpl_ready_percent[0] = 100;
+          cmpl_ready_percent[1] = 100;
+        end
+      end
+    end
+  endtask
+
+  // Slice 4 holds two open heads, in local domains 1 and 2 on slots 60 and 61, and takes single-packet heads of
+  // local domains 10 to 49 on slots 7 to 46 until the release lanes, its station and its output queue are full
+  // and the descriptor lanes stop. Commands that form no record and a flush of one open head are then
+  // acknowledged within the bound, and a flush of the other waits until the hosts take a record.
+  task automatic test_held_records();
+    longint start;
+    longint transfers;
+    int taken;
+
+    // Hosts hold every record from here on
+    cmpl_ready_percent[0] = 0;
+    cmpl_ready_percent[1] = 0;
+
+    // Open heads, each waiting for its last packet
+    send(0, make_descriptor(domain_of(4, 1), 60, 0, 0, 3, 0, 1, 'h010000), 0, int'(DROP_NONE), 0);
+    send(1, make_descriptor(domain_of(4, 2), 61, 0, 0, 3, 0, 0, 'h020000), 0, int'(DROP_NONE), 0);
+    settle("held records, open heads");
+
+    // Single-packet heads on both lanes until the lanes stop
+    start = desc_transfers;
+    for (int i = 0; i < 40; i++) begin
+      send(i % 2, make_descriptor(domain_of(4, 10 + i), 7 + i, 0, 0, 3, 1, i % 3 != 0, 'h0A0000 + i), 0,
+           int'(DROP_NONE), 1);
+    end
+    wait_cycles(600);
+    transfers = desc_transfers;
+    wait_cycles(200);
+    taken = int'(desc_transfers - start);
+    if (desc_transfers != transfers || !lanes_busy()) begin
+      fail($sformatf("bench: held records: the lanes did not stop for slice 4, %0d of 40 descriptors taken", taken));
+    end
+    $display("held records: slice 4 took %0d of 40 descriptors before the lanes stopped", taken);
+
+    // Accesses that must each be acknowledged within the bound
+    ack_count = 0;
+    ack_waits = 0;
+    ack_cycles_most = 0;
+    ack_wait_expected = 0;
+    ack_watch = 1;
+    fork
+      watch_acknowledge();
+    join_none
+
+    ack_label = "held records, DOMAIN_READ of slice 2";
+    domain_read(domain_of(2, 3), ack_label);
+    ack_label = "held records, ID";
+    check_register(12'h000, ack_label);
+    ack_label = "held records, STATUS";
+    check_register(12'h001, ack_label);
+    ack_label = "held records, DESC0_COUNT";
+    check_register(12'h004, ack_label);
+    ack_label = "held records, DOMAIN_READ of local domain 3 of slice 4";
+    domain_read(domain_of(4, 3), ack_label);
+    ack_label = "held records, SLOT_READ of slot 60 of slice 4";
+    slot_read(4, 60, ack_label);
+    ack_label = "held records, DOMAIN_INIT of local domain 5 of slice 4";
+    domain_init(domain_of(4, 5), 16'h0100, STATUS_DONE, ack_label);
+    ack_label = "held records, SLOT_FLUSH of the head on slot 60";
+    slot_flush(domain_of(4, 1), 60, STATUS_DONE, ack_label);
+    $display("held records: %0d accesses acknowledged in at most %0d register cycles, %0d waited", ack_count,
+             ack_cycles_most, ack_waits);
+
+    // A second flush waits for the hosts
+    ack_label = "held records, SLOT_FLUSH of the head on slot 61";
+    ack_waits = 0;
+    ack_after_ready = -1;
+    ack_wait_expected = 1;
+    slot_flush(domain_of(4, 2), 61, STATUS_DONE, ack_label);
+    ack_wait_expected = 0;
+    ack_watch = 0;
+    if (ack_waits == 0) begin
+      fail($sformatf("%s: acknowledged within %0d register cycles with both release lanes held", ack_label,
+                     ACK_BOUND));
+    end else if (ack_after_ready < 0 || ack_after_ready > ACK_BOUND) begin
+      fail($sformatf("%s: not acknowledged within %0d register cycles after the hosts became ready", ack_label,
+                     ACK_BOUND));
+    end else begin
+      $display("held records: the second flush waited over %0d register cycles, and was acknowledged %0d after %s",
+               ACK_BOUND, ack_after_ready, "the hosts became ready");
+    end
+
+    // Every record out
+    cmpl_ready_percent[0] = 100;
+    cmpl_ready_percent[1] = 100;
+    settle("held records, release");
+    domain_read(domain_of(4, 1), "held records, domain of the first flush");
+    domain_read(domain_of(4, 2), "held records, domain of the second flush");
+    domain_read(domain_of(4, 5), "held records, domain after DOMAIN_INIT");
+    slot_read(4, 61, "held records, slot of the second flush");
+  endtask
+
   // Watchdog
   initial begin
     #2_000_000;
@@ -3700,6 +3843,14 @@
       "crossing": test_crossing();
       "drop_seen": test_drop_seen();
       "error_seen": test_error_seen();
+      "held_records": test_held_records();
+      "register_port": begin
+        test_error_seen();
+        core_reset_pulse(period_ns * 0.4, CORE_RESET_CYCLES, 0);
+        wait_clear("register port, core reset between the cases");
+        settle("register port, core reset between the cases");
+        test_held_records();
+      end
       "fairness", "merge_toggle", "merge_deep", "merge_held": test_merge_rules();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
