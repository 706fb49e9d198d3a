module pacer_walk_tb;
  import pacer_pkg::*;
  import pacer_lane_pkg::*;

  localparam int W = 8;
  localparam longint K = 268800000;
  localparam int A = 300;
  localparam int LENGTH = 64;

  // a gap of 1,000 cycles for a 64-byte segment, in kb/s
  localparam longint RATE = K * LENGTH / (1000 * 32);

  logic clk = 0;
  logic rst = 1;
  logic [TIME_W-1:0] now = TIME_W'(64'd1 << 30);
  logic rebase = 0;
  logic enq_valid = 0;
  logic [DESC_W-1:0] enq_desc = 0;
  logic enq_ready;
  logic rate_valid = 0;
  logic [CONN_W-1:0] rate_conn = 0;
  logic [RATE_W-1:0] rate_value = 0;
  logic rate_ready;
  logic rel_valid;
  logic [DESC_W-1:0] rel_desc;
  logic [TIME_W-1:0] rel_time;
  logic init_done;
  logic empty;
  logic [SLOT_W:0] free_slots;
  lane_events_t events;
  logic bist_busy;
  logic bist_done;
  logic [4:0] bist_fail;

  pacer_lane dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .now        (now),
    .rebase     (rebase),
    .cfg_enable (1'b1),
    .cfg_window (5'(W)),
    .cfg_k      (32'(K)),
    .enq_valid  (enq_valid),
    .enq_desc   (enq_desc),
    .enq_ready  (enq_ready),
    .rate_valid (rate_valid),
    .rate_conn  (rate_conn),
    .rate_value (rate_value),
    .rate_ready (rate_ready),
    .rel_valid  (rel_valid),
    .rel_desc   (rel_desc),
    .rel_time   (rel_time),
    .rel_ready  (1'b1),
    .init_done  (init_done),
    .empty      (empty),
    .free_slots (free_slots),
    .events     (events),
    .bist_start (1'b0),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  always #1 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    now <= now + TIME_W'(32);
    cycle <= cycle + 1;
  end

  task automatic rate(int index, longint kbps);
    @(negedge clk);
    while (!rate_ready) @(negedge clk);
    rate_valid = 1;
    rate_conn = CONN_W'(index << LANE_W);
    rate_value = RATE_W'(kbps);
    @(negedge clk);
    rate_valid = 0;
  endtask

  task automatic enqueue(int index, int handle);
    @(negedge clk);
    enq_valid = 1;
    enq_desc = {CONN_W'(index << LANE_W), LEN_W'(LENGTH), HANDLE_W'(handle)};
    @(posedge clk);
    while (!enq_ready) @(posedge clk);
    @(negedge clk);
    enq_valid = 0;
  endtask

  longint left_time [int];

  always @(posedge clk) begin
    if (rel_valid) left_time[int'(rel_desc[HANDLE_W-1:0])] = longint'(rel_time);
  end

  // the walk's scrubs, by index
  int walk_scrubs = 0;
  int indices = 0;
  bit seen [512];

  always @(posedge clk) begin
    if (dut.grant == OP_SCRUB && dut.rebase_busy) begin
      walk_scrubs++;
      if (!seen[dut.scrub_index]) begin
        seen[dut.scrub_index] = 1;
        indices++;
      end
    end
  end

  initial begin
    int errors;
    longint pulse_cycle;
    longint ready_cycle;
    errors = 0;
    repeat (8) @(posedge clk);
    rst = 0;
    wait (init_done);
    repeat (50) @(posedge clk);

    // an unpaced segment sets A's base near now, then a paced one is held
    rate(A, 0);
    repeat (40) @(posedge clk);
    enqueue(A, 1);
    repeat (100) @(posedge clk);
    rate(A, RATE);
    repeat (40) @(posedge clk);
    enqueue(A, 2);
    repeat (20) @(posedge clk);

    // The pulse comes as the scrub passes A, so that segment 2 leaves, and
    // sets the base, before the walk reaches A at its end.
    while (int'(dut.scrub_index) != (A + 1) % 512 || !dut.issue_cycle) @(posedge clk);
    @(negedge clk);
    rebase = 1;
    pulse_cycle = cycle;
    @(negedge clk);
    rebase = 0;
    wait (!init_done);
    wait (init_done);
    ready_cycle = cycle;
    $display("walk: %0d scrubs over %0d indices, ready %0d cycles after the pulse", walk_scrubs, indices,
             ready_cycle - pulse_cycle);
    if (walk_scrubs != 512 || indices != 512) begin
      $display("cycle %0d: the walk took %0d scrubs over %0d indices, expected 512 over 512", cycle, walk_scrubs, indices);
      errors++;
    end
    if (ready_cycle - pulse_cycle > 1030) begin
      $display("cycle %0d: the lane was not ready within 1,030 cycles of the pulse", cycle);
      errors++;
    end
    if (!left_time.exists(2) || left_time[2] > longint'(now)) begin
      $display("cycle %0d: segment 2 had not left before the walk ended", cycle);
      errors++;
    end

    // segment 3 is paced from segment 2's T
    enqueue(A, 3);
    repeat (3000) @(posedge clk);
    if (!left_time.exists(3)) begin
      $display("cycle %0d: segment 3 did not leave", cycle);
      errors++;
    end else if (left_time.exists(2) && left_time[3] < left_time[2] + 1000 * 32) begin
      $display("cycle %0d: segment 3 left at T %0d, before segment 2's T %0d plus the gap", cycle, left_time[3], left_time[2]);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
