module pacer_probe;

  localparam int LANES = 4;

  // a counter taken at a capture holds the operations issued three edges before it
  localparam int COUNT_LAG = 3;

  typedef enum int {NONE, ENQUEUE, REWRITE, POP, MOVE, SCRUB} kind_t;

  typedef struct {
    bit issue;
    kind_t grant;
    bit held;
    int queued;
    bit room;
    bit enqueue_blocked;
    bit rewrite_head;
    bit rewrite_blocked;
    int gap_entries;
    int recip_entries;
    int chain_count;
    bit due_found;
    bit pop_ready;
    bit pop_blocked;
    bit merge_room;
    bit move_ready;
    int rewrite_index;
    int pop_index;
    string stages;
    bit enq_ready;
    string queues;
  } lane_state_t;

  typedef struct {
    int lane;
    longint at_cycle;
    lane_state_t state;
  } idle_slot_t;

  longint cycle = 0;
  longint slots[LANES][$];
  longint issued[LANES][$];
  longint captures[$];
  longint counted[LANES][$];
  idle_slot_t idle_slots[$];
  bit was_measuring = 0;

`define LANE_STATE(n) \
    state[n].issue = pacer_tb.dut.u_lane_``n``.issue_cycle && pacer_tb.dut.u_lane_``n``.lane_run; \
    state[n].grant = kind_t'(int'(pacer_tb.dut.u_lane_``n``.grant)); \
    state[n].held = pacer_tb.dut.u_lane_``n``.held_valid; \
    state[n].queued = int'(pacer_tb.dut.u_router.queue_count[n]); \
    state[n].room = pacer_tb.dut.u_lane_``n``.enqueue_possible; \
    state[n].enqueue_blocked = pacer_tb.dut.u_lane_``n``.enqueue_blocked; \
    state[n].rewrite_head = pacer_tb.dut.u_lane_``n``.head_valid; \
    state[n].rewrite_blocked = pacer_tb.dut.u_lane_``n``.rewrite_blocked; \
    state[n].gap_entries = int'(pacer_tb.dut.u_lane_``n``.gap_occupancy); \
    state[n].recip_entries = int'(pacer_tb.dut.u_lane_``n``.recip_in_flight); \
    state[n].chain_count = int'(pacer_tb.dut.u_lane_``n``.chain_count); \
    state[n].due_found = pacer_tb.dut.u_lane_``n``.u_release_engine.due_found; \
    state[n].pop_ready = pacer_tb.dut.u_lane_``n``.pop_ready; \
    state[n].pop_blocked = pacer_tb.dut.u_lane_``n``.pop_blocked; \
    state[n].merge_room = pacer_tb.dut.u_lane_``n``.rel_ready; \
    state[n].move_ready = pacer_tb.dut.u_lane_``n``.move_ready; \
    state[n].rewrite_index = int'(pacer_tb.dut.u_lane_``n``.head_index); \
    state[n].pop_index = int'(pacer_tb.dut.u_lane_``n``.chain_head_index); \
    state[n].stages = ""; \
    for (int k = 1; k <= 8; k++) begin \
      if (pacer_tb.dut.u_lane_``n``.stage_valid[k]) begin \
        state[n].stages = {state[n].stages, stage_text(k, int'(pacer_tb.dut.u_lane_``n``.tag[k].kind), \
                                                       int'(pacer_tb.dut.u_lane_``n``.tag[k].index))}; \
      end \
    end \
    state[n].enq_ready = pacer_tb.enq_ready; \
    state[n].queues = $sformatf("%0d %0d %0d %0d, free slots %0d %0d %0d %0d, sweeps %0d%0d%0d%0d", \
      pacer_tb.dut.u_router.queue_count[0], pacer_tb.dut.u_router.queue_count[1], \
      pacer_tb.dut.u_router.queue_count[2], pacer_tb.dut.u_router.queue_count[3], \
      pacer_tb.dut.u_lane_0.free_slots, pacer_tb.dut.u_lane_1.free_slots, \
      pacer_tb.dut.u_lane_2.free_slots, pacer_tb.dut.u_lane_3.free_slots, \
      pacer_tb.dut.u_lane_0.sweep_active, pacer_tb.dut.u_lane_1.sweep_active, \
      pacer_tb.dut.u_lane_2.sweep_active, pacer_tb.dut.u_lane_3.sweep_active);

  function automatic string stage_text(int stage, int kind, int index);
    kind_t named;
    named = kind_t'(kind);
    return $sformatf(" %0d:%s/%0d", stage, named.name(), index);
  endfunction

  // what each kind of work was doing in a slot; empty when the lane had none
  function automatic string cause_of(lane_state_t state);
    string cause;
    cause = "";
    if (state.held && !state.room) cause = {cause, " enqueue without a free slot;"};
    if (state.held && state.room && state.enqueue_blocked) cause = {cause, " enqueue interlocked;"};
    if (state.held && state.room && !state.enqueue_blocked) cause = {cause, " enqueue ready;"};
    if (!state.held && state.queued > 0) cause = {cause, $sformatf(" %0d in the router queue, none held;", state.queued)};
    if (state.rewrite_head && state.rewrite_blocked) cause = {cause, " rewrite interlocked;"};
    if (state.rewrite_head && !state.rewrite_blocked) cause = {cause, " rewrite ready;"};
    if (!state.rewrite_head && state.gap_entries + state.recip_entries > 0) begin
      cause = {cause, $sformatf(" %0d updates in the reciprocal unit, none ready;", state.recip_entries)};
    end
    if (state.pop_ready && !state.merge_room) cause = {cause, " due head, merge queue full;"};
    if (state.pop_ready && state.merge_room && state.pop_blocked) cause = {cause, " due head interlocked;"};
    if (state.pop_ready && state.merge_room && !state.pop_blocked) cause = {cause, " due head ready;"};
    if (state.move_ready) cause = {cause, " far chain ready;"};
    if (state.chain_count > 0 && !state.pop_ready && !state.move_ready) begin
      cause = {cause, $sformatf(" chain of %0d, head not fetched;", state.chain_count)};
    end
    if (state.chain_count == 0 && state.due_found) cause = {cause, " due bucket found, chain not loaded;"};
    return cause;
  endfunction

  // The counters' window runs from COUNT_LAG edges before the first capture
  // of the measurement to as many before its last.
  function automatic void report();
    longint first;
    longint last;
    int idle[LANES];
    int waiting;
    string cause;
    if (captures.size() < 2) begin
      $display("probe: %0d snapshot captures while measuring, no window", captures.size());
      return;
    end
    first = captures[0] - COUNT_LAG;
    last = captures[$] - COUNT_LAG;
    waiting = 0;
    for (int lane = 0; lane < LANES; lane++) idle[lane] = 0;
    foreach (idle_slots[i]) begin
      if (idle_slots[i].at_cycle <= first || idle_slots[i].at_cycle > last) continue;
      cause = cause_of(idle_slots[i].state);
      idle[idle_slots[i].lane]++;
      if (cause != "") waiting++;
      $display("probe: idle slot, lane %0d cycle %0d (+%0d) %s:%s", idle_slots[i].lane, idle_slots[i].at_cycle,
               idle_slots[i].at_cycle - first, idle_slots[i].state.grant.name(),
               cause == "" ? " no work waiting" : cause);
      $display("probe:   rewrite index %0d, pop index %0d, stages%s; enq_ready %0d, router queues %s",
               idle_slots[i].state.rewrite_index, idle_slots[i].state.pop_index, idle_slots[i].state.stages,
               idle_slots[i].state.enq_ready, idle_slots[i].state.queues);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("probe: lane %0d issued %0d operations in %0d slots, %0d idle; the snapshots counted %0d", lane,
               issued[lane][last] - issued[lane][first], slots[lane][last] - slots[lane][first], idle[lane],
               counted[lane][$] - counted[lane][0]);
      if (issued[lane][last] - issued[lane][first] != counted[lane][$] - counted[lane][0]) begin
        $display("probe: FAIL lane %0d issued and counted operations differ", lane);
      end
    end
    $display("probe: %0d cycles, %0d idle slots with work waiting", last - first, waiting);
  endfunction

  always @(posedge pacer_tb.clk) begin
    lane_state_t state[LANES];
    idle_slot_t slot;
    longint slot_count;
    longint issue_count;

    `LANE_STATE(0)
    `LANE_STATE(1)
    `LANE_STATE(2)
    `LANE_STATE(3)
    for (int lane = 0; lane < LANES; lane++) begin
      slot_count = (cycle == 0) ? 0 : slots[lane][cycle - 1];
      issue_count = (cycle == 0) ? 0 : issued[lane][cycle - 1];
      if (state[lane].issue) begin
        slot_count++;
        if (state[lane].grant inside {ENQUEUE, REWRITE, POP, MOVE}) begin
          issue_count++;
        end else if (pacer_tb.measuring) begin
          slot.lane = lane;
          slot.at_cycle = cycle;
          slot.state = state[lane];
          idle_slots.push_back(slot);
        end
      end
      slots[lane].push_back(slot_count);
      issued[lane].push_back(issue_count);
    end

    if (pacer_tb.measuring && pacer_tb.dut.u_csr.snapshot === 1'b1) captures.push_back(cycle);

    // the shadow registers are complete eight cycles after a capture
    if (captures.size() > 0 && cycle == captures[$] + 9) begin
      for (int lane = 0; lane < LANES; lane++) begin
        longint sum;
        sum = 0;
        for (int n = 0; n < 6; n++) sum += longint'(pacer_tb.dut.u_csr.snapshot_counter[lane][n]);
        counted[lane].push_back(sum);
      end
    end
    if (was_measuring && !pacer_tb.measuring) report();
    was_measuring = pacer_tb.measuring;
    cycle++;
  end

endmodule

bind pacer_tb pacer_probe u_probe ();
