module pacer_sweep_tb;
  import pacer_pkg::*;
  import pacer_lane_pkg::*;

  // W = 13 with C in window 56: the reach bucket 55 holds the far
  // segments, X sits in 57 and is rewritten later to window 59, four more
  // sit in 58, and L in 61 is made unpaced while no slot is free
  localparam int W = 13;
  localparam longint WINDOW_UNITS = 64'd1 << (W + 5);
  localparam int START_WINDOW = 56;
  localparam int FAR = 506;
  localparam int LATER = 4;
  localparam int X = FAR;
  localparam int L = 511;
  localparam longint K = 268800000;
  localparam int LENGTH = 16383;

  // the specification's late bound, 2,200 lane operations
  localparam longint LATE_BOUND = 4400;

  logic clk = 0;
  logic rst = 1;
  logic [TIME_W-1:0] now = TIME_W'(START_WINDOW * WINDOW_UNITS + 16 * 32);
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
    .rebase     (1'b0),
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

  // a rate that puts a full segment in the middle of the given window
  function automatic longint rate_for(int window);
    real span;
    span = (real'(window) + 0.5) * real'(WINDOW_UNITS);
    return longint'(real'(K) * real'(LENGTH) / span);
  endfunction

  task automatic rate(int index, longint kbps);
    @(negedge clk);
    while (!rate_ready) @(negedge clk);
    rate_valid = 1;
    rate_conn = CONN_W'(index << LANE_W);
    rate_value = RATE_W'(kbps);
    @(negedge clk);
    rate_valid = 0;
  endtask

  task automatic enqueue(int index);
    @(negedge clk);
    enq_valid = 1;
    enq_desc = {CONN_W'(index << LANE_W), LEN_W'(LENGTH), HANDLE_W'(index)};
    @(posedge clk);
    while (!enq_ready) @(posedge clk);
    @(negedge clk);
    enq_valid = 0;
  endtask

  int late = 0;
  int reinserted = 0;
  longint late_cycle = -1;
  longint left_cycle = -1;

  always @(posedge clk) begin
    if (events.reinsertion) reinserted++;
    if (events.late_rewrite) begin
      late++;
      late_cycle = cycle;
    end
    if (rel_valid && int'(rel_desc[HANDLE_W-1:0]) == L) left_cycle = cycle;
  end

  initial begin
    int errors;
    errors = 0;
    repeat (8) @(posedge clk);
    rst = 0;
    wait (init_done);

    // gaps, then one segment a connection, which fills the lane
    for (int i = 0; i < FAR; i++) rate(i, 1000);
    rate(X, rate_for(START_WINDOW + 1));
    for (int i = 0; i < LATER; i++) rate(X + 1 + i, rate_for(START_WINDOW + 2));
    for (int i = X + 1 + LATER; i < L; i++) rate(i, 1000);
    rate(L, rate_for(START_WINDOW + 5));
    repeat (200) @(posedge clk);
    for (int i = 0; i < 512; i++) enqueue(i);
    repeat (200) @(posedge clk);
    if (free_slots != 0) begin
      $display("cycle %0d: %0d slots free after the fill", cycle, free_slots);
      errors++;
    end

    // X later in place, then L unpaced with no slot at hand
    rate(X, rate_for(START_WINDOW + 3));
    repeat (100) @(posedge clk);
    reinserted = 0;
    rate(L, 0);
    repeat (LATE_BOUND + 1000) @(posedge clk);

    $display("sweep: late rewrites %0d, reinsertions %0d, L left %0d cycles after its late rewrite",
             late, reinserted, left_cycle < 0 ? -1 : left_cycle - late_cycle);
    if (late != 1) begin
      $display("cycle %0d: %0d late rewrites, expected 1", cycle, late);
      errors++;
    end
    if (left_cycle < 0 || left_cycle - late_cycle > LATE_BOUND) begin
      $display("cycle %0d: L rewritten late at cycle %0d had not left within %0d cycles", cycle, late_cycle, LATE_BOUND);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
