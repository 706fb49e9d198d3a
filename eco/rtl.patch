--- a/rtl/pacer_release_engine.sv
+++ b/rtl/pacer_release_engine.sv
@@ -100,7 +100,10 @@
   logic                sweep_wraps;
   logic                sweep_room;
   logic [TIME_W-1:0]   lag;
+  logic                behind;
   logic                lagging;
+  logic                due_all;
+  logic                due_behind;
   logic                sweep_ahead;
   logic [BUCKET_W-1:0] due_first;
   logic [BUCKET_W-1:0] due_last;
@@ -108,9 +111,11 @@
   logic [BUCKET_W-1:0] sweep_last;
   logic                sweep_wrap;
 
-  // the due search covers all 128 buckets once C is that many windows past P
+  // The due search covers all 128 buckets once C is that many windows past
+  // P. C is behind P only after a backward load of TIME, and P then drops to C.
   assign lag = now_window - release_window;
-  assign lagging = (lag & cycle_mask) != '0;
+  assign behind = lag[TIME_W-1];
+  assign lagging = !behind && (lag & cycle_mask) != '0;
   assign due_first = release_bucket;
   assign due_last = lagging ? release_bucket - 1'b1 : now_bucket;
 
@@ -126,8 +131,8 @@
     due_base <= release_window;
     due_start <= due_first;
     due_upper <= (due_last < due_first) ? BUCKET_W'(BUCKETS - 1) : due_last;
-    due_lower <= due_last;
     due_wraps <= due_last < due_first;
+    due_behind <= behind;
     sweep_base <= sweep_ahead ? sweep_next : next_window;
     sweep_first <= sweep_from;
     sweep_upper <= sweep_wrap ? BUCKET_W'(BUCKETS - 1) : sweep_last;
@@ -136,6 +141,15 @@
     sweep_room <= !earlier(reach_limit, sweep_next) && !earlier(reach_limit, next_window);
   end
 
+  // The end of the due search is held until the next issue cycle, where it
+  // tells whether the search that found nothing reached C.
+  always_ff @(posedge clk) begin
+    if (issue_cycle) begin
+      due_lower <= due_last;
+      due_all <= lagging;
+    end
+  end
+
   // Buckets between a search's start and the release pointer are empty, so a
   // search from the pointer of the cycle before finds the same bucket.
   logic [BUCKETS-1:0]  search_map;
@@ -221,16 +235,28 @@
   logic [BUCKET_W-1:0] sweep_pending_bucket;
 
   // While a stalled release port holds P back, P is raised by whole cycles of
-  // 128 windows once its time bits 33:31 trail those of C by 3 or more. Its
+  // 128 windows once its time bits 33:31 trail those of C by 3 or 4. Its
   // bucket is kept and every bucket stays due, but P never lags by half the
   // wrap, where it would compare as later than C. A window found from an
-  // older search base is raised as it is taken.
+  // older search base is raised as it is taken. A larger difference comes
+  // only from a backward load of TIME, which puts P ahead of C.
   logic [2:0]          pointer_lag;
   logic                pointer_raise;
 
   assign pointer_lag = now_window[TIME_W-1 -: 3]
                        - (due_pending ? due_pending_window[TIME_W-1 -: 3] : release_window[TIME_W-1 -: 3]);
-  assign pointer_raise = pointer_lag[2] || (pointer_lag[1] && pointer_lag[0]);
+  assign pointer_raise = pointer_lag == 3'd3 || pointer_lag == 3'd4;
+
+  // After a forward load of TIME, or in a long release stall, C can lead P by
+  // many turns of 128 windows. While P trails C by two turns or more, a
+  // window taken into P is moved to the turn two before C's. Its bucket and
+  // more than one turn of lag are kept, so every bucket stays due and nothing
+  // is passed over, and the search does not go round once for every turn.
+  logic [TIME_W-1:0]   two_turns_back;
+  logic                turns_raise;
+
+  assign two_turns_back = (now_window - (cycle_length << 1)) & cycle_mask;
+  assign turns_raise = !behind && (lag & (cycle_mask << 1)) != '0;
 
   // chain as seen in this cycle
   bucket_word_t      loaded_word;
@@ -294,6 +320,15 @@
                       && (!sweep_found || sweep_steps >= (SLOT_W+1)'(SLOTS));
   assign bt_read_bucket = take_due ? due_bucket : sweep_bucket;
 
+  // A search that finds nothing lets P follow C only if it reached C. After a
+  // forward load of TIME the search of the issue cycle still ended at the old
+  // C, and following would pass over every window in between.
+  logic [BUCKET_W-1:0] follow_step;
+  logic                follow;
+
+  assign follow_step = now_bucket - due_lower;
+  assign follow = due_all || (!lagging && follow_step[BUCKET_W-1:1] == '0);
+
   // head fetch between issue cycles
   assign fetch_request = !issue_cycle && (current_count != '0) && !cache_valid && !fetch_in_flight;
   assign fetch_slot = current_head;
@@ -348,7 +383,7 @@
       end
       due_pending <= take_due;
       sweep_pending <= take_sweep;
-      if (!due_found) begin
+      if ((!due_found && follow) || behind) begin
         release_window <= now_window;
         release_bucket <= now_bucket;
       end
@@ -395,11 +430,11 @@
         fetch_in_flight <= 1'b1;
       end
 
-      due_found <= due_hit;
+      due_found <= due_hit && !due_behind;
       sweep_found <= sweep_hit && sweep_room;
       clear_valid <= 1'b0;
       if (due_pending) begin
-        release_window <= due_pending_window;
+        release_window <= turns_raise ? (two_turns_back | (due_pending_window & ~cycle_mask)) : due_pending_window;
         release_bucket <= due_pending_bucket;
       end
       if (pointer_raise) begin
