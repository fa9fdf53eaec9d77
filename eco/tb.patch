diff --git a/tb/ranchi_mta_tb.sv b/tb/ranchi_mta_tb.sv
index 9d93086..23cf618 100644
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
@@ -2243,7 +2288,8 @@ module ranchi_mta_tb;
   // 1,536 words of two blocks until the new stream reaches R, and one frame to find a POH after the cut
   localparam real RESTART_RECOVERY_NS = 2.0 * FRAME_NS + 2.0 * 1.28 * 1536.0 + 500.0;
 
-  bit  restart_case_begun = 0;
+  bit          restart_case_begun = 0;
+  logic [15:0] far_end_first = '0;   // sequence that the far end sends first after the core reset
   real restart_recovered_ns = 0.0;
 
   task automatic restart_case(input string name, input int working_delay, input int standby_delay,
@@ -2262,6 +2308,8 @@ module ranchi_mta_tb;
     repeat (4) @(posedge clk_line);
     u_loop_working.flush();
     u_loop_standby.flush();
+    u_loop_working.sequence_offset = far_end_first;
+    u_loop_standby.sequence_offset = far_end_first;
     u_loop_working.delay = working_delay;
     u_loop_standby.delay = standby_delay;
     u_loop_working.stopped = working_held;
@@ -2487,6 +2535,7 @@ module ranchi_mta_tb;
     if (only == 0 || only == 7) relock_beside_signal_fail();
     if (only == 0 || only == 8) restart_beside_old_stream();
     if (only == 0 || only == 9) jump_past_working();
+    if (only == 0 || only == 10) relock_beside_probation();
     finish_test();
   endtask
 
@@ -2836,6 +2885,75 @@ module ranchi_mta_tb;
     expect_counter(SWITCH_COUNT, 2, "manual switches to standby and back to working");
   endtask
 
+  // The protocol model's counterexample of the double cut, at the real size. Standby starts the stream, is read
+  // across a POH and stops. Working's first word comes less than 8,191 cycles after that start with standby out
+  // of lock, so working is on probation with its witness lost. Standby relocks beside it about a frame later, at
+  // a word above 4,096 because the far end numbers its sequences from 9,029. Release 1.2 took working's bit for
+  // standby by the shortcut and jumped to it with a cut, and the end of working's probation started a new stream
+  // and cut the frame of each client once more. One stream start with one cut is allowed.
+  task automatic relock_beside_probation();
+    int  first_poh;
+    real stream_start_ns;
+    real last_ns;
+
+    far_end_first = 16'h2345;
+    restart_case("relock beside a path on probation (double cut)", 40, 300, 1, 0);
+    far_end_first = '0;
+    wait_status(STANDBY_LOCKED | READ_VALID, STANDBY_LOCKED | READ_VALID, 4000.0, "standby alone locked, R loaded");
+    traffic(8'(ALL_CLIENTS), 100);
+
+    // Standby's first word follows the POH that completed its lock, so the stream started no earlier than that
+    // POH left the line
+    if (u_loop_standby.since_poh > 512) fail("R loaded more than half a frame after standby's last POH");
+    first_poh = u_loop_standby.poh_passed;
+    stream_start_ns = $realtime - 1.28 * u_loop_standby.since_poh;
+
+    // Working's lock completes at its second POH after the valid returns, 260 blocks ahead of standby's
+    wait (u_loop_working.poh_passed == first_poh && u_loop_working.since_poh >= 1000);
+    u_loop_working.stopped = 0;
+
+    // Standby stops half a frame after its next POH, which has set the calendar, so frames are open at R
+    wait (u_loop_standby.poh_passed == first_poh + 1 && u_loop_standby.since_poh >= 512);
+    u_loop_standby.stopped = 1;
+    open_cut_window();
+    if (u_loop_working.poh_passed != first_poh + 1) fail("working's second POH left the line before standby stopped");
+    wait_status(STANDBY_LOCKED, 16'h0000, 500.0, "standby out of lock");
+    fault_window(scenario, stream_start_ns + 8191.0 - $realtime + 2.0 * FRAME_NS + 500.0);
+    restart_recovered_ns = strict_at;
+    #200;
+    cut_watched = 0;
+    cut_closed = 0;
+    for (int c = 0; c < NUM_CLIENTS; c++) begin
+      cut_watch[c] = rx_open[c];
+      if (rx_open[c]) cut_watched++;
+    end
+    if (cut_watched == 0) fail("no frame was open at m_axis when standby stopped, so no frame is cut");
+    cut_event = "standby's stop";
+    cut_cause = "although its words were never written";
+    $display("%0.0f ns: %0d frames open at m_axis when standby stopped", $realtime, cut_watched);
+
+    // Working locks at its next POH, 300 ns before standby's, with standby out of lock. Standby comes back just
+    // before that POH of its own and locks one frame later, with working's probation still on.
+    if (u_loop_standby.poh_passed > first_poh + 1) fail("standby's line passed its next POH before it could come back");
+    wait (u_loop_standby.poh_passed == first_poh + 1 && u_loop_standby.since_poh >= 1000);
+    u_loop_standby.stopped = 0;
+    wait_status(WORKING_LOCKED | STANDBY_LOCKED, WORKING_LOCKED, 500.0, "working first locked, standby out of lock");
+    wait_status(STANDBY_LOCKED, STANDBY_LOCKED, 2.0 * FRAME_NS, "standby relocked beside working's probation");
+    $display("%0.0f ns: standby relocked %0.0f ns after the stream started, working's first word less than 8,191 ns",
+             $realtime, $realtime - stream_start_ns);
+    if ($realtime > stream_start_ns + 8191.0 - FRAME_NS) fail("standby relocked too late to read it before the window ends");
+
+    // The frames open at the stop end at the first cut. A second cut shows once the window has ended and the
+    // first frames after it have left m_axis.
+    expect_cut_frames(stream_start_ns + 8191.0 + FRAME_NS - $realtime);
+    cut_event = "the far-end restart";
+    cut_cause = "completed with blocks of the new stream";
+    last_ns = stream_start_ns + 8191.0 + 2.0 * FRAME_NS;
+    if ($realtime < last_ns) #(last_ns - $realtime);
+    close_case();
+    close_cut_window("double_cut_frames", "from standby's stop to the end of the case");
+  endtask
+
   // Registers and the ring protocol
   typedef struct {
     logic [15:0] address;
