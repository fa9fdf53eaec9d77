--- a/rtl/aligner.sv
+++ b/rtl/aligner.sv
@@ -229,10 +229,17 @@
   // the new one. Such a first word lies below EARLY, and the path is held
   // on probation, unused, until it has written a whole lap. If the other
   // path was on the old stream it is in signal fail by then, and the path
-  // starts a new stream instead. A first word without a steady other path
+  // starts a new stream instead. A first word at EARLY or above takes a
+  // steady path's bit at once, but only while no stream is recent, since an
+  // old stream's first word beside a new one comes less than WAIT cycles
+  // after the new one started. A first word without a steady other path
   // less than WAIT cycles after a stream started can still be of the old
   // stream, so it is held on probation as well. A path that holds a lock
   // when the other one starts a stream is restarted and held on probation.
+  //
+  // A path on probation has no stream of its own yet, so it vouches for
+  // nothing, and when both paths would start a stream at once the selected
+  // one goes first.
   localparam int EARLY = 4096;   // words, the first words of sequences 0 to 7
   localparam int WAIT  = 8191;   // cycles, more than a lap of the line
 
@@ -240,12 +247,14 @@
   logic [1:0]  first_word;
   logic [1:0]  witness;        // current, not in signal fail, first word in
   logic [1:0]  steady;         // the same, first word in an earlier cycle
+  logic [1:0]  vouch;          // steady and not on probation
   logic [1:0]  early;
   logic [1:0]  doubt;          // the other path was not steady during the probation
   logic [1:0]  doubt_now;
   logic [1:0]  alone;          // first word that may start a stream at once
   logic [1:0]  begin_now;
   logic [1:0]  join_now;       // first word that copies the other path's bit at once
+  logic        first_choice;   // the path that starts a stream when both would
   logic [1:0]  trial;          // first word that goes on probation
   logic [1:0]  settle;         // probation ends
   logic [1:0]  start;          // new stream
@@ -261,23 +270,26 @@
       first_word[p] = known[p] && !known_before[p];
       witness[p]    = path_locked[p] && relocked[p] && !path_fail[p] && known[p];
       steady[p]     = witness[p] && known_before[p];
+      vouch[p]      = steady[p] && !probation[p];
       early[p]      = (first_index[p] < 25'(EARLY));
-      doubt_now[p]  = doubt[p] || !witness[1 - p];
-      alone[p]      = first_word[p] && !steady[1 - p] && !recent;
-      join_now[p]   = first_word[p] && steady[1 - p] && !early[p];
+    end
+
+    for (int p = 0; p < 2; p++) begin
+      doubt_now[p]  = doubt[p] || !witness[1 - p] || probation[1 - p];
+      alone[p]      = first_word[p] && !vouch[1 - p] && !recent;
+      join_now[p]   = first_word[p] && vouch[1 - p] && !early[p] && !recent;
       settle[p]     = !read_slot && probation[p] && !renew[p] && steady[p]
                       && (lap[p] || (doubt_now[p] && !recent));
       copy[p]       = join_now[p] || (settle[p] && !doubt_now[p]);
+      begin_now[p]  = alone[p] || (settle[p] && doubt_now[p]);
     end
 
-    // Two first words in one cycle: working starts the stream and standby
-    // waits for it.
-    begin_now[0] = alone[0];
-    begin_now[1] = alone[1] && !first_word[0];
-
+    // Both would start a stream: the selected path starts it, and the other
+    // one is restarted with it as its witness.
+    first_choice = begin_now[selected] ? selected : !selected;
     for (int p = 0; p < 2; p++) begin
-      trial[p] = first_word[p] && !begin_now[p] && !join_now[p];
-      start[p] = begin_now[p] || (settle[p] && doubt_now[p]);
+      start[p] = begin_now[p] && (first_choice == 1'(p));
+      trial[p] = first_word[p] && !start[p] && !join_now[p];
     end
     any_start = |start;
   end
@@ -314,7 +326,7 @@
           renew[p]     <= 1'b0;
         end else if (trial[p]) begin
           probation[p] <= 1'b1;
-          doubt[p]     <= !witness[1 - p];
+          doubt[p]     <= !(vouch[1 - p] || start[1 - p]);
         end else if (any_start && !start[p] && relocked[p] && known[p]) begin
           probation[p] <= 1'b1;
           doubt[p]     <= 1'b0;
