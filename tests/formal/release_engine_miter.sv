module release_engine_miter
  import pacer_pkg::*;
  import pacer_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic                issue_cycle,
  input  logic [SHIFTS-1:0]   window_select,
  input  logic [TIME_W-1:0]   window_reach,
  input  logic [TIME_W-1:0]   cycle_mask,
  input  logic [TIME_W-1:0]   now_window,
  input  logic [TIME_W-1:0]   next_window,
  input  logic [BUCKET_W-1:0] now_bucket,
  input  logic [BUCKET_W-1:0] next_bucket,
  input  bucket_word_t        bt_read_word,
  input  logic                bt_write,
  input  logic [BUCKET_W-1:0] bt_write_bucket,
  input  bucket_word_t        bt_write_word,
  input  logic                insert_valid,
  input  logic [BUCKET_W-1:0] insert_bucket,
  input  logic                pending_valid,
  input  logic [BUCKET_W-1:0] pending_bucket,
  input  logic                fetch_grant,
  input  slot_word_t          fetch_word,
  input  logic                snoop_valid,
  input  logic [SLOT_W-1:0]   snoop_slot,
  input  slot_word_t          snoop_word,
  input  logic                pop_issue,
  input  logic                move_issue,
  input  logic                sweep_start
);

`define ENGINE_OUTPUTS(copy) \
  logic                copy``_bt_read; \
  logic [BUCKET_W-1:0] copy``_bt_read_bucket; \
  logic [BUCKETS-1:0]  copy``_occupied; \
  logic                copy``_fetch_request; \
  logic [SLOT_W-1:0]   copy``_fetch_slot; \
  logic                copy``_pop_ready; \
  logic [SLOT_W-1:0]   copy``_head_slot; \
  slot_word_t          copy``_head_word; \
  logic                copy``_move_ready; \
  logic [SLOT_W-1:0]   copy``_chain_head; \
  logic [INDEX_W-1:0]  copy``_chain_head_index; \
  logic                copy``_chain_loading; \
  logic [INDEX_W-1:0]  copy``_loaded_head_index; \
  logic [SLOT_W-1:0]   copy``_chain_tail; \
  logic [SLOT_W:0]     copy``_chain_count; \
  logic [EARLY_W-1:0]  copy``_chain_earliest; \
  logic [TIME_W-1:0]   copy``_reach_limit; \
  logic [BUCKET_W-1:0] copy``_reach_bucket; \
  logic                copy``_sweep_active; \
  logic                copy``_sweep_chain; \
  logic [TIME_W-1:0]   copy``_sweep_after_window; \
  logic [BUCKET_W-1:0] copy``_sweep_after_bucket;

`define ENGINE_PORTS(copy) \
    .clk (clk), \
    .rst (rst), \
    .clear (clear), \
    .issue_cycle (issue_cycle), \
    .window_select (window_select), \
    .window_reach (window_reach), \
    .cycle_mask (cycle_mask), \
    .now_window (now_window), \
    .next_window (next_window), \
    .now_bucket (now_bucket), \
    .next_bucket (next_bucket), \
    .bt_read (copy``_bt_read), \
    .bt_read_bucket (copy``_bt_read_bucket), \
    .bt_read_word (bt_read_word), \
    .bt_write (bt_write), \
    .bt_write_bucket (bt_write_bucket), \
    .bt_write_word (bt_write_word), \
    .occupied (copy``_occupied), \
    .insert_valid (insert_valid), \
    .insert_bucket (insert_bucket), \
    .pending_valid (pending_valid), \
    .pending_bucket (pending_bucket), \
    .fetch_request (copy``_fetch_request), \
    .fetch_slot (copy``_fetch_slot), \
    .fetch_grant (fetch_grant), \
    .fetch_word (fetch_word), \
    .snoop_valid (snoop_valid), \
    .snoop_slot (snoop_slot), \
    .snoop_word (snoop_word), \
    .pop_ready (copy``_pop_ready), \
    .head_slot (copy``_head_slot), \
    .head_word (copy``_head_word), \
    .move_ready (copy``_move_ready), \
    .chain_head (copy``_chain_head), \
    .chain_head_index (copy``_chain_head_index), \
    .chain_loading (copy``_chain_loading), \
    .loaded_head_index (copy``_loaded_head_index), \
    .chain_tail (copy``_chain_tail), \
    .chain_count (copy``_chain_count), \
    .chain_earliest (copy``_chain_earliest), \
    .pop_issue (pop_issue), \
    .move_issue (move_issue), \
    .reach_limit (copy``_reach_limit), \
    .reach_bucket (copy``_reach_bucket), \
    .sweep_start (sweep_start), \
    .sweep_active (copy``_sweep_active), \
    .sweep_chain (copy``_sweep_chain), \
    .sweep_after_window (copy``_sweep_after_window), \
    .sweep_after_bucket_held (copy``_sweep_after_bucket)

  `ENGINE_OUTPUTS(original)
  `ENGINE_OUTPUTS(mutant)

  pacer_release_engine original (`ENGINE_PORTS(original));
  pacer_release_engine_mutant mutant (`ENGINE_PORTS(mutant));

  // issue cycles alternate, and the cycle after a reset is one
  logic started = 1'b0;
  logic reset_before = 1'b0;
  logic issue_before = 1'b0;
  logic sweep_chain_before = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= rst;
    issue_before <= issue_cycle;
    sweep_chain_before <= original_sweep_chain;
  end

  always_comb begin
    if (started) begin
      assume (issue_cycle == (reset_before || !issue_before));
    end
  end

  // outputs as the lane reads them
  always_comb begin
    output_bt_read: assert (original_bt_read == mutant_bt_read);
    output_occupied: assert (original_occupied == mutant_occupied);
    output_fetch_request: assert (original_fetch_request == mutant_fetch_request);
    output_fetch_slot: assert (original_fetch_slot == mutant_fetch_slot);
    output_pop_ready: assert (original_pop_ready == mutant_pop_ready);
    output_head_slot: assert (original_head_slot == mutant_head_slot);
    output_head_word: assert (original_head_word == mutant_head_word);
    output_move_ready: assert (original_move_ready == mutant_move_ready);
    output_chain_head: assert (original_chain_head == mutant_chain_head);
    output_chain_head_index: assert (original_chain_head_index == mutant_chain_head_index);
    output_chain_loading: assert (original_chain_loading == mutant_chain_loading);
    output_loaded_head_index: assert (original_loaded_head_index == mutant_loaded_head_index);
    output_chain_tail: assert (original_chain_tail == mutant_chain_tail);
    output_chain_count: assert (original_chain_count == mutant_chain_count);
    output_chain_earliest: assert (original_chain_earliest == mutant_chain_earliest);
    output_reach_limit: assert (original_reach_limit == mutant_reach_limit);
    output_reach_bucket: assert (original_reach_bucket == mutant_reach_bucket);
    output_sweep_active: assert (original_sweep_active == mutant_sweep_active);
    output_sweep_chain: assert (original_sweep_chain == mutant_sweep_chain);

    // the bucket table takes the address only with its read enable, and the
    // sweep position goes only into the pop of a sweep chain
