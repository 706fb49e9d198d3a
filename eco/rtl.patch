--- a/rtl/pacer_lane.sv
+++ b/rtl/pacer_lane.sv
@@ -827,7 +827,7 @@
   logic stale_4;
 
   assign merge_hit_4 = ds_write_valid && ds_write_slot == tag[4].slot;
-  assign stale_4 = merge_hit_4 ? earlier(ds_write_word.time_due, base_floor) : earlier(word[4].time_due, base_floor);
+  assign stale_4 = merge_hit_4 ? below_floor(ds_write_word.time_due, base_floor) : below_floor(word[4].time_due, base_floor);
 
   always_comb begin
     word_4 = merge_hit_4 ? ds_write_word : word[4];
@@ -936,7 +936,8 @@
   assign scrub_read_7 = stage_valid[7] && tag[7].kind == OP_SCRUB;
   assign scrub_8 = tag[8].kind == OP_SCRUB;
   assign scrub_write_8 = stage_valid[8] && scrub_8 && occupied_8;
-  assign keep_earliest_8 = occupied_8 && (scrub_8 ^ earlier(early_time(read_8.earliest), early_time(early_8)));
+  assign keep_earliest_8 = occupied_8 && (scrub_8 ? !below_floor(early_time(read_8.earliest), early_time(early_8))
+                                                  : earlier(early_time(read_8.earliest), early_time(early_8)));
 
   always_comb begin
     // the earliest window of a moved chain is already a whole window, so
--- a/rtl/pacer_lane_pkg.sv
+++ b/rtl/pacer_lane_pkg.sv
@@ -55,6 +55,17 @@
     return {value, 9'd0};
   endfunction
 
+  // A queued T lies between S plus a backward load of TIME (2^31 units)
+  // ahead of now and one scrub interval (2^30 units) plus a forward load
+  // (2^31 units) behind the floor now - S, which spans more than half the
+  // wrap. It is older than the floor only when it lies at most 3 x 2^30
+  // units behind it, that is when the difference is 13 x 2^30 or more.
+  function automatic logic below_floor(input logic [TIME_W-1:0] value, input logic [TIME_W-1:0] floor);
+    logic [TIME_W-1:0] difference;
+    difference = value - floor;
+    return difference[TIME_W-1] && difference[TIME_W-2] && (difference[TIME_W-3] || difference[TIME_W-4]);
+  endfunction
+
   // window shift W + 5, from 9 to 21, held one-hot so that a shift by it is
   // a single level of selection
   localparam int SHIFT_MIN = 9;
