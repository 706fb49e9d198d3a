module pacer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pacer_model_pkg::*;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] WINDOW = 16'h0008;
  localparam logic [15:0] K = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] BIST_CTRL = 16'h0014;
  localparam logic [15:0] BIST_STATUS = 16'h0018;
  localparam logic [15:0] TIME = 16'h001C;
  localparam logic [15:0] SNAPSHOT = 16'h0020;
  localparam logic [15:0] SNAPSHOT_CYCLES = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h50414345;

  localparam int ENQUEUED = 0;
  localparam int RELEASED = 1;
  localparam int STALE = 2;
  localparam int DUPLICATE = 3;
  localparam int REWRITE = 4;
  localparam int REINSERT = 5;
  localparam int LATE = 6;
  localparam int OPERATIONS = 7;
  localparam int FREE_SLOTS = 8;
  localparam int COUNTERS = 9;

  localparam int REG_TIMEOUT = 2000;
  localparam int WORKLOAD_PACED = 64;
  localparam int WORKLOAD_FILLERS = 192;
  localparam int WORKLOAD_MOVES = 8;
  localparam int WORKLOAD_WINDOW = 9500;
  // A run more than this short of two operations a cycle fails. Other seeds than the
  // first leave up to ten slots of the window idle, and the goal is judged from the figure.
  localparam real WORKLOAD_SHORTFALL = 0.002;
  // the reset synchronizer's two clk edges after rst_n rises
  localparam longint SNAPSHOT_FROM_RESET = 2;
  localparam longint SCRUB_JUMP = 64'd1 << 26;
  // 512 scrubs, at most one every two cycles
  localparam longint REBASE_CYCLES = 2 * LANE_SLOTS;

  localparam int NO_TRAFFIC = 0;
  localparam int WORKLOAD_TRAFFIC = 1;
  localparam int LINE_RATE_TRAFFIC = 2;
  localparam int LIGHT_TRAFFIC = 3;
  localparam int DUPLICATE_TRAFFIC = 4;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] enq_valid = '0;
  logic [127:0] enq_data = '0;
  logic enq_ready;
  logic rate_valid = 1'b0;
  logic [39:0] rate_data = '0;
  logic rate_ready;
  logic [1:0] rel_valid;
  logic [127:0] rel_data;
  logic rel_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pacer dut (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(enq_valid),
    .enq_data(enq_data),
    .enq_ready(enq_ready),
    .rate_valid(rate_valid),
    .rate_data(rate_data),
    .rate_ready(rate_ready),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_ready(rel_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real period_ns = 0.952;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register clock is offset so that its edges walk across the core clock
  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // The design's assertions are held off until the reset has reached its flops, because
  // from a random start state they can fire before the reset synchronizer asserts.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  end

  // bench state

  typedef struct {
    logic [1:0] valid;
    logic [127:0] data;
    longint at_cycle;
    int tag;
  } enq_item_t;

  typedef struct {
    logic [39:0] data;
    longint at_cycle;
    int tag;
    int follow_delay;
    int follow_length;
    bit strict;
  } rate_item_t;

  pacer_model model;
  string test_name;
  int seed = 1;
  longint cycle = 0;
  longint reg_cycle = 0;
  longint watchdog = 100000;
  event tick;

  enq_item_t enq_q[$];
  rate_item_t rate_q[$];
  bit pending_enq[CONNS];
  longint accepted_at[int];
  int next_tag = 1;
  longint next_handle = 1;

  // release port control: 0 high, 1 low, 2 random
  int release_mode = 0;
  int release_percent = 100;

  // traffic generators
  int traffic = NO_TRAFFIC;
  int rotate_lane = 0;
  real enq_credit = 0.0;
  real rate_credit = 0.0;
  real enq_per_cycle = 0.0;
  real rate_per_cycle = 0.0;
  int enqueue_lane = 0;

  // workload connections by lane, and those free for an enqueue
  int paced_conns[LANES][$];
  int paced_ready[LANES][$];
  longint paced_rate[int];
  int filler_ready[LANES][$];
  int light_length_max = 1500;
  int busy_conns[8];
  int busy_turn = 0;

  // connections enqueued again as soon as they leave, -1 for ever
  int loop_left[CONNS];
  int loop_length[CONNS];

  // per-handle expectations checked at release
  longint expect_lo[longint];
  longint expect_hi[longint];
  string expect_rule[longint];
  longint late_deadline[longint];
  bit follow_handle[longint];
  longint follow_update[longint];
  int follow_exact = 0;

  // per-connection observations
  longint last_release[CONNS];
  int release_count[CONNS];
  longint first_release[CONNS];
  longint last_update[CONNS];
  longint last_enqueue[CONNS];

  // port statistics
  longint port_releases = 0;
  longint enq_low_cycles = 0;
  longint rate_low_cycles = 0;
  bit count_ready_low = 0;

  // ready stays low while the lanes set the send bases after a load of TIME
  longint rebase_from = -1;
  longint rebase_until = -1;

  // core reset tracking
  bit prev_rst_n = 1'b1;
  longint reset_fall = -1;
  longint reset_rise = -1;
  longint first_fall = -1;
  bit core_known = 0;
  longint disabled_from = -1;
  logic [1:0] prev_rel_valid = '0;
  logic [127:0] prev_rel_data = '0;
  logic prev_rel_ready = 1'b1;

  // register port tracking
  longint reg_req_cycle;
  longint reg_ack_cycle;
  bit reg_reset_active = 1'b1;
  bit prev_reg_rst_n = 1'b1;
  longint reg_fall = -1;
  longint reg_rise = -1;
  longint first_reg_fall = -1;
  bit reg_known = 0;
  logic prev_reg_ack = 1'b0;
  logic prev_reg_req = 1'b0;
  logic [31:0] prev_reg_rdata = '0;

  // counters read at the last quiet point
  longint counter_base[LANES][COUNTERS];

  // set while the workload measures, from before its first snapshot to after its last
  bit measuring = 0;

  // merge rounds: segments that share one rate and a send base of 0 are
  // ranked exactly by their length, others by their bounds of T
  typedef struct {
    longint handle;
    int lane;
    longint t_lo;
    longint t_hi;
    int rank;
  } merge_entry_t;

  typedef struct {
    int count;
    merge_entry_t slot[2];
  } merge_pair_t;

  bit merge_capture = 0;
  int merge_rank[longint];
  merge_pair_t merge_pairs[$];
  int merge_checked = 0;

  // reporting

  function automatic void fail(string text);
    model.fail(text);
    if (model.errors >= model.max_errors) begin
      $display("too many errors, stopping at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // helpers

  function automatic int balanced_conn(int lane, int index);
    return (lane << 9) | ((index % 128) << 2) | lane;
  endfunction

  // the plan's mapping, lane c mod 4 at index c div 4
  function automatic int lane_conn(int lane, int index);
    return index * LANES + lane;
  endfunction

  function automatic longint rate_for(longint cycles, int length);
    real rate;
    rate = real'(model.k) * real'(length) / (real'(cycles) * 32.0);
    return longint'(rate);
  endfunction

  function automatic logic [63:0] make_desc(int conn, int length);
    logic [63:0] desc;
    desc[63:53] = 11'(conn);
    desc[52:39] = 14'(length);
    // handles spread over all 39 bits, one to one with the count
    desc[38:0] = 39'(next_handle * 64'h5_DEEC_E66D) ^ 39'h55_AA33_CC0F;
    next_handle++;
    return desc;
  endfunction

  function automatic int push_enq(logic [63:0] first, bit first_valid, logic [63:0] second,
                                  bit second_valid, longint at_cycle);
    enq_item_t item;
    item.valid = {second_valid, first_valid};
    item.data = {second, first};
    item.at_cycle = at_cycle;
    item.tag = next_tag++;
    if (first_valid) pending_enq[first[63:53]] = 1'b1;
    if (second_valid) pending_enq[second[63:53]] = 1'b1;
    enq_q.push_back(item);
    return item.tag;
  endfunction

  function automatic logic [63:0] enqueue_one(int conn, int length);
    logic [63:0] desc;
    desc = make_desc(conn, length);
    void'(push_enq(desc, 1'b1, 64'd0, 1'b0, 0));
    return desc;
  endfunction

  function automatic int push_rate(int conn, longint rate, longint at_cycle);
    rate_item_t item;
    item.data = {11'(conn), 29'(rate)};
    item.at_cycle = at_cycle;
    item.tag = next_tag++;
    item.follow_delay = 0;
    item.follow_length = 0;
    item.strict = 0;
    rate_q.push_back(item);
    return item.tag;
  endfunction

  function automatic bit usable(int conn);
    return model.idle(conn) && !pending_enq[conn];
  endfunction

  task automatic step(int cycles);
    repeat (cycles) @(tick);
  endtask

  task automatic wait_queues(int limit);
    int waited;
    waited = 0;
    while (enq_q.size() > 0 || rate_q.size() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cycle %0d: %0d enqueues and %0d rate updates not taken in %0d cycles",
                       cycle, enq_q.size(), rate_q.size(), limit));
        enq_q.delete();
        rate_q.delete();
        return;
      end
    end
  endtask

  task automatic wait_accepted(int tag, int limit, string what);
    int waited;
    waited = 0;
    while (!accepted_at.exists(tag)) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cycle %0d: %s not taken in %0d cycles", cycle, what, limit));
        return;
      end
    end
  endtask

  // register port

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    rdata = '0;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    @(posedge reg_clk);
    if (reg_reset_active) return;
    reg_req <= 1'b1;
    reg_req_cycle = cycle;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_active) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("cycle %0d: register %s of %04h not acknowledged", cycle,
                       write ? "write" : "read", addr));
        reg_req <= 1'b0;
        return;
      end
    end
    reg_ack_cycle = cycle;
    rdata = reg_rdata;
    acked = 1'b1;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_reset_active) return;
      if (reg_ack === 1'b0) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("cycle %0d: reg_ack held after the request fell", cycle));
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'd0, data, acked);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    if (addr == CTRL && data[0]) disabled_from = -1;
    reg_access(1'b1, addr, data, unused, acked);
    if (!acked) return;
    if (addr == CTRL && !data[0]) disabled_from = reg_ack_cycle + 4;
    if (addr == K) model.k = longint'(data);
    if (addr == BIST_CTRL && disabled_from >= 0) model.march_requested(data[LANES-1:0]);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("cycle %0d: %s: register %04h reads %08h, expected %08h", cycle, what, addr,
                     data, value));
    end
  endtask

  function automatic logic [15:0] counter_addr(int lane, int n);
    return 16'h0100 + 16'(lane * 64 + n * 4);
  endfunction

  function automatic logic [15:0] snapshot_addr(int lane, int n);
    return 16'h0200 + 16'(lane * 64 + n * 4);
  endfunction

  task automatic time_calibrate();
    logic [31:0] data;
    reg_read(TIME, data);
    model.time_read(longint'(data[28:0]), reg_req_cycle, reg_ack_cycle);
  endtask

  // TIME takes a whole-cycle value; full is the unwrapped value the model keeps
  task automatic time_load(longint full);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, TIME, 32'(full % WRAP_CYCLES), unused, acked);
    if (model.time_write(full, reg_req_cycle, reg_ack_cycle)) begin
      rebase_from = reg_ack_cycle;
      rebase_until = reg_req_cycle + REBASE_CYCLES;
    end
    time_calibrate();
  endtask

  task automatic wait_status(logic [31:0] mask, int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(STATUS, data);
      if (data[LANES-1:0] == '1) model.rebasing = 0;
      if ((data & mask) == mask) return;
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: STATUS %08h, waited %0d cycles for %08h", cycle, data, limit, mask));
        return;
      end
      step(32);
    end
  endtask

  task automatic set_window(int value);
    logic [31:0] data;
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 20000);
    reg_write(WINDOW, 32'(value));
    reg_read(WINDOW, data);
    model.window = int'(data[4:0]);
    reg_write(CTRL, 32'd1);
  endtask

  task automatic read_counters(output longint values[LANES][COUNTERS]);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < COUNTERS; n++) begin
        reg_read(counter_addr(lane, n), data);
        values[lane][n] = longint'(data);
      end
    end
  endtask

  task automatic read_snapshot(output longint values[LANES][COUNTERS]);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < FREE_SLOTS; n++) begin
        reg_read(snapshot_addr(lane, n), data);
        values[lane][n] = longint'(data);
      end
      values[lane][FREE_SLOTS] = 0;
    end
  endtask

  // take the counters as the zero of the port counts, with the block quiet
  task automatic counters_rebase();
    read_counters(counter_base);
    model.taken = 0;
    model.new_segments = 0;
    model.duplicates = 0;
    model.maybe_released = 0;
    model.released = 0;
    model.rate_updates = 0;
  endtask

  function automatic longint delta(longint now_value, longint base);
    return (now_value - base) & 64'hFFFF_FFFF;
  endfunction

  task automatic check_counters(bit expect_late);
    longint values[LANES][COUNTERS];
    longint sums[COUNTERS];
    longint useful;
    read_counters(values);
    for (int n = 0; n < COUNTERS; n++) sums[n] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      useful = 0;
      for (int n = 0; n < FREE_SLOTS; n++) begin
        sums[n] += delta(values[lane][n], counter_base[lane][n]);
      end
      for (int n = ENQUEUED; n <= REINSERT; n++) useful += delta(values[lane][n], counter_base[lane][n]);
      if (delta(values[lane][OPERATIONS], counter_base[lane][OPERATIONS]) < useful) begin
        fail($sformatf("lane %0d: OPERATIONS grew by %0d, less than the %0d operations counted by kind",
                       lane, delta(values[lane][OPERATIONS], counter_base[lane][OPERATIONS]), useful));
      end
      if (delta(values[lane][LATE], counter_base[lane][LATE]) >
          delta(values[lane][REWRITE], counter_base[lane][REWRITE])) begin
        fail($sformatf("lane %0d: LATE above REWRITE", lane));
      end
      if (values[lane][FREE_SLOTS] != LANE_SLOTS) begin
        fail($sformatf("lane %0d: FREE_SLOTS %0d after draining, expected %0d", lane,
                       values[lane][FREE_SLOTS], LANE_SLOTS));
      end
    end
    $display("counters: enqueued %0d released %0d stale %0d duplicate %0d rewrite %0d reinsert %0d late %0d operations %0d",
             sums[ENQUEUED], sums[RELEASED], sums[STALE], sums[DUPLICATE], sums[REWRITE],
             sums[REINSERT], sums[LATE], sums[OPERATIONS]);
    $display("port: taken %0d, segments %0d, duplicates %0d, released %0d, rate updates %0d",
             model.taken, model.expected_enqueued(), model.expected_duplicates(), model.released,
             model.rate_updates);
    if (sums[ENQUEUED] != model.expected_enqueued()) begin
      fail($sformatf("ENQUEUED sums to %0d, the port took %0d segments", sums[ENQUEUED],
                     model.expected_enqueued()));
    end
    if (sums[DUPLICATE] != model.expected_duplicates()) begin
      fail($sformatf("DUPLICATE sums to %0d, the port saw %0d duplicates", sums[DUPLICATE],
                     model.expected_duplicates()));
    end
    if (sums[RELEASED] != model.released) begin
      fail($sformatf("RELEASED sums to %0d, the port released %0d", sums[RELEASED], model.released));
    end
    if (sums[REWRITE] != model.rate_updates) begin
      fail($sformatf("REWRITE sums to %0d, the port took %0d rate updates", sums[REWRITE],
                     model.rate_updates));
    end
    if (expect_late && sums[LATE] == 0) fail("no late rewrite was counted with every slot in use");
  endtask

  // run until every accepted segment has left and the lanes are empty
  task automatic drain(int limit);
    longint start;
    traffic = NO_TRAFFIC;
    for (int c = 0; c < CONNS; c++) loop_left[c] = 0;
    release_mode = 0;
    wait_queues(limit);
    start = cycle;
    while (model.outstanding() > 0) begin
      step(16);
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: %0d segments still held after %0d cycles of draining", cycle,
                       model.outstanding(), limit));
        model.list_outstanding(8);
        return;
      end
    end
    step(200);
    wait_status(32'h0000_0F0F, limit);
    step(64);
  endtask

  // an idle lane scrubs in every spare operation, so 520 operations visit all of its connections
  task automatic scrub_pass(int limit);
    logic [31:0] data;
    longint previous[LANES];
    longint start;
    int count;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, OPERATIONS), data);
      previous[lane] = longint'(data);
    end
    start = cycle;
    forever begin
      step(600);
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(counter_addr(lane, OPERATIONS), data);
        if (delta(longint'(data), previous[lane]) >= LANE_SLOTS + 8) count++;
      end
      if (count == LANES) return;
      if (cycle - start > limit) begin
        $display("%s: scrubs did not visit every connection within %0d cycles of a time jump", test_name,
                 cycle - start);
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit);
    longint start;
    start = cycle;
    while (!(enq_ready === 1'b1 && rate_ready === 1'b1)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("cycle %0d: enq_ready and rate_ready not high %0d cycles after reset", cycle, limit));
        return;
      end
    end
  endtask

  task automatic core_reset(int length);
    rst_n <= 1'b0;
    step(length);
    rst_n <= 1'b1;
    @(tick);
  endtask

  task automatic reg_reset(int length);
    @(posedge reg_clk);
    reg_reset_active = 1'b1;
    reg_req <= 1'b0;
    reg_rst_n <= 1'b0;
    repeat (length) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_reset_active = 1'b0;
  endtask

  task automatic start_run(int core_cycles, int reg_cycles);
    fork
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        reg_reset_active = 1'b0;
      end
      begin
        step(core_cycles);
        rst_n <= 1'b1;
      end
    join
    step(2);
    wait_ready(2000);
    expect_reg(STATUS, 32'h0000_0F0F, "STATUS after reset");
    time_calibrate();
  endtask

  // traffic

  function automatic bit apart(int conn);
    return traffic != LIGHT_TRAFFIC ||
           (cycle - last_update[conn] > 16 && cycle - last_enqueue[conn] > 16 && !pending_enq[conn]);
  endfunction

  function automatic int pick_conn();
    int conn;
    for (int tries = 0; tries < 8; tries++) begin
      conn = balanced_conn(rotate_lane, int'($urandom_range(127)));
      if (usable(conn) && (traffic != LIGHT_TRAFFIC || cycle - last_update[conn] > 16)) begin
        rotate_lane = (rotate_lane + 1) % LANES;
        return conn;
      end
    end
    return -1;
  endfunction

  function automatic int traffic_length();
    if (traffic == LINE_RATE_TRAFFIC) return 64;
    return 64 + int'($urandom_range(light_length_max - 64));
  endfunction

  // lanes in turn, each giving a paced connection that has left, else its oldest idle filler
  function automatic int next_ready();
    int lane;
    int conn;
    for (int turn = 0; turn < LANES; turn++) begin
      lane = enqueue_lane;
      enqueue_lane = (enqueue_lane + 1) % LANES;
      while (paced_ready[lane].size() > 0) begin
        conn = paced_ready[lane].pop_front();
        if (usable(conn)) return conn;
      end
      while (filler_ready[lane].size() > 0) begin
        conn = filler_ready[lane].pop_front();
        if (usable(conn)) return conn;
      end
    end
    return -1;
  endfunction

  // A queued segment whose connection has no update in flight and none of whose slots, the
  // live one or a stale copy, falls due within 100 cycles or fell due in the last 256, so
  // that its rewrite meets no other operation on the connection. A copy that has left holds
  // nothing back, so only the times near now count.
  function automatic bit rate_target(int conn);
    segment held;
    longint start;
    held = model.held[conn];
    if (held == null || cycle - last_update[conn] < 64) return 0;
    foreach (held.options[i]) begin
      start = model.window_start(held.options[i].t_lo);
      if (start > model.dut_lo(cycle) - 256 && start <= model.dut_hi(cycle) + 100) return 0;
    end
    return 1;
  endfunction

  // a paced connection of the lane, queued and not yet near due where one is found
  function automatic int workload_rate_target(int lane);
    int conn;
    for (int tries = 0; tries < 8; tries++) begin
      conn = paced_conns[lane][$urandom_range(WORKLOAD_PACED - 1)];
      if (rate_target(conn)) return conn;
    end
    return conn;
  endfunction

  function automatic longint workload_rate();
    return rate_for(400 + $urandom_range(1600), 1000);
  endfunction

  // paced connections carry 1,000 bytes, the unpaced fillers any length
  function automatic int workload_length(int conn);
    if (conn / LANES < 256) return 1000;
    return 64 + int'($urandom_range(1436));
  endfunction

  function automatic void generate_traffic();
    int lane;
    int conn;
    int index;
    logic [63:0] first;
    logic [63:0] second;
    longint rate;
    case (traffic)
      WORKLOAD_TRAFFIC: begin
        if (rate_q.size() < 2) begin
          lane = rotate_lane;
          rotate_lane = (rotate_lane + 1) % LANES;
          conn = workload_rate_target(lane);
          if ($urandom_range(WORKLOAD_MOVES - 1) == 0) paced_rate[conn] = workload_rate();
          void'(push_rate(conn, paced_rate[conn], 0));
        end
        while (enq_q.size() < 2) begin
          conn = next_ready();
          if (conn < 0) break;
          first = make_desc(conn, workload_length(conn));
          index = next_ready();
          if (index >= 0) begin
            second = make_desc(index, workload_length(index));
            void'(push_enq(first, 1'b1, second, 1'b1, 0));
          end else begin
            void'(push_enq(first, 1'b1, 64'd0, 1'b0, 0));
          end
        end
      end
      LINE_RATE_TRAFFIC, LIGHT_TRAFFIC: begin
        enq_credit += enq_per_cycle;
        if (enq_credit > 2.0) enq_credit = 2.0;
        if (enq_q.size() == 0 && enq_credit >= 1.0) begin
          conn = pick_conn();
          if (conn >= 0) begin
            first = make_desc(conn, traffic_length());
            pending_enq[conn] = 1'b1;
            enq_credit -= 1.0;
            second = '0;
            index = -1;
            if (enq_credit >= 1.0 && $urandom_range(1) == 1) index = pick_conn();
            if (index >= 0) begin
              second = make_desc(index, traffic_length());
              enq_credit -= 1.0;
            end
            void'(push_enq(first, 1'b1, second, index >= 0, 0));
          end
        end
        rate_credit += rate_per_cycle;
        if (rate_q.size() == 0 && rate_credit >= 1.0) begin
          rate_credit -= 1.0;
          conn = balanced_conn(int'($urandom_range(LANES - 1)), int'($urandom_range(127)));
          if (!apart(conn)) conn = balanced_conn(int'($urandom_range(LANES - 1)), int'($urandom_range(127)));
          if (!apart(conn)) return;
          case ($urandom_range(4))
            0: rate = 0;
            1: rate = 400000000;
            2: rate = 200000000;
            3: rate = 100000000;
            default: rate = 50000000;
          endcase
          void'(push_rate(conn, rate, 0));
        end
      end
      DUPLICATE_TRAFFIC: begin
        while (enq_q.size() < 2) begin
          first = make_desc(busy_conns[busy_turn], 64);
          second = make_desc(busy_conns[busy_turn + 1], 64);
          busy_turn = (busy_turn + 2) % 8;
          void'(push_enq(first, 1'b1, second, 1'b1, 0));
        end
      end
      default: ;
    endcase
  endfunction

  // monitor

  function automatic void note_release(release_t result, logic [63:0] desc);
    int conn;
    longint handle;
    longint lo_start;
    longint hi_cycles;
    if (!result.found) return;
    conn = result.conn;
    handle = longint'(desc[38:0]);
    port_releases++;
    if (release_count[conn] == 0) first_release[conn] = cycle;
    release_count[conn]++;
    last_release[conn] = cycle;
    if (expect_rule.exists(handle)) begin
      lo_start = model.window_start(expect_lo[handle]);
      hi_cycles = (expect_hi[handle] + UNIT - 1) / UNIT + LATE_ALLOWANCE;
      a_expected_time: assert (model.dut_hi(cycle) >= lo_start && model.dut_lo(cycle) <= hi_cycles)
      else fail($sformatf("cycle %0d: %s: connection %0d left at time %0d..%0d, expected from %0d to %0d",
                          cycle, expect_rule[handle], conn, model.dut_lo(cycle), model.dut_hi(cycle),
                          lo_start, hi_cycles));
      expect_rule.delete(handle);
    end
    if (late_deadline.exists(handle)) begin
      a_late_rewrite: assert (cycle <= late_deadline[handle])
      else fail($sformatf("cycle %0d: connection %0d rescheduled without a free slot left %0d cycles after its bound",
                          cycle, conn, cycle - late_deadline[handle]));
      late_deadline.delete(handle);
    end
    if (loop_left[conn] != 0) begin
      void'(enqueue_one(conn, loop_length[conn]));
      if (loop_left[conn] > 0) loop_left[conn]--;
    end
    if (traffic == WORKLOAD_TRAFFIC && conn / LANES < 256) paced_ready[conn % LANES].push_back(conn);
    if (traffic == WORKLOAD_TRAFFIC && conn / LANES >= 256) filler_ready[conn % LANES].push_back(conn);
  endfunction

  function automatic void sample_release();
    release_t first;
    release_t second;
    first.found = 0;
    second.found = 0;
    if (rel_valid[0] === 1'b1) begin
      first = model.release_seen(cycle, rel_data[63:0]);
      note_release(first, rel_data[63:0]);
    end
    if (rel_valid[1] === 1'b1) begin
      second = model.release_seen(cycle, rel_data[127:64]);
      note_release(second, rel_data[127:64]);
    end
    a_slot_order: assert (!(first.found && second.found && !first.raised && !second.raised &&
                            first.t_lo > second.t_hi))
    else fail($sformatf("cycle %0d: slot 0 (T from %0d) scheduled later than slot 1 (T up to %0d)",
                        cycle, first.t_lo / UNIT, second.t_hi / UNIT));
    if (merge_capture && first.found) merge_record(first, rel_data[63:0], second, rel_data[127:64]);
  endfunction

  function automatic merge_entry_t merge_entry(release_t result, logic [63:0] desc);
    merge_entry_t entry;
    entry.handle = longint'(desc[38:0]);
    entry.lane = int'(desc[63:53]) % LANES;
    entry.t_lo = result.t_lo;
    entry.t_hi = result.t_hi;
    entry.rank = merge_rank.exists(entry.handle) ? merge_rank[entry.handle] : -1;
    return entry;
  endfunction

  // a pair in which a round segment meets one from outside the round means
  // that the round's segments were not all visible to the selection
  function automatic void merge_record(release_t first, logic [63:0] first_desc, release_t second,
                                       logic [63:0] second_desc);
    merge_pair_t pair;
    pair.count = second.found ? 2 : 1;
    pair.slot[0] = merge_entry(first, first_desc);
    if (second.found) pair.slot[1] = merge_entry(second, second_desc);
    if (pair.slot[0].rank < 0 && (pair.count == 1 || pair.slot[1].rank < 0)) return;
    if (pair.slot[0].rank < 0 || (pair.count == 2 && pair.slot[1].rank < 0)) begin
      fail($sformatf("cycle %0d: merge round segment paired with one from outside the round", cycle));
    end
    merge_pairs.push_back(pair);
  endfunction

  // -1 when a is scheduled earlier than b, 0 when at the same time, 1 when
  // later, 2 when the bench cannot tell
  function automatic int merge_order(merge_entry_t a, merge_entry_t b);
    if (a.rank >= 0 && b.rank >= 0) return (a.rank < b.rank) ? -1 : (a.rank > b.rank) ? 1 : 0;
    if (a.t_hi < b.t_lo) return -1;
    if (b.t_hi < a.t_lo) return 1;
    return 2;
  endfunction

  // a goes ahead of b: earlier, or as early and from a lower lane
  function automatic int merge_ahead(merge_entry_t a, merge_entry_t b);
    int order;
    order = merge_order(a, b);
    if (order == 2) return 2;
    if (order == 0) return (a.lane < b.lane) ? 1 : 0;
    return (order < 0) ? 1 : 0;
  endfunction

  function automatic string merge_text(merge_pair_t pair);
    string text;
    text = "";
    for (int k = 0; k < pair.count; k++) begin
      text = {text, $sformatf(" %0h (lane %0d, length %0d)", pair.slot[k].handle, pair.slot[k].lane,
                              pair.slot[k].rank)};
    end
    return text;
  endfunction

  // Replays the selection on the lane queues that the port showed, each in
  // the order in which its lane pushed, with every segment of the round
  // visible, and compares each pair with the one that left.
  function automatic void merge_check(string round);
    merge_entry_t queue[LANES][$];
    merge_entry_t head;
    merge_entry_t pick;
    merge_pair_t expected;
    int next[LANES];
    int winner;
    int ahead;
    bit picked;
    bit second;
    bit unknown;
    foreach (merge_pairs[p]) begin
      for (int k = 0; k < merge_pairs[p].count; k++) begin
        queue[merge_pairs[p].slot[k].lane].push_back(merge_pairs[p].slot[k]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) next[lane] = 0;
    foreach (merge_pairs[p]) begin
      unknown = 0;
      winner = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next[lane] >= queue[lane].size()) continue;
        if (winner < 0) begin
          winner = lane;
        end else begin
          ahead = merge_ahead(queue[lane][next[lane]], queue[winner][next[winner]]);
          if (ahead == 2) unknown = 1;
          else if (ahead == 1) winner = lane;
        end
      end
      head = queue[winner][next[winner]];
      picked = 0;
      second = 0;
      if (next[winner] + 1 < queue[winner].size()) begin
        pick = queue[winner][next[winner] + 1];
        picked = 1;
        second = 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == winner || next[lane] >= queue[lane].size()) continue;
        if (!picked) begin
          pick = queue[lane][next[lane]];
          picked = 1;
          second = 0;
        end else begin
          ahead = merge_ahead(queue[lane][next[lane]], pick);
          if (ahead == 2) unknown = 1;
          else if (ahead == 1) begin
            pick = queue[lane][next[lane]];
            second = 0;
          end
        end
      end
      expected.count = picked ? 2 : 1;
      expected.slot[0] = head;
      if (picked) expected.slot[1] = pick;
      if (picked && second) begin
        ahead = merge_order(pick, head);
        if (ahead == 2) unknown = 1;
        else if (ahead < 0) begin
          expected.slot[0] = pick;
          expected.slot[1] = head;
        end
      end
      if (unknown) begin
        fail($sformatf("%s: the bench cannot order the segments of a pair it replays", round));
        return;
      end
      if (expected.count != merge_pairs[p].count || expected.slot[0].handle != merge_pairs[p].slot[0].handle ||
          (expected.count == 2 && expected.slot[1].handle != merge_pairs[p].slot[1].handle)) begin
        fail($sformatf("%s: pair %0d left as%s, the merge should have chosen%s", round, p,
                       merge_text(merge_pairs[p]), merge_text(expected)));
        return;
      end
      merge_checked++;
      for (int k = 0; k < merge_pairs[p].count; k++) next[merge_pairs[p].slot[k].lane]++;
    end
  endfunction

  function automatic void sample_rate();
    rate_item_t item;
    int conn;
    logic [63:0] desc;
    segment held;
    conn = int'(rate_data[39:29]);
    model.rate_accepted(cycle, rate_data);
    last_update[conn] = cycle;
    if (rate_q.size() == 0) return;
    item = rate_q.pop_front();
    accepted_at[item.tag] = cycle;
    if (item.strict) begin
      held = model.held[conn];
      if (held != null) begin
        expect_lo[held.handle] = held.options[$].t_lo;
        expect_hi[held.handle] = held.options[$].t_hi;
        expect_rule[held.handle] = "rewrite follows the youngest update";
      end
    end
    if (item.follow_delay > 0) begin
      desc = make_desc(conn, item.follow_length);
      void'(push_enq(desc, 1'b1, 64'd0, 1'b0, cycle + item.follow_delay));
      follow_handle[longint'(desc[38:0])] = 1'b1;
      follow_update[longint'(desc[38:0])] = cycle;
    end
  endfunction

  function automatic void sample_enqueue();
    enq_item_t item;
    logic [63:0] desc;
    longint handle;
    int conn;
    option_t expected;
    for (int slot = 0; slot < 2; slot++) begin
      if (enq_valid[slot]) begin
        desc = enq_data[slot * 64 +: 64];
        handle = longint'(desc[38:0]);
        conn = int'(desc[63:53]);
        if (follow_handle.exists(handle)) begin
          expected = model.predict(conn, cycle, model.gap_now(conn), int'(desc[52:39]));
          if (cycle - follow_update[handle] >= UPDATE_REACH) begin
            expect_lo[handle] = expected.t_lo;
            expect_hi[handle] = expected.t_hi;
            expect_rule[handle] = "twelve-cycle rule";
          end
          if (cycle - follow_update[handle] == UPDATE_REACH) follow_exact++;
          follow_handle.delete(handle);
        end
        void'(model.enqueue_accepted(cycle, desc));
        pending_enq[conn] = 1'b0;
        last_enqueue[conn] = cycle;
      end
    end
    if (enq_q.size() > 0) begin
      item = enq_q.pop_front();
      accepted_at[item.tag] = cycle;
    end
  endfunction

  function automatic void drive_next();
    if (enq_q.size() > 0 && enq_q[0].at_cycle <= cycle + 1) begin
      enq_valid <= enq_q[0].valid;
      enq_data <= enq_q[0].data;
    end else begin
      enq_valid <= 2'b00;
      enq_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    if (rate_q.size() > 0 && rate_q[0].at_cycle <= cycle + 1) begin
      rate_valid <= 1'b1;
      rate_data <= rate_q[0].data;
    end else begin
      rate_valid <= 1'b0;
      rate_data <= 40'({$urandom, $urandom});
    end
    case (release_mode)
      0: rel_ready <= 1'b1;
      1: rel_ready <= 1'b0;
      default: rel_ready <= ($urandom_range(99) < release_percent);
    endcase
  endfunction

  function automatic void core_checks();
    bit in_reset;
    bit clearing;
    if (!rst_n && prev_rst_n) begin
      reset_fall = cycle;
      reset_rise = -1;
      if (first_fall < 0) first_fall = cycle;
    end
    if (rst_n && !prev_rst_n) begin
      reset_rise = cycle;
      model.core_reset_end(cycle);
      a_reset_length: assert (cycle - reset_fall >= 8)
      else fail($sformatf("bench held rst_n low for %0d cycles", cycle - reset_fall));
    end
    prev_rst_n = rst_n;
    core_known = first_fall >= 0 && cycle >= first_fall + 4;
    if (reset_fall >= 0 && cycle == reset_fall + 4) begin
      model.clear_all();
      disabled_from = -1;
      rebase_from = -1;
      enq_q.delete();
      rate_q.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        paced_ready[lane].delete();
        filler_ready[lane].delete();
      end
      for (int c = 0; c < CONNS; c++) begin
        pending_enq[c] = 1'b0;
        loop_left[c] = 0;
      end
    end
    if (!core_known) return;

    in_reset = cycle >= reset_fall + 4 && (reset_rise < 0 || cycle <= reset_rise);
    clearing = reset_rise >= 0 && cycle <= reset_rise + FLOW_CLEAR_CYCLES;

    a_known: assert (!$isunknown({enq_ready, rate_ready, rel_valid}))
    else fail($sformatf("cycle %0d: control output unknown: enq_ready %b rate_ready %b rel_valid %b",
                        cycle, enq_ready, rate_ready, rel_valid));
    a_ready_in_reset: assert (!((in_reset || clearing) && (enq_ready || rate_ready)))
    else fail($sformatf("cycle %0d: ready high %0d cycles after the core reset ended, before the flow-state clear",
                        cycle, cycle - reset_rise));
    a_release_in_reset: assert (!(in_reset && rel_valid != 2'b00))
    else fail($sformatf("cycle %0d: rel_valid during core reset", cycle));
    a_ready_disabled: assert (!(disabled_from >= 0 && cycle >= disabled_from && (enq_ready || rate_ready)))
    else fail($sformatf("cycle %0d: ready high while CTRL.ENABLE is 0", cycle));
    a_ready_rebase: assert (!(rebase_from >= 0 && cycle >= rebase_from && cycle <= rebase_until &&
                              (enq_ready || rate_ready)))
    else begin
      fail($sformatf("cycle %0d: ready high %0d cycles after a load of TIME that moves the send bases",
                     cycle, cycle - rebase_from));
      rebase_from = -1;
    end
    if (enq_ready === 1'b1) model.rebasing = 0;
    a_slot1_alone: assert (!(rel_valid[1] && !rel_valid[0]))
    else fail($sformatf("cycle %0d: rel_valid bit 1 without bit 0", cycle));
    a_release_held: assert ((reset_fall >= 0 && cycle >= reset_fall && (reset_rise < 0 || cycle <= reset_rise)) ||
                            prev_rel_ready || prev_rel_valid == 2'b00 ||
                            (rel_valid == prev_rel_valid &&
                             (!prev_rel_valid[0] || rel_data[63:0] == prev_rel_data[63:0]) &&
                             (!prev_rel_valid[1] || rel_data[127:64] == prev_rel_data[127:64])))
    else fail($sformatf("cycle %0d: release output changed while rel_ready was low", cycle));
    prev_rel_valid = rel_valid;
    prev_rel_data = rel_data;
    prev_rel_ready = rel_ready;

    if (count_ready_low) begin
      if (enq_ready !== 1'b1) enq_low_cycles++;
      if (rate_ready !== 1'b1) rate_low_cycles++;
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_checks();
    if (core_known) begin
      if (rel_ready === 1'b1) sample_release();
      if (rate_valid && rate_ready === 1'b1) sample_rate();
      if (enq_valid != 2'b00 && enq_ready === 1'b1) sample_enqueue();
    end
    generate_traffic();
    drive_next();
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
    -> tick;
  end

  // register port checks

  always @(posedge reg_clk) begin
    bit quiet;
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n && prev_reg_rst_n) begin
      reg_fall = reg_cycle;
      reg_rise = -1;
      if (first_reg_fall < 0) first_reg_fall = reg_cycle;
    end
    if (reg_rst_n && !prev_reg_rst_n) reg_rise = reg_cycle;
    prev_reg_rst_n = reg_rst_n;
    reg_known = first_reg_fall >= 0 && reg_cycle >= first_reg_fall + 4;
    if (reg_known) begin
      a_ack_known: assert (!$isunknown(reg_ack))
      else fail($sformatf("reg cycle %0d: reg_ack unknown", reg_cycle));
      a_ack_in_reset: assert (!(reg_rise < 0 && reg_cycle >= reg_fall + 4 && reg_ack === 1'b1))
      else fail($sformatf("reg cycle %0d: reg_ack high during the register-port reset", reg_cycle));
      quiet = reg_rise >= 0 && reg_cycle > reg_rise + 1;
      if (quiet) begin
        a_ack_rise: assert (!(reg_ack === 1'b1 && prev_reg_ack === 1'b0 && prev_reg_req !== 1'b1))
        else fail($sformatf("reg cycle %0d: reg_ack rose without a request", reg_cycle));
        a_ack_fall: assert (!(reg_ack === 1'b0 && prev_reg_ack === 1'b1 && prev_reg_req === 1'b1))
        else fail($sformatf("reg cycle %0d: reg_ack fell while reg_req was high", reg_cycle));
        a_rdata_held: assert (!(reg_ack === 1'b1 && prev_reg_ack === 1'b1 && reg_rdata !== prev_reg_rdata))
        else fail($sformatf("reg cycle %0d: reg_rdata changed while reg_ack was high", reg_cycle));
      end
    end
    prev_reg_ack = reg_ack;
    prev_reg_req = reg_req;
    prev_reg_rdata = reg_rdata;
  end

  // runs

  task automatic run_workload();
    longint start_values[LANES][COUNTERS];
    longint end_values[LANES][COUNTERS];
    longint start_cycles;
    longint start_request;
    longint start_ack;
    longint end_request;
    longint end_ack;
    longint cycles;
    longint useful;
    longint lane_useful;
    longint lane_all;
    int kinds[$];
    logic [31:0] data;
    real ops;
    realtime window_start;
    realtime window_end;
    longint settle;
    int backlogged;
    int conn;

    kinds = '{REWRITE, ENQUEUED, RELEASED, STALE, REINSERT, DUPLICATE};
    watchdog = 20000;
    start_run(16, 6);
    set_window(4);

    // paced connections in the lower half of each lane's indices, and unpaced fillers in the
    // upper half, so that both flow-state macros are used and every lane queue stays stocked
    for (int lane = 0; lane < LANES; lane++) begin
      for (int number = 0; number < WORKLOAD_PACED; number++) begin
        conn = lane_conn(lane, number);
        paced_conns[lane].push_back(conn);
        paced_ready[lane].push_back(conn);
      end
    end
    for (int number = 0; number < WORKLOAD_PACED; number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        paced_rate[paced_conns[lane][number]] = workload_rate();
        void'(push_rate(paced_conns[lane][number], paced_rate[paced_conns[lane][number]], 0));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int number = 0; number < WORKLOAD_FILLERS; number++) begin
        filler_ready[lane].push_back(lane_conn(lane, 256 + number));
      end
    end
    wait_queues(2000);
    step(16);
    traffic = WORKLOAD_TRAFFIC;

    // steady once every lane holds its paced segments
    settle = cycle;
    forever begin
      step(200);
      backlogged = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(counter_addr(lane, FREE_SLOTS), data);
        if (data <= LANE_SLOTS - WORKLOAD_PACED) backlogged++;
      end
      if (backlogged == LANES && cycle - settle >= 1000) break;
      if (cycle - settle > 3000) begin
        $display("workload: fewer than %0d segments in some lane after %0d cycles", WORKLOAD_PACED,
                 cycle - settle);
        break;
      end
    end

    // snapshots at both ends, so that every count covers the same cycles
    measuring = 1;
    reg_write(SNAPSHOT, 32'd1);
    window_start = $realtime;
    start_request = reg_req_cycle;
    start_ack = reg_ack_cycle;
    reg_read(SNAPSHOT_CYCLES, data);
    start_cycles = longint'(data);
    read_snapshot(start_values);
    step(WORKLOAD_WINDOW);

    // Lanes issue in the same cycles, so a window of an even number of cycles
    // holds exactly half as many slots of each. The end is taken again until
    // the window is even.
    do begin
      reg_write(SNAPSHOT, 32'd1);
      end_request = reg_req_cycle;
      end_ack = reg_ack_cycle;
      reg_read(SNAPSHOT_CYCLES, data);
      cycles = delta(longint'(data), start_cycles);
    end while (cycles % 2 != 0);
    window_end = $realtime;
    measuring = 0;
    read_snapshot(end_values);
    a_snapshot_cycles: assert (cycles >= end_request - start_ack && cycles <= end_ack - start_request)
    else fail($sformatf("SNAPSHOT_CYCLES advanced by %0d between captures %0d to %0d cycles apart", cycles,
                        end_request - start_ack, end_ack - start_request));

    // Each slot issues a counted operation, a scrub or nothing, and OPERATIONS
    // counts the first two.
    useful = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_useful = 0;
      foreach (kinds[i]) lane_useful += delta(end_values[lane][kinds[i]], start_values[lane][kinds[i]]);
      lane_all = delta(end_values[lane][OPERATIONS], start_values[lane][OPERATIONS]);
      $display("workload: lane %0d %0d slots, %0d operations, %0d scrubs, %0d empty", lane, cycles / 2,
               lane_useful, lane_all - lane_useful, cycles / 2 - lane_all);
      a_lane_slots: assert (lane_useful <= lane_all && lane_all <= cycles / 2)
      else fail($sformatf("lane %0d: %0d operations and OPERATIONS %0d in %0d slots", lane, lane_useful, lane_all,
                          cycles / 2));
      useful += lane_useful;
    end
    ops = real'(useful) / real'(cycles);
    $display("workload: window counts %0d released, %0d stale, %0d reinserted, %0d enqueued, %0d rewrites",
             window_sum(start_values, end_values, RELEASED), window_sum(start_values, end_values, STALE),
             window_sum(start_values, end_values, REINSERT), window_sum(start_values, end_values, ENQUEUED),
             window_sum(start_values, end_values, REWRITE));
    $display("workload: %0d operations in %0d cycles, rate updates taken %0d", useful, cycles, model.rate_updates);

    // four decimals, cut and not rounded
    $display("FIGURE ops_per_cycle %.4f", $floor(ops * 10000.0) / 10000.0);
    $display("FIGURE window_start_ns %0d", longint'(window_start));
    $display("FIGURE window_end_ns %0d", longint'(window_end));
    a_throughput: assert (ops >= 2.0 - WORKLOAD_SHORTFALL)
    else fail($sformatf("%0d operations in %0d cycles with every lane kept busy, expected two a cycle",
                        useful, cycles));

    drain(4000);
    check_counters(0);
    finish_run();
  endtask

  function automatic longint window_sum(longint first[LANES][COUNTERS], longint last[LANES][COUNTERS], int n);
    longint sum;
    sum = 0;
    for (int lane = 0; lane < LANES; lane++) sum += delta(last[lane][n], first[lane][n]);
    return sum;
  endfunction

  task automatic run_line_rate();
    longint start;
    int most;
    watchdog = 20000;
    start_run(16, 6);

    // a quarter of the connections paced at fast rates, the rest unpaced
    for (int index = 0; index < 128; index += 4) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_rate(balanced_conn(lane, index), (index % 8 == 0) ? 400000000 : 100000000, 0));
      end
    end
    wait_queues(500);
    step(16);

    model.late_mode = 1;
    enq_per_cycle = 0.567;
    rate_per_cycle = 0.2;
    traffic = LINE_RATE_TRAFFIC;
    step(400);
    count_ready_low = 1;
    start = cycle;
    most = 0;
    while (cycle - start < 8000) begin
      step(50);
      if (model.outstanding() > most) most = model.outstanding();
    end
    count_ready_low = 0;
    $display("line_rate: %0d segments left in %0d cycles, at most %0d held, enq_ready low %0d cycles, rate_ready low %0d cycles",
             port_releases, cycle - start, most, enq_low_cycles, rate_low_cycles);
    a_line_rate_ready: assert (enq_low_cycles == 0)
    else fail($sformatf("enq_ready was low for %0d cycles at line rate", enq_low_cycles));
    a_line_rate_backlog: assert (most < 128)
    else fail($sformatf("%0d segments held at line rate: the release side does not keep up", most));
    drain(4000);
    line_rate_fill();
    check_counters(0);
    finish_run();
  endtask

  // Segments of the lanes in turn, two of one lane a cycle, of the next
  // connections of each lane by the plan's mapping.
  function automatic void fill_lanes(int count[LANES], ref int next[LANES]);
    int left[LANES];
    int busy;
    logic [63:0] first;
    for (int lane = 0; lane < LANES; lane++) left[lane] = count[lane];
    do begin
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (left[lane] == 0) continue;
        busy = 1;
        first = make_desc(lane_conn(lane, next[lane] % LANE_SLOTS), 1000);
        if (left[lane] >= 2) begin
          void'(push_enq(first, 1'b1, make_desc(lane_conn(lane, (next[lane] + 1) % LANE_SLOTS), 1000), 1'b1, 0));
          next[lane] += 2;
          left[lane] -= 2;
        end else begin
          void'(push_enq(first, 1'b1, 64'd0, 1'b0, 0));
          next[lane]++;
          left[lane]--;
        end
      end
    end while (busy);
  endfunction

  task automatic expect_free(int value[LANES], string what);
    longint free[LANES];
    read_kind(FREE_SLOTS, free);
    for (int lane = 0; lane < LANES; lane++) begin
      a_free_slots: assert (free[lane] == value[lane])
      else fail($sformatf("lane %0d: FREE_SLOTS %0d %s, expected %0d", lane, free[lane], what, value[lane]));
    end
  endtask

  // Every connection takes a segment due at one time about 7,000 cycles on,
  // with a rate set from its send base, which fills lane 0 to its last slot
  // and the other lanes to one short of it. FREE_SLOTS must fall by exactly
  // one for each segment. Twenty more enqueues of lane 0, which can only be
  // duplicates, then wait for a slot, its router queue fills, and enq_ready
  // stays low for every lane, also for an enqueue of lane 1, which has a
  // slot. Twenty is the router queue of 16, the held descriptor and three
  // more. The connections of the twenty are due 600 cycles later than the
  // rest, so that their segments are still held when the lane takes the
  // duplicates. Once the segments have left, with every slot used once, traffic
  // with rel_ready high in one cycle of four takes slots from the free list
  // of every lane while the lanes release.
  task automatic line_rate_fill();
    int count[LANES];
    int next[LANES];
    longint target;
    longint base;
    int conn;
    int low;

    watchdog = cycle + 20000;
    model.late_mode = 0;
    target = model.now_estimate(cycle) + 7000;
    for (int index = 0; index < LANE_SLOTS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        conn = lane_conn(lane, index);
        base = (model.base_lo[conn] + model.base_hi[conn]) / (2 * UNIT);
        void'(push_rate(conn, rate_for(target - base + ((lane == 0 && index < 20) ? 600 : 0), 1000), 0));
      end
    end
    wait_queues(5000);
    step(16);

    for (int lane = 0; lane < LANES; lane++) next[lane] = 0;
    count = '{256, 256, 256, 256};
    fill_lanes(count, next);
    wait_queues(2000);
    step(64);
    expect_free('{256, 256, 256, 256}, "after 256 segments");
    count = '{255, 255, 255, 255};
    fill_lanes(count, next);
    wait_queues(2000);
    step(64);
    expect_free('{1, 1, 1, 1}, "after 511 segments");
    count = '{1, 0, 0, 0};
    fill_lanes(count, next);
    wait_queues(200);
    step(64);
    expect_free('{0, 1, 1, 1}, "after the last slot of lane 0");

    // lane 0 over its slots, then a segment of lane 1
    count = '{20, 0, 0, 0};
    fill_lanes(count, next);
    count = '{0, 1, 0, 0};
    fill_lanes(count, next);
    step(100);
    low = 0;
    repeat (300) begin
      step(1);
      if (enq_ready === 1'b0) low++;
    end
    a_full_lane_ready: assert (low == 300 && enq_q.size() > 0)
    else fail($sformatf("enq_ready high in %0d of 300 cycles with lane 0 full, %0d enqueues waiting", 300 - low,
                        enq_q.size()));
    expect_free('{0, 1, 1, 1}, "while enqueues wait");

    while (model.dut_lo(cycle) < target + 600) step(50);
    wait_queues(3000);
    drain(6000);

    // slots from the free list while releasing
    set_window(4);
    traffic = LINE_RATE_TRAFFIC;
    enq_per_cycle = 0.6;
    rate_per_cycle = 0.0;
    release_percent = 25;
    release_mode = 2;
    step(1500);
    drain(4000);
  endtask

  task automatic run_pacing();
    int fast[LANES];
    int loop[LANES];
    int idle[$];
    int far[$];
    longint start;
    longint previous[LANES];
    longint latest[LANES];
    longint far_lo;
    longint far_t;
    longint revolutions;
    logic [31:0] data;
    real interval;
    real nominal;
    int windows;
    int count;
    segment held;

    watchdog = 180000;
    start_run(16, 6);
    model.late_mode = 1;
    exact_schedules();

    // 400 Gb/s with 64-byte segments at the default window
    for (int lane = 0; lane < LANES; lane++) begin
      fast[lane] = balanced_conn(lane, 1);
      void'(push_rate(fast[lane], 400000000, 0));
    end
    wait_queues(100);
    step(16);
    for (int lane = 0; lane < LANES; lane++) begin
      loop_left[fast[lane]] = -1;
      loop_length[fast[lane]] = 64;
      void'(enqueue_one(fast[lane], 64));
    end
    start = cycle;
    step(2048);
    for (int lane = 0; lane < LANES; lane++) loop_left[fast[lane]] = 0;
    windows = int'((cycle - start) >> model.window);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("pacing: 400 Gb/s 64-byte connection %0d: %0d segments in %0d windows of %0d cycles",
               fast[lane], release_count[fast[lane]], windows, 1 << model.window);
      a_window_start: assert (release_count[fast[lane]] > 2 * windows)
      else fail($sformatf("connection %0d at 400 Gb/s got %0d segments in %0d windows",
                          fast[lane], release_count[fast[lane]], windows));
    end
    drain(2000);

    // at W = 4, a 400 Gb/s loop of 4,096-byte segments beside 1 Mb/s segments beyond the calendar
    set_window(4);
    for (int lane = 0; lane < LANES; lane++) begin
      loop[lane] = balanced_conn(lane, 2);
      void'(push_rate(loop[lane], 400000000, 0));
      for (int i = 0; i < 4; i++) begin
        far.push_back(balanced_conn(lane, 8 + i));
        void'(push_rate(balanced_conn(lane, 8 + i), 1000 + i, 0));
      end
    end
    wait_queues(200);
    step(16);
    foreach (far[i]) void'(enqueue_one(far[i], 64));
    wait_queues(200);
    step(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, REINSERT), data);
      previous[lane] = longint'(data);
    end
    start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      loop_left[loop[lane]] = -1;
      loop_length[loop[lane]] = 4096;
      void'(enqueue_one(loop[lane], 4096));
    end
    step(4200);
    for (int lane = 0; lane < LANES; lane++) loop_left[loop[lane]] = 0;
    step(200);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, REINSERT), data);
      latest[lane] = longint'(data);
    end
    revolutions = (cycle - start) / (128 << model.window);
    nominal = real'(K_RESET) / 400000000.0 * 4096.0 / 32.0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = release_count[loop[lane]];
      interval = real'(last_release[loop[lane]] - first_release[loop[lane]]) / real'(count - 1);
      $display("pacing: 400 Gb/s 4,096-byte connection %0d: %0d segments %.3f cycles apart, gap %.3f",
               loop[lane], count, interval, nominal);
      a_long_run_rate: assert (count > 10 &&
                               interval > nominal * (1.0 - 1.0 / 1024.0) - 32.0 / real'(count - 1))
      else fail($sformatf("connection %0d paced at %.3f cycles a segment, faster than its gap %.3f",
                          loop[lane], interval, nominal));
      $display("pacing: lane %0d placed far segments again %0d times in %0d cycles (%0d revolutions)",
               lane, delta(latest[lane], previous[lane]), cycle - start, revolutions);
      a_reinsert_cost: assert (delta(latest[lane], previous[lane]) >= revolutions - 1 &&
                               delta(latest[lane], previous[lane]) <= 4 * (revolutions + 2))
      else fail($sformatf("lane %0d: %0d placements of 4 far segments in %0d revolutions", lane,
                          delta(latest[lane], previous[lane]), revolutions));
    end

    // time moved to just before the far segments, which must then leave on time
    far_lo = -1;
    foreach (far[i]) begin
      held = model.held[far[i]];
      if (held == null) begin
        fail($sformatf("1 Mb/s connection %0d left before the time was moved", far[i]));
      end else if (far_lo < 0 || held.options[0].t_lo < far_lo) begin
        far_lo = held.options[0].t_lo;
      end
    end
    reg_write(CTRL, 32'd0);
    time_load(far_lo / UNIT - 2500);
    reg_write(CTRL, 32'd1);
    start = cycle;
    while (model.outstanding() > 0 && cycle - start < 8000) step(16);
    foreach (far[i]) begin
      far_t = K_RESET * 64 / (1000 + i % 4) / UNIT;
      $display("pacing: %0d kb/s connection %0d left %0d cycles from its nominal T %0d (gap tolerance %0d)",
               1000 + i % 4, far[i], model.now_estimate(last_release[far[i]]) - far_t, far_t, far_t / 1024);
    end
    drain(4000);

    // idle for more than half the wrap, in jumps that each leave time for a scrub pass
    reg_write(CTRL, 32'd0);
    for (int jump = 0; jump < 5; jump++) begin
      time_load(model.now_estimate(cycle) + SCRUB_JUMP);
      if (jump < 4) scrub_pass(12000);
    end
    time_calibrate();
    reg_write(CTRL, 32'd1);

    // The last jump leaves every base more than S behind, and the enqueues meet the scrubs
    // that raise them.
    for (int lane = 0; lane < LANES; lane++) begin
      idle.push_back(far[lane * 4]);
      idle.push_back(balanced_conn(lane, 20));
      for (int index = 64; index < 96; index++) idle.push_back(balanced_conn(lane, index));
    end
    start = cycle;
    foreach (idle[i]) void'(enqueue_one(idle[i], 64));
    drain(4000);
    count = 0;
    foreach (idle[i]) if (last_release[idle[i]] - start > count) count = int'(last_release[idle[i]] - start);
    $display("pacing: %0d connections idle for %0d cycles left at most %0d cycles after their enqueue",
             idle.size(), 5 * SCRUB_JUMP, count);

    // Every idle base still trails by more than S, so each scrub writes its
    // entry. A rate update and then an enqueue of one connection hold off the
    // scrub of that index while the rewrite is in flight, and the scrub must
    // then wait for the enqueue too. One such pair a lane every twelve
    // cycles, to consecutive indices, lets the scrub pointer meet the pairs
    // at every offset. With rel_ready low no pop takes a slot.
    for (int conn = 0; conn < CONNS; conn++) begin
      if (model.gap_now(conn).gap_hi > 0.0) void'(push_rate(conn, 0, 0));
    end
    wait_queues(200);
    release_mode = 1;
    step(16);
    start = cycle + 8;
    for (int index = 0; index < 256; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_rate(lane_conn(lane, index), 0, start + 12 * index + 3 * lane));
        void'(push_enq(make_desc(lane_conn(lane, index), 64), 1'b1, 64'd0, 1'b0, start + 12 * index + 3 * lane + 8));
      end
    end
    wait_queues(4000);
    step(100);
    release_mode = 0;
    model.late_floor = cycle;
    model.late_extra = model.outstanding() / 2 + 64;
    drain(4000);
    model.late_floor = 0;
    model.late_extra = 0;
    busy_scrub_check();
    check_counters(0);
    finish_run();
  endtask

  // First segments after reset (send base 0) at random rates and lengths, half of them
  // rescheduled by a second update, all due some 400,000 cycles ahead, so that each
  // schedule is B + g x L exactly. The time is then loaded to more than a turn of the
  // calendar before the first, so every lane has placed them from its farthest bucket
  // before they come due, and each must leave in its own window and on time.
  task automatic exact_schedules();
    localparam int PER_LANE = 80;
    localparam longint FIRST_DUE = 400000;
    localparam int SPREAD = 3000;
    int conns[$];
    int lengths[$];
    int conn;
    longint due_lo;
    longint start;
    segment held;

    set_window(4);

    // rates above the top of the range take the gap of 400 Gb/s
    for (int lane = 0; lane < LANES; lane++) begin
      void'(push_rate(balanced_conn(lane, 19), 400000001 + $urandom_range(136870910), 0));
    end
    wait_queues(2000);
    step(16);
    for (int lane = 0; lane < LANES; lane++) void'(enqueue_one(balanced_conn(lane, 19), 16383));
    drain(2000);
    for (int lane = 0; lane < LANES; lane++) void'(push_rate(balanced_conn(lane, 19), 0, 0));

    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < PER_LANE; i++) begin
        conn = balanced_conn(lane, 20 + i);
        conns.push_back(conn);
        lengths.push_back($urandom_range(16383, 1000));
        void'(push_rate(conn, rate_for(FIRST_DUE + $urandom_range(SPREAD), lengths[$]), 0));
      end
    end
    wait_queues(2000);
    step(16);
    foreach (conns[i]) void'(enqueue_one(conns[i], lengths[i]));
    wait_queues(2000);
    step(16);
    foreach (conns[i]) begin
      if (i % 2 == 1) void'(push_rate(conns[i], rate_for(FIRST_DUE + $urandom_range(SPREAD), lengths[i]), 0));
    end
    wait_queues(2000);
    step(200);

    due_lo = -1;
    foreach (conns[i]) begin
      held = model.held[conns[i]];
      if (held == null || held.options.size() != 1 || held.options[0].t_hi - held.options[0].t_lo > 1) begin
        fail($sformatf("connection %0d: the bench has no single schedule for its segment", conns[i]));
      end else if (due_lo < 0 || held.options[0].t_lo < due_lo) begin
        due_lo = held.options[0].t_lo;
      end
    end
    reg_write(CTRL, 32'd0);
    time_load(due_lo / UNIT - 3000);
    reg_write(CTRL, 32'd1);
    start = cycle;
    while (model.outstanding() > 0 && cycle - start < 3000 + SPREAD + 400) step(16);
    $display("pacing: %0d exact schedules, the last left %0d cycles after the time was loaded",
             conns.size(), cycle - start);
    drain(2000);
    foreach (conns[i]) void'(push_rate(conns[i], 0, 0));
    wait_queues(2000);
    set_window(8);
  endtask

  // shortest time after which both clocks have the same phase and the slot parity is kept
  function automatic real common_period();
    real cycles;
    real off;
    for (int n = 1; n <= 2000; n++) begin
      cycles = real'(n) * 5.0 / period_ns;
      off = cycles - 2.0 * $floor(cycles / 2.0 + 0.5);
      if (off < 1.0e-6 && off > -1.0e-6) return real'(n) * 5.0;
    end
    return 5.0;
  endfunction

  task automatic busy_scrub_check();
    logic [31:0] data;
    longint first_duplicates;
    longint first_operations;
    realtime busy_from;
    realtime busy_to;
    longint busy_scrubs;

    // Lane 0 is kept busy by duplicates of eight held segments, which take turns because an
    // operation waits while its connection is in flight. A first unpaced segment gives each a
    // fresh send base, and W = 16 keeps the segments, due about 201,600 cycles on, within
    // reach of the calendar.
    set_window(16);
    foreach (busy_conns[i]) begin
      busy_conns[i] = balanced_conn(0, 40 + i);
      void'(enqueue_one(busy_conns[i], 64));
    end
    drain(1000);
    foreach (busy_conns[i]) void'(push_rate(busy_conns[i], 1000, 0));
    wait_queues(100);
    step(16);
    foreach (busy_conns[i]) void'(enqueue_one(busy_conns[i], 24));
    wait_queues(100);

    // OPERATIONS and DUPLICATE then grow alike but for the scrubs. The second reads come a
    // whole number of common periods of the two clocks after the first, so that each read
    // samples its counter at the same point of the slot.
    traffic = DUPLICATE_TRAFFIC;
    step(200);
    @(posedge reg_clk);
    busy_from = $realtime;
    reg_read(counter_addr(0, DUPLICATE), data);
    first_duplicates = longint'(data);
    reg_read(counter_addr(0, OPERATIONS), data);
    first_operations = longint'(data);
    step(1 << 16);
    while ($realtime < busy_from + common_period() * $ceil(($realtime - busy_from) / common_period()) - 2.5) begin
      step(1);
    end
    @(posedge reg_clk);
    busy_to = $realtime;
    reg_read(counter_addr(0, DUPLICATE), data);
    busy_scrubs = -delta(longint'(data), first_duplicates);
    reg_read(counter_addr(0, OPERATIONS), data);
    busy_scrubs += delta(longint'(data), first_operations);
    traffic = NO_TRAFFIC;
    $display("pacing: lane 0 busy with duplicates for %.0f ns (%0d cycles) made %0d scrubs", busy_to - busy_from,
             longint'((busy_to - busy_from) / period_ns), busy_scrubs);
    a_busy_scrub: assert (busy_scrubs == 1)
    else fail($sformatf("lane 0 kept busy for %0d cycles made %0d scrubs, expected one",
                        longint'((busy_to - busy_from) / period_ns), busy_scrubs));

    // rel_ready is held low while TIME is loaded, because the bench knows the new time only
    // once the write is acknowledged
    wait_queues(100);
    release_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(model.now_estimate(cycle) + 210000);
    reg_write(CTRL, 32'd1);
    model.late_floor = cycle;
    model.late_extra = 64;
    drain(4000);
    model.late_floor = 0;
    model.late_extra = 0;
  endtask

  task automatic run_races();
    int twelve[$];
    int close[$];
    int offsets[$];
    int race[$];
    int dups[$];
    int pairs[$];
    int first_round[$];
    int deep[$];
    int ahead[$];
    int target[$];
    int shadowed[$];
    int shadow[$];
    longint stale_start[LANES];
    longint stale_end[LANES];
    rate_item_t item;
    rate_item_t plan[$];
    enq_item_t enqueue;
    longint base;
    longint due;
    segment held;
    int old_time;
    int moved;
    int conn;
    int length;
    longint rate;
    logic [63:0] first;
    logic [63:0] second;

    watchdog = 30000;
    start_run(16, 6);
    model.late_mode = 1;

    // ten connections of each lane for the twelve-cycle rule, the other groups spread over the lanes
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 100; index < 110; index++) twelve.push_back(balanced_conn(lane, index));
    end
    offsets = '{-3, -1, 0, 1, 3, 6};
    for (int index = 0; index < 12; index++) close.push_back(balanced_conn(1 + index % 3, 10 + index / 3));
    for (int index = 0; index < 16; index++) race.push_back(balanced_conn(index % LANES, 20 + index / LANES));
    for (int index = 0; index < 8; index++) dups.push_back(balanced_conn(index % LANES, 30 + index / LANES));
    for (int lane = 0; lane < LANES; lane++) pairs.push_back(balanced_conn(lane, 40));
    for (int lane = 0; lane < LANES; lane++) pairs.push_back(balanced_conn(lane, 41));

    // rates first; a short first segment then gives each connection a recent send base
    foreach (twelve[i]) if (i % 2 == 1) void'(push_rate(twelve[i], rate_for(1000, 1000), 0));
    foreach (close[i]) if (i % 2 == 1) void'(push_rate(close[i], rate_for(1000, 1000), 0));
    foreach (race[i]) void'(push_rate(race[i], rate_for(600, 1000), 0));
    foreach (dups[i]) void'(push_rate(dups[i], rate_for(2000, 1000), 0));
    foreach (pairs[i]) void'(push_rate(pairs[i], rate_for(1500, 1000), 0));
    wait_queues(500);
    step(16);
    foreach (twelve[i]) void'(enqueue_one(twelve[i], 64));
    wait_queues(500);
    while (model.outstanding() > 0) step(4);

    // updates to one lane in consecutive cycles, each followed by an enqueue 12 cycles later
    foreach (twelve[i]) begin
      item.data = {11'(twelve[i]), 29'((i % 2 == 0) ? rate_for(1000, 1000) : 400000000)};
      item.at_cycle = 0;
      item.tag = next_tag++;
      item.follow_delay = 12;
      item.follow_length = 1000;
      item.strict = 0;
      rate_q.push_back(item);
    end
    wait_queues(500);
    $display("races: %0d of %0d enqueues after an update taken exactly 12 cycles later",
             follow_exact, twelve.size());

    // an enqueue from 3 cycles before to 6 cycles after an update of its connection
    foreach (close[i]) void'(enqueue_one(close[i], 64));
    wait_queues(500);
    while (model.outstanding() > 0) step(4);
    base = cycle + 20;
    foreach (close[i]) begin
      item.data = {11'(close[i]), 29'((i % 2 == 0) ? rate_for(1000, 1000) : 400000000)};
      item.at_cycle = base + 20 * i;
      item.tag = next_tag++;
      item.follow_delay = 0;
      item.follow_length = 0;
      item.strict = 0;
      rate_q.push_back(item);
      enqueue.valid = 2'b01;
      enqueue.data = {64'd0, make_desc(close[i], 1000)};
      enqueue.at_cycle = base + 20 * i + offsets[(i / 2) % offsets.size()];
      enqueue.tag = next_tag++;
      pending_enq[close[i]] = 1'b1;
      enq_q.push_back(enqueue);
    end
    wait_queues(500);

    // second segments scheduled one gap after a fresh send base
    foreach (race[i]) first_round.push_back(race[i]);
    foreach (dups[i]) first_round.push_back(dups[i]);
    foreach (pairs[i]) first_round.push_back(pairs[i]);
    foreach (first_round[i]) begin
      loop_left[first_round[i]] = 1;
      loop_length[first_round[i]] = 1000;
      void'(enqueue_one(first_round[i], 64));
    end
    wait_queues(500);
    foreach (first_round[i]) begin
      while (loop_left[first_round[i]] != 0 || pending_enq[first_round[i]]) step(1);
    end
    step(100);

    // duplicates: while held, two in one cycle, and two in one cycle while held
    foreach (dups[i]) begin
      if (i < 4) begin
        void'(enqueue_one(dups[i], 500));
      end else begin
        first = make_desc(dups[i], 300);
        second = make_desc(dups[i], 400);
        void'(push_enq(first, 1'b1, second, 1'b1, 0));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      first = make_desc(balanced_conn(lane, 50), 64);
      second = make_desc(balanced_conn(lane, 50), 128);
      void'(push_enq(first, 1'b1, second, 1'b1, 0));
    end
    wait_queues(200);

    // two pending updates: slower then faster in every lane, and faster then slower
    foreach (pairs[i]) begin
      item.data = {11'(pairs[i]), 29'((i < LANES) ? rate_for(3000, 1000) : 400000000)};
      item.at_cycle = 0;
      item.tag = next_tag++;
      item.follow_delay = 0;
      item.follow_length = 0;
      item.strict = 0;
      rate_q.push_back(item);
      item.data = {11'(pairs[i]), 29'((i < LANES) ? 400000000 : rate_for(3000, 1000))};
      item.tag = next_tag++;
      item.strict = (i < LANES);
      rate_q.push_back(item);
    end
    wait_queues(200);

    // updates swept across the moment each racing segment comes due
    plan.delete();
    foreach (race[i]) begin
      held = model.held[race[i]];
      if (held == null) continue;
      due = model.earliest_start(held) - (model.offset_lo + model.offset_hi) / 2;
      item.data = {11'(race[i]), 29'((i % 2 == 0) ? rate_for(2000, 1000) : 400000000)};
      item.at_cycle = due - 40 + 5 * i;
      item.tag = next_tag++;
      item.follow_delay = 0;
      item.follow_length = 0;
      item.strict = 0;
      plan.push_back(item);
    end
    plan.sort(x) with (x.at_cycle);
    foreach (plan[i]) rate_q.push_back(plan[i]);
    wait_queues(1000);
    while (model.outstanding() > 0 && cycle < 20000) step(16);
    old_time = 0;
    moved = 0;
    foreach (race[i]) begin
      if (i % 2 == 0) begin
        if (last_release[race[i]] < last_update[race[i]] + 300) old_time++;
        else moved++;
      end
    end
    $display("races: slower update against a release: %0d left at the old time, %0d rescheduled",
             old_time, moved);

    // a third segment of each racing connection follows the new gap from either base
    step(16);
    foreach (race[i]) void'(enqueue_one(race[i], 1000));
    drain(6000);

    // A deep pending-gap file in each lane: six updates of one connection,
    // whose rewrites wait for each other, then one update to each of twelve
    // connections, which queue behind them. Each of the twelve has a fresh
    // send base and must then follow its new rate.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 12; k++) deep.push_back(balanced_conn(lane, 111 + k));
    end
    foreach (deep[i]) void'(enqueue_one(deep[i], 64));
    wait_queues(500);
    while (model.outstanding() > 0) step(4);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 6; k++) void'(push_rate(balanced_conn(lane, 110), rate_for(2000, 1000), 0));
      for (int k = 0; k < 12; k++) void'(push_rate(deep[12 * lane + k], rate_for(1500 + 40 * k, 64), 0));
      wait_queues(300);
      step(100);
    end
    step(16);
    foreach (deep[i]) void'(enqueue_one(deep[i], 64));
    drain(6000);

    // In every lane, two pending gaps of one connection, slower then faster, wait behind
    // another connection's entry, and the connection is enqueued 12 cycles after the
    // faster one. Then a faster gap of a second connection waits in the same place when
    // an update of an index one bit away arrives, and again the enqueue follows 12 cycles
    // after. Each enqueue must take the faster gap, so the rewrites behind it find T
    // unchanged and write the slot in place, and STALE must not grow.
    for (int lane = 0; lane < LANES; lane++) begin
      ahead.push_back(balanced_conn(lane, 36));
      target.push_back(balanced_conn(lane, 33));
      shadowed.push_back(balanced_conn(lane, 2));
      shadow.push_back(balanced_conn(lane, 34));
    end
    foreach (shadowed[i]) void'(push_rate(shadowed[i], rate_for(1900, 1000), 0));
    wait_queues(100);
    step(16);
    foreach (target[i]) void'(enqueue_one(target[i], 64));
    foreach (shadowed[i]) void'(enqueue_one(shadowed[i], 64));
    wait_queues(100);
    while (model.outstanding() > 0) step(4);
    read_kind(STALE, stale_start);
    foreach (target[i]) begin
      void'(push_rate(ahead[i], rate_for(2000, 1000), 0));
      void'(push_rate(ahead[i], rate_for(2000, 1000), 0));
      void'(push_rate(target[i], rate_for(1900, 1000), 0));
      item.data = {11'(target[i]), 29'(rate_for(1000, 1000))};
      item.at_cycle = 0;
      item.tag = next_tag++;
      item.follow_delay = 12;
      item.follow_length = 1000;
      item.strict = 0;
      rate_q.push_back(item);
    end
    wait_queues(200);
    step(40);
    foreach (shadowed[i]) begin
      void'(push_rate(ahead[i], rate_for(3000, 1000), 0));
      void'(push_rate(ahead[i], rate_for(3000, 1000), 0));
      item.data = {11'(shadowed[i]), 29'(rate_for(1000, 1000))};
      item.at_cycle = 0;
      item.tag = next_tag++;
      item.follow_delay = 12;
      item.follow_length = 1000;
      item.strict = 0;
      rate_q.push_back(item);
      void'(push_rate(shadow[i], rate_for(4000, 1000), 0));
    end
    drain(4000);
    read_kind(STALE, stale_end);
    for (int lane = 0; lane < LANES; lane++) begin
      a_pending_stale: assert (stale_end[lane] == stale_start[lane])
      else fail($sformatf("lane %0d: STALE grew by %0d over enqueues that follow the youngest pending gap",
                          lane, delta(stale_end[lane], stale_start[lane])));
    end

    // K from 2^0 to 2^31, each with a rate and a length that make the product about 300 cycles
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      reg_write(K, (32'd1 << bit_number) | ($urandom & ((32'd1 << bit_number) - 1)));
      step(8);
      for (int lane = 0; lane < LANES; lane++) begin
        conn = balanced_conn(lane, 60 + bit_number);
        rate = longint'(real'(model.k) / 9600.0 * 1000.0);
        if (rate < 1000) rate = 1000;
        if (rate > 400000000) rate = 400000000;
        length = int'(9600.0 / (real'(model.k) / real'(rate)));
        if (length < 64) length = 64;
        if (length > 16383) length = 16383;
        void'(push_rate(conn, rate, 0));
        loop_left[conn] = 1;
        loop_length[conn] = length;
      end
      wait_queues(100);
      step(16);
      for (int lane = 0; lane < LANES; lane++) void'(enqueue_one(balanced_conn(lane, 60 + bit_number), 64));
      wait_queues(100);
    end
    reg_write(K, 32'(K_RESET));
    drain(4000);
    races_enqueue_sweep();
    races_gap_depth();
    check_counters(0);
    finish_run();
  endtask

  // An enqueue that reaches its lane while the rewrite of an update of the
  // same connection is still on its way must take the new gap, and so must
  // the connection's next segment. In each round every lane takes an update
  // of an unpaced connection with a recent send base, and the enqueue
  // follows 8 to 26 cycles after it, so that over the rounds it meets the
  // rewrite at every stage.
  task automatic races_enqueue_sweep();
    int indices[$];
    int conns[LANES];
    longint first[$];
    rate_item_t item;
    logic [63:0] desc;

    indices = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 14, 15, 16, 17, 18, 19, 24, 25, 26, 27};
    foreach (indices[i]) begin
      first.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        conns[lane] = balanced_conn(lane, indices[i]);
        desc = enqueue_one(conns[lane], 64);
        first.push_back(longint'(desc[38:0]));
      end
      wait_queues(100);
      while (near_live(first) > 0) step(2);
      step(4);
      for (int lane = 0; lane < LANES; lane++) begin
        loop_left[conns[lane]] = 1;
        loop_length[conns[lane]] = 1000;
        item.data = {11'(conns[lane]), 29'(rate_for(600, 1000))};
        item.at_cycle = 0;
        item.tag = next_tag++;
        item.follow_delay = 8 + i;
        item.follow_length = 1000;
        item.strict = 0;
        rate_q.push_back(item);
      end
      wait_queues(200);
      step(16);
    end
    drain(4000);
  endtask

  // The pending-gap file of each lane filled to its depth. Its head belongs
  // to a connection whose rewrites wait for each other and for duplicates of
  // it that arrive without a pause, so that the updates of twenty other
  // connections queue up behind it. Each of these holds a segment, which its
  // rewrite must move to the new gap.
  task automatic races_gap_depth();
    int indices[$];
    int head[LANES];
    int conns[$];
    rate_item_t item;

    indices = '{42, 43, 44, 45, 46, 47, 48, 49, 51, 52, 53, 54, 55, 56, 57, 58, 59, 92, 93, 94};
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = balanced_conn(lane, 28);
      conns.push_back(head[lane]);
      foreach (indices[i]) conns.push_back(balanced_conn(lane, indices[i]));
    end

    // recent send bases, then segments about 3,000 cycles on
    foreach (conns[i]) void'(enqueue_one(conns[i], 64));
    wait_queues(200);
    while (model.outstanding() > 0) step(4);
    foreach (conns[i]) void'(push_rate(conns[i], rate_for(3000, 1000), 0));
    wait_queues(400);
    step(16);
    foreach (conns[i]) void'(enqueue_one(conns[i], 1000));
    wait_queues(200);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 30; k++) void'(enqueue_one(head[lane], 64));
      for (int k = 0; k < 8; k++) void'(push_rate(head[lane], rate_for(3000, 1000), 0));
      foreach (indices[i]) begin
        item.data = {11'(balanced_conn(lane, indices[i])), 29'(rate_for(2000, 1000))};
        item.at_cycle = 0;
        item.tag = next_tag++;
        item.follow_delay = 0;
        item.follow_length = 0;
        item.strict = 1;
        rate_q.push_back(item);
      end
      wait_queues(1000);
      step(100);
    end
    drain(6000);
  endtask

  task automatic run_capacity();
    int rises[$];
    int falls[$];
    int copies[$];
    int far[$];
    int fill[$];
    int late[$];
    longint reinserted[LANES];
    longint dropped[LANES];
    longint previous;
    longint lo;
    longint hi;
    longint latest;
    logic [31:0] data;
    segment held;
    int tag;
    longint start;

    watchdog = 40000;
    start_run(16, 6);

    // every connection paced so that its first segment is due after all are queued
    for (int conn = 0; conn < CONNS; conn++) begin
      void'(push_rate(conn, rate_for(8000 + (conn % 64) * 32, 1000), 0));
    end
    wait_queues(4000);
    step(16);
    for (int conn = 0; conn < CONNS; conn += 2) begin
      void'(push_enq(make_desc(conn, 1000), 1'b1, make_desc(conn + 1, 1000), 1'b1, 0));
    end
    wait_queues(4000);
    step(100);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      $display("capacity: lane %0d has %0d free slots with every connection queued", lane, data);
      a_full: assert (data == 0)
      else fail($sformatf("lane %0d: FREE_SLOTS %0d with 2,048 segments held", lane, data));
    end

    // rises with no free slot, and falls that move segments later
    for (int index = 0; index < 16; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rises.push_back(balanced_conn(lane, index));
        falls.push_back(balanced_conn(lane, 16 + index));
      end
    end
    foreach (rises[i]) begin
      tag = push_rate(rises[i], 400000000, 0);
      wait_accepted(tag, 200, $sformatf("rate update of connection %0d with every slot in use", rises[i]));
      held = model.held[rises[i]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
      void'(push_rate(falls[i], rate_for(9500 + (falls[i] % 64) * 32, 1000), 0));
      step(2);
    end
    wait_queues(500);
    start = cycle;
    foreach (rises[i]) begin
      while (model.held[rises[i]] != null && cycle - start < 3000) step(16);
    end

    // rises once slots are free again: copies, which leave stale slots behind
    for (int index = 0; index < 8; index++) begin
      for (int lane = 0; lane < LANES; lane++) copies.push_back(balanced_conn(lane, 127 - index));
    end
    foreach (copies[i]) begin
      void'(push_rate(copies[i], rate_for(200, 1000), 0));
      step(4);
    end
    wait_queues(500);
    drain(8000);

    // every slot has been used, so all but the few in the recycle queue are on the free list
    model.late_mode = 1;
    for (int index = 0; index < 64; index += 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_enq(make_desc(balanced_conn(lane, index), 64), 1'b1,
                       make_desc(balanced_conn(lane, index + 1), 64), 1'b1, 0));
      end
    end
    wait_queues(1000);
    drain(2000);

    // In each lane, 16 connections at 1 Mb/s hold segments beyond the reach, and 480 hold
    // 16,383-byte segments about 12 windows of 8,192 cycles on. Balanced indices 112 to 127
    // stay idle, so every lane is full under either lane mapping.
    model.late_mode = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 16; index++) far.push_back(balanced_conn(lane, index));
    end
    for (int conn = 0; conn < CONNS; conn++) begin
      if ((conn & 3) != ((conn >> 9) & 3)) fill.push_back(conn);
    end
    for (int index = 16; index < 112; index++) begin
      for (int lane = 0; lane < LANES; lane++) fill.push_back(balanced_conn(lane, index));
    end
    foreach (far[i]) void'(push_rate(far[i], 1000, 0));
    foreach (fill[i]) void'(push_rate(fill[i], rate_for(550000, 16383), 0));
    wait_queues(3000);

    // At W = 13 with C in bucket 56, the sweep range runs from bucket 57 past bucket 127 to
    // the reach in bucket 55. The case keeps inside that window, so P and the reach stay put.
    set_window(13);
    reg_write(CTRL, 32'd0);
    time_load(longint'(56) << 13);
    reg_write(CTRL, 32'd1);

    // each far segment is copied once, which leaves a stale slot in the reach bucket
    foreach (far[i]) void'(enqueue_one(far[i], 1000));
    wait_queues(500);
    step(64);
    for (int index = 0; index < 16; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_rate(balanced_conn(lane, index), 2000, 0));
        step(4);
      end
    end
    wait_queues(500);
    step(64);
    for (int i = 0; i < fill.size(); i += 2) begin
      void'(push_enq(make_desc(fill[i], 16383), 1'b1, make_desc(fill[i + 1], 16383), 1'b1, 0));
    end
    wait_queues(3000);
    step(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      a_reach_full: assert (data == 0)
      else fail($sformatf("lane %0d: FREE_SLOTS %0d with 496 segments and 16 stale slots", lane, data));
      reg_read(counter_addr(lane, REINSERT), data);
      reinserted[lane] = longint'(data);
      reg_read(counter_addr(lane, STALE), data);
      dropped[lane] = longint'(data);
    end

    // Two late rewrites a lane make two sweeps. The first pops all 512 entries and ends in the
    // reach bucket, where it frees the stale slots and releases the two unpaced segments. The
    // second finds the other 494 once each and ends at the reach with pops to spare.
    for (int index = 0; index < 2; index++) begin
      for (int lane = 0; lane < LANES; lane++) late.push_back(balanced_conn(lane, index));
    end
    foreach (late[i]) begin
      tag = push_rate(late[i], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", late[i]));
      held = model.held[late[i]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    start = cycle;
    foreach (late[i]) begin
      while (model.held[late[i]] != null && cycle - start < 3000) step(16);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      previous = -1;
      forever begin
        reg_read(counter_addr(lane, REINSERT), data);
        if (longint'(data) == previous || cycle - start > 4000) break;
        previous = longint'(data);
      end
      reg_read(counter_addr(lane, STALE), data);
      $display("capacity: lane %0d placed %0d entries again and dropped %0d stale slots in two sweeps",
               lane, delta(previous, reinserted[lane]), delta(longint'(data), dropped[lane]));
      a_sweep_reinsert: assert (delta(previous, reinserted[lane]) == 2 * (480 + 16 - 2))
      else fail($sformatf("lane %0d: REINSERT grew by %0d in two sweeps, expected %0d", lane,
                          delta(previous, reinserted[lane]), 2 * (480 + 16 - 2)));
      a_sweep_stale: assert (delta(longint'(data), dropped[lane]) == 16)
      else fail($sformatf("lane %0d: STALE grew by %0d in two sweeps, expected 16", lane,
                          delta(longint'(data), dropped[lane])));
    end
    $display("capacity: the sweeps were counted by time %0d cycles, inside the window of bucket 56 until %0d",
             model.dut_hi(cycle), longint'(57) << 13);
    if (model.dut_hi(cycle) >= (longint'(57) << 13)) begin
      fail($sformatf("cycle %0d: the sweep case ran past the window of bucket 56", cycle));
    end

    // Time moves past the far segments in steps of 100 windows, so that P never lags C by a
    // whole revolution, with rel_ready low while it is loaded.
    latest = 0;
    for (int conn = 0; conn < CONNS; conn++) begin
      if (model.held[conn] != null) begin
        model.segment_range(model.held[conn], lo, hi);
        if (lo > latest) latest = lo;
      end
    end
    release_mode = 1;
    step(16);
    while (model.now_estimate(cycle) < latest / UNIT + (longint'(2) << 13)) begin
      reg_write(CTRL, 32'd0);
      time_load(model.now_estimate(cycle) + (longint'(100) << 13));
      reg_write(CTRL, 32'd1);
      release_mode = 0;
      step(1500);
      release_mode = 1;
      step(16);
    end
    release_mode = 0;
    model.late_floor = cycle;
    model.late_extra = model.outstanding() / 2 + 64;
    drain(4000);
    model.late_floor = 0;
    model.late_extra = 0;
    check_counters(1);
    sweep_lag();
    sweep_restart();
    sweep_after_march();
    sweep_layout();
    sweep_behind();
    finish_run();
  endtask

  // connections whose lane differs between the two mappings, 384 in every lane under either
  function automatic void unbalanced_conns(ref int conns[$]);
    conns.delete();
    for (int conn = 0; conn < CONNS; conn++) begin
      if ((conn & 3) != ((conn >> 9) & 3)) conns.push_back(conn);
    end
  endfunction

  task automatic load_time_disabled(longint full);
    reg_write(CTRL, 32'd0);
    time_load(full);
    reg_write(CTRL, 32'd1);
  endtask

  // With rel_ready low, unpaced 64-byte segments of bulk are all due at once. The few that
  // reach the merge before it stops free their slots, and as many spare connections of the
  // lane then take them, so that no slot is free.
  task automatic fill_blocked(int bulk[$], int spare[LANES][$]);
    logic [31:0] data;
    int free[LANES];
    for (int i = 0; i + 1 < bulk.size(); i += 2) begin
      void'(push_enq(make_desc(bulk[i], 64), 1'b1, make_desc(bulk[i + 1], 64), 1'b1, 0));
    end
    if (bulk.size() % 2 == 1) void'(enqueue_one(bulk[bulk.size() - 1], 64));
    wait_queues(3000);
    step(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      free[lane] = int'(data);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (free[lane] > spare[lane].size()) begin
        fail($sformatf("lane %0d: %0d slots free with rel_ready low, more than its %0d spare connections",
                       lane, free[lane], spare[lane].size()));
        free[lane] = spare[lane].size();
      end
      for (int k = 0; k < free[lane]; k++) void'(enqueue_one(spare[lane][k], 64));
    end
    wait_queues(500);
    step(32);
  endtask

  // Polls REINSERT of every lane until it stops growing, then reads STALE and LATE.
  task automatic read_sweep_counts(longint limit, output longint reinserted[LANES],
                                   output longint dropped[LANES], output longint late[LANES]);
    logic [31:0] data;
    longint start;
    start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      reinserted[lane] = -1;
      forever begin
        reg_read(counter_addr(lane, REINSERT), data);
        if (longint'(data) == reinserted[lane] || cycle - start > limit) break;
        reinserted[lane] = longint'(data);
      end
      reg_read(counter_addr(lane, STALE), data);
      dropped[lane] = longint'(data);
      reg_read(counter_addr(lane, LATE), data);
      late[lane] = longint'(data);
    end
  endtask

  task automatic wait_left(int conns[$], int limit, string what);
    longint start;
    start = cycle;
    foreach (conns[i]) begin
      while (model.held[conns[i]] != null) begin
        if (cycle - start > limit) begin
          fail($sformatf("cycle %0d: %s of connection %0d still held after %0d cycles", cycle, what,
                         conns[i], limit));
          return;
        end
        step(16);
      end
    end
  endtask

  // Every lane is filled at W = 6 with one 16,000-byte segment a connection: 40 chosen at
  // random due in bucket 62 and the other 472 beyond the reach. The 40 are moved in place to
  // window 85. In the last 70 to 10 cycles before window 62, an update of one far connection
  // to an earlier time finds no free slot, so it starts a sweep from C + 1, bucket 62. Then
  // each of the 40 is moved in place again, to window 86, one every 1 to 6 cycles in random
  // order, so that the updates meet the sweep's pops of bucket 62 on the lane's interlock and
  // draw them out. A pop that comes after now + D has passed bucket 62 must place its entry at
  // its T: put back into bucket 62, the entry lies behind the release pointer and waits 128
  // windows. Each of the 40 must leave at its last time. Four trials, each from a core reset.
  task automatic sweep_behind();
    int group_a[LANES][$];
    int group_f[LANES][$];
    int order[$];
    int conns[$];
    rate_item_t plan[$];
    rate_item_t item;
    longint at[LANES];
    longint start;
    longint pace;
    longint late;
    logic [31:0] data;
    int pick;

    for (int trial = 0; trial < 4; trial++) begin
      watchdog = cycle + 12000;
      core_reset(8);
      wait_ready(2000);
      time_calibrate();
      set_window(6);

      // 40 of each lane's 512 connections, chosen at random
      for (int lane = 0; lane < LANES; lane++) begin
        group_a[lane].delete();
        group_f[lane].delete();
        order.delete();
        for (int index = 0; index < CONNS / LANES; index++) order.push_back(lane_conn(lane, index));
        order.shuffle();
        foreach (order[i]) begin
          if (i < 40) group_a[lane].push_back(order[i]);
          else group_f[lane].push_back(order[i]);
        end
      end

      // every base is 0, so T = g x L: bucket 62 for group A and beyond the reach for the
      // rest; a connection's segment is enqueued in the round after its rate was taken
      conns.delete();
      for (int index = 0; index < CONNS / LANES; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          conns.push_back(index < 40 ? group_a[lane][index] : group_f[lane][index - 40]);
        end
      end
      for (int first = 0; first <= conns.size(); first += 64) begin
        for (int i = first; i < first + 64 && i < conns.size(); i++) begin
          void'(push_rate(conns[i], rate_for(i < 40 * LANES ? 4000 : 20000, 16000), 0));
        end
        for (int i = first - 64; i >= 0 && i + 1 < first; i += 2) begin
          void'(push_enq(make_desc(conns[i], 16000), 1'b1, make_desc(conns[i + 1], 16000), 1'b1, 0));
        end
        wait_queues(1000);
      end
      wait_queues(4000);
      step(32);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(counter_addr(lane, FREE_SLOTS), data);
        a_behind_full: assert (data == 0)
        else fail($sformatf("lane %0d: FREE_SLOTS %0d with 512 segments held", lane, data));
      end

      // later than the old time, so each is done in place and stays in bucket 62
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (group_a[lane][i]) void'(push_rate(group_a[lane][i], rate_for(5500, 16000), 0));
      end
      wait_queues(1000);
      if (model.dut_hi(cycle) >= 3880) begin
        fail($sformatf("cycle %0d: the fill ran to time %0d, past 3,880", cycle, model.dut_hi(cycle)));
      end

      // the late rewrite, then the second moves of group A on their own random paces
      wait_time(3900 + longint'($urandom_range(50)));
      start = cycle;
      plan.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        item.data = {11'(group_f[lane][0]), 29'(rate_for(12000, 16000))};
        item.at_cycle = start;
        item.tag = 0;
        item.follow_delay = 0;
        item.follow_length = 0;
        item.strict = 0;
        plan.push_back(item);
        at[lane] = start + LANES;
        order = group_a[lane];
        order.shuffle();
        foreach (order[i]) begin
          pace = longint'($urandom_range(1, 6));
          at[lane] += pace;
          item.data = {11'(order[i]), 29'(rate_for(5560, 16000))};
          item.at_cycle = at[lane];
          item.strict = 1;
          plan.push_back(item);
        end
      end
      plan.sort(x) with (x.at_cycle);
      foreach (plan[i]) begin
        plan[i].tag = next_tag++;
        rate_q.push_back(plan[i]);
      end
      wait_queues(1000);

      // the last time lies in window 86, which ends at 5,568
      for (int lane = 0; lane < LANES; lane++) wait_left(group_a[lane], 2500, "moved segment");
      late = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (group_a[lane][i]) begin
          if (last_release[group_a[lane][i]] > late) late = last_release[group_a[lane][i]];
        end
      end
      $display("capacity: trial %0d, late rewrite at time %0d: the last of group A left at time %0d, window 86 ends at 5,568",
               trial, model.dut_lo(start), model.dut_hi(late));
      rate_q.delete();
      enq_q.delete();
    end
  endtask

  // The sweep's first search runs with the release pointer 126 windows behind C, so that it
  // covers only C + 1, which is also the reach P + 127. With rel_ready low, unpaced segments
  // are held due in bucket p - 1. With C in window p, rel_ready rises for 40 cycles, so that
  // each lane takes the table's chain of them and P follows C to p. The reach bucket p + 127
  // then takes 1 Mb/s segments, oldest first: three that are copied eight times, six of which
  // the first is later made late, three more copied eight times, and one that an unpaced
  // update copies alone into bucket p. Spare ones then take every free slot, and time is
  // loaded to p + 126 before rel_ready rises again. The single copy in bucket p is the last
  // due chain, so the first search still has pointer p. The sweep drops the 49 stale slots
  // and puts every live entry back into the reach bucket once, since each lies beyond it, and
  // its search then covers C + 2 to the new reach C + 127 and finds nothing. With W = 11 and
  // p = 1995 the reach and the sweep position first straddle a multiple of 2^27 units, and
  // the last reach, 2,248 windows, is even, so the sweep ends where the reach and the window
  // after it differ in bit 16 alone.
  task automatic sweep_lag();
    int early[LANES][$];
    int later[LANES][$];
    int far[LANES][$];
    int spare[LANES][$];
    int alone[$];
    int lates[$];
    int bulk[$];
    int topup[LANES];
    longint reinserted[LANES];
    longint dropped[LANES];
    longint late[LANES];
    logic [31:0] data;
    longint pointer;
    longint rate;
    int tag;
    segment held;

    watchdog = cycle + 20000;
    core_reset(8);
    wait_ready(2000);
    time_calibrate();
    set_window(11);

    unbalanced_conns(bulk);
    for (int index = 68; index < 128; index++) begin
      for (int lane = 0; lane < LANES; lane++) bulk.push_back(balanced_conn(lane, index));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3; index++) early[lane].push_back(balanced_conn(lane, index));
      for (int index = 3; index < 9; index++) far[lane].push_back(balanced_conn(lane, index));
      for (int index = 9; index < 12; index++) later[lane].push_back(balanced_conn(lane, index));
      for (int index = 13; index < 68; index++) spare[lane].push_back(balanced_conn(lane, index));
      alone.push_back(balanced_conn(lane, 12));
      lates.push_back(far[lane][0]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (early[lane][i]) void'(push_rate(early[lane][i], 1000, 0));
      foreach (far[lane][i]) void'(push_rate(far[lane][i], 1000, 0));
      foreach (later[lane][i]) void'(push_rate(later[lane][i], 1000, 0));
      foreach (spare[lane][i]) void'(push_rate(spare[lane][i], 1000, 0));
      void'(push_rate(alone[lane], 1000, 0));
    end
    wait_queues(2000);

    // due chain in bucket p - 1
    pointer = 1995;
    load_time_disabled((pointer - 1) << 11);
    release_mode = 1;
    for (int i = 0; i + 1 < bulk.size(); i += 2) begin
      void'(push_enq(make_desc(bulk[i], 64), 1'b1, make_desc(bulk[i + 1], 64), 1'b1, 0));
    end
    wait_queues(3000);
    if (model.dut_hi(cycle) + 64 >= (pointer << 11)) begin
      fail($sformatf("cycle %0d: the unpaced segments ran past window %0d", cycle, pointer - 1));
    end
    while (model.dut_lo(cycle) < (pointer << 11)) step(8);
    release_mode = 0;
    step(40);
    release_mode = 1;
    step(16);

    // reach bucket p + 127, oldest first
    for (int lane = 0; lane < LANES; lane++) foreach (early[lane][i]) void'(enqueue_one(early[lane][i], 1000));
    for (int lane = 0; lane < LANES; lane++) foreach (far[lane][i]) void'(enqueue_one(far[lane][i], 1000));
    for (int lane = 0; lane < LANES; lane++) foreach (later[lane][i]) void'(enqueue_one(later[lane][i], 1000));
    for (int lane = 0; lane < LANES; lane++) void'(enqueue_one(alone[lane], 1000));
    wait_queues(200);
    step(32);

    // each round waits for the one before, since a rewrite takes the youngest pending gap
    for (int round = 1; round <= 8; round++) begin
      rate = 1000 + 90 * round;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (early[lane][i]) void'(push_rate(early[lane][i], rate, 0));
        foreach (later[lane][i]) void'(push_rate(later[lane][i], rate, 0));
      end
      wait_queues(200);
      step(40);
    end
    foreach (alone[i]) void'(push_rate(alone[i], 0, 0));
    wait_queues(200);
    step(24);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      topup[lane] = int'(data);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (topup[lane] > spare[lane].size()) begin
        fail($sformatf("lane %0d: %0d slots free, more than its %0d spare connections", lane, topup[lane],
                       spare[lane].size()));
        topup[lane] = spare[lane].size();
      end
      for (int k = 0; k < topup[lane]; k++) void'(enqueue_one(spare[lane][k], 1000));
    end
    wait_queues(500);
    step(32);
    foreach (lates[i]) begin
      tag = push_rate(lates[i], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", lates[i]));
    end
    step(16);
    if (model.dut_hi(cycle) >= ((pointer + 1) << 11)) begin
      fail($sformatf("cycle %0d: the reach bucket was filled after window %0d", cycle, pointer));
    end

    // late bounds count from the rise of rel_ready
    load_time_disabled((pointer + 126) << 11);
    release_mode = 0;
    foreach (lates[i]) begin
      held = model.held[lates[i]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    wait_left(lates, 5000, "late segment");
    if (model.dut_hi(cycle) + 256 >= ((pointer + 127) << 11)) begin
      fail($sformatf("cycle %0d: the late segments left too close to the end of window %0d", cycle,
                     pointer + 126));
    end
    read_sweep_counts(3000, reinserted, dropped, late);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("capacity: lane %0d swept from a pointer 126 windows behind: placed %0d again, dropped %0d stale slots, %0d late",
               lane, reinserted[lane], dropped[lane], late[lane]);
      a_lag_reinsert: assert (reinserted[lane] == 11 + topup[lane])
      else fail($sformatf("lane %0d: REINSERT %0d after the sweep from a lagging pointer, expected %0d", lane,
                          reinserted[lane], 11 + topup[lane]));
      a_lag_stale: assert (dropped[lane] == 49)
      else fail($sformatf("lane %0d: STALE %0d after the sweep from a lagging pointer, expected 49", lane,
                          dropped[lane]));
      a_lag_late: assert (late[lane] == 1)
      else fail($sformatf("lane %0d: LATE %0d, expected 1", lane, late[lane]));
    end
  endtask

  // Every lane is filled at W = 8: balanced index 0 alone in window 41, index 1 in window
  // 130, indices 2 to 9 at 1 Mb/s in the reach bucket of window 138, and the rest in windows
  // 48 to 140. In window 17 an unpaced update of index 1 starts a sweep, and one of index 0
  // follows once the sweep has passed window 41, so another sweep is due. That sweep must
  // start again from C + 1, or index 0 waits for its old time, some 1,400 cycles after its
  // late bound.
  task automatic sweep_restart();
    int starters[$];
    int lates[$];
    int far[$];
    int rest[$];
    int index;
    longint cycles;
    longint start;
    logic [31:0] data;
    segment held;
    int tag;

    watchdog = cycle + 14000;
    core_reset(8);
    wait_ready(2000);
    time_calibrate();

    for (int conn = 0; conn < CONNS; conn++) begin
      index = (conn >> 2) & 127;
      if ((conn & 3) != ((conn >> 9) & 3) || index >= 10) rest.push_back(conn);
      else if (index >= 2) far.push_back(conn);
      else if (index == 1) starters.push_back(conn);
      else lates.push_back(conn);
    end

    // in the order of the plan's mapping, so that the lanes take turns
    for (int conn = 0; conn < CONNS; conn++) begin
      index = (conn >> 2) & 127;
      if ((conn & 3) != ((conn >> 9) & 3) || index >= 10) cycles = (48 + (conn * 37) % 93) * 256 + 128;
      else if (index >= 2) cycles = 0;
      else if (index == 1) cycles = 130 * 256 + 128;
      else cycles = 41 * 256 + 128;
      if (cycles == 0) void'(push_rate(conn, 1000, 0));
      else void'(push_rate(conn, rate_for(cycles - model.base_hi[conn] / UNIT, 1000), 0));
    end
    wait_queues(3000);
    if (model.dut_hi(cycle) >= 11 * 256) fail($sformatf("cycle %0d: the rates ran past window 10", cycle));
    wait_time(11 * 256 + 8);
    for (int i = 0; i < far.size(); i += 2) begin
      void'(push_enq(make_desc(far[i], 1000), 1'b1, make_desc(far[i + 1], 1000), 1'b1, 0));
    end
    for (int i = 0; i + 1 < starters.size(); i += 2) begin
      void'(push_enq(make_desc(starters[i], 1000), 1'b1, make_desc(starters[i + 1], 1000), 1'b1, 0));
      void'(push_enq(make_desc(lates[i], 1000), 1'b1, make_desc(lates[i + 1], 1000), 1'b1, 0));
    end
    for (int i = 0; i < rest.size(); i += 2) begin
      void'(push_enq(make_desc(rest[i], 1000), 1'b1, make_desc(rest[i + 1], 1000), 1'b1, 0));
    end
    wait_queues(3000);
    step(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      a_restart_full: assert (data == 0)
      else fail($sformatf("lane %0d: FREE_SLOTS %0d with 512 segments held", lane, data));
    end
    if (model.dut_hi(cycle) >= 17 * 256) fail($sformatf("cycle %0d: the fill ran past window 16", cycle));
    wait_time(17 * 256 + 8);

    foreach (starters[i]) begin
      tag = push_rate(starters[i], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", starters[i]));
      held = model.held[starters[i]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    step(200);
    foreach (lates[i]) begin
      tag = push_rate(lates[i], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", lates[i]));
      held = model.held[lates[i]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    start = cycle;
    wait_left(starters, 8000, "late segment");
    wait_left(lates, 8000, "late segment in a swept bucket");
    $display("capacity: late rewrites in a swept bucket left by %0d cycles", cycle - start);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, LATE), data);
      a_restart_late: assert (data == 2)
      else fail($sformatf("lane %0d: LATE %0d after two unpaced updates in a full lane, expected 2", lane, data));
    end
  endtask

  // A march test of lane 2 ends with a flow-state clear. Before time reaches window 128,
  // lane 2 is filled with paced segments under either mapping, and the late one of its
  // first sweep is due alone in window 80, ahead of the others in windows 85 to 124 and
  // the reach bucket. The core is reset once it has left, with the sweep still going.
  task automatic sweep_after_march();
    int conns[$];
    int lates[$];
    logic [31:0] data;
    longint cycles;
    longint start;
    segment held;
    int tag;

    // The march must end its flow-state clear in a cycle between issue cycles. That depends
    // on the phase of the register clock against the reset, so the reset is aligned to the
    // common period of the two clocks and the start is written a fixed time after it.
    watchdog = cycle + 24000;
    @(posedge reg_clk);
    while ($realtime - common_period() * $floor($realtime / common_period()) >= 5.0) @(posedge reg_clk);
    @(tick);
    core_reset(8);
    wait_ready(2000);
    time_calibrate();
    reg_write(CTRL, 32'd0);
    step(4);
    reg_write(BIST_CTRL, 32'h4);
    start = cycle;
    forever begin
      step(500);
      reg_read(BIST_STATUS, data);
      if (data[17] && !data[16]) break;
      if (cycle - start > 13000) begin
        fail($sformatf("march test of lane 2 not done after %0d cycles: BIST_STATUS %08h", cycle - start, data));
        break;
      end
    end
    wait_status(32'h0000_0F0F, 2000);
    model.flow_state_clear();
    reg_write(CTRL, 32'd1);

    for (int index = 0; index < 128; index++) conns.push_back(balanced_conn(2, index));
    for (int conn = 0; conn < CONNS; conn++) begin
      if (((conn & 3) == 2) != (((conn >> 9) & 3) == 2)) conns.push_back(conn);
    end
    lates.push_back(conns[0]);

    // The march leaves every send base at now - S, where a paced segment would be due at
    // once, so each connection first sends an unpaced one to bring its base to now.
    for (int i = 0; i < conns.size(); i += 2) begin
      void'(push_enq(make_desc(conns[i], 0), 1'b1, make_desc(conns[i + 1], 0), 1'b1, 0));
    end
    wait_queues(3000);
    wait_left(conns, 3000, "unpaced segment after a march test");

    foreach (conns[i]) begin
      if (i == 0) cycles = 80 * 256 + 128;
      else if (i < 5) cycles = 0;
      else cycles = (85 + i % 40) * 256 + 128;
      if (cycles == 0) void'(push_rate(conns[i], 1000, 0));
      else void'(push_rate(conns[i], rate_for(cycles - model.base_hi[conns[i]] / UNIT, 1000), 0));
    end
    wait_queues(3000);
    step(16);
    for (int i = 0; i < conns.size(); i += 2) begin
      void'(push_enq(make_desc(conns[i], 1000), 1'b1, make_desc(conns[i + 1], 1000), 1'b1, 0));
    end
    wait_queues(3000);
    step(64);
    reg_read(counter_addr(2, FREE_SLOTS), data);
    a_march_full: assert (data == 0)
    else fail($sformatf("lane 2: FREE_SLOTS %0d with 512 paced segments", data));

    tag = push_rate(lates[0], 0, 0);
    wait_accepted(tag, 200, "unpaced update in a full lane after a march test");
    held = model.held[lates[0]];
    if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    wait_left(lates, 10000, "late segment");
    step(100);
    reg_read(counter_addr(2, REINSERT), data);
    $display("capacity: lane 2 had placed %0d entries again when the core was reset", data);
    if (data == 0 || data >= 511) fail($sformatf("lane 2: REINSERT %0d, the reset missed the sweep", data));
    core_reset(8);
  endtask

  // After a reset in the middle of a sweep, with W = 8 and time loaded to window 250, each
  // lane holds three segments in window 268 (bucket 12, nothing in 13 to 15), a late one in
  // 290, two in 300, two in 330, one copied twelve times from 376 down to 352, and a blocked
  // unpaced chain. Time is loaded to window 257 before rel_ready rises. The sweep finds its
  // reach bucket empty and runs from C + 1 below bucket 12, with C + 1 and the end of its
  // range both in windows 256 to 511.
  task automatic sweep_layout();
    int layout[LANES][$];
    int spare[LANES][$];
    int lates[$];
    int bulk[$];
    int windows[$];
    longint reinserted[LANES];
    longint dropped[LANES];
    longint late[LANES];
    segment held;
    int tag;

    watchdog = cycle + 12000;
    wait_ready(2000);
    time_calibrate();
    load_time_disabled(longint'(250) << 8);

    windows = '{268, 268, 268, 290, 300, 300, 330, 330, 376};
    unbalanced_conns(bulk);
    for (int index = 9; index < 116; index++) begin
      for (int lane = 0; lane < LANES; lane++) bulk.push_back(balanced_conn(lane, index));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 9; index++) layout[lane].push_back(balanced_conn(lane, index));
      for (int index = 116; index < 128; index++) spare[lane].push_back(balanced_conn(lane, index));
      lates.push_back(layout[lane][3]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (layout[lane][i]) void'(push_rate(layout[lane][i], rate_for(windows[i] * 256 + 128, 1000), 0));
    end
    wait_queues(500);
    step(16);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (layout[lane][i]) void'(enqueue_one(layout[lane][i], 1000));
    end
    wait_queues(500);
    step(48);

    // twelve copies two windows apart leave twelve stale slots
    for (int copy = 1; copy <= 12; copy++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_rate(layout[lane][8], rate_for((376 - 2 * copy) * 256 + 128, 1000), 0));
      end
      wait_queues(100);
      step(40);
    end

    release_mode = 1;
    step(4);
    fill_blocked(bulk, spare);
    foreach (lates[i]) begin
      tag = push_rate(lates[i], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", lates[i]));
    end
    step(16);
    load_time_disabled(longint'(257) << 8);
    release_mode = 0;
    foreach (lates[i]) begin
      held = model.held[lates[i]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    wait_left(lates, 6000, "late segment");
    read_sweep_counts(3000, reinserted, dropped, late);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("capacity: lane %0d swept the layout: placed %0d again, dropped %0d stale slots",
               lane, reinserted[lane], dropped[lane]);
      a_layout_reinsert: assert (reinserted[lane] == 8)
      else fail($sformatf("lane %0d: REINSERT %0d after the layout sweep, expected 8", lane, reinserted[lane]));
      a_layout_stale: assert (dropped[lane] == 12)
      else fail($sformatf("lane %0d: STALE %0d after the layout sweep, expected 12", lane, dropped[lane]));
    end
    if (model.dut_hi(cycle) >= (longint'(268) << 8)) begin
      fail($sformatf("cycle %0d: the layout sweep was counted after window 268 began", cycle));
    end

    // The fill takes more than seven windows, so the load to window 257 moves time back and
    // the lanes set the send bases of idle connections before they take updates again.
    wait_status(32'h0000_000F, 4000);

    // unpaced updates copy the rest to now, and every one must leave
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (layout[lane][i]) if (i != 3) void'(push_rate(layout[lane][i], 0, 0));
    end
    wait_queues(200);
    while (model.outstanding() > 0 && cycle < watchdog - 1000) step(16);
    a_layout_left: assert (model.outstanding() == 0)
    else fail($sformatf("cycle %0d: %0d layout segments still held after unpaced updates", cycle,
                        model.outstanding()));
  endtask

  task automatic run_calendar();
    // the fewest that the merge delivers in the worst order of T (Ersekujvar-PACER
    // specification, section Throughput after a stall)
    localparam longint STALL_FEWEST = 256;
    longint start;
    longint count;
    int stalled;

    watchdog = 30000;
    start_run(16, 6);
    set_window(4);
    model.late_mode = 1;

    // segments due over the next 2,900 cycles, then rel_ready low for more than 128 windows
    for (int i = 0; i < 96; i++) begin
      void'(push_rate(balanced_conn(i % LANES, 16 + i / LANES),
                      rate_for(model.now_estimate(cycle) + 400 + i * 27, 1000), 0));
    end
    wait_queues(500);
    step(16);
    for (int i = 0; i < 96; i++) void'(enqueue_one(balanced_conn(i % LANES, 16 + i / LANES), 1000));
    wait_queues(500);
    step(50);
    release_mode = 1;
    model.late_mode = 0;
    for (int i = 0; i < 64; i++) void'(enqueue_one(balanced_conn(i % LANES, i / LANES), 64));
    start = cycle;
    step(1200);
    for (int i = 0; i < 32; i++) void'(enqueue_one(balanced_conn(i % LANES, 48 + i / LANES), 64));
    while (cycle - start < 2600) step(16);
    stalled = model.outstanding();
    $display("calendar: rel_ready low for %0d cycles (%0d windows), %0d segments held, %0d enqueues waiting",
             cycle - start, (cycle - start) >> model.window, stalled, enq_q.size());
    release_mode = 0;
    model.late_mode = 1;
    model.late_floor = cycle;
    model.late_extra = stalled / 2 + 64;
    drain(6000);
    model.late_floor = 0;
    model.late_extra = 0;

    // unpaced enqueues in consecutive cycles cover every offset inside a window
    start = cycle + 20;
    for (int i = 0; i < 48; i++) begin
      void'(push_enq(make_desc(balanced_conn(i % LANES, 64 + i / LANES), 64), 1'b1, 64'd0, 1'b0,
                     start + i));
    end
    wait_queues(500);
    drain(2000);

    // a burst into each lane in turn, which the lane takes in every other cycle, so that the
    // enqueues are processed at every even offset inside a window
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 24; i += 2) begin
        void'(push_enq(make_desc(balanced_conn(lane, 80 + i), 64), 1'b1,
                       make_desc(balanced_conn(lane, 81 + i), 64), 1'b1, 0));
      end
    end
    wait_queues(1000);
    drain(2000);

    // paced so that each T falls a few cycles after a fresh send base, on every offset
    for (int i = 0; i < 48; i++) begin
      void'(push_rate(balanced_conn(i % LANES, 64 + i / LANES), rate_for(40 + i, 1000), 0));
    end
    wait_queues(500);
    step(16);
    for (int i = 0; i < 48; i++) begin
      loop_left[balanced_conn(i % LANES, 64 + i / LANES)] = 1;
      loop_length[balanced_conn(i % LANES, 64 + i / LANES)] = 1000;
      void'(enqueue_one(balanced_conn(i % LANES, 64 + i / LANES), 64));
    end
    wait_queues(500);
    step(300);
    drain(2000);

    // enough due segments for two descriptors a cycle once rel_ready rises
    model.late_mode = 0;
    release_mode = 1;
    for (int i = 0; i < 480; i += 2) begin
      void'(push_enq(make_desc(balanced_conn(i % LANES, i / LANES), 64), 1'b1,
                     make_desc(balanced_conn((i + 1) % LANES, (i + 1) / LANES), 64), 1'b1, 0));
    end
    start = cycle;
    while (enq_q.size() > 0 && cycle - start < 1500) step(16);
    step(400);
    $display("calendar: %0d segments held with rel_ready low, %0d enqueues waiting", model.outstanding(),
             enq_q.size());
    release_mode = 0;
    step(1);
    count = port_releases;
    step(150);
    count = port_releases - count;
    $display("calendar: %0d descriptors in the first 150 cycles after rel_ready rose (%.2f a cycle)",
             count, real'(count) / 150.0);
    a_two_a_cycle: assert (count >= STALL_FEWEST)
    else fail($sformatf("%0d descriptors in 150 cycles with rel_ready high and segments due, fewer than %0d",
                        count, STALL_FEWEST));
    drain(2000);

    model.late_mode = 1;
    far_moves();
    wrapped_search();
    lower_search();
    sweep_near();
    check_counters(0);
    finish_run();
  endtask

  // Segments between two and three turns of the calendar ahead, each enqueued
  // as its connection's previous segment leaves. Each is placed in the reach
  // bucket, moved to the reach bucket again when the pointer comes round, and
  // moved to its own bucket on the next turn, so a lane counts two
  // reinsertions a segment.
  task automatic far_moves();
    longint placed_start[LANES];
    longint placed_end[LANES];
    longint start;
    int conn;

    for (int n = 0; n < 2; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_rate(balanced_conn(lane, 124 + n), rate_for(312 << model.window, 1000), 0));
      end
    end
    wait_queues(200);
    step(16);
    read_kind(REINSERT, placed_start);

    // two per lane, 64 windows apart
    for (int n = 0; n < 2; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        conn = balanced_conn(lane, 124 + n);
        loop_left[conn] = 1;
        loop_length[conn] = 1000;
        void'(enqueue_one(conn, 64));
      end
      step(64 << model.window);
    end
    wait_queues(200);
    start = cycle;
    while (model.outstanding() > 0 && cycle - start < (400 << model.window)) step(64);
    read_kind(REINSERT, placed_end);
    for (int lane = 0; lane < LANES; lane++) begin
      a_far_moves: assert (delta(placed_end[lane], placed_start[lane]) == 4)
      else fail($sformatf("lane %0d: REINSERT grew by %0d for two segments three turns ahead, expected 4",
                          lane, delta(placed_end[lane], placed_start[lane])));
    end
  endtask

  // A stalled release port holds P behind bucket 127 while C passes it, so
  // that once the port frees and bucket 126 is drained, the search from P
  // wraps and only its part from bucket 0 finds the segment due in bucket 26.
  // Every lane holds more due segments than its output queue and the merge
  // take, so its engine keeps a chain and cannot move P on.
  task automatic wrapped_search();
    localparam int WINDOW_BITS = 5;
    localparam int FILLERS = 12;
    localparam longint WINDOW_CYCLES = 64'd1 << WINDOW_BITS;
    longint revolution;
    longint rise;
    longint bound;
    longint targets[LANES];
    int held;
    logic [63:0] desc;
    logic [31:0] data;

    // W = 5, with time moved to bucket 118 of a revolution
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    reg_write(WINDOW, 32'(WINDOW_BITS));
    reg_read(WINDOW, data);
    model.window = int'(data[4:0]);
    revolution = (model.now_estimate(cycle) / (128 * WINDOW_CYCLES) + 2) * 128 * WINDOW_CYCLES;
    time_load(revolution - 10 * WINDOW_CYCLES);
    time_calibrate();
    reg_write(CTRL, 32'd1);
    model.late_mode = 1;

    // unpaced segments fill the output with rel_ready low from bucket 124
    wait_time(revolution - 4 * WINDOW_CYCLES);
    release_mode = 1;
    for (int i = 0; i < FILLERS; i++) begin
      void'(push_enq(make_desc(balanced_conn(0, 100 + i), 64), 1'b1, make_desc(balanced_conn(1, 100 + i), 64),
                     1'b1, 0));
      void'(push_enq(make_desc(balanced_conn(2, 100 + i), 64), 1'b1, make_desc(balanced_conn(3, 100 + i), 64),
                     1'b1, 0));
    end
    wait_queues(200);

    // one more segment a lane in bucket 126, which the search keeps finding
    wait_time(revolution - 2 * WINDOW_CYCLES + 4);
    for (int lane = 0; lane < LANES; lane++) void'(enqueue_one(balanced_conn(lane, 120), 64));
    wait_queues(200);

    // The target is offered late in bucket 25, so that the lane, which
    // schedules it a few cycles later and inserts it 8 cycles after that,
    // puts it in bucket 26.
    wait_time(revolution + 26 * WINDOW_CYCLES - 16);
    for (int lane = 0; lane < LANES; lane++) begin
      desc = enqueue_one(balanced_conn(lane, 121), 64);
      targets[lane] = longint'(desc[38:0]);
    end
    wait_queues(200);

    // rel_ready rises early in bucket 27
    wait_time(revolution + 27 * WINDOW_CYCLES + 4);
    held = model.outstanding();
    $display("calendar: %0d segments held with P behind bucket 127, rel_ready rises at time %0d..%0d", held,
             model.dut_lo(cycle), model.dut_hi(cycle));
    release_mode = 0;
    rise = cycle;
    model.late_floor = cycle;
    model.late_extra = held / 2 + 64;
    bound = held / 2 + 64 + LATE_ALLOWANCE;
    while (cycle - rise < bound) step(1);
    for (int lane = 0; lane < LANES; lane++) begin
      a_wrapped_search: assert (!model.live.exists(targets[lane]))
      else fail($sformatf("cycle %0d: lane %0d segment due in the window at time %0d still held %0d cycles after rel_ready rose",
                          cycle, lane, revolution + 26 * WINDOW_CYCLES, bound));
    end
    drain(6000);
    model.late_floor = 0;
    model.late_extra = 0;
  endtask

  // Two rounds at W = 4 in which a stalled release port holds P near bucket
  // 120 while C passes bucket 127, and each lane then holds one due segment
  // in the part of the due search that starts from bucket 0, a lane in each
  // quarter of the map and at odd and even buckets. A search of that part
  // that misses the bucket or names its neighbour moves P past the segment,
  // which then waits a revolution. The second round stalls until C is about
  // 132 windows past P. Segments taken in its last windows are placed in the
  // reach bucket or just before it, so each must leave after the target of
  // its lane.
  task automatic lower_search();
    localparam int FILLERS = 12;
    localparam int LATE_COMERS = 24;
    localparam longint WINDOW_CYCLES = 16;
    int buckets[2][LANES] = '{'{42, 71, 96, 13}, '{66, 40, 23, 104}};
    longint targets[LANES];
    longint late_comers[LANES][$];
    longint revolution;
    longint rise;
    longint bound;
    int order[$];
    int last;
    int held;
    bit reported[LANES];
    logic [63:0] desc;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] data;

    watchdog += 12000;
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    reg_write(WINDOW, 32'd4);
    reg_read(WINDOW, data);
    model.window = int'(data[4:0]);
    model.late_mode = 1;

    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        reg_write(CTRL, 32'd0);
        wait_status(32'h0000_0F00, 2000);
      end
      revolution = (model.now_estimate(cycle) / (128 * WINDOW_CYCLES) + 2) * 128 * WINDOW_CYCLES;
      time_load(revolution - 24 * WINDOW_CYCLES);
      reg_write(CTRL, 32'd1);

      // Unpaced fillers from bucket 120 fill the output with rel_ready low.
      // An enqueue is inserted about 30 cycles after the bench offers it.
      wait_time(revolution - 8 * WINDOW_CYCLES - 24);
      release_mode = 1;
      for (int i = 0; i < FILLERS; i++) begin
        void'(push_enq(make_desc(balanced_conn(0, 100 + i), 64), 1'b1, make_desc(balanced_conn(1, 100 + i), 64),
                       1'b1, 0));
        void'(push_enq(make_desc(balanced_conn(2, 100 + i), 64), 1'b1, make_desc(balanced_conn(3, 100 + i), 64),
                       1'b1, 0));
      end
      wait_queues(200);

      // targets in bucket order
      order.delete();
      for (int lane = 0; lane < LANES; lane++) order.push_back(lane);
      order.sort(lane) with (buckets[round][lane]);
      last = 0;
      foreach (order[k]) begin
        wait_time(revolution + buckets[round][order[k]] * WINDOW_CYCLES - 24);
        desc = enqueue_one(balanced_conn(order[k], 120 + round), 64);
        targets[order[k]] = longint'(desc[38:0]);
        if (buckets[round][order[k]] > last) last = buckets[round][order[k]];
      end
      wait_queues(200);

      // late comers, one a lane every four cycles from window P + 126 on
      for (int lane = 0; lane < LANES; lane++) late_comers[lane].delete();
      if (round == 1) begin
        wait_time(revolution + 118 * WINDOW_CYCLES - 24);
        for (int j = 0; j < LATE_COMERS; j++) begin
          for (int pair = 0; pair < 2; pair++) begin
            first = make_desc(balanced_conn(2 * pair, 76 + j), 64);
            second = make_desc(balanced_conn(2 * pair + 1, 76 + j), 64);
            void'(push_enq(first, 1'b1, second, 1'b1, cycle + 4 * j + 2 * pair));
            late_comers[2 * pair].push_back(longint'(first[38:0]));
            late_comers[2 * pair + 1].push_back(longint'(second[38:0]));
          end
        end
        wait_queues(200);
        last = 124;
      end

      wait_time(revolution + (last + 1) * WINDOW_CYCLES + 4);
      held = model.outstanding();
      $display("calendar: round %0d of the lower search, %0d segments held, rel_ready rises at time %0d..%0d",
               round, held, model.dut_lo(cycle), model.dut_hi(cycle));
      release_mode = 0;
      rise = cycle;
      model.late_floor = cycle;
      model.late_extra = held / 2 + 64;
      bound = held / 2 + 64 + LATE_ALLOWANCE;
      for (int lane = 0; lane < LANES; lane++) reported[lane] = 0;
      while (cycle - rise < bound) begin
        step(1);
        for (int lane = 0; lane < LANES; lane++) begin
          if (reported[lane] || !model.live.exists(targets[lane])) continue;
          foreach (late_comers[lane][j]) begin
            if (!model.live.exists(late_comers[lane][j])) begin
              fail($sformatf("cycle %0d: lane %0d segment taken at the reach left before the segment due in bucket %0d",
                             cycle, lane, buckets[round][lane]));
              reported[lane] = 1;
              break;
            end
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        a_lower_search: assert (!model.live.exists(targets[lane]))
        else fail($sformatf("cycle %0d: lane %0d segment due in bucket %0d still held %0d cycles after rel_ready rose",
                            cycle, lane, buckets[round][lane], bound));
      end
      drain(4000);
      model.late_floor = 0;
      model.late_extra = 0;
    end
  endtask

  // At W = 13, with C early in the window of bucket 120, every lane holds
  // 511 segments about ten windows ahead and one in bucket C + 1 to C + 4 by
  // lane. An unpaced update of that one finds no free slot, so the sweep that
  // follows must release it within 2,200 operations, long before its bucket
  // comes due. Lane 1 takes bucket 123, so that its sweep search must name an
  // odd bucket above 63 in the part of its range that ends at bucket 127.
  task automatic sweep_near();
    int place[LANES] = '{1, 3, 2, 4};
    localparam int WINDOW_BITS = 13;
    localparam longint WINDOW_CYCLES = 64'd1 << WINDOW_BITS;
    longint window_start;
    longint cycles;
    longint start;
    int near[LANES];
    int tag;
    int conn;
    segment held;
    logic [31:0] data;

    watchdog += 12000;
    model.late_mode = 0;
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    reg_write(WINDOW, 32'(WINDOW_BITS));
    reg_read(WINDOW, data);
    model.window = int'(data[4:0]);
    window_start = (model.now_estimate(cycle) / (128 * WINDOW_CYCLES) + 1) * 128 * WINDOW_CYCLES + 120 * WINDOW_CYCLES;
    time_load(window_start - 2600);
    reg_write(CTRL, 32'd1);

    // rates from each send base to the segment's place
    for (int lane = 0; lane < LANES; lane++) near[lane] = lane_conn(lane, 511);
    for (int index = 0; index < LANE_SLOTS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        conn = lane_conn(lane, index);
        if (conn == near[lane]) cycles = window_start + place[lane] * WINDOW_CYCLES + WINDOW_CYCLES / 2;
        else cycles = window_start + 10 * WINDOW_CYCLES;
        cycles -= model.base_hi[conn] / UNIT;
        void'(push_rate(conn, rate_for(cycles, 1000), 0));
      end
    end
    wait_queues(3000);

    // the near segment first, then the rest, inside the window of bucket 120
    wait_time(window_start + 4);
    for (int lane = 0; lane < LANES; lane += 2) begin
      void'(push_enq(make_desc(near[lane], 1000), 1'b1, make_desc(near[lane + 1], 1000), 1'b1, 0));
    end
    for (int index = 0; index < LANE_SLOTS - 1; index++) begin
      for (int lane = 0; lane < LANES; lane += 2) begin
        void'(push_enq(make_desc(lane_conn(lane, index), 1000), 1'b1, make_desc(lane_conn(lane + 1, index), 1000),
                       1'b1, 0));
      end
    end
    // a full router queue of 16 takes 32 cycles to drain
    wait_queues(3000);
    step(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      a_near_full: assert (data == 0)
      else fail($sformatf("lane %0d: FREE_SLOTS %0d with 512 segments held", lane, data));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      tag = push_rate(near[lane], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", near[lane]));
      held = model.held[near[lane]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    $display("calendar: late rewrites in full lanes at time %0d, bucket 121 due at %0d", model.dut_hi(cycle),
             window_start + WINDOW_CYCLES);
    start = cycle;
    foreach (near[lane]) begin
      while (model.held[near[lane]] != null && cycle - start < PROCESS_LAG + 2 * LATE_OPERATIONS) step(16);
    end

    // time moves past the rest with rel_ready low, since the bench takes the
    // new time only at the acknowledge of the load
    release_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(window_start + 16 * WINDOW_CYCLES);
    reg_write(CTRL, 32'd1);
    drain(4000);
  endtask

  task automatic run_stall_wrap();
    int stalled;

    watchdog = 30000;
    start_run(16, 6);
    time_loads();
    set_window(4);

    // held segments with rel_ready low while time moves by more than half the wrap
    model.late_mode = 1;
    for (int i = 0; i < 32; i++) begin
      void'(push_rate(balanced_conn(i % LANES, 8 + i / LANES),
                      rate_for(model.now_estimate(cycle) + 1000 + i * 16, 1000), 0));
    end
    wait_queues(500);
    step(16);
    for (int i = 0; i < 32; i++) void'(enqueue_one(balanced_conn(i % LANES, 8 + i / LANES), 1000));
    wait_queues(500);
    release_mode = 1;
    for (int i = 0; i < 32; i++) void'(enqueue_one(balanced_conn(i % LANES, i / LANES), 64));
    wait_queues(500);
    step(1200);
    reg_write(CTRL, 32'd0);
    for (int jump = 0; jump < 5; jump++) begin
      time_load(model.now_estimate(cycle) + SCRUB_JUMP);
      scrub_pass(12000);
    end
    time_calibrate();
    reg_write(CTRL, 32'd1);
    stalled = model.outstanding();
    $display("stall_wrap: %0d segments held while time moved %0d cycles with rel_ready low", stalled,
             5 * SCRUB_JUMP);
    release_mode = 0;
    model.late_floor = cycle;
    model.late_extra = stalled / 2 + 64;
    drain(2000);
    scrub_budget();
    check_counters(0);
    far_scrub();
    far_base();
    far_chains();
    scrub_after_move();
    sweep_wrapped();
    finish_run();
  endtask

  // At W = 13, with C early in the window of bucket 120, every lane holds 511
  // segments in bucket 92 and one in a low bucket of the next turn (8, 25, 42
  // and 59 by lane), and nothing in buckets 121 to 127. An unpaced update of
  // the low one finds no free slot. The sweep finds its reach bucket 119 empty,
  // and its next search, from bucket 121 to 118, must find the low one in the
  // wrapped part and release it within 2,200 operations.
  task automatic sweep_wrapped();
    localparam int WINDOW_BITS = 13;
    localparam longint WINDOW_CYCLES = 64'd1 << WINDOW_BITS;
    longint window_start;
    longint cycles;
    longint start;
    int low[LANES];
    int tag;
    int conn;
    segment held;
    logic [31:0] data;

    watchdog = cycle + 20000;
    model.late_mode = 0;
    model.late_floor = 0;
    model.late_extra = 0;
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    reg_write(WINDOW, 32'(WINDOW_BITS));
    reg_read(WINDOW, data);
    model.window = int'(data[4:0]);
    window_start = (model.now_estimate(cycle) / (128 * WINDOW_CYCLES) + 1) * 128 * WINDOW_CYCLES + 120 * WINDOW_CYCLES;
    time_load(window_start - 2600);
    reg_write(CTRL, 32'd1);

    // rates from each send base to the segment's place
    for (int lane = 0; lane < LANES; lane++) low[lane] = lane_conn(lane, 511);
    for (int index = 0; index < LANE_SLOTS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        conn = lane_conn(lane, index);
        if (conn == low[lane]) cycles = window_start + (8 + 8 + 17 * lane) * WINDOW_CYCLES + WINDOW_CYCLES / 2;
        else cycles = window_start + 100 * WINDOW_CYCLES + WINDOW_CYCLES / 2;
        cycles -= model.base_hi[conn] / UNIT;
        void'(push_rate(conn, rate_for(cycles, 1000), 0));
      end
    end
    wait_queues(3000);

    // every lane full inside the window of bucket 120
    wait_time(window_start + 4);
    for (int index = LANE_SLOTS - 1; index >= 0; index--) begin
      for (int lane = 0; lane < LANES; lane += 2) begin
        void'(push_enq(make_desc(lane_conn(lane, index), 1000), 1'b1, make_desc(lane_conn(lane + 1, index), 1000),
                       1'b1, 0));
      end
    end
    wait_queues(3000);
    step(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, FREE_SLOTS), data);
      a_wrapped_full: assert (data == 0)
      else fail($sformatf("lane %0d: FREE_SLOTS %0d with 512 segments held", lane, data));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      tag = push_rate(low[lane], 0, 0);
      wait_accepted(tag, 200, $sformatf("unpaced update of connection %0d in a full lane", low[lane]));
      held = model.held[low[lane]];
      if (held != null) late_deadline[held.handle] = cycle + PROCESS_LAG + 2 * LATE_OPERATIONS + LATE_ALLOWANCE;
    end
    start = cycle;
    foreach (low[lane]) begin
      while (model.held[low[lane]] != null && cycle - start < PROCESS_LAG + 2 * LATE_OPERATIONS) step(16);
    end
    $display("stall_wrap: late rewrites in low buckets of the wrapped sweep range left by %0d cycles",
             cycle - start);

    // time moves past the rest with rel_ready low
    release_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(window_start + 104 * WINDOW_CYCLES);
    reg_write(CTRL, 32'd1);
    drain(4000);
  endtask

  // Held segments are moved by loads until their T lies 2^24 units behind
  // now - S, so the next scrub of each connection raises it to now - S.
  // Time then moves by a load of 2^31 units and one of 2^30 units less 2^23,
  // which stands in for the 2^25 cycles that may pass between two scrubs of
  // a connection, and rel_ready rises at once. Every segment must still be
  // due then. One whose T was not raised lies more than half the wrap behind
  // and would look later than now.
  task automatic scrub_budget();
    localparam longint BLOCK_CYCLES = 64'd1 << 21;
    longint target;
    longint latest;
    longint lo;
    longint hi;
    int conns[$];
    int stalled;

    watchdog += 12000;

    // unpaced segments early in a block of 2^26 units, at indices spread over the lane
    reg_write(CTRL, 32'd0);
    time_load((model.now_estimate(cycle) / BLOCK_CYCLES + 1) * BLOCK_CYCLES + 16);
    wait_status(32'h0000_0F0F, 3000);
    reg_write(CTRL, 32'd1);
    release_mode = 1;
    for (int k = 0; k < 16; k++) begin
      for (int lane = 0; lane < LANES; lane++) conns.push_back(lane_conn(lane, 32 * k + 5));
    end
    for (int i = 0; i < conns.size(); i += 2) begin
      void'(push_enq(make_desc(conns[i], 64), 1'b1, make_desc(conns[i + 1], 64), 1'b1, 0));
    end
    wait_queues(500);
    step(32);
    latest = 0;
    foreach (conns[i]) begin
      if (model.held[conns[i]] != null) begin
        model.segment_range(model.held[conns[i]], lo, hi);
        if (hi > latest) latest = hi;
      end
    end

    // loads of at most 2^31 units, each followed by a scrub pass
    reg_write(CTRL, 32'd0);
    target = latest / UNIT + SPAN / UNIT + (64'd1 << 19);
    while (model.now_estimate(cycle) < target) begin
      if (target - model.now_estimate(cycle) > SCRUB_JUMP) time_load(model.now_estimate(cycle) + SCRUB_JUMP);
      else time_load(target);
      scrub_pass(12000);
    end

    time_load(model.now_estimate(cycle) + SCRUB_JUMP);
    time_load(model.now_estimate(cycle) + SCRUB_JUMP / 2 - (64'd1 << 18));
    stalled = model.outstanding();
    $display("stall_wrap: %0d segments held across loads of 2^31 and 2^30 - 2^23 units after their last scrub pass",
             stalled);
    release_mode = 0;
    model.late_floor = cycle;
    model.late_extra = stalled / 2 + 64;
    reg_write(CTRL, 32'd1);
    drain(2000);
    model.late_floor = 0;
    model.late_extra = 0;
  endtask

  // Loads of at most 2^26 cycles up to target, each followed by a scrub pass.
  task automatic advance_time(longint target);
    reg_write(CTRL, 32'd0);
    while (model.now_estimate(cycle) < target) begin
      if (target - model.now_estimate(cycle) > SCRUB_JUMP) time_load(model.now_estimate(cycle) + SCRUB_JUMP);
      else time_load(target);
      scrub_pass(12000);
    end
    reg_write(CTRL, 32'd1);
  endtask

  // After a core reset every send base is 0, so a segment of a 1 Mb/s
  // connection is scheduled at exactly g x L, and T lies far ahead of now.
  // The scrub must leave such a T and its bucket's earliest window alone for
  // as long as T lies up to S ahead, and a release stall must still see a T
  // raised once it falls behind now - S.
  task automatic far_scrub();
    localparam longint EDGE = (64'd1 << 33) - SPAN;
    localparam int FAR_LENGTH = 16383;
    int review;
    int capped;
    int short;
    int past;
    int chain[2];
    int far[$];
    int stalled[$];
    int tag;
    longint far_time;
    longint capped_time;
    longint lo;
    longint hi;
    longint target;
    longint reinserted;
    logic [31:0] data;

    watchdog = cycle + 80000;
    core_reset(8);
    wait_ready(2000);
    time_calibrate();
    set_window(4);
    model.late_mode = 1;

    review = balanced_conn(0, 120);
    capped = balanced_conn(1, 120);
    short = balanced_conn(1, 121);
    past = balanced_conn(2, 120);
    chain = '{balanced_conn(3, 120), balanced_conn(3, 121)};
    far = '{review, short, past, chain[0], chain[1]};
    foreach (far[i]) void'(push_rate(far[i], 1000, 0));
    wait_queues(200);

    // at a K of 4e8 the product of a 16,383-byte segment at 1 Mb/s exceeds S
    reg_write(K, 32'd400000000);
    void'(push_rate(capped, 1000, 0));
    wait_queues(200);
    reg_write(K, 32'(K_RESET));
    step(16);

    // the review's segment, one at S, and a chain of two in lane 3, taken
    // early in one window so that the two share the reach bucket
    for (int k = 0; k < 4; k++) time_calibrate();
    while (((model.dut_lo(cycle) + 2) & 15) != 0) step(1);
    void'(push_enq(make_desc(chain[0], FAR_LENGTH), 1'b1, make_desc(chain[1], FAR_LENGTH), 1'b1, 0));
    void'(push_enq(make_desc(review, FAR_LENGTH), 1'b1, make_desc(capped, FAR_LENGTH), 1'b1, 0));
    wait_queues(200);
    step(32);
    reg_read(counter_addr(3, REINSERT), data);
    reinserted = longint'(data);
    far_time = 0;
    capped_time = 0;
    if (model.held[review] != null) model.segment_range(model.held[review], far_time, hi);
    if (model.held[capped] != null) model.segment_range(model.held[capped], capped_time, hi);
    $display("stall_wrap: far segments taken by time %0d, T %0d cycles at 1 Mb/s and %0d cycles at S",
             model.dut_hi(cycle), far_time / UNIT, capped_time / UNIT);

    // In a turn and a half the chain's bucket comes due once. Its earliest
    // window is later than C, so the chain is moved whole, one reinsertion.
    step(192 << 4);
    reg_read(counter_addr(3, REINSERT), data);
    $display("stall_wrap: lane 3 placed %0d entries or chains again in a turn and a half", delta(longint'(data), reinserted));
    a_far_chain: assert (delta(longint'(data), reinserted) == 1)
    else fail($sformatf("lane 3: REINSERT grew by %0d in a turn and a half for one chain of two segments due at %0d cycles, expected 1",
                        delta(longint'(data), reinserted), far_time / UNIT));

    // T lies 2,048 cycles past 2^33 - S ahead of now when the first one is
    // taken, more than a scrub pass, and 64 cycles inside it for the second
    advance_time((far_time - EDGE) / UNIT - 4096);
    for (int k = 0; k < 4; k++) time_calibrate();
    while (model.dut_hi(cycle) < (far_time - EDGE) / UNIT - 2048) step(1);
    tag = push_enq(make_desc(past, FAR_LENGTH), 1'b1, 64'd0, 1'b0, 0);
    wait_accepted(tag, 200, "far enqueue");
    $display("stall_wrap: T lies %0d to %0d units ahead of now, 2^33 - S is %0d", far_time - model.dut_hi(cycle) * UNIT,
             far_time - model.dut_lo(cycle) * UNIT, EDGE);
    while (model.dut_lo(cycle) < (far_time - EDGE) / UNIT + 64) step(1);
    tag = push_enq(make_desc(short, FAR_LENGTH), 1'b1, 64'd0, 1'b0, 0);
    wait_accepted(tag, 200, "far enqueue");
    $display("stall_wrap: T lies %0d to %0d units ahead of now", far_time - model.dut_hi(cycle) * UNIT,
             far_time - model.dut_lo(cycle) * UNIT);
    step(2500);

    // every far segment leaves in the window of its T
    advance_time(far_time / UNIT - 3000);
    wait_left(far, 6000, "far segment");
    advance_time(capped_time / UNIT - 3000);
    wait_left('{capped}, 6000, "segment at S");

    // With rel_ready low, unpaced segments due at once fill lane 0's output
    // queue and stay queued. Loads then leave their T behind now - S by 2^30
    // less 2^24 units at the next scrub, which stands in for the time
    // between two scrubs, and the second time by a load of 2^31 units more.
    // Loads of 2^31 units and 2^30 less 2^23 follow with no scrub pass.
    // Together they move time by more than 2^26 cycles, so the lanes scrub
    // every connection once more after them, and the segments must still be
    // due when rel_ready rises.
    for (int round = 0; round < 2; round++) begin
      wait_status(32'h0000_000F, 3000);
      stalled.delete();
      for (int index = 96; index < 120; index++) stalled.push_back(balanced_conn(2 * round, index));
      release_mode = 1;
      for (int i = 0; i < stalled.size(); i += 2) begin
        void'(push_enq(make_desc(stalled[i], 64), 1'b1, make_desc(stalled[i + 1], 64), 1'b1, 0));
      end
      wait_queues(500);
      step(64);
      target = 0;
      foreach (stalled[i]) begin
        if (model.held[stalled[i]] == null) continue;
        model.segment_range(model.held[stalled[i]], lo, hi);
        if (hi > target) target = hi;
      end
      advance_time((target + SPAN - (64'd1 << 20)) / UNIT);
      reg_write(CTRL, 32'd0);
      time_load(model.now_estimate(cycle) + ((64'd1 << 30) - (64'd1 << 24) + (64'd1 << 20)) / UNIT);
      if (round == 1) time_load(model.now_estimate(cycle) + SCRUB_JUMP);
      scrub_pass(12000);
      time_load(model.now_estimate(cycle) + SCRUB_JUMP);
      time_load(model.now_estimate(cycle) + SCRUB_JUMP / 2 - (64'd1 << 18));
      $display("stall_wrap: %0d segments held with T behind now - S by 2^30 - 2^24 plus %0d times 2^31 at their scrub",
               model.outstanding(), round);
      model.late_floor = cycle;
      model.late_extra = model.outstanding() / 2 + 64;
      release_mode = 0;
      reg_write(CTRL, 32'd1);
      wait_left(stalled, 2000, "segment held behind now - S");
      model.late_floor = 0;
      model.late_extra = 0;
    end
    drain(2000);
  endtask

  // A segment capped at S from a base of about now, held across a load of
  // TIME back by Y, lies 2S + Y past now - S. With Y = 2.75 x 2^30 units
  // that is 12.75 x 2^30 units, under the scrub's 13 x 2^30, so the scrub
  // must leave T alone and the segment must wait for its window. The load
  // sets the bases of idle connections to now - S, so the segment is taken
  // before it.
  task automatic far_base();
    localparam longint AHEAD = (64'd11 << 28) / UNIT;
    localparam int FAR_LENGTH = 16383;
    int conn;
    int tag;
    longint far_time;
    longint hi;

    watchdog = cycle + 40000;
    conn = balanced_conn(1, 125);

    // an unpaced segment sets the base to about now
    void'(enqueue_one(conn, 64));
    wait_left('{conn}, 2000, "unpaced segment");
    drain(2000);

    reg_write(K, 32'd400000000);
    void'(push_rate(conn, 1000, 0));
    wait_queues(200);
    reg_write(K, 32'(K_RESET));
    tag = push_enq(make_desc(conn, FAR_LENGTH), 1'b1, 64'd0, 1'b0, 0);
    wait_accepted(tag, 200, "enqueue from a base of about now");
    step(32);

    reg_write(CTRL, 32'd0);
    time_load(model.now_estimate(cycle) - AHEAD);
    wait_status(32'h0000_000F, 3000);
    reg_write(CTRL, 32'd1);
    far_time = 0;
    if (model.held[conn] != null) model.segment_range(model.held[conn], far_time, hi);
    $display("stall_wrap: T lies %0d units past now - S, the scrub's bound is %0d",
             far_time - model.dut_hi(cycle) * UNIT + SPAN, 64'd13 << 30);

    // a raised T would be due at once
    scrub_pass(12000);
    step(1000);
    advance_time(far_time / UNIT - 3000);
    wait_left('{conn}, 6000, "segment held across a load back");
    drain(2000);
  endtask

  // A chain beyond the reach is moved whole when its bucket comes due, also
  // after scrubs have visited the bucket, while its earliest window lies less
  // than 13 x 2^30 units past now - S. After a core reset lane 3 takes two
  // 1 Mb/s segments in each of eight windows, with T about 4.1 x 2^30 units
  // ahead, so eight or nine buckets hold the 16 segments, and the idle lane
  // visits each of them several times before it comes due. In the turn that
  // follows, REINSERT grows by one a bucket. Had a visit raised an earliest
  // window, the segments of that bucket would be placed again one by one.
  task automatic far_chains();
    localparam int PAIRS = 8;
    localparam int FAR_LENGTH = 16383;
    int conns[$];
    logic [31:0] data;
    longint reinserted;
    longint start;

    watchdog = cycle + 20000;
    core_reset(8);
    wait_ready(2000);
    time_calibrate();
    set_window(4);
    for (int i = 0; i < 2 * PAIRS; i++) conns.push_back(lane_conn(3, 400 + i));
    foreach (conns[i]) void'(push_rate(conns[i], 1000, 0));
    wait_queues(200);
    step(16);

    reg_read(counter_addr(3, REINSERT), data);
    reinserted = longint'(data);
    start = cycle + 16;
    for (int i = 0; i < PAIRS; i++) begin
      void'(push_enq(make_desc(conns[2 * i], FAR_LENGTH), 1'b1, make_desc(conns[2 * i + 1], FAR_LENGTH), 1'b1,
                     start + 16 * i));
    end
    wait_queues(400);

    // the last bucket comes due 127 windows after its pair
    step(140 << 4);
    reg_read(counter_addr(3, REINSERT), data);
    $display("stall_wrap: lane 3 placed %0d entries or chains again in a turn with %0d far segments in %0d windows",
             delta(longint'(data), reinserted), 2 * PAIRS, PAIRS);
    a_far_chains: assert (delta(longint'(data), reinserted) >= PAIRS && delta(longint'(data), reinserted) <= PAIRS + 1)
    else fail($sformatf("lane 3: REINSERT grew by %0d in a turn for %0d far segments placed in %0d windows, expected %0d or %0d",
                        delta(longint'(data), reinserted), 2 * PAIRS, PAIRS, PAIRS, PAIRS + 1));
  endtask

  // A chain move writes the tail's next pointer at stage 8, and a scrub two
  // operations behind it that reads the same slot must judge the T of the
  // written word. After a core reset every lane takes one segment beyond the
  // reach in each of 128 windows, so that each bucket holds a chain of one and
  // an idle lane issues one move and seven scrubs a window, the scrub pointer
  // gaining 7. The segment placed in window b belongs to index 12b mod 128
  // (plus 128 for each 32 windows), and 12b - 7b takes every value mod 128,
  // so within four turns a scrub meets the tail of the move two operations
  // ahead of it. A T raised there becomes the send base when the segment
  // leaves, and the next segment of the connection would then leave at once.
  task automatic scrub_after_move();
    localparam int CHAINS = 128;
    localparam longint RATE = 700000;
    int conns[$];
    int index;
    longint start;

    watchdog = cycle + 60000;
    core_reset(8);
    wait_ready(2000);
    time_calibrate();
    set_window(4);
    model.late_mode = 1;

    // 384 units a byte, so 12 cycles of T a byte from a base of 0
    for (int b = 0; b < CHAINS; b++) begin
      index = 4 * ((3 * b) % 32) + 128 * (b / 32);
      for (int lane = 0; lane < LANES; lane++) conns.push_back(lane_conn(lane, index));
    end
    foreach (conns[i]) void'(push_rate(conns[i], RATE, 0));
    wait_queues(2000);
    step(64);

    // about six turns beyond the reach when placed
    start = cycle + 32;
    for (int b = 0; b < CHAINS; b++) begin
      for (int i = 4 * b; i < 4 * b + 4; i += 2) begin
        void'(push_enq(make_desc(conns[i], 1500 + b), 1'b1, make_desc(conns[i + 1], 1500 + b), 1'b1, start + 16 * b));
      end
    end
    wait_queues(4000);
    wait_left(conns, 25000, "segment of a moved chain");

    // the next segments wait 3,072 cycles from their bases
    for (int i = 0; i < conns.size(); i += 2) begin
      void'(push_enq(make_desc(conns[i], 256), 1'b1, make_desc(conns[i + 1], 256), 1'b1, 0));
    end
    wait_queues(2000);
    drain(6000);
  endtask

  // Loads of TIME with segments held, at W = 4, 13 and 16. Before each load
  // every lane that is not left empty takes three segments: one in the reach
  // bucket, one beyond the reach, and one that a rate rise copies into the
  // windows that the load passes, which leaves a stale slot in the reach
  // bucket. Every segment whose time the load has passed, and an unpaced
  // probe enqueued into every lane after it, must leave within the late bound
  // counted from the enable.
  task automatic time_loads();
    int widths[3];
    longint jumps[8];
    bit empty_lane[LANES];
    longint start_time;
    int base;

    watchdog += 16000;
    start_time = model.now_estimate(cycle);
    model.late_mode = 1;
    widths = '{4, 13, 16};
    foreach (widths[i]) begin
      for (int lane = 0; lane < LANES; lane++) empty_lane[lane] = (lane == i) || (i == 2 && lane == 3);

      // time starts 130 windows on, so that a backward load of a turn stays above 0
      reg_write(CTRL, 32'd0);
      wait_status(32'h0000_0F00, 2000);
      reg_write(WINDOW, 32'(widths[i]));
      model.window = widths[i];
      time_load((longint'(130) << widths[i]) + 100);
      wait_status(32'h0000_0F0F, 3000);
      reg_write(CTRL, 32'd1);

      jumps = '{-1, -128, 1, 127, 128, 129, 500, SCRUB_JUMP >> widths[i]};
      base = 16 + 30 * i;
      foreach (jumps[k]) begin
        time_load_case(widths[i], jumps[k], empty_lane, base + 3 * k, (jumps[k] < 0) ? base + 24 + k : base + 26);
      end
    end

    // time goes back to where the run left it, with every lane empty
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    time_load(start_time);
    wait_status(32'h0000_0F0F, 3000);
    reg_write(CTRL, 32'd1);
    model.late_floor = 0;
    model.late_extra = 0;
  endtask

  task automatic time_load_case(int width, longint jump, bit empty_lane[LANES], int index, int probe);
    localparam int ITEM_LENGTH = 16000;
    longint window_cycles;
    longint load_window;
    longint reach_window;
    longint near;
    longint far;
    longint enable;
    longint deadline;
    longint due[$];
    longint probes[$];
    segment held;
    logic [63:0] desc;

    // target windows, counted from the load
    window_cycles = longint'(1) << width;
    load_window = (model.now_estimate(cycle) + 300) >> width;
    reach_window = ((model.now_estimate(cycle) + 40) >> width) + 127;
    near = (jump <= 4) ? 2 : (jump < 128) ? jump / 2 : 64;
    far = (jump == 128 || jump == 129) ? 128 : (jump > 129) ? 300 : 160;
    for (int lane = 0; lane < LANES; lane++) begin
      if (empty_lane[lane]) continue;
      void'(push_rate(balanced_conn(lane, index), rate_for((load_window + 160) * window_cycles + window_cycles / 2,
                                                           ITEM_LENGTH), 0));
      void'(push_rate(balanced_conn(lane, index + 1), rate_for(reach_window * window_cycles + window_cycles / 2,
                                                               ITEM_LENGTH), 0));
      void'(push_rate(balanced_conn(lane, index + 2), rate_for((load_window + far) * window_cycles + window_cycles / 2,
                                                               ITEM_LENGTH), 0));
    end
    wait_queues(200);
    step(16);
    for (int lane = 0; lane < LANES; lane++) begin
      if (empty_lane[lane]) continue;
      for (int n = 0; n < 3; n++) void'(enqueue_one(balanced_conn(lane, index + n), ITEM_LENGTH));
    end
    wait_queues(200);
    step(40);
    for (int lane = 0; lane < LANES; lane++) begin
      if (empty_lane[lane]) continue;
      void'(push_rate(balanced_conn(lane, index), rate_for((load_window + near) * window_cycles + window_cycles / 2,
                                                           ITEM_LENGTH), 0));
    end
    wait_queues(200);
    step(72);

    // the load, with rel_ready low until the enable, which waits until the
    // lanes have set the send bases where the load moves them
    release_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(model.now_estimate(cycle) + jump * window_cycles);
    wait_status(32'h0000_000F, 3000);
    reg_write(CTRL, 32'd1);
    release_mode = 0;
    enable = cycle;
    model.time_resumed(cycle);
    foreach (model.live[h]) begin
      if (!model.live[h].maybe && model.latest_t(model.live[h]) < model.dut_lo(cycle) * UNIT) due.push_back(h);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      desc = enqueue_one(balanced_conn(lane, probe), 64);
      probes.push_back(longint'(desc[38:0]));
    end
    deadline = enable + model.late_extra + LATE_ALLOWANCE + PROCESS_LAG;
    while (cycle < deadline) begin
      step(4);
      while (due.size() > 0 && !model.live.exists(due[0])) void'(due.pop_front());
      while (probes.size() > 0 && !model.live.exists(probes[0])) void'(probes.pop_front());
      if (due.size() == 0 && probes.size() == 0) break;
    end
    foreach (due[i]) begin
      if (!model.live.exists(due[i])) continue;
      held = model.live[due[i]];
      fail($sformatf("cycle %0d: W = %0d, load of %0d windows: lane %0d connection %0d (T %0d) still held %0d cycles after the enable, time %0d",
                     cycle, width, jump, held.conn % LANES, held.conn, model.latest_t(held) / UNIT, cycle - enable,
                     model.dut_lo(cycle)));
    end
    foreach (probes[i]) begin
      if (!model.live.exists(probes[i])) continue;
      held = model.live[probes[i]];
      fail($sformatf("cycle %0d: W = %0d, load of %0d windows: lane %0d probe still held %0d cycles after the enable",
                     cycle, width, jump, held.conn % LANES, cycle - enable));
    end
  endtask

  // Each configuration puts a lane w ahead with a second segment that is
  // later than the head of lane j and earlier than every other head, and the
  // two straddle time x, a boundary of one time bit. A tie puts the second
  // and that head at the same time, and "equal" gives every lane the same
  // two times.
  typedef struct {
    int lane;
    longint target;
  } merge_plan_t;

  function automatic void merge_config(ref merge_plan_t plan[$], input string kind, input int w, input int j,
                                       input longint x);
    merge_plan_t item;
    longint offsets[4];
    case (kind)
      "tie": offsets = '{-48, 0, 0, 48};
      "swap": offsets = '{-14, -3, 40, 72};
      default: offsets = '{-48, 16, -16, 48};
    endcase
    if (kind == "equal") begin
      for (int lane = 0; lane < LANES; lane++) begin
        item.lane = lane;
        item.target = x;
        plan.push_back(item);
        item.target = x + 48;
        plan.push_back(item);
      end
      return;
    end
    for (int k = 0; k < 4; k++) begin
      item.lane = (k < 2) ? w : j;
      item.target = x + offsets[k];
      plan.push_back(item);
    end
  endfunction

  task automatic wait_time(longint dut_cycle);
    while (model.dut_lo(cycle) < dut_cycle) step(1);
  endtask

  typedef struct {
    string kind;
    int w;
    int j;
    longint x;
  } merge_round_t;

  task automatic run_merge();
    merge_round_t configs[$];
    merge_plan_t plan[$];
    merge_plan_t round[$];
    longint handles[$];
    longint first_x;
    longint last_x;
    int used[LANES];
    int length;
    int conn;
    int left;
    longint start;
    logic [63:0] desc;

    watchdog = 30000;
    start_run(16, 6);
    set_window(4);

    // two configurations a round, on four different lanes, every ordered
    // pair of lanes once, then ties, four equal heads and a swapped pair
    configs = '{'{"strict", 0, 3, 1280}, '{"strict", 1, 2, 1536},
                '{"strict", 3, 0, 2048}, '{"strict", 2, 1, 2304},
                '{"strict", 0, 2, 3072}, '{"strict", 1, 3, 3328},
                '{"strict", 3, 1, 4096}, '{"strict", 2, 0, 4352},
                '{"strict", 0, 1, 5120}, '{"strict", 2, 3, 5376},
                '{"strict", 3, 2, 6144}, '{"strict", 1, 0, 6400},
                '{"tie", 2, 1, 7168}, '{"tie", 0, 3, 7424},
                '{"equal", 0, 0, 8192},
                '{"swap", 3, 1, 9216}};

    // one rate for every round segment and a send base of 0, so that T is
    // the product of one gap and the length, ranked by the length alone
    for (int lane = 0; lane < LANES; lane++) used[lane] = 0;
    foreach (configs[i]) begin
      plan.delete();
      merge_config(plan, configs[i].kind, configs[i].w, configs[i].j, configs[i].x);
      foreach (plan[k]) begin
        conn = balanced_conn(plan[k].lane, used[plan[k].lane]);
        used[plan[k].lane]++;
        void'(push_rate(conn, 11200000, 0));
      end
    end
    wait_queues(1000);
    step(16);
    for (int lane = 0; lane < LANES; lane++) used[lane] = 0;
    foreach (configs[i]) begin
      plan.delete();
      merge_config(plan, configs[i].kind, configs[i].w, configs[i].j, configs[i].x);
      foreach (plan[k]) begin
        conn = balanced_conn(plan[k].lane, used[plan[k].lane]);
        used[plan[k].lane]++;
        length = int'((plan[k].target * 4 + 1) / 3);
        desc = enqueue_one(conn, length);
        merge_rank[longint'(desc[38:0])] = length;
      end
    end
    wait_queues(1000);

    // a round: rel_ready low, eight unpaced fillers fill the output and the
    // pair buffer, the round's segments come due into the lane queues, and
    // rel_ready rises
    for (int i = 0; i < configs.size(); i += (configs[i].kind == "equal") ? 1 : 2) begin
      first_x = configs[i].x;
      last_x = (configs[i].kind == "equal" || i + 1 >= configs.size()) ? first_x : configs[i + 1].x;
      wait_time(first_x - 300);
      release_mode = 1;
      step(2);
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_enq(make_desc(balanced_conn(lane, 120), 64), 1'b1, make_desc(balanced_conn(lane, 121), 64),
                       1'b1, 0));
      end
      wait_queues(200);
      wait_time(last_x + 140);
      merge_pairs.delete();
      merge_capture = 1;
      release_mode = 0;
      start = cycle;
      do begin
        step(4);
        left = 0;
        foreach (merge_rank[h]) if (model.live.exists(h)) begin
          if (model.live[h].options[0].t_lo <= (last_x + 100) * UNIT) left++;
        end
      end while (left > 0 && cycle - start < 400);
      step(8);
      merge_capture = 0;
      merge_check($sformatf("merge round at %0d", first_x));
    end
    $display("merge: %0d pairs replayed", merge_checked);
    a_merge_replayed: assert (merge_checked >= 34)
    else fail($sformatf("merge: only %0d pairs replayed", merge_checked));
    drain(2000);
    merge_near();
    merge_stream();
    merge_straddle();
    drain(2000);
    check_counters(0);
    finish_run();
  endtask

  // One rate whose gap lies between 1 and 2 units a byte puts lengths one
  // apart one or two units apart in T, as long as every segment starts from
  // one send base. The length then ranks T exactly. Such a T lies less than
  // 768 cycles after the base, so each group of rounds first gives its
  // connections a base of their own. Each takes one segment of the same
  // length at the same rate from the base of 0 that it has held since the
  // reset, and once these have left, their T is the base of every
  // connection of the group. Loading TIME back to 0 would not do, because
  // the lanes then set the base of every idle connection to now - S.
  localparam longint NEAR_RATE = 179200000;
  localparam longint NEAR_LAST = 760;
  localparam int NEAR_BASE_LENGTH = 10000;
  localparam longint NEAR_LEAD = 300;
  localparam int NEAR_FIRST_INDEX = 24;
  // lengths this far apart put T in different windows of 16 cycles
  localparam int NEAR_WINDOW = 350;

  typedef struct {
    int count;
    int lane[5];
    int offset[5];
  } near_round_t;

  int near_next[LANES];
  longint near_base = 0;

  // indices 120 and 121 are the fillers of the merge run
  function automatic int near_conn(int lane);
    int conn;
    if (near_next[lane] >= 120) fail($sformatf("merge: no connection of lane %0d left without a segment", lane));
    conn = balanced_conn(lane, near_next[lane]);
    near_next[lane]++;
    return conn;
  endfunction

  function automatic void near_add(ref near_round_t rounds[$], input int count, input int lanes[5],
                                   input int offsets[5]);
    near_round_t round;
    round.count = count;
    round.lane = lanes;
    round.offset = offsets;
    rounds.push_back(round);
  endfunction

  // length that puts T at about the given cycle
  function automatic int near_length(longint at_cycle);
    return int'((at_cycle * UNIT - near_base) * 2 / 3);
  endfunction

  function automatic longint near_span(near_round_t round);
    return round.offset[round.count - 1] * 3 / 64 + 1;
  endfunction

  task automatic near_group(ref int fillers[LANES][2]);
    for (int lane = 0; lane < LANES; lane++) begin
      fillers[lane][0] = near_conn(lane);
      fillers[lane][1] = near_conn(lane);
    end
  endtask

  // the common base, the T of segments due at base_cycle
  task automatic near_bases(int conns[$], longint base_cycle);
    longint rate;
    longint handles[$];
    longint start;
    logic [63:0] desc;

    rate = rate_for(base_cycle, NEAR_BASE_LENGTH);
    near_base = model.product(model.gap_value(model.gap_code(rate, model.k)), NEAR_BASE_LENGTH, 0);
    foreach (conns[i]) void'(push_rate(conns[i], rate, 0));
    wait_queues(200);
    step(16);
    foreach (conns[i]) begin
      desc = enqueue_one(conns[i], NEAR_BASE_LENGTH);
      handles.push_back(longint'(desc[38:0]));
    end
    wait_queues(200);
    start = cycle;
    while (near_live(handles) > 0 && cycle - start < 2 * NEAR_LEAD) step(4);
    a_near_bases: assert (near_live(handles) == 0)
    else fail($sformatf("merge: %0d segments due at %0d cycles to set a common base still held at %0d",
                        near_live(handles), base_cycle, model.now_estimate(cycle)));
  endtask

  function automatic int near_live(longint handles[$]);
    int count;
    count = 0;
    foreach (handles[i]) if (model.live.exists(handles[i])) count++;
    return count;
  endfunction

  // Near rounds keep their own record of the pairs that leave. A filler left
  // in a lane queue when rel_ready rises can leave beside a segment of the
  // round, so fillers are recorded too, ranked ahead of the round in the
  // order in which they leave, which is the order of their T.
  bit near_capture = 0;
  int near_fillers = 0;

  function automatic merge_entry_t near_entry(logic [63:0] desc);
    merge_entry_t entry;
    entry.handle = longint'(desc[38:0]);
    entry.lane = int'(desc[63:53]) % LANES;
    entry.t_lo = 0;
    entry.t_hi = 0;
    if (merge_rank.exists(entry.handle)) begin
      entry.rank = merge_rank[entry.handle];
    end else begin
      entry.rank = near_fillers;
      near_fillers++;
    end
    return entry;
  endfunction

  always @(posedge clk) begin
    merge_pair_t pair;
    if (near_capture && rel_ready === 1'b1 && rel_valid[0] === 1'b1) begin
      pair.count = (rel_valid[1] === 1'b1) ? 2 : 1;
      pair.slot[0] = near_entry(rel_data[63:0]);
      if (pair.count == 2) pair.slot[1] = near_entry(rel_data[127:64]);
      if (merge_rank.exists(pair.slot[0].handle) || (pair.count == 2 && merge_rank.exists(pair.slot[1].handle))) begin
        merge_pairs.push_back(pair);
      end
    end
  end

  // Rounds as in the merge run, with T a few units apart. A lane finds the
  // segments of one window in an order that the specification leaves free,
  // so the two segments of one lane lie in different windows. Heads alone
  // come in four lane orders that put every ordered pair of lanes next to
  // each other, and in two orders a window apart. Then for every ordered
  // pair of lanes w and j, w holds a head and a second in the next window,
  // where the head of j follows the second, or comes just before it, and
  // the heads of the other two lanes follow.
  task automatic merge_near();
    near_round_t rounds[$];
    near_round_t group[$];
    longint group_x[$];
    longint handles[$];
    int round_of[$];
    int fillers[LANES][2];
    int others[$];
    int conns[$];
    int lengths[$];
    longint round_handles[$];
    longint x;
    longint span;
    longint start;
    longint base_cycle;
    int next_round;
    int checked;
    logic [63:0] desc;

    near_add(rounds, 4, '{0, 1, 2, 3, 0}, '{0, 1, 2, 3, 0});
    near_add(rounds, 4, '{3, 2, 1, 0, 0}, '{0, 1, 2, 3, 0});
    near_add(rounds, 4, '{1, 3, 0, 2, 0}, '{0, 1, 2, 3, 0});
    near_add(rounds, 4, '{2, 0, 3, 1, 0}, '{0, 1, 2, 3, 0});
    near_add(rounds, 4, '{0, 1, 2, 3, 0}, '{0, 341, 682, 1023, 0});
    near_add(rounds, 4, '{3, 2, 1, 0, 0}, '{0, 341, 682, 1023, 0});
    for (int w = 0; w < LANES; w++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j == w) continue;
        others.delete();
        for (int k = 0; k < LANES; k++) if (k != w && k != j) others.push_back(k);
        near_add(rounds, 5, '{w, w, j, others[0], others[1]},
                 '{0, NEAR_WINDOW, NEAR_WINDOW + 1, NEAR_WINDOW + 2, NEAR_WINDOW + 3});
        near_add(rounds, 5, '{w, j, w, others[0], others[1]},
                 '{0, NEAR_WINDOW, NEAR_WINDOW + 1, NEAR_WINDOW + 2, NEAR_WINDOW + 3});
      end
    end

    for (int lane = 0; lane < LANES; lane++) near_next[lane] = NEAR_FIRST_INDEX;
    checked = merge_checked;
    next_round = 0;
    while (next_round < rounds.size()) begin
      near_group(fillers);
      base_cycle = model.now_estimate(cycle) + NEAR_LEAD;

      // as many rounds as fit below NEAR_LAST after the base
      group.delete();
      group_x.delete();
      x = base_cycle + 250;
      while (next_round < rounds.size()) begin
        span = near_span(rounds[next_round]);
        if (x + span > base_cycle + NEAR_LAST) break;
        group.push_back(rounds[next_round]);
        group_x.push_back(x);
        x += 170 + span;
        next_round++;
      end

      conns.delete();
      lengths.delete();
      round_of.delete();
      foreach (group[r]) begin
        for (int k = 0; k < group[r].count; k++) begin
          conns.push_back(near_conn(group[r].lane[k]));
          round_of.push_back(r);
        end
      end
      near_bases(conns, base_cycle);
      foreach (group[r]) begin
        for (int k = 0; k < group[r].count; k++) lengths.push_back(near_length(group_x[r]) + group[r].offset[k]);
      end
      foreach (conns[i]) void'(push_rate(conns[i], NEAR_RATE, 0));
      wait_queues(200);
      step(16);
      handles.delete();
      foreach (conns[i]) begin
        desc = enqueue_one(conns[i], lengths[i]);
        merge_rank[longint'(desc[38:0])] = lengths[i];
        handles.push_back(longint'(desc[38:0]));
      end
      wait_queues(200);

      foreach (group[r]) begin
        span = near_span(group[r]);
        round_handles.delete();
        foreach (handles[i]) if (round_of[i] == r) round_handles.push_back(handles[i]);
        wait_time(group_x[r] - 80);
        release_mode = 1;
        step(2);
        for (int lane = 0; lane < LANES; lane++) begin
          void'(push_enq(make_desc(fillers[lane][0], 64), 1'b1, make_desc(fillers[lane][1], 64), 1'b1, 0));
        end
        wait_queues(200);
        wait_time(group_x[r] + span + 40);
        merge_pairs.delete();
        near_fillers = 0;
        near_capture = 1;
        release_mode = 0;
        start = cycle;
        while (near_live(round_handles) > 0 && cycle - start < 300) step(4);
        step(8);
        near_capture = 0;
        merge_check($sformatf("near round at %0d", group_x[r]));
      end
    end
    $display("merge: %0d near rounds, %0d pairs replayed", rounds.size(), merge_checked - checked);
  endtask

  // Each lane in turn releases 24 segments a few units apart in one window,
  // with rel_ready high in one cycle of seven. The pair buffer then stays
  // full, and the lane's output queue fills between the cycles in which the
  // merge takes a pair from it, with a third entry and a fourth arriving
  // around the take. Slot 0 of every pair must not be scheduled later than
  // slot 1.
  localparam int STREAM_SEGMENTS = 24;
  localparam int STREAM_PERIOD = 7;

  task automatic merge_stream();
    int fillers[LANES][2];
    int conns[2][STREAM_SEGMENTS];
    int all[$];
    longint handles[2][$];
    longint at_cycle[2];
    longint start;
    int pairs;
    int lane;
    logic [63:0] desc;

    pairs = 0;
    for (int group = 0; group < 2; group++) begin
      near_group(fillers);
      all.delete();
      for (int i = 0; i < 2; i++) begin
        lane = 2 * group + i;
        handles[i].delete();
        for (int k = 0; k < STREAM_SEGMENTS; k++) begin
          conns[i][k] = near_conn(lane);
          all.push_back(conns[i][k]);
        end
      end
      near_bases(all, model.now_estimate(cycle) + NEAR_LEAD);
      foreach (all[i]) void'(push_rate(all[i], NEAR_RATE, 0));
      wait_queues(200);
      step(16);
      for (int i = 0; i < 2; i++) begin
        at_cycle[i] = model.now_estimate(cycle) + 150 + 200 * i;
        for (int k = 0; k < STREAM_SEGMENTS; k++) begin
          desc = enqueue_one(conns[i][k], near_length(at_cycle[i]) + k);
          merge_rank[longint'(desc[38:0])] = near_length(at_cycle[i]) + k;
          handles[i].push_back(longint'(desc[38:0]));
        end
      end
      wait_queues(200);

      merge_pairs.delete();
      merge_capture = 1;
      for (int i = 0; i < 2; i++) begin
        wait_time(at_cycle[i] - 20);
        start = cycle;
        while (near_live(handles[i]) > 0 && cycle - start < 400) begin
          release_mode = 0;
          step(1);
          release_mode = 1;
          step(STREAM_PERIOD - 1);
        end
        release_mode = 0;
      end
      merge_capture = 0;
      foreach (merge_pairs[p]) begin
        if (merge_pairs[p].count < 2) continue;
        pairs++;
        a_stream_order: assert (merge_pairs[p].slot[0].rank <= merge_pairs[p].slot[1].rank)
        else fail($sformatf("merge stream: pair%s leaves slot 0 later than slot 1", merge_text(merge_pairs[p])));
      end
    end
    $display("merge: %0d stream pairs", pairs);
  endtask

  // Lane 3 holds a head and a second, and lane 0 a head that follows the
  // second. The second lies just below an odd multiple of 2^13 units and the
  // head of lane 0 just above, so that their T first differ in bit 13. Slot 1
  // must take the second.
  task automatic merge_straddle();
    longint at_cycle[3];
    longint boundary;
    int lanes[3] = '{3, 3, 0};
    int fillers[LANES][2];
    int conns[$];
    longint handles[$];
    longint start;
    logic [63:0] desc;

    near_group(fillers);
    foreach (lanes[i]) conns.push_back(near_conn(lanes[i]));
    near_bases(conns, model.now_estimate(cycle) + NEAR_LEAD);
    boundary = ((near_base / UNIT + 200) / 512) * 512 + 256;
    if (boundary < near_base / UNIT + 200) boundary += 512;
    at_cycle = '{boundary - 31, boundary - 6, boundary + 6};
    foreach (conns[i]) void'(push_rate(conns[i], NEAR_RATE, 0));
    wait_queues(200);
    step(16);
    foreach (conns[i]) begin
      desc = enqueue_one(conns[i], near_length(at_cycle[i]));
      merge_rank[longint'(desc[38:0])] = near_length(at_cycle[i]);
      handles.push_back(longint'(desc[38:0]));
    end
    wait_queues(200);
    if (model.now_estimate(cycle) > at_cycle[0] - 80) begin
      fail($sformatf("merge: straddle round set up only at time %0d", model.now_estimate(cycle)));
    end

    // fillers with rel_ready low, then the round comes due
    wait_time(at_cycle[0] - 80);
    release_mode = 1;
    step(2);
    for (int lane = 0; lane < LANES; lane++) begin
      void'(push_enq(make_desc(fillers[lane][0], 64), 1'b1, make_desc(fillers[lane][1], 64), 1'b1, 0));
    end
    wait_queues(200);
    wait_time(at_cycle[2] + 40);
    merge_pairs.delete();
    near_fillers = 0;
    near_capture = 1;
    release_mode = 0;
    start = cycle;
    while (near_live(handles) > 0 && cycle - start < 300) step(4);
    step(8);
    near_capture = 0;
    a_straddle_left: assert (near_live(handles) == 0)
    else fail("merge: straddle round still held 300 cycles after rel_ready rose");
    merge_check($sformatf("straddle round at %0d units", boundary * UNIT));
  endtask

  // A segment placed with its T one window past the reach of the calendar
  // must go to the farthest bucket, never to the bucket being drained. Each
  // lane holds eight such segments, each in a chain of its own, whose T lies
  // 254 to 257 windows after its enqueue, so that one of them is exactly one
  // window past the reach when its chain is first moved.
  task automatic reach_edge();
    int conns[$];
    for (int number = 0; number < 8; number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        conns.push_back(balanced_conn(lane, number));
        void'(push_rate(balanced_conn(lane, number), rate_for(255 * 16 + 8 * number, 1000), 0));
      end
    end
    wait_queues(200);
    step(16);
    for (int number = 0; number < 8; number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        loop_left[balanced_conn(lane, number)] = 1;
        loop_length[balanced_conn(lane, number)] = 1000;
        void'(enqueue_one(balanced_conn(lane, number), 64));
      end
      step(20);
    end
    wait_queues(200);
    while (model.outstanding() > 0) step(64);
  endtask

  task automatic read_kind(int n, output longint values[LANES]);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(counter_addr(lane, n), data);
      values[lane] = longint'(data);
    end
  endtask

  // Each phase moves the time base to shortly before time x, at which one
  // time bit rises and every bit below it falls, and every lane then holds
  // segments due on both sides of x: eight paced ones that were enqueued as
  // their first segment left, three of them in the window that starts at x,
  // and six unpaced ones enqueued in the cycles around x. Two of the paced ones have their rate repeated, which keeps T,
  // one moves two windows later but stays before x, which places it again,
  // and one moves earlier, which leaves a stale slot. The last phase crosses
  // the wrap of the time base.
  task automatic run_boundaries();
    longint offsets[8];
    longint stale_start[LANES];
    longint stale_end[LANES];
    longint reinsert_start[LANES];
    longint reinsert_end[LANES];
    longint half;
    longint x;
    longint now_dut;
    longint last_x;
    longint start;
    int order[$];
    int bit_number;
    int phases;
    int conn;

    watchdog = 40000;
    start_run(16, 6);
    set_window(4);
    model.late_mode = 1;
    reach_edge();

    offsets = '{-56, -24, -8, 4, 8, 12, 24, 56};
    read_kind(STALE, stale_start);
    read_kind(REINSERT, reinsert_start);
    phases = 0;
    last_x = model.now_estimate(cycle);

    // bits 14 to 19 at their first rises that come after the time of the
    // run, in time order, and every higher bit at its first rise
    order = '{18, 14, 15, 16, 19, 17};
    for (int bit_number = 20; bit_number <= 34; bit_number++) order.push_back(bit_number);
    foreach (order[i]) begin
      bit_number = order[i];
      now_dut = model.now_estimate(cycle) + 1000;
      half = 64'd1 << (bit_number - 5);
      if (bit_number == 34) x = (now_dut / WRAP_CYCLES + 1) * WRAP_CYCLES;
      else x = (now_dut / (2 * half)) * (2 * half) + half;
      if (x < now_dut) x += 2 * half;
      $display("boundaries: time bit %0d rises at cycle %0d, now %0d", bit_number, x, model.now_estimate(cycle));

      // the paced rates, which put each second segment at its offset from x,
      // since the first segments are scheduled about 270 cycles before x
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (offsets[k]) void'(push_rate(balanced_conn(lane, 20 + k), rate_for(270 + offsets[k], 1000), 0));
      end
      wait_queues(200);
      step(16);

      // moves of at most 2^27 cycles, each leaving every send base within half the wrap
      reg_write(CTRL, 32'd0);
      while (x - 450 - model.now_estimate(cycle) > (64'd1 << 27)) begin
        time_load(model.now_estimate(cycle) + (64'd1 << 27));
      end

      // A move that leaves the bases of the last phase more than S behind
      // waits for a scrub pass, which raises them before they would reach
      // half the wrap at x.
      if (x - last_x > (64'd1 << 27)) begin
        time_load(x - 2000);
        scrub_pass(4000);
      end
      time_load(x - 450);
      reg_write(CTRL, 32'd1);
      last_x = x;

      // first segments at x - 300, each followed by its second as it leaves
      wait_time(x - 300);
      foreach (offsets[k]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          conn = balanced_conn(lane, 20 + k);
          loop_left[conn] = 1;
          loop_length[conn] = 1000;
          void'(enqueue_one(conn, 64));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (offsets[k]) begin
          conn = balanced_conn(lane, 20 + k);
          while (loop_left[conn] != 0 || pending_enq[conn]) step(1);
        end
      end
      step(8);
      for (int lane = 0; lane < LANES; lane++) begin
        void'(push_rate(balanced_conn(lane, 20), rate_for(270 + offsets[0] + 40, 1000), 0));
        void'(push_rate(balanced_conn(lane, 21), rate_for(270 + offsets[1], 1000), 0));
        void'(push_rate(balanced_conn(lane, 22), rate_for(270 + offsets[2], 1000), 0));
        void'(push_rate(balanced_conn(lane, 27), rate_for(270 + offsets[7] - 40, 1000), 0));
      end
      wait_time(x - 14);
      for (int k = 0; k < 6; k++) begin
        for (int lane = 0; lane < LANES; lane += 2) begin
          void'(push_enq(make_desc(balanced_conn(lane, 40 + k), 64), 1'b1, make_desc(balanced_conn(lane + 1, 40 + k), 64),
                         1'b1, cycle + 4 * k + lane / 2));
        end
      end
      wait_queues(200);
      start = cycle;
      while (model.outstanding() > 0) begin
        step(8);
        if (cycle - start > 2000) begin
          fail($sformatf("cycle %0d: %0d segments of the phase at time bit %0d still held after 2000 cycles", cycle,
                         model.outstanding(), bit_number));
          model.list_outstanding(8);
          break;
        end
      end
      step(32);
      phases++;
    end
    read_kind(STALE, stale_end);
    read_kind(REINSERT, reinsert_end);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("boundaries: lane %0d, %0d phases: %0d stale slots, %0d placed again", lane, phases,
               delta(stale_end[lane], stale_start[lane]), delta(reinsert_end[lane], reinsert_start[lane]));
      a_boundary_stale: assert (delta(stale_end[lane], stale_start[lane]) == phases)
      else fail($sformatf("lane %0d: STALE grew by %0d in %0d phases with one copy each", lane,
                          delta(stale_end[lane], stale_start[lane]), phases));
      a_boundary_reinsert: assert (delta(reinsert_end[lane], reinsert_start[lane]) == phases)
      else fail($sformatf("lane %0d: REINSERT grew by %0d in %0d phases with one slot moved later in place each",
                          lane, delta(reinsert_end[lane], reinsert_start[lane]), phases));
    end
    crossing_phases();
    drain(2000);
    check_counters(0);
    finish_run();
  endtask

  // For each time bit from 11 to 33, one segment a lane is scheduled about
  // 40 cycles before time x, where the bit rises, and a rate update then
  // moves it in place to 24 cycles after x. The lane pops it when its old
  // window comes due and compares the new T with the next window across the
  // rising bit. It must place it again and release it no earlier than the
  // window of x + 24.
  task automatic crossing_phases();
    localparam int FIRST_BIT = 11;
    localparam int LAST_BIT = 33;
    longint half;
    longint x;
    longint last_x;
    longint now_dut;
    longint start;
    int conn;

    watchdog += 20000;
    last_x = model.now_estimate(cycle);
    for (int bit_number = FIRST_BIT; bit_number <= LAST_BIT; bit_number++) begin
      half = 64'd1 << (bit_number - 5);
      now_dut = model.now_estimate(cycle) + 500;
      x = (now_dut / (2 * half)) * (2 * half) + half;
      if (x < now_dut) x += 2 * half;

      for (int lane = 0; lane < LANES; lane++) void'(push_rate(balanced_conn(lane, 30), rate_for(182, 1000), 0));
      wait_queues(200);

      // the same moves as the phases above, and none for a rise close ahead
      if (x - 450 - model.now_estimate(cycle) > 200) begin
        reg_write(CTRL, 32'd0);
        while (x - 450 - model.now_estimate(cycle) > (64'd1 << 27)) begin
          time_load(model.now_estimate(cycle) + (64'd1 << 27));
        end
        if (x - last_x > (64'd1 << 27)) begin
          time_load(x - 2000);
          scrub_pass(4000);
        end
        time_load(x - 450);
        reg_write(CTRL, 32'd1);
      end
      last_x = x;

      wait_time(x - 250);
      for (int lane = 0; lane < LANES; lane++) begin
        conn = balanced_conn(lane, 30);
        loop_left[conn] = 1;
        loop_length[conn] = 1000;
        void'(enqueue_one(conn, 64));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        conn = balanced_conn(lane, 30);
        while (loop_left[conn] != 0 || pending_enq[conn]) step(1);
      end
      step(8);
      for (int lane = 0; lane < LANES; lane++) void'(push_rate(balanced_conn(lane, 30), rate_for(246, 1000), 0));
      wait_queues(200);

      start = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        conn = balanced_conn(lane, 30);
        while (model.held[conn] != null && cycle - start < 1000) step(4);
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    bit acked;
    longint rise;
    longint ack_cycle;

    watchdog = 40000;

    // minimum lengths from the power-up state
    fork
      begin
        repeat (4) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        reg_reset_active = 1'b0;
      end
      begin
        step(8);
        rst_n <= 1'b1;
      end
    join
    step(2);
    wait_ready(2000);
    expect_reg(STATUS, 32'h0000_0F0F, "STATUS after reset");
    time_calibrate();
    expect_reg(CTRL, 32'd1, "CTRL reset value");
    expect_reg(WINDOW, 32'd8, "WINDOW reset value");
    expect_reg(K, 32'(K_RESET), "K reset value");

    // core reset alone in mid-traffic, with a register read in the first cycle after it
    model.late_mode = 1;
    release_mode = 2;
    release_percent = 85;
    enq_per_cycle = 0.25;
    rate_per_cycle = 0.05;
    traffic = LIGHT_TRAFFIC;
    step(1000 + $urandom_range(200));
    reg_write(K, 32'h0123_4567);
    step($urandom_range(50));
    fork
      begin
        traffic = NO_TRAFFIC;
        core_reset(8);
      end
      begin
        step(8);
        void'(enqueue_one(balanced_conn(2, 100), 64));
        void'(push_rate(balanced_conn(3, 100), 400000000, 0));
        reg_read(K, data);
        a_read_after_core_reset: assert (data == 32'(K_RESET))
        else fail($sformatf("K read in the first cycle after a core reset returned %08h", data));
      end
    join
    wait_ready(2000);
    reg_read(STATUS, data);
    a_init_done: assert (data[3:0] == 4'hF)
    else fail($sformatf("STATUS %08h with enq_ready high after a core reset", data));
    drain(2000);
    expect_reg(STATUS, 32'h0000_0F0F, "STATUS after a core reset in traffic");
    for (int lane = 0; lane < 2; lane++) begin
      expect_reg(counter_addr(lane, RELEASED), 32'd0, "RELEASED after a core reset");
      expect_reg(counter_addr(lane, REWRITE), 32'd0, "REWRITE after a core reset");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(counter_addr(lane, FREE_SLOTS), 32'(LANE_SLOTS), "FREE_SLOTS after a core reset");
    end
    expect_reg(CTRL, 32'd1, "CTRL after a core reset");
    time_calibrate();
    model.late_mode = 1;
    traffic = LIGHT_TRAFFIC;

    // register-port reset alone in mid-traffic, then an access in its first cycle after
    reg_write(K, 32'h0765_4321);
    step(500);
    reg_reset(4);
    reg_read(K, data);
    a_reg_reset_keeps: assert (data == 32'h0765_4321)
    else fail($sformatf("K changed to %08h by a register-port reset", data));
    reg_write(K, 32'(K_RESET));
    step(300);
    drain(4000);
    check_counters(0);
    traffic = LIGHT_TRAFFIC;

    // register-port reset in each cycle of a write and of a read
    for (int offset = 0; offset < 14; offset++) begin
      reg_read(K, previous);
      written = 32'h1000_0000 + 32'(offset);
      fork
        reg_access(offset % 2 == 0, K, written, data, acked);
        begin
          repeat (offset) @(posedge reg_clk);
          reg_reset(4);
        end
      join
      reg_read(K, data);
      if (offset % 2 == 0) begin
        a_write_once: assert (data == previous || data == written)
        else fail($sformatf("register-port reset %0d cycles into a write left K at %08h", offset, data));
      end else begin
        a_read_clean: assert (data == previous)
        else fail($sformatf("register-port reset %0d cycles into a read: the next read gave %08h", offset, data));
      end
      expect_reg(ID, ID_VALUE, "ID after a register-port reset");
      reg_write(K, 32'(K_RESET));
      expect_reg(K, 32'(K_RESET), "K written after a register-port reset");
    end
    drain(4000);

    // core reset in each cycle of a register access
    for (int offset = 0; offset < 14; offset++) begin
      reg_write(K, 32'h0200_0000);
      written = 32'h0300_0000 + 32'(offset);
      fork
        reg_access(offset % 2 == 1, K, written, data, acked);
        begin
          repeat (offset) @(posedge reg_clk);
          @(tick);
          core_reset(8);
          rise = cycle;
        end
      join
      ack_cycle = reg_ack_cycle;
      a_access_done: assert (acked)
      else fail($sformatf("register access with a core reset %0d reg cycles in was never acknowledged", offset));
      if (offset % 2 == 0) begin
        a_read_reset: assert ((data == 32'h0200_0000 && ack_cycle < rise + 32) || data == 32'(K_RESET))
        else fail($sformatf("read with a core reset %0d reg cycles in returned %08h, acknowledged %0d cycles after the reset",
                            offset, data, ack_cycle - rise));
      end
      wait_ready(2000);
      reg_read(K, data);
      if (offset % 2 == 1) begin
        a_write_reset: assert (data == written || (data == 32'(K_RESET) && ack_cycle < rise + 32))
        else fail($sformatf("write with a core reset %0d reg cycles in left K at %08h, acknowledged %0d cycles after the reset",
                            offset, data, ack_cycle - rise));
      end
      model.k = longint'(data);
      time_calibrate();
    end

    // both resets in mid-traffic with a write in flight: together, core first, port first
    for (int order = 0; order < 3; order++) begin
      reg_write(K, 32'h0400_0000);
      model.late_mode = 1;
      traffic = LIGHT_TRAFFIC;
      step(400);
      fork
        reg_access(1'b1, K, 32'h0500_0000, data, acked);
        begin
          repeat (2) @(posedge reg_clk);
          case (order)
            0: begin
              @(tick);
              traffic = NO_TRAFFIC;
              fork
                core_reset(8);
                reg_reset(4);
              join
            end
            1: begin
              @(tick);
              traffic = NO_TRAFFIC;
              fork
                core_reset(8);
                begin
                  repeat (3) @(posedge reg_clk);
                  reg_reset(4);
                end
              join
            end
            default: begin
              reg_reset(4);
              @(tick);
              traffic = NO_TRAFFIC;
              core_reset(8);
            end
          endcase
        end
      join
      traffic = NO_TRAFFIC;
      reg_read(K, data);
      a_both_resets: assert (data == 32'(K_RESET) || (order == 1 && data == 32'h0500_0000))
      else fail($sformatf("K %08h after both resets (order %0d)", data, order));
      model.k = longint'(data);
      wait_ready(2000);
      expect_reg(STATUS, 32'h0000_0F0F, "STATUS after both resets");
      expect_reg(counter_addr(1, RELEASED), 32'd0, "RELEASED after both resets");
      expect_reg(WINDOW, 32'd8, "WINDOW after both resets");
      reg_write(K, 32'(K_RESET));
      time_calibrate();
    end

    // traffic after the last reset, and the end checks
    model.late_mode = 1;
    traffic = LIGHT_TRAFFIC;
    step(1000);
    drain(4000);
    check_counters(0);
    finish_run();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] unmapped[$];
    logic [31:0] values[$];
    longint start;
    longint finish;
    int held_conn;
    int lanes_done;
    int kind;

    watchdog = 70000;
    start_run(16, 6);

    // reset values
    expect_reg(ID, ID_VALUE, "ID");
    expect_reg(CTRL, 32'd1, "CTRL");
    expect_reg(WINDOW, 32'd8, "WINDOW");
    expect_reg(K, 32'(K_RESET), "K");
    expect_reg(STATUS, 32'h0000_0F0F, "STATUS");
    expect_reg(BIST_CTRL, 32'd0, "BIST_CTRL");
    expect_reg(BIST_STATUS, 32'd0, "BIST_STATUS");
    time_calibrate();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < OPERATIONS; n++) expect_reg(counter_addr(lane, n), 32'd0, "counter");
      expect_reg(counter_addr(lane, FREE_SLOTS), 32'(LANE_SLOTS), "FREE_SLOTS");
      expect_reg(counter_addr(lane, 9), 32'd0, "unlisted counter");
      expect_reg(counter_addr(lane, 15), 32'd0, "unlisted counter");
      for (int n = 0; n < FREE_SLOTS; n++) expect_reg(snapshot_addr(lane, n), 32'd0, "snapshot counter");
      expect_reg(snapshot_addr(lane, FREE_SLOTS), 32'd0, "unlisted snapshot counter");
      expect_reg(snapshot_addr(lane, 15), 32'd0, "unlisted snapshot counter");
    end
    expect_reg(SNAPSHOT, 32'd0, "SNAPSHOT");
    expect_reg(SNAPSHOT_CYCLES, 32'd0, "SNAPSHOT_CYCLES");
    unmapped = '{16'h0028, 16'h0040, 16'h00FC, 16'h0300, 16'h0304, 16'h0400, 16'h1000, 16'h8000,
                 16'hFFFC};
    foreach (unmapped[i]) expect_reg(unmapped[i], 32'd0, "unmapped address");

    // writes to read-only and unmapped addresses are ignored
    reg_write(ID, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(BIST_STATUS, 32'hFFFF_FFFF);
    reg_write(counter_addr(1, ENQUEUED), 32'hFFFF_FFFF);
    reg_write(counter_addr(2, FREE_SLOTS), 32'h0000_0001);
    reg_write(16'h0028, 32'hFFFF_FFFF);
    reg_write(16'h0300, 32'hFFFF_FFFF);
    expect_reg(ID, ID_VALUE, "ID after a write");
    expect_reg(STATUS, 32'h0000_0F0F, "STATUS after a write");
    expect_reg(BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    expect_reg(counter_addr(1, ENQUEUED), 32'd0, "counter after a write");
    expect_reg(counter_addr(2, FREE_SLOTS), 32'(LANE_SLOTS), "FREE_SLOTS after a write");
    expect_reg(16'h0028, 32'd0, "unmapped address after a write");
    expect_reg(16'h0300, 32'd0, "unmapped address after a write");

    // the first capture holds the cycles since the core reset, and zero counts
    reg_write(SNAPSHOT, 32'd0);
    start = reg_req_cycle - reset_rise;
    finish = reg_ack_cycle - reset_rise;
    reg_read(SNAPSHOT_CYCLES, data);
    a_snapshot_first: assert (longint'(data) + SNAPSHOT_FROM_RESET >= start &&
                              longint'(data) + SNAPSHOT_FROM_RESET <= finish)
    else fail($sformatf("SNAPSHOT_CYCLES %0d at a capture %0d to %0d cycles after the core reset ended", data,
                        start, finish));
    expect_reg(SNAPSHOT, 32'd0, "SNAPSHOT after a capture");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < OPERATIONS; n++) expect_reg(snapshot_addr(lane, n), 32'd0, "snapshot counter of an idle lane");
    end
    value = data;
    reg_write(SNAPSHOT_CYCLES, 32'h0000_0001);
    reg_write(snapshot_addr(3, RELEASED), 32'hFFFF_FFFF);
    expect_reg(SNAPSHOT_CYCLES, value, "SNAPSHOT_CYCLES after a write to it");
    expect_reg(snapshot_addr(3, RELEASED), 32'd0, "snapshot counter after a write to it");

    // read-write fields
    reg_write(CTRL, 32'hFFFF_FFFE);
    expect_reg(CTRL, 32'd0, "CTRL after writing 0xFFFFFFFE");
    reg_write(CTRL, 32'hFFFF_FFFF);
    expect_reg(CTRL, 32'd1, "CTRL after writing 0xFFFFFFFF");
    values = '{32'h1234_5678, 32'hFFFF_FFFF, 32'h0000_0001, 32'(K_RESET)};
    foreach (values[i]) begin
      reg_write(K, values[i]);
      expect_reg(K, values[i], "K");
    end

    // WINDOW and TIME are written only while disabled and empty
    reg_write(WINDOW, 32'd5);
    expect_reg(WINDOW, 32'd8, "WINDOW written while enabled");
    reg_write(TIME, 32'd16);
    reg_read(TIME, data);
    a_time_enabled: assert (data > 32'd2000)
    else fail($sformatf("TIME written while enabled reads %0d", data));
    time_calibrate();
    reg_write(CTRL, 32'd0);
    values = '{32'd5, 32'd2, 32'd31, 32'h25, 32'd16, 32'd4, 32'd0, 32'd8};
    foreach (values[i]) begin
      value = values[i];
      expected = (value[4:0] < 4) ? 32'd4 : (value[4:0] > 16) ? 32'd16 : 32'(value[4:0]);
      reg_write(WINDOW, value);
      expect_reg(WINDOW, expected, "WINDOW written while disabled");
    end
    model.window = 8;
    time_load(model.now_estimate(cycle) + 100000);
    time_load(WRAP_CYCLES - 40);
    step(100);
    time_calibrate();

    // the second load moves time back, so the lanes set their send bases and refuse a march
    expect_rebasing("after a load back to 40 cycles before the wrap");
    reg_write(BIST_CTRL, 32'h1);
    expect_reg(BIST_STATUS, 32'h0000_0004, "BIST_STATUS after a start while the send bases are set");
    wait_status(32'h0000_0F0F, 3000);
    reg_write(CTRL, 32'd1);

    // march test refused while enabled
    reg_write(BIST_CTRL, 32'h1);
    expect_reg(BIST_STATUS, 32'h0000_0004, "BIST_STATUS after a start while enabled");
    expect_reg(BIST_CTRL, 32'd0, "BIST_CTRL");

    // and while disabled with a segment held in lane 1
    held_conn = balanced_conn(1, 3);
    void'(push_rate(held_conn, rate_for(600, 1000), 0));
    wait_queues(100);
    step(16);
    loop_left[held_conn] = 1;
    loop_length[held_conn] = 1000;
    void'(enqueue_one(held_conn, 64));
    while (loop_left[held_conn] != 0) step(1);
    wait_queues(100);
    step(16);
    reg_write(CTRL, 32'd0);
    reg_write(WINDOW, 32'd6);
    expect_reg(WINDOW, 32'd8, "WINDOW written with a lane not empty");
    reg_write(BIST_CTRL, 32'h2);
    expect_reg(BIST_STATUS, 32'h0000_0404, "BIST_STATUS after a start with a lane not empty");
    drain(3000);
    rebase_cases();

    // Time near 0x1F000000 cycles puts a send base of 0 ahead of now. The
    // march tests below clear the bases, and the scrubs that follow each
    // must set them to now - S again.
    reg_write(CTRL, 32'd0);
    time_load(64'h1F00_0000);
    wait_status(32'h0000_0F0F, 3000);

    march_faults();

    // a stuck cell in each macro kind, in every lane; the other macros must pass
    for (kind = 1; kind <= 3; kind++) begin
      pacer_macro_fault_pkg::fault_kind = kind;
      pacer_macro_fault_pkg::fault_addr = int'($urandom_range(kind == 3 ? 127 : 255));
      pacer_macro_fault_pkg::fault_bit = int'($urandom_range(kind == 2 ? 127 : 63));
      pacer_macro_fault_pkg::fault_value = 1'($urandom_range(1));
      reg_write(BIST_CTRL, 32'hF);
      start = cycle;
      expect_reg(BIST_STATUS, 32'h0101_0101, "BIST_STATUS just after a start");
      forever begin
        step(500);
        reg_read(BIST_STATUS, data);
        lanes_done = 0;
        for (int lane = 0; lane < LANES; lane++) if (data[lane * 8 + 1] && !data[lane * 8]) lanes_done++;
        if (lanes_done == LANES) break;
        if (cycle - start > 13000) begin
          fail($sformatf("march test not done after %0d cycles: BIST_STATUS %08h", cycle - start, data));
          break;
        end
      end
      pacer_macro_fault_pkg::fault_kind = 0;
      expected = (kind == 1) ? 32'h1A : (kind == 2) ? 32'hC2 : 32'h22;
      $display("registers: stuck cell in macro kind %0d at word %0d bit %0d: BIST_STATUS %08h after %0d cycles",
               kind, pacer_macro_fault_pkg::fault_addr, pacer_macro_fault_pkg::fault_bit, data,
               cycle - start);
      a_bist_result: assert (data == {4{expected[7:0]}})
      else fail($sformatf("macro kind %0d fault: BIST_STATUS %08h, expected %08h", kind, data,
                          {4{expected[7:0]}}));
      wait_status(32'h0000_0F0F, 2000);
    end
    model.flow_state_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(counter_addr(lane, FREE_SLOTS), 32'(LANE_SLOTS), "FREE_SLOTS after a march test");
    end

    reg_write(CTRL, 32'd1);
    time_calibrate();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_prompt($sformatf("case d, lane %0d after the march tests", lane), balanced_conn(lane, 7), 100, 3000);
    end
    walk_after_march();

    // traffic after the march tests
    counters_rebase();
    model.late_mode = 1;
    release_mode = 2;
    release_percent = 80;
    enq_per_cycle = 0.3;
    rate_per_cycle = 0.05;
    traffic = LIGHT_TRAFFIC;
    step(1500);
    snapshot_check(1);
    drain(4000);
    check_counters(0);
    snapshot_check(0);
    finish_run();
  endtask

  // STATUS bits 3:0 stay clear while the lanes set the send bases after a load
  task automatic expect_rebasing(string what);
    logic [31:0] data;
    reg_read(STATUS, data);
    a_rebasing: assert (data[LANES-1:0] == '0)
    else fail($sformatf("%s: STATUS %08h in the cycles in which the send bases are set", what, data));
  endtask

  // An unpaced segment on an idle block is processed within 64 cycles of its
  // acceptance and then leaves within the release allowance.
  task automatic expect_prompt(string what, int conn, int length, longint limit);
    longint accepted;
    int count;
    int tag;
    count = release_count[conn];
    tag = push_enq(make_desc(conn, length), 1'b1, 64'd0, 1'b0, 0);
    wait_accepted(tag, 3000, what);
    if (!accepted_at.exists(tag)) return;
    accepted = accepted_at[tag];

    watchdog += limit;
    while (release_count[conn] == count && cycle - accepted < limit) step(1);
    if (release_count[conn] == count) begin
      fail($sformatf("%s: connection %0d not released within %0d cycles of its acceptance", what, conn, limit));
      return;
    end
    $display("registers: %s: connection %0d left %0d cycles after its acceptance", what, conn,
             last_release[conn] - accepted);
    a_prompt: assert (last_release[conn] - accepted <= PROCESS_LAG + LATE_ALLOWANCE)
    else fail($sformatf("%s: connection %0d left %0d cycles after its acceptance, bound %0d", what, conn,
                        last_release[conn] - accepted, PROCESS_LAG + LATE_ALLOWANCE));
  endtask

  // Loads of TIME that would leave a send base ahead of now. Each case starts
  // from a core reset, so that a segment held by one case cannot hold up the
  // next.
  task automatic rebase_cases();
    segment held;
    int paced;
    int tag;

    // a: back by 2^16 cycles from a base of 0
    core_reset(8);
    wait_status(32'h0000_0F0F, 2000);
    model.late_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(64'h1FFF_0000);
    expect_rebasing("case a");
    reg_write(CTRL, 32'd1);
    expect_prompt("case a", 5, 100, 70000);

    // b: forward by 2^28 cycles from a base of about 2^26 cycles
    core_reset(8);
    wait_ready(2000);
    model.late_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(SCRUB_JUMP);
    reg_write(CTRL, 32'd1);
    expect_prompt("case b, first segment", 9, 0, 3000);
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    time_load(model.now_estimate(cycle) + (64'd1 << 28) + 2000);
    reg_write(CTRL, 32'd1);
    expect_prompt("case b", 9, 100, 3000);

    // c: back from 0x0C000000 to 0x00100000 cycles
    core_reset(8);
    wait_ready(2000);
    model.late_mode = 1;
    reg_write(CTRL, 32'd0);
    time_load(64'h0C00_0000);
    reg_write(CTRL, 32'd1);
    expect_prompt("case c, first segment", 13, 0, 3000);
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    time_load(64'h0010_0000);
    reg_write(CTRL, 32'd1);
    expect_prompt("case c", 13, 100, 3000);

    // e: a forward load of 1,000 cycles keeps the base of a paced connection,
    // whose first segment after the reset is due at g x L = 4,000 cycles
    core_reset(8);
    wait_ready(2000);
    model.late_mode = 1;
    paced = balanced_conn(2, 5);
    void'(push_rate(paced, rate_for(4000, 1000), 0));
    wait_queues(100);
    step(16);
    void'(enqueue_one(paced, 1000));
    drain(6000);
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    time_load(model.now_estimate(cycle) + 1000);
    reg_write(CTRL, 32'd1);
    tag = push_enq(make_desc(paced, 1000), 1'b1, 64'd0, 1'b0, 0);
    wait_accepted(tag, 3000, "case e");
    held = model.held[paced];
    if (held != null) begin
      expect_lo[held.handle] = held.options[0].t_lo;
      expect_hi[held.handle] = held.options[0].t_hi;
      expect_rule[held.handle] = "case e, base kept across a forward load of 1,000 cycles";
      $display("registers: case e: T from %0d to %0d cycles, base from %0d", held.options[0].t_lo / UNIT,
               held.options[0].t_hi / UNIT, held.base_lo / UNIT);
    end else begin
      fail($sformatf("cycle %0d: case e: connection %0d holds no segment after its acceptance", cycle, paced));
    end
    drain(6000);
  endtask

  // f: after the march tests, a forward load of 2,000 cycles that takes the
  // sum of forward moves past 2^26 cycles keeps the base of a paced
  // connection of lane 2 behind now, although the walk after a march sets
  // every base
  task automatic walk_after_march();
    segment held;
    int paced;
    int tag;

    // clear the sum of forward moves
    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    time_load(model.now_estimate(cycle) + REBASE_MOVE + 2000);
    wait_status(32'h0000_0F0F, 3000);
    time_load(model.now_estimate(cycle) + REBASE_MOVE - 1000);
    reg_write(CTRL, 32'd1);

    // a base from a release, with g x L = 8,000 cycles
    paced = balanced_conn(2, 5);
    void'(push_rate(paced, rate_for(8000, 1000), 0));
    wait_queues(100);
    step(16);
    void'(enqueue_one(paced, 1000));
    drain(3000);

    reg_write(CTRL, 32'd0);
    wait_status(32'h0000_0F00, 2000);
    time_load(model.now_estimate(cycle) + 2000);
    expect_rebasing("case f");
    reg_write(CTRL, 32'd1);
    tag = push_enq(make_desc(paced, 1000), 1'b1, 64'd0, 1'b0, 0);
    wait_accepted(tag, 3000, "case f");
    held = model.held[paced];
    if (held != null) begin
      expect_lo[held.handle] = held.options[0].t_lo;
      expect_hi[held.handle] = held.options[0].t_hi;
      expect_rule[held.handle] = "case f, base kept by the walk after a forward load of 2,000 cycles";
      $display("registers: case f: T from %0d to %0d cycles, base from %0d", held.options[0].t_lo / UNIT,
               held.options[0].t_hi / UNIT, held.base_lo / UNIT);
    end else begin
      fail($sformatf("cycle %0d: case f: connection %0d holds no segment after its acceptance", cycle, paced));
    end
    drain(8000);
  endtask

  // Faults that a stuck-at cell does not stand for, one in every macro kind at
  // once. The first case is the first march test after reset, so that it sees
  // the sequence of backgrounds from its reset state.
  task automatic march_faults();
    int width[4];
    int words[4];
    int aggressor;

    watchdog += 3 * 12000;
    width = '{0, 64, 128, 64};
    words = '{0, 256, 256, 128};

    // a short to a bit whose number differs in bit 0, 1 or 3, which only
    // background 1, 2 or 3 sets apart
    for (int kind = 1; kind <= 3; kind++) begin
      pacer_macro_fault_pkg::cell_fault[kind] = pacer_macro_fault_pkg::CELL_SHORT;
      pacer_macro_fault_pkg::cell_addr[kind] = int'($urandom_range(words[kind] - 1));
      pacer_macro_fault_pkg::cell_bit[kind] = int'($urandom_range(width[kind] - 1));
      pacer_macro_fault_pkg::aggressor_bit[kind] = pacer_macro_fault_pkg::cell_bit[kind] ^ (kind == 3 ? 8 : kind);
    end
    march_case("short in a word, backgrounds 1, 2, 3", 3'b111);

    // A write that raises a bit sets the same bit of another word, a higher
    // word in the flow-state macros and a lower one in the bucket table. A
    // march that only writes and reads each background in rising order misses
    // the first. The descriptor macros get a transition fault.
    for (int kind = 1; kind <= 3; kind++) begin
      pacer_macro_fault_pkg::cell_fault[kind] = pacer_macro_fault_pkg::CELL_COUPLING;
      pacer_macro_fault_pkg::cell_bit[kind] = int'($urandom_range(width[kind] - 1));
      pacer_macro_fault_pkg::cell_value[kind] = 1'($urandom_range(1));
      aggressor = int'($urandom_range(1, words[kind] - 2));
      pacer_macro_fault_pkg::aggressor_addr[kind] = aggressor;
      pacer_macro_fault_pkg::cell_addr[kind] = (kind == 1) ? int'($urandom_range(aggressor + 1, words[kind] - 1))
                                                           : int'($urandom_range(aggressor - 1));
    end
    pacer_macro_fault_pkg::cell_fault[2] = pacer_macro_fault_pkg::CELL_TRANSITION;
    march_case("coupling up, transition, coupling down", 3'b111);

    // A read right after a write of the same word comes only where element 5
    // starts at word 0, and in the 256-word macros also where element 3
    // starts at word 255. A read that inverts its cell is not found, because
    // every read of a word is followed by a write of it before the next read.
    for (int kind = 1; kind <= 3; kind++) begin
      pacer_macro_fault_pkg::cell_fault[kind] = pacer_macro_fault_pkg::CELL_SLOW_WRITE;
      pacer_macro_fault_pkg::cell_addr[kind] = 0;
      pacer_macro_fault_pkg::cell_bit[kind] = int'($urandom_range(width[kind] - 1));
    end
    pacer_macro_fault_pkg::cell_fault[3] = pacer_macro_fault_pkg::CELL_READ_FLIP;
    pacer_macro_fault_pkg::cell_addr[3] = int'($urandom_range(words[3] - 1));
    march_case("slow write at word 0, read flip", 3'b011);
  endtask

  // one march test of every lane, from its start to the FAIL bits of the
  // macro kinds in found
  task automatic march_case(string what, logic [3:1] found);
    localparam longint MARCH_CYCLES = 10242;
    logic [31:0] data;
    logic [7:0] expected;
    longint request;
    int lanes_done;

    expected = 8'h02 | (found[1] ? 8'h18 : 8'h00) | (found[2] ? 8'hC0 : 8'h00) | (found[3] ? 8'h20 : 8'h00);
    reg_write(BIST_CTRL, 32'hF);
    request = reg_req_cycle;
    step(9500);
    forever begin
      reg_read(BIST_STATUS, data);
      lanes_done = 0;
      for (int lane = 0; lane < LANES; lane++) if (data[lane * 8 + 1] && !data[lane * 8]) lanes_done++;
      if (lanes_done != 0 && reg_ack_cycle - request < MARCH_CYCLES) begin
        fail($sformatf("%s: march test done %0d cycles after its start: BIST_STATUS %08h", what,
                       reg_ack_cycle - request, data));
        break;
      end
      if (lanes_done == LANES) break;
      if (cycle - request > 13000) begin
        fail($sformatf("%s: march test not done after %0d cycles: BIST_STATUS %08h", what, cycle - request, data));
        break;
      end
      step(100);
    end

    for (int kind = 1; kind <= 3; kind++) pacer_macro_fault_pkg::cell_fault[kind] = pacer_macro_fault_pkg::CELL_GOOD;
    $display("registers: %s: BIST_STATUS %08h after %0d cycles", what, data, cycle - request);
    a_march_case: assert (data == {4{expected}})
    else fail($sformatf("%s: BIST_STATUS %08h, expected %08h", what, data, {4{expected}}));
    wait_status(32'h0000_0F0F, 2000);
  endtask

  // Under traffic a capture must lie between two reads of the live counters.
  // With the block quiet every count but OPERATIONS, which scrubs advance,
  // must match the live one.
  task automatic snapshot_check(bit busy);
    longint opening[LANES][COUNTERS];
    longint closing[LANES][COUNTERS];
    longint taken[LANES][COUNTERS];
    longint first;
    longint second;
    longint first_request;
    longint first_ack;
    longint shortest;
    longint longest;
    logic [31:0] data;
    int changed;

    reg_write(SNAPSHOT, 32'hFFFF_FFFF);
    first_request = reg_req_cycle;
    first_ack = reg_ack_cycle;
    reg_read(SNAPSHOT_CYCLES, data);
    first = longint'(data);
    if (busy) read_counters(opening);
    reg_write(SNAPSHOT, 32'hFFFF_FFFF);
    shortest = reg_req_cycle - first_ack;
    longest = reg_ack_cycle - first_request;
    read_counters(closing);
    reg_read(SNAPSHOT_CYCLES, data);
    second = longint'(data);
    read_snapshot(taken);
    a_snapshot_cycles: assert (delta(second, first) >= shortest && delta(second, first) <= longest)
    else fail($sformatf("SNAPSHOT_CYCLES advanced by %0d between captures %0d to %0d cycles apart",
                        delta(second, first), shortest, longest));
    changed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < FREE_SLOTS; n++) begin
        if (busy && delta(closing[lane][n], opening[lane][n]) != 0) changed++;
        if (busy && delta(taken[lane][n], opening[lane][n]) > delta(closing[lane][n], opening[lane][n])) begin
          fail($sformatf("snapshot counter %0d of lane %0d is %0d, outside the reads %0d and %0d around its capture",
                         n, lane, taken[lane][n], opening[lane][n], closing[lane][n]));
        end
        if (!busy && n != OPERATIONS && taken[lane][n] != closing[lane][n]) begin
          fail($sformatf("snapshot counter %0d of lane %0d is %0d with the block quiet, the counter %0d", n, lane,
                         taken[lane][n], closing[lane][n]));
        end
      end
    end
    if (busy) begin
      $display("registers: capture under traffic %0d cycles after another, %0d counters moving around it",
               delta(second, first), changed);
      if (changed < LANES * 4) fail($sformatf("only %0d counters moved around a capture under traffic", changed));
    end else begin
      $display("registers: capture with the block quiet %0d cycles after another", delta(second, first));
    end
  endtask

  // full load

  localparam int FULL_HELD = 100;
  localparam int FULL_LENGTH = 16000;
  localparam int FULL_NEAREST = 2000;
  localparam int FULL_FARTHEST = 6000;
  localparam real FULL_UPDATES = 0.43;
  localparam int FULL_WARMUP = 8000;
  localparam int FULL_WINDOW = 20000;
  localparam int FULL_WINDOWS = 3;

  // states of a held connection
  localparam int FULL_HOLDS = 0;
  localparam int FULL_PACING = 1;
  localparam int FULL_READY = 2;

  bit full_feeding = 0;
  int full_state[LANES * FULL_HELD];
  longint full_base[LANES * FULL_HELD];
  longint full_time[LANES * FULL_HELD];
  longint full_paced_at[LANES * FULL_HELD];
  int full_ready[LANES][$];
  int full_filler[LANES];
  int full_lane = 0;
  int full_scanned = 0;
  int full_update_lane = 0;
  real full_credit = 0.0;
  longint full_repaced = 0;

  // The gap is rounded as the reciprocal unit rounds it, so the time kept is
  // the segment's T and becomes the connection's next send base.
  function automatic longint full_rate(int conn);
    longint target;
    longint rate;
    real gap;
    target = (model.dut_hi(cycle) + FULL_NEAREST + $urandom_range(FULL_FARTHEST - FULL_NEAREST)) * UNIT;
    rate = rate_for((target - full_base[conn]) / UNIT, FULL_LENGTH);
    gap = model.gap_value(model.gap_code(rate, model.k));
    full_time[conn] = full_base[conn] + model.product(gap, FULL_LENGTH, 0);
    return rate;
  endfunction

  // held connections whose segment has left
  function automatic void full_scan();
    int conn;
    for (int n = 0; n < 16; n++) begin
      conn = full_scanned;
      full_scanned = (full_scanned + 1) % (LANES * FULL_HELD);
      if (full_state[conn] == FULL_HOLDS && usable(conn)) begin
        full_base[conn] = full_time[conn];
        full_state[conn] = FULL_PACING;
        full_paced_at[conn] = cycle;
        full_repaced++;
        void'(push_rate(conn, full_rate(conn), 0));
      end else if (full_state[conn] == FULL_PACING && last_update[conn] >= full_paced_at[conn] &&
                   cycle - last_update[conn] >= UPDATE_REACH) begin
        full_state[conn] = FULL_READY;
        full_ready[conn % LANES].push_back(conn);
      end
    end
  endfunction

  // rate updates to held segments
  function automatic void full_update();
    int lane;
    int conn;
    full_credit += FULL_UPDATES;
    if (full_credit > 2.0) full_credit = 2.0;
    if (full_credit < 1.0 || rate_q.size() > 0) return;
    lane = full_update_lane;
    full_update_lane = (full_update_lane + 1) % LANES;
    for (int tries = 0; tries < 16; tries++) begin
      conn = lane_conn(lane, int'($urandom_range(FULL_HELD - 1)));
      if (full_state[conn] == FULL_HOLDS && model.held[conn] != null && cycle - last_update[conn] >= 64 &&
          full_time[conn] > (model.dut_hi(cycle) + 100) * UNIT) begin
        void'(push_rate(conn, full_rate(conn), 0));
        full_credit -= 1.0;
        return;
      end
    end
  endfunction

  // a held connection that is ready, else the lane's next idle unpaced one
  function automatic int full_next(int lane);
    int conn;
    if (full_ready[lane].size() > 0) begin
      conn = full_ready[lane].pop_front();
      full_state[conn] = FULL_HOLDS;
      return conn;
    end
    for (int tries = 0; tries < CONNS / LANES - FULL_HELD; tries++) begin
      conn = lane_conn(lane, FULL_HELD + full_filler[lane]);
      full_filler[lane] = (full_filler[lane] + 1) % (CONNS / LANES - FULL_HELD);
      if (usable(conn)) return conn;
    end
    return -1;
  endfunction

  function automatic logic [63:0] full_desc(int conn);
    return make_desc(conn, (conn < LANES * FULL_HELD) ? FULL_LENGTH : 64);
  endfunction

  // two lanes a cycle, in turn
  function automatic void full_enqueue();
    int first;
    int second;
    while (enq_q.size() < 2) begin
      first = full_next(full_lane);
      second = full_next((full_lane + 1) % LANES);
      full_lane = (full_lane + 2) % LANES;
      if (first < 0) begin
        first = second;
        second = -1;
      end
      if (first < 0) break;
      void'(push_enq(full_desc(first), 1'b1, (second >= 0) ? full_desc(second) : 64'd0, second >= 0, 0));
    end
  endfunction

  function automatic string full_cut(longint count, longint cycles);
    longint scaled;
    scaled = count * 100000 / cycles;
    return $sformatf("%0d.%05d", scaled / 100000, scaled % 100000);
  endfunction

  task automatic run_full_load();
    longint opening[LANES][COUNTERS];
    longint closing[LANES][COUNTERS];
    longint first_cycles;
    longint last_cycles;
    longint cycles;
    longint captured;
    longint operations;
    longint work;
    longint lane_operations;
    longint lane_work;
    longint repaced_before;
    longint repaced_at;
    longint enq_low_before;
    longint enq_low_at;
    longint rate_low_before;
    longint rate_low_at;
    int kinds[$];
    logic [31:0] data;
    string lanes;

    kinds = '{REWRITE, ENQUEUED, RELEASED, STALE, REINSERT, DUPLICATE};
    watchdog = 150000;
    start_run(16, 6);
    for (int conn = 0; conn < LANES * FULL_HELD; conn++) begin
      full_state[conn] = FULL_HOLDS;
      full_base[conn] = 0;
      full_time[conn] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) full_filler[lane] = 0;

    full_feeding = 1;
    fork
      while (full_feeding) begin
        full_scan();
        full_update();
        full_enqueue();
        @(tick);
      end
      begin
        step(FULL_WARMUP);

        // windows between captures, each even so that every lane has half as many slots
        measuring = 1;
        count_ready_low = 1;
        reg_write(SNAPSHOT, 32'd1);
        captured = reg_ack_cycle;
        repaced_before = full_repaced;
        enq_low_before = enq_low_cycles;
        rate_low_before = rate_low_cycles;
        reg_read(SNAPSHOT_CYCLES, data);
        first_cycles = longint'(data);
        last_cycles = first_cycles;
        read_snapshot(opening);
        for (int window = 1; window <= FULL_WINDOWS; window++) begin
          step(FULL_WINDOW - int'(cycle - captured));

          // A retake in the next register cycle comes about 84 core cycles
          // later, an even count, so one more register cycle is waited
          // before it to change the parity.
          forever begin
            reg_write(SNAPSHOT, 32'd1);
            captured = reg_ack_cycle;
            repaced_at = full_repaced;
            enq_low_at = enq_low_cycles;
            rate_low_at = rate_low_cycles;
            reg_read(SNAPSHOT_CYCLES, data);
            cycles = delta(longint'(data), last_cycles);
            if (cycles % 2 == 0) break;
            @(posedge reg_clk);
          end
          if (window == FULL_WINDOWS) measuring = 0;
          read_snapshot(closing);

          operations = 0;
          work = 0;
          lanes = "";
          for (int lane = 0; lane < LANES; lane++) begin
            lane_work = 0;
            foreach (kinds[i]) lane_work += delta(closing[lane][kinds[i]], opening[lane][kinds[i]]);
            lane_operations = delta(closing[lane][OPERATIONS], opening[lane][OPERATIONS]);
            lanes = {lanes, $sformatf(" %0d/%0d/%0d", lane_work, lane_operations - lane_work,
                                      cycles / 2 - lane_operations)};
            operations += lane_operations;
            work += lane_work;
          end
          $display("full_load: window %0d cycles %0d to %0d after the first capture", window,
                   delta(last_cycles, first_cycles), delta(longint'(data), first_cycles));
          $display("full_load: %0d rewrites (%0d pacing a segment that had left), %0d enqueued, %0d released, %0d stale, %0d reinserted, %0d late",
                   window_sum(opening, closing, REWRITE), repaced_at - repaced_before,
                   window_sum(opening, closing, ENQUEUED), window_sum(opening, closing, RELEASED),
                   window_sum(opening, closing, STALE), window_sum(opening, closing, REINSERT),
                   window_sum(opening, closing, LATE));
          $display("full_load: %s updates and %s enqueues a cycle, enq_ready low %0d cycles, rate_ready low %0d cycles",
                   full_cut(window_sum(opening, closing, REWRITE), cycles),
                   full_cut(window_sum(opening, closing, ENQUEUED) + window_sum(opening, closing, DUPLICATE), cycles),
                   enq_low_at - enq_low_before, rate_low_at - rate_low_before);
          $display("full_load: counted operations, scrubs and empty slots of each lane's %0d slots:%s", cycles / 2, lanes);
          $display("FIGURE full_load_ops %s", full_cut(operations, cycles));
          $display("FIGURE full_load_work %s", full_cut(work, cycles));
          opening = closing;
          last_cycles = longint'(data);
          repaced_before = repaced_at;
          enq_low_before = enq_low_at;
          rate_low_before = rate_low_at;
        end
        count_ready_low = 0;
        full_feeding = 0;
      end
    join

    drain(20000);
    check_counters(0);
    finish_run();
  endtask

  initial begin
    for (int c = 0; c < CONNS; c++) begin
      pending_enq[c] = 1'b0;
      loop_left[c] = 0;
      loop_length[c] = 0;
      last_release[c] = 0;
      first_release[c] = 0;
      release_count[c] = 0;
      last_update[c] = -1000;
      last_enqueue[c] = -1000;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < COUNTERS; n++) counter_base[lane][n] = 0;
    end
    model = new();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", model.trace_conn));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("pacer_tb: test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "line_rate": run_line_rate();
      "pacing": run_pacing();
      "races": run_races();
      "capacity": run_capacity();
      "calendar": run_calendar();
      "stall_wrap": run_stall_wrap();
      "merge": run_merge();
      "boundaries": run_boundaries();
      "resets": run_resets();
      "registers": run_registers();
      "full_load": run_full_load();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
