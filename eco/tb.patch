diff --git a/tb/ranchi_mta_tb.sv b/tb/ranchi_mta_tb.sv
index 9d93086..a751589 100644
--- a/tb/ranchi_mta_tb.sv
+++ b/tb/ranchi_mta_tb.sv
@@ -1017,6 +1017,40 @@ module ranchi_mta_tb;
     phase_errored = errored[RX_SIDE];
   endtask
 
+  // CUTS IN A WINDOW
+  // A cut ends at most the one frame of each client that is open at R, so a second frame of one client that
+  // ends with TUSER[1] in the window shows a second cut
+  int  cut_window_errored [NUM_CLIENTS];
+  real cut_window_ns = -1.0;
+
+  function automatic void open_cut_window();
+    cut_window_errored = rx_errored_by_client;
+    cut_window_ns = $realtime;
+  endfunction
+
+  function automatic void close_cut_window(string figure, string what);
+    int    count [NUM_CLIENTS];
+    int    total = 0;
+    string by_client = "";
+
+    if (cut_window_ns < 0.0) fail($sformatf("the window %s was never opened", what));
+    for (int c = 0; c < NUM_CLIENTS; c++) begin
+      count[c] = rx_errored_by_client[c] - cut_window_errored[c];
+      total += count[c];
+      by_client = {by_client, $sformatf(" %0d", count[c])};
+    end
+    $display("%0.0f ns: %0d frames ended with TUSER[1] at m_axis %s, from %0.0f ns (by client:%s)", $realtime, total,
+             what, cut_window_ns, by_client);
+    $display("FIGURE %s %0d", figure, total);
+    cut_window_ns = -1.0;
+    for (int c = 0; c < NUM_CLIENTS; c++) begin
+      if (count[c] > 1) begin
+        fail($sformatf("m_axis client %0d: %0d frames ended with TUSER[1] %s, where one cut ends at most one", c,
+                       count[c], what));
+      end
+    end
+  endfunction
+
   // Stops the upstream and waits for every frame, or for the line to go quiet with only frames that may be
   // lost left. Frames still missing then are counted as lost.
   task automatic drain_frames(input real quiet_ns);
@@ -2183,6 +2217,16 @@ module ranchi_mta_tb;
     loosen(TX_SIDE);
     fault_window("line reset", relock_ns(300) + LAP_NS);
     event_ns = $realtime;
+
+    // Frames that end with TUSER[1] are counted from the fall of line_rst_n to the report of this phase, 1.5 us
+    // after both paths are aligned again. The far end did not restart, so one cut is enough, and each client may
+    // end at most one frame with TUSER[1].
+    fork
+      begin
+        @(negedge line_rst_n);
+        open_cut_window();
+      end
+    join_none
     line_reset_pulse(20);
     allowed_lost[TX_SIDE] += frames_bound(event_ns - 300.0, event_ns + 50.0);
     wait_status(WORKING_LOCKED | STANDBY_LOCKED, 16'h0000, 1500.0, "both paths unlocked by the line reset");
@@ -2194,6 +2238,7 @@ module ranchi_mta_tb;
     wait_aligned(8000.0 + 2.0 * LAP_NS, "relocked after the line reset");
     #1500;
     report_phase("frames caught in the line reset");
+    close_cut_window("reset_cut_frames", "from the line reset to the end of its phase");
 
     // Ring reset alone: clients fall in both directions, so what is in flight is dropped, and the line stays locked
     command(4'hF);
