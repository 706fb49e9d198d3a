module pacer_release_engine
  import pacer_pkg::*;
  import pacer_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic                issue_cycle,

  // time base
  input  logic [SHIFTS-1:0]   window_select,
  input  logic [TIME_W-1:0]   window_reach,
  input  logic [TIME_W-1:0]   cycle_mask,
  input  logic [TIME_W-1:0]   now_window,
  input  logic [TIME_W-1:0]   next_window,
  input  logic [BUCKET_W-1:0] now_bucket,
  input  logic [BUCKET_W-1:0] next_bucket,

  // bucket table read and the write beside it
  output logic                bt_read,
  output logic [BUCKET_W-1:0] bt_read_bucket,
  input  bucket_word_t        bt_read_word,
  input  logic                bt_write,
  input  logic [BUCKET_W-1:0] bt_write_bucket,
  input  bucket_word_t        bt_write_word,

  // occupancy, with a detach of the cycle before taken out
  output logic [BUCKETS-1:0]  occupied,
  input  logic                insert_valid,
  input  logic [BUCKET_W-1:0] insert_bucket,
  input  logic                pending_valid,
  input  logic [BUCKET_W-1:0] pending_bucket,

  // head fetch from the descriptor store
  output logic                fetch_request,
  output logic [SLOT_W-1:0]   fetch_slot,
  input  logic                fetch_grant,
  input  slot_word_t          fetch_word,
  input  logic                snoop_valid,
  input  logic [SLOT_W-1:0]   snoop_slot,
  input  slot_word_t          snoop_word,

  // operations
  output logic                pop_ready,
  output logic [SLOT_W-1:0]   head_slot,
  output slot_word_t          head_word,
  output logic                move_ready,
  output logic [SLOT_W-1:0]   chain_head,
  output logic [INDEX_W-1:0]  chain_head_index,
  output logic                chain_loading,
  output logic [INDEX_W-1:0]  loaded_head_index,
  output logic [SLOT_W-1:0]   chain_tail,
  output logic [SLOT_W:0]     chain_count,
  output logic [EARLY_W-1:0]  chain_earliest,
  input  logic                pop_issue,
  input  logic                move_issue,

  // reach of an insertion
  output logic [TIME_W-1:0]   reach_limit,
  output logic [BUCKET_W-1:0] reach_bucket,

  // sweep of the buckets that are not due, and the bucket that the present
  // sweep chain came from, by the window after it
  input  logic                sweep_start,
  output logic                sweep_active,
  output logic                sweep_chain,
  output logic [TIME_W-1:0]   sweep_after_window,
  output logic [BUCKET_W-1:0] sweep_after_bucket_held
);

  logic [TIME_W-1:0]   release_window;
  logic [BUCKET_W-1:0] release_bucket;
  logic                chain_sweep;
  logic                chain_far;
  logic                bypass_valid;
  bucket_word_t        bypass_word;
  logic                cache_valid;
  logic [SLOT_W-1:0]   cache_slot;
  slot_word_t          cache_word;
  logic                fetch_in_flight;
  logic [SLOT_W-1:0]   fetch_slot_held;
  logic                sweep_again;
  logic [1:0]          sweep_settle;
  logic [SLOT_W:0]     sweep_steps;
  logic [TIME_W-1:0]   sweep_next;
  logic [BUCKET_W-1:0] sweep_next_bucket;

  // find-first results, computed between issue cycles
  logic                due_found;
  logic [BUCKET_W-1:0] due_bucket;
  logic                sweep_found;
  logic [BUCKET_W-1:0] sweep_bucket;

  // search bounds, taken one cycle before the search
  logic [TIME_W-1:0]   due_base;
  logic [BUCKET_W-1:0] due_start;
  logic [BUCKET_W-1:0] due_upper;
  logic [BUCKET_W-1:0] due_lower;
  logic                due_wraps;
  logic [TIME_W-1:0]   sweep_base;
  logic [BUCKET_W-1:0] sweep_first;
  logic [BUCKET_W-1:0] sweep_upper;
  logic [BUCKET_W-1:0] sweep_lower;
  logic                sweep_wraps;
  logic                sweep_room;
  logic [TIME_W-1:0]   lag;
  logic                behind;
  logic                lagging;
  logic                due_all;
  logic                due_behind;
  logic                sweep_ahead;
  logic [BUCKET_W-1:0] due_first;
  logic [BUCKET_W-1:0] due_last;
  logic [BUCKET_W-1:0] sweep_from;
  logic [BUCKET_W-1:0] sweep_last;
  logic                sweep_wrap;

  // The due search covers all 128 buckets once C is that many windows past
  // P. C is behind P only after a backward load of TIME, and P then drops to C.
  assign lag = now_window - release_window;
  assign behind = lag[TIME_W-1];
  assign lagging = !behind && (lag & cycle_mask) != '0;
  assign due_first = release_bucket;
  assign due_last = lagging ? release_bucket - 1'b1 : now_bucket;

  // The sweep search ends at the bucket of the reach, which is fewer than
  // 128 windows after its first whenever it has room.
  assign sweep_ahead = earlier(next_window, sweep_next);
  assign sweep_from = sweep_ahead ? sweep_next_bucket : next_bucket;
  assign sweep_last = reach_bucket;
  assign sweep_wrap = sweep_ahead ? (sweep_last < sweep_next_bucket) : (sweep_last < next_bucket);

  // a range that passes bucket 127 is searched in two parts
  always_ff @(posedge clk) begin
    due_base <= release_window;
    due_start <= due_first;
    due_upper <= (due_last < due_first) ? BUCKET_W'(BUCKETS - 1) : due_last;
    due_wraps <= due_last < due_first;
    due_behind <= behind;
    sweep_base <= sweep_ahead ? sweep_next : next_window;
    sweep_first <= sweep_from;
    sweep_upper <= sweep_wrap ? BUCKET_W'(BUCKETS - 1) : sweep_last;
    sweep_lower <= sweep_last;
    sweep_wraps <= sweep_wrap;
    sweep_room <= !earlier(reach_limit, sweep_next) && !earlier(reach_limit, next_window);
  end

  // The end of the due search is held until the next issue cycle, where it
  // tells whether the search that found nothing reached C.
  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      due_lower <= due_last;
      due_all <= lagging;
    end
  end

  // Buckets between a search's start and the release pointer are empty, so a
  // search from the pointer of the cycle before finds the same bucket.
  logic [BUCKETS-1:0]  search_map;
  logic                due_hit;
  logic [BUCKET_W-1:0] due_hit_bucket;
  logic                sweep_hit;
  logic [BUCKET_W-1:0] sweep_hit_bucket;

  // A detached bucket's occupancy bit is cleared in the cycle after the
  // detach, and the search leaves it out until then. An insertion between
  // its read and its write is searched as if present.
  logic                clear_valid;
  logic [BUCKET_W-1:0] clear_bucket;

  logic [BUCKETS-1:0] occupancy;

  always_comb begin
    occupied = occupancy;
    if (clear_valid) begin
      occupied[clear_bucket] = 1'b0;
    end
    search_map = occupied;
    if (pending_valid) begin
      search_map[pending_bucket] = 1'b1;
    end
  end

  pacer_find_first u_due_search (
    .map         (search_map),
    .start       (due_start),
    .upper_last  (due_upper),
    .lower_last  (due_lower),
    .lower_valid (due_wraps),
    .found       (due_hit),
    .bucket      (due_hit_bucket)
  );

  pacer_find_first u_sweep_search (
    .map         (search_map),
    .start       (sweep_first),
    .upper_last  (sweep_upper),
    .lower_last  (sweep_lower),
    .lower_valid (sweep_wraps),
    .found       (sweep_hit),
    .bucket      (sweep_hit_bucket)
  );

  // The window of bucket b found from a base window in bucket f is b
  // windows into the base's cycle of 128 windows, or into the next cycle
  // when b is below f. Both cycle starts are ready before b is known.
  logic [BUCKET_W-1:0] due_start_held;
  logic [BUCKET_W-1:0] sweep_first_held;
  logic [TIME_W-1:0]   due_cycle;
  logic [TIME_W-1:0]   due_cycle_next;
  logic [TIME_W-1:0]   sweep_cycle;
  logic [TIME_W-1:0]   sweep_cycle_next;
  logic [TIME_W-1:0]   cycle_length;
  logic [TIME_W-1:0]   due_window;
  logic [BUCKET_W-1:0] sweep_after_bucket;
  logic                sweep_after_next;
  logic [TIME_W-1:0]   sweep_after;

  assign cycle_length = windows((BUCKET_W+1)'(BUCKETS), window_select);
  assign due_window = ((due_bucket < due_start_held) ? due_cycle_next : due_cycle)
                      | windows((BUCKET_W+1)'(due_bucket), window_select);

  // the sweep goes on from the window after the swept one, which starts the
  // next cycle after bucket 127
  assign sweep_after_bucket = sweep_bucket + 1'b1;
  assign sweep_after_next = sweep_bucket < sweep_first_held || sweep_bucket == BUCKET_W'(BUCKETS - 1);
  assign sweep_after = (sweep_after_next ? sweep_cycle_next : sweep_cycle)
                       | windows((BUCKET_W+1)'(sweep_after_bucket), window_select);

  // A new release pointer or sweep position is taken into its register in
  // the cycle after the issue cycle that chose it, which keeps the window
  // arithmetic out of the issue decision. No search result is taken in
  // between, and the reach is formed from the new pointer.
  logic                due_pending;
  logic [TIME_W-1:0]   due_pending_window;
  logic [BUCKET_W-1:0] due_pending_bucket;
  logic                sweep_pending;
  logic [TIME_W-1:0]   sweep_pending_next;
  logic [BUCKET_W-1:0] sweep_pending_bucket;

  // While a stalled release port holds P back, P is raised by whole cycles of
  // 128 windows once its time bits 33:31 trail those of C by 3 or 4. Its
  // bucket is kept and every bucket stays due, but P never lags by half the
  // wrap, where it would compare as later than C. A window found from an
  // older search base is raised as it is taken. A larger difference comes
  // only from a backward load of TIME, which puts P ahead of C.
  logic [2:0]          pointer_lag;
  logic                pointer_raise;

  assign pointer_lag = now_window[TIME_W-1 -: 3]
                       - (due_pending ? due_pending_window[TIME_W-1 -: 3] : release_window[TIME_W-1 -: 3]);
  assign pointer_raise = pointer_lag == 3'd3 || pointer_lag == 3'd4;

  // After a forward load of TIME, or in a long release stall, C can lead P by
  // many turns of 128 windows. While P trails C by two turns or more, a
  // window taken into P is moved to the turn two before C's. Its bucket and
  // more than one turn of lag are kept, so every bucket stays due and nothing
  // is passed over, and the search does not go round once for every turn.
  logic [TIME_W-1:0]   two_turns_back;
  logic                turns_raise;

  assign two_turns_back = (now_window - (cycle_length << 1)) & cycle_mask;
  assign turns_raise = !behind && (lag & (cycle_mask << 1)) != '0;

  // chain as seen in this cycle
  bucket_word_t      loaded_word;
  logic [SLOT_W-1:0] current_head;
  logic [SLOT_W:0]   current_count;

  assign loaded_word = bypass_valid ? bypass_word : bt_read_word;
  assign current_head = chain_loading ? loaded_word.head : chain_head;
  assign current_count = chain_loading ? loaded_word.count : chain_count;
  assign loaded_head_index = loaded_word.head_index;

  // whether the chain holds a due entry, compared on each source before the
  // choice
  logic current_due;

  always_comb begin
    if (!chain_loading) begin
      current_due = earlier(early_time(chain_earliest), next_window);
    end else if (bypass_valid) begin
      current_due = earlier(early_time(bypass_word.earliest), next_window);
    end else begin
      current_due = earlier(early_time(bt_read_word.earliest), next_window);
    end
  end

  // head word, with a write in this cycle merged in
  logic snoop_fetch;
  logic snoop_cache;

  assign head_slot = fetch_in_flight ? fetch_slot_held : cache_slot;
  assign snoop_fetch = snoop_valid && snoop_slot == fetch_slot_held;
  assign snoop_cache = snoop_valid && snoop_slot == cache_slot;
  assign head_word = fetch_in_flight ? (snoop_fetch ? snoop_word : fetch_word)
                                     : (snoop_cache ? snoop_word : cache_word);

  assign pop_ready = (chain_count != '0) && (cache_valid || fetch_in_flight) && !chain_far;
  assign move_ready = (chain_count != '0) && chain_far;

  // next chain, taken when the present one runs out
  logic chain_ends;
  logic take_due;
  logic take_sweep;

  assign chain_ends = (chain_count == '0) || move_issue || (pop_issue && chain_count == (SLOT_W+1)'(1));
  assign take_due = issue_cycle && chain_ends && due_found;
  // a sweep takes no result of a search bounded before its start moved
  assign take_sweep = issue_cycle && chain_ends && !due_found && sweep_active && sweep_found
                      && sweep_settle != 2'd2 && (sweep_steps < (SLOT_W+1)'(SLOTS));

  assign bt_read = take_due || take_sweep;

  // a sweep chain's bucket lies one window before the sweep position, which
  // moves in the cycle after the next take, once the pops of the chain have
  // read it
  assign sweep_chain = chain_sweep;
  assign sweep_after_window = sweep_next;
  assign sweep_after_bucket_held = sweep_next_bucket;

  // a detach of the bucket being written takes the word being written
  logic bypass_due;
  logic bypass_sweep;

  assign bypass_due = bt_write && bt_write_bucket == due_bucket;
  assign bypass_sweep = bt_write && bt_write_bucket == sweep_bucket;

  logic sweep_ends;

  assign sweep_ends = issue_cycle && sweep_active && sweep_settle == '0 && chain_ends && !take_due && !take_sweep
                      && (!sweep_found || sweep_steps >= (SLOT_W+1)'(SLOTS));
  assign bt_read_bucket = take_due ? due_bucket : sweep_bucket;

  // A search that finds nothing lets P follow C only if it reached C. After a
  // forward load of TIME the search of the issue cycle still ended at the old
  // C, and following would pass over every window in between.
  logic [BUCKET_W-1:0] follow_step;
  logic                follow;

  assign follow_step = now_bucket - due_lower;
  assign follow = due_all || (!lagging && follow_step[BUCKET_W-1:1] == '0);

  // head fetch between issue cycles
  assign fetch_request = !issue_cycle && (current_count != '0) && !cache_valid && !fetch_in_flight;
  assign fetch_slot = current_head;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      release_window <= now_window;
      release_bucket <= now_bucket;
      due_pending <= 1'b0;
      sweep_pending <= 1'b0;
      chain_count <= '0;
      chain_loading <= 1'b0;
      chain_far <= 1'b0;
      chain_sweep <= 1'b0;
      bypass_valid <= 1'b0;
      cache_valid <= 1'b0;
      fetch_in_flight <= 1'b0;
      clear_valid <= 1'b0;
      due_found <= 1'b0;
      sweep_found <= 1'b0;
      sweep_active <= 1'b0;
      sweep_again <= 1'b0;
      sweep_settle <= '0;
      sweep_steps <= '0;
      sweep_next <= '0;
      sweep_next_bucket <= '0;
    end else if (issue_cycle) begin
      if (pop_issue) begin
        chain_count <= chain_count - 1'b1;
        chain_head <= head_word.next;
        chain_head_index <= head_word.next_index;
        cache_valid <= 1'b0;
        if (chain_sweep) begin
          sweep_steps <= sweep_steps + 1'b1;
        end
      end
      if (move_issue) begin
        chain_count <= '0;
        cache_valid <= 1'b0;
      end
      if (fetch_in_flight && !pop_issue && !move_issue) begin
        cache_valid <= 1'b1;
      end
      fetch_in_flight <= 1'b0;

      clear_valid <= bt_read;
      if (bt_read) begin
        chain_loading <= 1'b1;
        chain_sweep <= take_sweep;
        chain_far <= 1'b0;
        bypass_valid <= take_due ? bypass_due : bypass_sweep;
      end
      due_pending <= take_due;
      sweep_pending <= take_sweep;
      if ((!due_found && follow) || behind) begin
        release_window <= now_window;
        release_bucket <= now_bucket;
      end
      // A late rewrite during a sweep may sit in a bucket already swept, so
      // another sweep follows. Its start moves back to C + 1, and the search
      // is bounded from there two issue cycles later.
      if (sweep_settle != '0) begin
        sweep_settle <= sweep_settle - 1'b1;
      end
      if (sweep_ends) begin
        sweep_active <= sweep_again || sweep_start;
        sweep_again <= 1'b0;
        sweep_steps <= '0;
        sweep_next <= next_window;
        sweep_next_bucket <= next_bucket;
        sweep_settle <= 2'd2;
      end
      if (sweep_start && !sweep_active) begin
        sweep_active <= 1'b1;
        sweep_steps <= '0;
        sweep_next <= next_window;
        sweep_next_bucket <= next_bucket;
        sweep_settle <= 2'd2;
      end else if (sweep_start && !sweep_ends) begin
        sweep_again <= 1'b1;
      end
    end else begin
      if (chain_loading) begin
        chain_count <= loaded_word.count;
        chain_head <= loaded_word.head;
        chain_head_index <= loaded_word.head_index;
        chain_tail <= loaded_word.tail;
        chain_earliest <= loaded_word.earliest;
      end
      chain_loading <= 1'b0;
      bypass_valid <= 1'b0;
      // A chain is judged due or far once, as it is loaded. A due chain held
      // by a stalled release port stays due, because its earliest window
      // ages past half the wrap and would then compare as later than C.
      if (chain_loading) begin
        chain_far <= !chain_sweep && (current_count != '0) && !current_due;
      end

      if (fetch_request && fetch_grant) begin
        fetch_in_flight <= 1'b1;
      end

      due_found <= due_hit && !due_behind;
      sweep_found <= sweep_hit && sweep_room;
      clear_valid <= 1'b0;
      if (due_pending) begin
        release_window <= turns_raise ? (two_turns_back | (due_pending_window & ~cycle_mask)) : due_pending_window;
        release_bucket <= due_pending_bucket;
      end
      if (pointer_raise) begin
        release_window[TIME_W-1 -: 3] <= now_window[TIME_W-1 -: 3] - 3'd2;
      end
      if (sweep_pending) begin
        sweep_next <= sweep_pending_next;
        sweep_next_bucket <= sweep_pending_bucket;
      end
      due_pending <= 1'b0;
      sweep_pending <= 1'b0;
    end
  end

  // insertions come in issue cycles and clears in the cycles between
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      occupancy <= '0;
    end else begin
      if (insert_valid) begin
        occupancy[insert_bucket] <= 1'b1;
      end
      if (clear_valid) begin
        occupancy[clear_bucket] <= 1'b0;
      end
    end
  end

  // reach of an insertion, P + 127 windows
  logic [TIME_W-1:0]   reach_base;
  logic [BUCKET_W-1:0] reach_base_bucket;

  assign reach_base = due_pending ? due_pending_window : release_window;
  assign reach_base_bucket = due_pending ? due_pending_bucket : release_bucket;

  always_ff @(posedge clk) begin
    reach_limit <= reach_base + window_reach;
    reach_bucket <= reach_base_bucket - 1'b1;
  end

  // data registers
  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      if (bt_read) begin
        bypass_word <= bt_write_word;
      end
      cache_word <= head_word;
      cache_slot <= head_slot;
      clear_bucket <= bt_read_bucket;
      due_pending_window <= due_window;
      due_pending_bucket <= due_bucket;
      sweep_pending_next <= sweep_after;
      sweep_pending_bucket <= sweep_after_bucket;
    end else begin
      if (fetch_request && fetch_grant) begin
        fetch_slot_held <= fetch_slot;
      end
      due_bucket <= due_hit_bucket;
      due_start_held <= due_start;
      due_cycle <= due_base & cycle_mask;
      due_cycle_next <= (due_base & cycle_mask) + cycle_length;
      sweep_bucket <= sweep_hit_bucket;
      sweep_first_held <= sweep_first;
      sweep_cycle <= sweep_base & cycle_mask;
      sweep_cycle_next <= (sweep_base & cycle_mask) + cycle_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      if (!issue_cycle && chain_loading) begin
        assert (loaded_word.count != '0) else $error("occupied bucket with no entry");
      end
      assert (!(pop_issue && !pop_ready)) else $error("pop issued without a head");
      assert (!(move_issue && !move_ready)) else $error("move issued without a far chain");
    end
  end

endmodule
