--- a/tb/pacer_model.sv
+++ b/tb/pacer_model.sv
@@ -203,6 +203,14 @@
       end
     endfunction
 
+    // A load that moves time forward makes the segments whose time it passes
+    // due at once, and they leave as after a release stall that ends when
+    // the block is enabled again.
+    function void time_resumed(longint cycle);
+      late_floor = cycle;
+      late_extra = outstanding() / 2 + 64;
+    endfunction
+
     // gap
 
     // The gap as the reciprocal unit forms it: 16-bit mantissas, a seed from
--- a/tb/pacer_tb.sv
+++ b/tb/pacer_tb.sv
@@ -3214,6 +3214,7 @@
 
     watchdog = 30000;
     start_run(16, 6);
+    time_loads();
     set_window(4);
 
     // held segments with rel_ready low while time moves by more than half the wrap
@@ -3310,6 +3311,133 @@
     model.late_extra = 0;
   endtask
 
+  // Loads of TIME with segments held, at W = 4, 13 and 16. Before each load
+  // every lane that is not left empty takes three segments: one in the reach
+  // bucket, one beyond the reach, and one that a rate rise copies into the
+  // windows that the load passes, which leaves a stale slot in the reach
+  // bucket. Every segment whose time the load has passed, and an unpaced
+  // probe enqueued into every lane after it, must leave within the late bound
+  // counted from the enable.
+  task automatic time_loads();
+    int widths[3];
+    longint jumps[8];
+    bit empty_lane[LANES];
+    longint start_time;
+    int base;
+
+    watchdog += 16000;
+    start_time = model.now_estimate(cycle);
+    model.late_mode = 1;
+    widths = '{4, 13, 16};
+    foreach (widths[i]) begin
+      for (int lane = 0; lane < LANES; lane++) empty_lane[lane] = (lane == i) || (i == 2 && lane == 3);
+
+      // time starts 130 windows on, so that a backward load of a turn stays above 0
+      reg_write(CTRL, 32'd0);
+      wait_status(32'h0000_0F00, 2000);
+      reg_write(WINDOW, 32'(widths[i]));
+      model.window = widths[i];
+      time_load((longint'(130) << widths[i]) + 100);
+      reg_write(CTRL, 32'd1);
+
+      jumps = '{-1, -128, 1, 127, 128, 129, 500, SCRUB_JUMP >> widths[i]};
+      base = 16 + 30 * i;
+      foreach (jumps[k]) begin
+        time_load_case(widths[i], jumps[k], empty_lane, base + 3 * k, (jumps[k] < 0) ? base + 24 + k : base + 26);
+      end
+    end
+
+    // time goes back to where the run left it, with every lane empty
+    reg_write(CTRL, 32'd0);
+    wait_status(32'h0000_0F00, 2000);
+    time_load(start_time);
+    reg_write(CTRL, 32'd1);
+    model.late_floor = 0;
+    model.late_extra = 0;
+  endtask
+
+  task automatic time_load_case(int width, longint jump, bit empty_lane[LANES], int index, int probe);
+    localparam int ITEM_LENGTH = 16000;
+    longint window_cycles;
+    longint load_window;
+    longint reach_window;
+    longint near;
+    longint far;
+    longint enable;
+    longint deadline;
+    longint due[$];
+    longint probes[$];
+    segment held;
+    logic [63:0] desc;
+
+    // target windows, counted from the load
+    window_cycles = longint'(1) << width;
+    load_window = (model.now_estimate(cycle) + 300) >> width;
+    reach_window = ((model.now_estimate(cycle) + 40) >> width) + 127;
+    near = (jump <= 4) ? 2 : (jump < 128) ? jump / 2 : 64;
+    far = (jump == 128 || jump == 129) ? 128 : (jump > 129) ? 300 : 160;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (empty_lane[lane]) continue;
+      void'(push_rate(balanced_conn(lane, index), rate_for((load_window + 160) * window_cycles + window_cycles / 2,
+                                                           ITEM_LENGTH), 0));
+      void'(push_rate(balanced_conn(lane, index + 1), rate_for(reach_window * window_cycles + window_cycles / 2,
+                                                               ITEM_LENGTH), 0));
+      void'(push_rate(balanced_conn(lane, index + 2), rate_for((load_window + far) * window_cycles + window_cycles / 2,
+                                                               ITEM_LENGTH), 0));
+    end
+    wait_queues(200);
+    step(16);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (empty_lane[lane]) continue;
+      for (int n = 0; n < 3; n++) void'(enqueue_one(balanced_conn(lane, index + n), ITEM_LENGTH));
+    end
+    wait_queues(200);
+    step(40);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (empty_lane[lane]) continue;
+      void'(push_rate(balanced_conn(lane, index), rate_for((load_window + near) * window_cycles + window_cycles / 2,
+                                                           ITEM_LENGTH), 0));
+    end
+    wait_queues(200);
+    step(72);
+
+    // the load, with rel_ready low until the enable
+    release_mode = 1;
+    reg_write(CTRL, 32'd0);
+    time_load(model.now_estimate(cycle) + jump * window_cycles);
+    reg_write(CTRL, 32'd1);
+    release_mode = 0;
+    enable = cycle;
+    model.time_resumed(cycle);
+    foreach (model.live[h]) begin
+      if (!model.live[h].maybe && model.latest_t(model.live[h]) < model.dut_lo(cycle) * UNIT) due.push_back(h);
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      desc = enqueue_one(balanced_conn(lane, probe), 64);
+      probes.push_back(longint'(desc[38:0]));
+    end
+    deadline = enable + model.late_extra + LATE_ALLOWANCE + PROCESS_LAG;
+    while (cycle < deadline) begin
+      step(4);
+      while (due.size() > 0 && !model.live.exists(due[0])) void'(due.pop_front());
+      while (probes.size() > 0 && !model.live.exists(probes[0])) void'(probes.pop_front());
+      if (due.size() == 0 && probes.size() == 0) break;
+    end
+    foreach (due[i]) begin
+      if (!model.live.exists(due[i])) continue;
+      held = model.live[due[i]];
+      fail($sformatf("cycle %0d: W = %0d, load of %0d windows: lane %0d connection %0d (T %0d) still held %0d cycles after the enable, time %0d",
+                     cycle, width, jump, held.conn % LANES, held.conn, model.latest_t(held) / UNIT, cycle - enable,
+                     model.dut_lo(cycle)));
+    end
+    foreach (probes[i]) begin
+      if (!model.live.exists(probes[i])) continue;
+      held = model.live[probes[i]];
+      fail($sformatf("cycle %0d: W = %0d, load of %0d windows: lane %0d probe still held %0d cycles after the enable",
+                     cycle, width, jump, held.conn % LANES, cycle - enable));
+    end
+  endtask
+
   // Each configuration puts a lane w ahead with a second segment that is
   // later than the head of lane j and earlier than every other head, and the
   // two straddle time x, a boundary of one time bit. A tie puts the second
