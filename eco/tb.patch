--- a/tb/pacer_tb.sv	2026-12-25 12:55:08.525923808 +0000
+++ b/tb/pacer_tb.sv	2026-12-25 13:07:51.441498479 +0000
@@ -3247,6 +3247,7 @@
     drain(2000);
     scrub_budget();
     check_counters(0);
+    far_scrub();
     finish_run();
   endtask
 
@@ -3311,6 +3312,153 @@
     model.late_extra = 0;
   endtask
 
+  // Loads of at most 2^26 cycles up to target, each followed by a scrub pass.
+  task automatic advance_time(longint target);
+    reg_write(CTRL, 32'd0);
+    while (model.now_estimate(cycle) < target) begin
+      if (target - model.now_estimate(cycle) > SCRUB_JUMP) time_load(model.now_estimate(cycle) + SCRUB_JUMP);
+      else time_load(target);
+      scrub_pass(12000);
+    end
+    reg_write(CTRL, 32'd1);
+  endtask
+
+  // After a core reset every send base is 0, so a segment of a 1 Mb/s
+  // connection is scheduled at exactly g x L, and T lies far ahead of now.
+  // The scrub must leave such a T and its bucket's earliest window alone for
+  // as long as T lies up to S ahead, and a release stall must still see a T
+  // raised once it falls behind now - S.
+  task automatic far_scrub();
+    localparam longint EDGE = (64'd1 << 33) - SPAN;
+    localparam int FAR_LENGTH = 16383;
+    int review;
+    int capped;
+    int short;
+    int past;
+    int chain[2];
+    int far[$];
+    int stalled[$];
+    int tag;
+    longint far_time;
+    longint capped_time;
+    longint lo;
+    longint hi;
+    longint target;
+    longint reinserted;
+    logic [31:0] data;
+
+    watchdog = cycle + 80000;
+    core_reset(8);
+    wait_ready(2000);
+    time_calibrate();
+    set_window(4);
+    model.late_mode = 1;
+
+    review = balanced_conn(0, 120);
+    capped = balanced_conn(1, 120);
+    short = balanced_conn(1, 121);
+    past = balanced_conn(2, 120);
+    chain = '{balanced_conn(3, 120), balanced_conn(3, 121)};
+    far = '{review, short, past, chain[0], chain[1]};
+    foreach (far[i]) void'(push_rate(far[i], 1000, 0));
+    wait_queues(200);
+
+    // at a K of 4e8 the product of a 16,383-byte segment at 1 Mb/s exceeds S
+    reg_write(K, 32'd400000000);
+    void'(push_rate(capped, 1000, 0));
+    wait_queues(200);
+    reg_write(K, 32'(K_RESET));
+    step(16);
+
+    // the review's segment, one at S, and a chain of two in lane 3, taken
+    // early in one window so that the two share the reach bucket
+    for (int k = 0; k < 4; k++) time_calibrate();
+    while (((model.dut_lo(cycle) + 2) & 15) != 0) step(1);
+    void'(push_enq(make_desc(chain[0], FAR_LENGTH), 1'b1, make_desc(chain[1], FAR_LENGTH), 1'b1, 0));
+    void'(push_enq(make_desc(review, FAR_LENGTH), 1'b1, make_desc(capped, FAR_LENGTH), 1'b1, 0));
+    wait_queues(200);
+    step(32);
+    reg_read(counter_addr(3, REINSERT), data);
+    reinserted = longint'(data);
+    far_time = 0;
+    capped_time = 0;
+    if (model.held[review] != null) model.segment_range(model.held[review], far_time, hi);
+    if (model.held[capped] != null) model.segment_range(model.held[capped], capped_time, hi);
+    $display("stall_wrap: far segments taken by time %0d, T %0d cycles at 1 Mb/s and %0d cycles at S",
+             model.dut_hi(cycle), far_time / UNIT, capped_time / UNIT);
+
+    // In a turn and a half the chain's bucket comes due once. Its earliest
+    // window is later than C, so the chain is moved whole, one reinsertion.
+    step(192 << 4);
+    reg_read(counter_addr(3, REINSERT), data);
+    $display("stall_wrap: lane 3 placed %0d entries or chains again in a turn and a half", delta(longint'(data), reinserted));
+    a_far_chain: assert (delta(longint'(data), reinserted) == 1)
+    else fail($sformatf("lane 3: REINSERT grew by %0d in a turn and a half for one chain of two segments due at %0d cycles, expected 1",
+                        delta(longint'(data), reinserted), far_time / UNIT));
+
+    // T lies 2,048 cycles past 2^33 - S ahead of now when the first one is
+    // taken, more than a scrub pass, and 64 cycles inside it for the second
+    advance_time((far_time - EDGE) / UNIT - 4096);
+    for (int k = 0; k < 4; k++) time_calibrate();
+    while (model.dut_hi(cycle) < (far_time - EDGE) / UNIT - 2048) step(1);
+    tag = push_enq(make_desc(past, FAR_LENGTH), 1'b1, 64'd0, 1'b0, 0);
+    wait_accepted(tag, 200, "far enqueue");
+    $display("stall_wrap: T lies %0d to %0d units ahead of now, 2^33 - S is %0d", far_time - model.dut_hi(cycle) * UNIT,
+             far_time - model.dut_lo(cycle) * UNIT, EDGE);
+    while (model.dut_lo(cycle) < (far_time - EDGE) / UNIT + 64) step(1);
+    tag = push_enq(make_desc(short, FAR_LENGTH), 1'b1, 64'd0, 1'b0, 0);
+    wait_accepted(tag, 200, "far enqueue");
+    $display("stall_wrap: T lies %0d to %0d units ahead of now", far_time - model.dut_hi(cycle) * UNIT,
+             far_time - model.dut_lo(cycle) * UNIT);
+    step(2500);
+
+    // every far segment leaves in the window of its T
+    advance_time(far_time / UNIT - 3000);
+    wait_left(far, 6000, "far segment");
+    advance_time(capped_time / UNIT - 3000);
+    wait_left('{capped}, 6000, "segment at S");
+
+    // With rel_ready low, unpaced segments due at once fill lane 0's output
+    // queue and stay queued. Loads then leave their T behind now - S by 2^30
+    // less 2^24 units at the next scrub, which stands in for the time
+    // between two scrubs, and the second time by a load of 2^31 units more.
+    // Loads of 2^31 units and 2^30 less 2^23 follow, with no scrub, and the
+    // segments must still be due when rel_ready rises.
+    for (int round = 0; round < 2; round++) begin
+      stalled.delete();
+      for (int index = 96; index < 120; index++) stalled.push_back(balanced_conn(2 * round, index));
+      release_mode = 1;
+      for (int i = 0; i < stalled.size(); i += 2) begin
+        void'(push_enq(make_desc(stalled[i], 64), 1'b1, make_desc(stalled[i + 1], 64), 1'b1, 0));
+      end
+      wait_queues(500);
+      step(64);
+      target = 0;
+      foreach (stalled[i]) begin
+        if (model.held[stalled[i]] == null) continue;
+        model.segment_range(model.held[stalled[i]], lo, hi);
+        if (hi > target) target = hi;
+      end
+      advance_time((target + SPAN - (64'd1 << 20)) / UNIT);
+      reg_write(CTRL, 32'd0);
+      time_load(model.now_estimate(cycle) + ((64'd1 << 30) - (64'd1 << 24) + (64'd1 << 20)) / UNIT);
+      if (round == 1) time_load(model.now_estimate(cycle) + SCRUB_JUMP);
+      scrub_pass(12000);
+      time_load(model.now_estimate(cycle) + SCRUB_JUMP);
+      time_load(model.now_estimate(cycle) + SCRUB_JUMP / 2 - (64'd1 << 18));
+      $display("stall_wrap: %0d segments held with T behind now - S by 2^30 - 2^24 plus %0d times 2^31 at their scrub",
+               model.outstanding(), round);
+      model.late_floor = cycle;
+      model.late_extra = model.outstanding() / 2 + 64;
+      release_mode = 0;
+      reg_write(CTRL, 32'd1);
+      wait_left(stalled, 2000, "segment held behind now - S");
+      model.late_floor = 0;
+      model.late_extra = 0;
+    end
+    drain(2000);
+  endtask
+
   // Loads of TIME with segments held, at W = 4, 13 and 16. Before each load
   // every lane that is not left empty takes three segments: one in the reach
   // bucket, one beyond the reach, and one that a rate rise copies into the