`ifdef UNGATED
    output_bt_read_bucket: assert (original_bt_read_bucket == mutant_bt_read_bucket);
    output_sweep_after_window: assert (original_sweep_after_window == mutant_sweep_after_window);
    output_sweep_after_bucket: assert (original_sweep_after_bucket == mutant_sweep_after_bucket);
`else
    if (original_bt_read) begin
      output_bt_read_bucket: assert (original_bt_read_bucket == mutant_bt_read_bucket);
    end
    if (original_sweep_chain || sweep_chain_before) begin
      output_sweep_after_window: assert (original_sweep_after_window == mutant_sweep_after_window);
      output_sweep_after_bucket: assert (original_sweep_after_bucket == mutant_sweep_after_bucket);
    end
`endif
  end

  // Registers of both copies are held equal as well, so that the induction
  // closes at a small depth. Where a mutant may differ, the equality is
  // required only where the engine reads the register.
`define SAME(name) assert (original.name == mutant.name)

  always_comb begin
    `SAME(release_window);
    `SAME(release_bucket);
    `SAME(reach_limit);
    `SAME(reach_bucket);
    `SAME(occupancy);
    `SAME(clear_valid);
    `SAME(chain_count);
    `SAME(chain_loading);
    `SAME(chain_far);
    `SAME(chain_sweep);
    `SAME(chain_head);
    `SAME(chain_head_index);
    `SAME(chain_tail);
    `SAME(chain_earliest);
    `SAME(bypass_valid);
    `SAME(bypass_word);
    `SAME(cache_valid);
    `SAME(cache_slot);
    `SAME(cache_word);
    `SAME(fetch_in_flight);
    `SAME(fetch_slot_held);
    `SAME(due_pending);
    `SAME(due_pending_window);
    `SAME(due_pending_bucket);
    `SAME(due_found);
    `SAME(due_bucket);
    `SAME(due_base);
    `SAME(due_start);
    `SAME(due_start_held);
    `SAME(due_upper);
    `SAME(due_lower);
    `SAME(due_wraps);
    `SAME(due_all);
    `SAME(due_behind);
    `SAME(due_cycle);
    `SAME(due_cycle_next);
    `SAME(sweep_active);
    `SAME(sweep_again);
    `SAME(sweep_settle);
  end

`ifdef MUTANT_106
  // the step count is read only during a sweep
  always_comb begin
    `SAME(clear_bucket);
    `SAME(sweep_pending);
    `SAME(sweep_pending_next);
    `SAME(sweep_pending_bucket);
    `SAME(sweep_next);
    `SAME(sweep_next_bucket);
    `SAME(sweep_base);
    `SAME(sweep_first);
    `SAME(sweep_upper);
    `SAME(sweep_lower);
    `SAME(sweep_wraps);
    `SAME(sweep_room);
    `SAME(sweep_found);
    `SAME(sweep_bucket);
    `SAME(sweep_first_held);
    `SAME(sweep_cycle);
    `SAME(sweep_cycle_next);
    if (original.sweep_active) begin
      `SAME(sweep_steps);
    end
  end
