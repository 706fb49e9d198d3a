module pacer_scrub_tb;
  import pacer_pkg::*;
  import pacer_lane_pkg::*;

  localparam longint BOUND = 64'd1 << 25;
  localparam longint SCRUB_SPACING = BOUND / 512;
  localparam logic [TIME_W-1:0] HALF_WRAP = TIME_W'(64'd1 << 33);

  // A base of 0 reaches half the wrap exactly BOUND cycles after the lane
  // starts, so it survives only if its first scrub comes within the bound.
  localparam logic [TIME_W-1:0] START = HALF_WRAP - TIME_W'(BOUND * 32);

  // how long before the force the rate stream aims at the next scrub's index
  localparam int AIM_CYCLES = 120;

  localparam int SENDERS = 8;

  logic clk = 0;
  logic rst = 1;
  logic [TIME_W-1:0] now = START;
  logic enq_valid = 0;
  logic [DESC_W-1:0] enq_desc = 0;
  logic enq_ready;
  logic rate_valid;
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
    .cfg_window (WINDOW_DEFAULT),
    .cfg_k      (K_DEFAULT),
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

  // the router presents an update only while the lane is ready for it
  assign rate_valid = rate_ready;

  longint run_cycles = BOUND + 2 * SCRUB_SPACING;
  longint cycle = 0;
  bit started = 0;
  int errors = 0;

  task automatic fail(string text);
    if (errors < 10) $display("cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // a few connections carry segments, all others carry rate updates
  int senders [SENDERS] = '{37, 101, 166, 230, 295, 359, 424, 488};
  bit sender [512];
  int next_sender = 0;
  int next_rated = 0;
  bit aim_turn = 0;

  function automatic logic [DESC_W-1:0] descriptor(int index, int length);
    return {CONN_W'(index << LANE_W), LEN_W'(length), HANDLE_W'($urandom)};
  endfunction

  function automatic int next_rate_index(int from);
    int index;
    index = from;
    do index = (index + 1) % 512; while (sender[index]);
    return index;
  endfunction

  // Every other update in the last cycles before a forced scrub goes to the
  // index that the scrub will visit, so that the interlock holds it back.
  always @(posedge clk) begin
    if (started) begin
      now <= now + TIME_W'(32);
    end
    if (enq_valid && enq_ready) begin
      next_sender <= (next_sender + 1) % SENDERS;
      enq_desc <= descriptor(senders[(next_sender + 1) % SENDERS], $urandom_range(64, 9000));
    end
    if (rate_valid) begin
      int index;
      index = next_rate_index(next_rated);
      next_rated <= index;
      aim_turn <= !aim_turn;
      if (int'(dut.scrub_timer) >= dut.SCRUB_FORCE - AIM_CYCLES && !sender[dut.scrub_index] && aim_turn) begin
        index = int'(dut.scrub_index);
      end
      rate_conn <= CONN_W'(index << LANE_W);
      rate_value <= RATE_W'($urandom_range(RATE_MIN_KBPS, RATE_MAX_KBPS));
    end
  end

  // scrub visits and the use of each slot
  longint first_visit [512];
  longint last_visit [512];
  int visits [512];
  longint worst_gap = 0;
  longint first_forced = -1;
  longint last_scrub = -1;
  longint worst_spacing = 0;
  longint force_start = -1;
  longint worst_wait = 0;
  int unforced = 0;
  int idle_slots = 0;
  int held_back = 0;
  int grants [8];

  always @(posedge clk) begin
    if (started) begin
      cycle <= cycle + 1;
    end
    if (started && dut.issue_cycle) begin
      grants[dut.grant]++;
      if (dut.scrub_force && force_start < 0) force_start = cycle;
      if (dut.scrub_force && dut.grant != OP_SCRUB) held_back++;
      if (first_forced >= 0 && dut.grant == OP_NONE) idle_slots++;
      if (dut.grant == OP_SCRUB) begin
        int index;
        longint gap;
        index = int'(dut.scrub_index);
        gap = cycle - last_visit[index];
        if (gap > worst_gap) worst_gap = gap;
        if (gap > BOUND) fail($sformatf("index %0d visited %0d cycles after the last visit", index, gap));
        if (visits[index] == 0) first_visit[index] = cycle;
        last_visit[index] = cycle;
        visits[index]++;
        if (dut.scrub_force && first_forced < 0) first_forced = cycle;
        if (!dut.scrub_force && first_forced >= 0) unforced++;
        if (first_forced >= 0 && last_scrub >= 0 && cycle - last_scrub > worst_spacing) worst_spacing = cycle - last_scrub;
        if (force_start >= 0 && cycle - force_start > worst_wait) worst_wait = cycle - force_start;
        last_scrub = cycle;
        force_start = -1;
      end
    end
  end

  // an index that is never visited is caught as time passes
  always @(posedge clk) begin
    if (started && cycle % 4096 == 0) begin
      for (int index = 0; index < 512; index++) begin
        if (cycle - last_visit[index] > BOUND) begin
          fail($sformatf("index %0d not visited for %0d cycles", index, cycle - last_visit[index]));
          last_visit[index] = cycle;
        end
      end
    end
  end

  // send bases at the scrub's flow-state write
  function automatic logic [TIME_W-1:0] age(logic [TIME_W-1:0] value);
    return now - value;
  endfunction

  function automatic flow_word_t flow_entry(int index);
    return (index < 256) ? dut.u_flow_state_0.u_macro.mem[index % 256] : dut.u_flow_state_1.u_macro.mem[index % 256];
  endfunction

  int raised [512];
  longint oldest_base = 0;

  always @(posedge clk) begin
    if (dut.stage_valid[7] && dut.tag[7].kind == OP_SCRUB && dut.plan[7].fs_write) begin
      int index;
      flow_word_t old_word;
      flow_word_t new_word;
      index = int'(dut.tag[7].index);
      old_word = flow_entry(index);
      new_word = dut.flow_new[7];
      if (longint'(age(old_word.base)) > oldest_base) oldest_base = longint'(age(old_word.base));
      if (age(old_word.base) >= HALF_WRAP) fail($sformatf("index %0d base %h wrapped before its scrub", index, old_word.base));
      if (age(new_word.base) < SPAN_LIMIT || age(new_word.base) > SPAN_LIMIT + TIME_W'(16 * 32)) begin
        fail($sformatf("index %0d base raised to %h at %h", index, new_word.base, now));
      end
      if (new_word.gap != old_word.gap || new_word.queued != old_word.queued || new_word.gen != old_word.gen) begin
        fail($sformatf("index %0d scrub changed more than the base", index));
      end
      raised[index]++;
    end
  end

  int released = 0;

  always @(posedge clk) begin
    if (events.released) released++;
  end

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    foreach (senders[i]) sender[senders[i]] = 1;
    next_rated = next_rate_index(0);
    rate_conn = CONN_W'(next_rated << LANE_W);
    rate_value = RATE_W'(RATE_MAX_KBPS);
    enq_desc = descriptor(senders[0], 1500);
    repeat (4) @(posedge clk);
    rst <= 0;
    wait (init_done);
    @(negedge clk);
    started = 1;
    enq_valid = 1;
    while (cycle < run_cycles && errors < 10) @(posedge clk);

    // bases that only the scrub changes, which traffic never refreshes
    for (int index = 0; index < 512; index++) begin
      if (!sender[index]) begin
        if (age(flow_entry(index).base) >= HALF_WRAP) fail($sformatf("index %0d base half the wrap behind at the end", index));
        if (raised[index] == 0) fail($sformatf("index %0d base never raised", index));
      end
      if (visits[index] == 0) fail($sformatf("index %0d never visited", index));
    end

    // the worst case holds only if no scrub took a spare slot
    if (first_forced < 0) fail("no forced scrub");
    if (unforced != 0) fail($sformatf("%0d scrubs took spare slots after the first forced one", unforced));
    if (idle_slots != 0) fail($sformatf("%0d slots idle after the first forced scrub", idle_slots));
    if (visits[0] < 2) fail("index 0 not visited again");
    if (worst_spacing > SCRUB_SPACING) fail($sformatf("scrubs %0d cycles apart, over 2^25 / 512", worst_spacing));
    if (held_back == 0) fail("no forced scrub was held back by its connection in flight");
    if (released == 0) fail("no segment released");

    $display("cycles %0d after the lane start, bound %0d", cycle, BOUND);
    $display("first forced scrub at cycle %0d, unforced scrubs after it %0d, idle slots after it %0d", first_forced, unforced, idle_slots);
    $display("scrub spacing at most %0d cycles (limit %0d), wait after the force at most %0d cycles, forced slots held back %0d",
             worst_spacing, SCRUB_SPACING, worst_wait, held_back);
    $display("index 0 visited at cycles %0d and %0d, index 511 first at cycle %0d", first_visit[0], last_visit[0], first_visit[511]);
    $display("longest time between visits of one index %0d cycles, %0d under the bound", worst_gap, BOUND - worst_gap);
    $display("oldest base at its scrub %0d cycles behind, half the wrap %0d", oldest_base / 32, longint'(HALF_WRAP) / 32);
    $display("operations: enqueue %0d, rewrite %0d, pop %0d, move %0d, scrub %0d; released %0d",
             grants[OP_ENQUEUE], grants[OP_REWRITE], grants[OP_POP], grants[OP_MOVE], grants[OP_SCRUB], released);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