`endif

`ifdef MUTANT_103
  // A clear that ends before a cycle between issue cycles lets the mutant
  // copy a stale position into sweep_next while no sweep runs. The start of
  // a sweep writes the position again, and the search bounds and results
  // formed from the old one are not taken while sweep_settle is 2.
  logic bounds_taken;
  logic results_taken;

  assign bounds_taken = original.sweep_active && (original.sweep_settle != 2'd2 || issue_cycle);
  assign results_taken = original.sweep_active
                         && (original.sweep_settle == 2'd0 || (original.sweep_settle == 2'd1 && issue_cycle));

  always_comb begin
    `SAME(sweep_steps);
    if (original.clear_valid) begin
      `SAME(clear_bucket);
    end
    if (original.sweep_active) begin
      `SAME(sweep_next);
      `SAME(sweep_next_bucket);
      `SAME(sweep_pending);
    end
    if (original.sweep_pending || (original.sweep_active && original.sweep_settle == 2'd0)) begin
      `SAME(sweep_pending_next);
      `SAME(sweep_pending_bucket);
    end
    if (bounds_taken) begin
      `SAME(sweep_base);
      `SAME(sweep_first);
      `SAME(sweep_upper);
      `SAME(sweep_lower);
      `SAME(sweep_wraps);
      `SAME(sweep_room);
    end
    if (results_taken) begin
      `SAME(sweep_found);
      `SAME(sweep_bucket);
      `SAME(sweep_first_held);
      `SAME(sweep_cycle);
      `SAME(sweep_cycle_next);
    end
  end
`endif

endmodule
