module pacer_lane
  import pacer_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [TIME_W-1:0]   now,
  input  logic                rebase,

  // configuration
  input  logic                cfg_enable,
  input  logic [WINDOW_W-1:0] cfg_window,
  input  logic [31:0]         cfg_k,

  // enqueue, from the router's queue for this lane
  input  logic                enq_valid,
  input  logic [DESC_W-1:0]   enq_desc,
  output logic                enq_ready,

  // rate update, from the router
  input  logic                rate_valid,
  input  logic [CONN_W-1:0]   rate_conn,
  input  logic [RATE_W-1:0]   rate_value,
  output logic                rate_ready,

  // release, to the merge
  output logic                rel_valid,
  output logic [DESC_W-1:0]   rel_desc,
  output logic [TIME_W-1:0]   rel_time,
  input  logic                rel_ready,

  // status and counters
  output logic                init_done,
  output logic                empty,
  output logic [SLOT_W:0]     free_slots,
  output lane_events_t        events,

  // march test
  input  logic                bist_start,
  output logic                bist_busy,
  output logic                bist_done,
  output logic [4:0]          bist_fail
);

  import pacer_lane_pkg::*;

  // ownership and the operation slot
  logic march_busy;
  logic march_start;
  logic bist_waiting;
  logic init_busy;
  logic [7:0] init_count;
  logic lane_run;
  logic issue_cycle;
  logic rebase_busy;

  assign lane_run = !init_busy && !bist_waiting && !march_busy;
  assign init_done = lane_run && !rebase_busy;
  assign bist_busy = bist_waiting || march_busy;

  // the release engine keeps its own copy of the cycle, to share the fanout
  logic engine_issue_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_cycle <= 1'b1;
      engine_issue_cycle <= 1'b1;
    end else begin
      issue_cycle <= !issue_cycle;
      engine_issue_cycle <= !engine_issue_cycle;
    end
  end

  // time base
  logic [4:0]          window_exponent;
  logic [SHIFTS-1:0]   window_select;
  logic [SHIFTS-1:0]   engine_window_select;
  logic [TIME_W-1:0]   window_reach;
  logic [TIME_W-1:0]   window_mask;
  logic [TIME_W-1:0]   cycle_mask;
  logic [TIME_W-1:0]   now_held;
  logic [TIME_W-1:0]   now_window;
  logic [TIME_W-1:0]   next_window;
  logic [BUCKET_W-1:0] now_bucket;
  logic [BUCKET_W-1:0] next_bucket;
  logic [TIME_W-1:0]   insert_floor;
  logic [BUCKET_W-1:0] floor_bucket;
  logic [TIME_W-1:0]   base_floor;
  logic [TIME_W-1:0]   floor_time;

  always_comb begin
    window_exponent = cfg_window;
    if (cfg_window < 5'd4) begin
      window_exponent = 5'd4;
    end else if (cfg_window > 5'd16) begin
      window_exponent = 5'd16;
    end
  end

  // W changes only while the lane is empty, so everything derived from it is
  // held in registers
  assign floor_time = now + INSERT_MARGIN;

  always_ff @(posedge clk) begin
    window_select <= SHIFTS'(1) << (window_exponent - 5'd4);
    engine_window_select <= SHIFTS'(1) << (window_exponent - 5'd4);
    window_mask <= ~((TIME_W'(1) << (window_exponent + 5'd5)) - 1'b1);
    cycle_mask <= ~((TIME_W'(BUCKETS) << (window_exponent + 5'd5)) - 1'b1);
    window_reach <= (TIME_W'(BUCKETS - 1)) << (window_exponent + 5'd5);
    now_held <= now;
    now_window <= now & window_mask;
    next_window <= (now & window_mask) + windows((BUCKET_W+1)'(1), window_select);
    now_bucket <= bucket_of(now, window_select);
    next_bucket <= bucket_of(now, window_select) + 1'b1;
    insert_floor <= floor_time;
    floor_bucket <= bucket_of(floor_time, window_select);
    base_floor <= now - SPAN_LIMIT;
  end

  // lane side of the macro ports
  logic         fs_ce [2];
  logic         fs_we [2];
  logic [7:0]   fs_addr [2];
  logic [63:0]  fs_wdata [2];
  logic [63:0]  fs_rdata [2];
  logic         ds_ce [2];
  logic         ds_we [2];
  logic [7:0]   ds_addr [2];
  logic [127:0] ds_wdata [2];
  logic [127:0] ds_rdata [2];
  logic         bt_ren;
  logic [6:0]   bt_raddr;
  logic [63:0]  bt_rdata;
  logic         bt_wen;
  logic [6:0]   bt_waddr;
  logic [63:0]  bt_wdata;

  // march side
  logic         march_fs_ce [2];
  logic         march_fs_we [2];
  logic [7:0]   march_fs_addr [2];
  logic [63:0]  march_fs_wdata [2];
  logic         march_ds_ce [2];
  logic         march_ds_we [2];
  logic [7:0]   march_ds_addr [2];
  logic [127:0] march_ds_wdata [2];
  logic         march_bt_ren;
  logic [6:0]   march_bt_raddr;
  logic         march_bt_wen;
  logic [6:0]   march_bt_waddr;
  logic [63:0]  march_bt_wdata;

  // macro pins
  logic         pin_fs_ce [2];
  logic         pin_fs_we [2];
  logic [7:0]   pin_fs_addr [2];
  logic [63:0]  pin_fs_wdata [2];
  logic         pin_ds_ce [2];
  logic         pin_ds_we [2];
  logic [7:0]   pin_ds_addr [2];
  logic [127:0] pin_ds_wdata [2];
  logic         pin_bt_ren;
  logic [6:0]   pin_bt_raddr;
  logic         pin_bt_wen;
  logic [6:0]   pin_bt_waddr;
  logic [63:0]  pin_bt_wdata;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pin_fs_ce[m]    = march_busy ? march_fs_ce[m]    : fs_ce[m];
      pin_fs_we[m]    = march_busy ? march_fs_we[m]    : fs_we[m];
      pin_fs_addr[m]  = march_busy ? march_fs_addr[m]  : fs_addr[m];
      pin_fs_wdata[m] = march_busy ? march_fs_wdata[m] : fs_wdata[m];
      pin_ds_ce[m]    = march_busy ? march_ds_ce[m]    : ds_ce[m];
      pin_ds_we[m]    = march_busy ? march_ds_we[m]    : ds_we[m];
      pin_ds_addr[m]  = march_busy ? march_ds_addr[m]  : ds_addr[m];
      pin_ds_wdata[m] = march_busy ? march_ds_wdata[m] : ds_wdata[m];
    end
    pin_bt_ren   = march_busy ? march_bt_ren   : bt_ren;
    pin_bt_raddr = march_busy ? march_bt_raddr : bt_raddr;
    pin_bt_wen   = march_busy ? march_bt_wen   : bt_wen;
    pin_bt_waddr = march_busy ? march_bt_waddr : bt_waddr;
    pin_bt_wdata = march_busy ? march_bt_wdata : bt_wdata;
  end

  // macros
  pacer_sram_256x64 u_flow_state_0 (
    .clk   (clk),
    .ce    (pin_fs_ce[0]),
    .we    (pin_fs_we[0]),
    .addr  (pin_fs_addr[0]),
    .wdata (pin_fs_wdata[0]),
    .rdata (fs_rdata[0])
  );

  pacer_sram_256x64 u_flow_state_1 (
    .clk   (clk),
    .ce    (pin_fs_ce[1]),
    .we    (pin_fs_we[1]),
    .addr  (pin_fs_addr[1]),
    .wdata (pin_fs_wdata[1]),
    .rdata (fs_rdata[1])
  );

  pacer_regfile_128x64 u_bucket_table (
    .clk   (clk),
    .ren   (pin_bt_ren),
    .raddr (pin_bt_raddr),
    .rdata (bt_rdata),
    .wen   (pin_bt_wen),
    .waddr (pin_bt_waddr),
    .wdata (pin_bt_wdata)
  );

  pacer_sram_256x128 u_descriptor_0 (
    .clk   (clk),
    .ce    (pin_ds_ce[0]),
    .we    (pin_ds_we[0]),
    .addr  (pin_ds_addr[0]),
    .wdata (pin_ds_wdata[0]),
    .rdata (ds_rdata[0])
  );

  pacer_sram_256x128 u_descriptor_1 (
    .clk   (clk),
    .ce    (pin_ds_ce[1]),
    .we    (pin_ds_we[1]),
    .addr  (pin_ds_addr[1]),
    .wdata (pin_ds_wdata[1]),
    .rdata (ds_rdata[1])
  );

  // rate path
  logic               rate_take;
  logic               gap_write_valid;
  logic [INDEX_W-1:0] gap_write_index;
  logic [GAP_W-1:0]   gap_write_gap;
  logic [3:0]         recip_in_flight;
  logic [INDEX_W-1:0] lookup_index;
  logic               lookup_hit;
  logic [GAP_W-1:0]   lookup_gap;
  logic               head_valid;
  logic [INDEX_W-1:0] head_index;
  logic [GAP_W-1:0]   head_gap;
  logic               head_pop;
  logic [GAP_COUNT_W-1:0] gap_occupancy;

  // the router holds no update, so every one presented is taken; rate_ready
  // falls early enough that the pending-gap file still has room for it
  assign rate_take = rate_valid;

  pacer_recip u_recip (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rate_take),
    .in_index  (rate_conn[CONN_W-1:LANE_W]),
    .in_rate   (rate_value),
    .cfg_k     (cfg_k),
    .out_valid (gap_write_valid),
    .out_index (gap_write_index),
    .out_gap   (gap_write_gap),
    .in_flight (recip_in_flight)
  );

  pacer_gap_file u_gap_file (
    .clk          (clk),
    .rst          (rst),
    .write_valid  (gap_write_valid),
    .write_index  (gap_write_index),
    .write_gap    (gap_write_gap),
    .lookup_index (lookup_index),
    .lookup_hit   (lookup_hit),
    .lookup_gap   (lookup_gap),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .head_gap     (head_gap),
    .head_pop     (head_pop),
    .occupancy    (gap_occupancy)
  );

  // Room is kept for the update taken in this cycle, one more before the
  // registered ready falls, and three that the router may still hold.
  localparam int RATE_ROOM = GAP_FILE_DEPTH - 5;

  logic [4:0] rate_committed;

  assign rate_committed = 5'(gap_occupancy) + 5'(recip_in_flight) + 5'(rate_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_ready <= 1'b0;
    end else begin
      rate_ready <= lane_run && (rate_committed <= 5'(RATE_ROOM));
    end
  end

  // march test
  pacer_march u_march (
    .clk      (clk),
    .rst      (rst),
    .start    (march_start),
    .busy     (march_busy),
    .done     (bist_done),
    .fail     (bist_fail),
    .fs_ce    (march_fs_ce),
    .fs_we    (march_fs_we),
    .fs_addr  (march_fs_addr),
    .fs_wdata (march_fs_wdata),
    .fs_rdata (fs_rdata),
    .ds_ce    (march_ds_ce),
    .ds_we    (march_ds_we),
    .ds_addr  (march_ds_addr),
    .ds_wdata (march_ds_wdata),
    .ds_rdata (ds_rdata),
    .bt_ren   (march_bt_ren),
    .bt_raddr (march_bt_raddr),
    .bt_rdata (bt_rdata),
    .bt_wen   (march_bt_wen),
    .bt_waddr (march_bt_waddr),
    .bt_wdata (march_bt_wdata)
  );

  // operation pipeline, tag[k] is the operation at stage k
  typedef struct packed {
    op_kind_t           kind;
    logic [INDEX_W-1:0] index;
    logic [SLOT_W-1:0]  slot;
  } tag_t;

  typedef struct packed {
    logic [SLOT_W-1:0]  head;
    logic [INDEX_W-1:0] head_index;
    logic [SLOT_W:0]    count;
    logic [EARLY_W-1:0] earliest;
  } move_t;

  typedef struct packed {
    logic                keep;
    logic [BUCKET_W-1:0] keep_bucket;
    logic                fs_write;
    logic                ds_write;
    logic                insert;
    logic                queued;
    logic                list_push;
    logic [SLOT_W-1:0]   link;
  } plan_t;

  logic       stage_valid [1:8];
  tag_t       tag [1:8];
  slot_word_t word [1:8];
  move_t      move [1:8];
  plan_t      plan [3:8];
  flow_word_t flow_new [3:7];

  // Operations issue two cycles apart, so one register serves stages 2p + 1
  // and 2p + 2 and loads in issue cycles only.
  slot_word_t word_held [4];
  move_t      move_held [4];
  plan_t      plan_held [3];
  flow_word_t flow_new_held [3];

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      word[k] = word_held[(k - 1) / 2];
      move[k] = move_held[(k - 1) / 2];
    end
    for (int k = 3; k <= 8; k++) begin
      plan[k] = plan_held[(k - 3) / 2];
    end
    for (int k = 3; k <= 7; k++) begin
      flow_new[k] = flow_new_held[(k - 3) / 2];
    end
  end

  logic              list_pop_1;
  logic              sweep_pop_1;
  logic              keep_2;
  logic [BUCKET_W-1:0] keep_bucket_2;
  logic [GAP_W-1:0]  gap_1;
  flow_word_t        flow_2;
  logic [GAP_W-1:0]  gap_2;
  logic              own_read_2;
  logic              own_macro_2;
  logic              due_2;
  logic [BUCKET_W-1:0] bucket_7;
  logic [BUCKET_W-1:0] bucket_8;
  logic [EARLY_W-1:0]  early_7;
  logic [EARLY_W-1:0]  early_8;

  function automatic logic uses_flow(input op_kind_t kind);
    return kind inside {OP_ENQUEUE, OP_REWRITE, OP_POP, OP_SCRUB};
  endfunction

  function automatic logic reads_slot(input op_kind_t kind);
    return kind inside {OP_REWRITE, OP_SCRUB, OP_MOVE};
  endfunction

  // descriptor store write in this cycle, seen by every copy of the word
  logic              ds_write_valid;
  logic [SLOT_W-1:0] ds_write_slot;
  slot_word_t        ds_write_word;

  function automatic slot_word_t merged(input slot_word_t held, input logic [SLOT_W-1:0] slot,
                                        input logic write_valid, input logic [SLOT_W-1:0] write_slot,
                                        input slot_word_t write_word);
    return (write_valid && write_slot == slot) ? write_word : held;
  endfunction

  // An index held by an operation that has yet to write its flow-state entry.
  // It is found a cycle early from stages 1, 3 and 5, which hold the
  // operations that stand at stages 2, 4 and 6 in the next issue cycle.
  function automatic logic in_flight_next(input logic [INDEX_W-1:0] index);
    logic hit;
    hit = 1'b0;
    for (int k = 1; k <= 5; k += 2) begin
      hit = hit || (stage_valid[k] && uses_flow(tag[k].kind) && tag[k].index == index);
    end
    return hit;
  endfunction

  // slots
  logic              copy_claim;
  logic              copy_grant;
  logic [SLOT_W-1:0] copy_slot;
  logic              copy_possible;
  logic              enqueue_possible;
  logic              enqueue_claim;
  logic [SLOT_W-1:0] enqueue_slot;
  logic              enqueue_from_list;
  logic [SLOT_W-1:0] list_head;
  logic              refill_wanted;
  logic              refill_read;
  logic [SLOT_W-1:0] list_next;
  logic              list_push_pending;
  logic              free_valid;
  logic [SLOT_W-1:0] free_slot;
  logic              free_to_list;
  logic [SLOT_W-1:0] free_link;

  pacer_slot_alloc u_slot_alloc (
    .clk               (clk),
    .rst               (rst),
    .clear             (!lane_run),
    .copy_claim        (copy_claim),
    .copy_grant        (copy_grant),
    .copy_slot         (copy_slot),
    .copy_possible     (copy_possible),
    .enqueue_possible  (enqueue_possible),
    .enqueue_claim     (enqueue_claim),
    .enqueue_slot      (enqueue_slot),
    .enqueue_from_list (enqueue_from_list),
    .list_head         (list_head),
    .refill_wanted     (refill_wanted),
    .refill_read       (refill_read),
    .list_next         (list_next),
    .list_push_pending (list_push_pending),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_to_list      (free_to_list),
    .free_link         (free_link),
    .free_slots        (free_slots)
  );

  // release engine
  bucket_word_t        bt_read_word;
  bucket_word_t        bt_write_word;
  logic                engine_bt_read;
  logic [BUCKET_W-1:0] engine_bt_bucket;
  logic [BUCKETS-1:0]  occupied;
  logic                insert_8;
  logic                insert_pending;
  logic                fetch_request;
  logic [SLOT_W-1:0]   fetch_slot;
  logic                fetch_grant;
  logic                fetch_macro;
  slot_word_t          fetch_word;
  logic                pop_ready;
  logic [SLOT_W-1:0]   head_slot;
  slot_word_t          head_word;
  logic                move_ready;
  logic [SLOT_W-1:0]   chain_head;
  logic [INDEX_W-1:0]  chain_head_index;
  logic                chain_loading_seen;
  logic [INDEX_W-1:0]  loaded_head_index;
  logic [SLOT_W-1:0]   chain_tail;
  logic [SLOT_W:0]     chain_count;
  logic [EARLY_W-1:0]  chain_earliest;
  logic                pop_issue;
  logic                move_issue;
  logic [TIME_W-1:0]   reach_limit;
  logic [BUCKET_W-1:0] reach_bucket;
  logic                sweep_start;
  logic                sweep_active;
  logic                sweep_chain;
  logic [TIME_W-1:0]   sweep_after_window;
  logic [BUCKET_W-1:0] sweep_after_bucket;

  assign bt_read_word = bt_rdata;
  assign insert_pending = stage_valid[7] && plan[7].insert;
  assign fetch_word = ds_rdata[fetch_macro][SLOT_WORD_W-1:0];

  pacer_release_engine u_release_engine (
    .clk             (clk),
    .rst             (rst),
    .clear           (!lane_run),
    .issue_cycle     (engine_issue_cycle),
    .window_select   (engine_window_select),
    .window_reach    (window_reach),
    .cycle_mask      (cycle_mask),
    .now_window      (now_window),
    .next_window     (next_window),
    .now_bucket      (now_bucket),
    .next_bucket     (next_bucket),
    .bt_read         (engine_bt_read),
    .bt_read_bucket  (engine_bt_bucket),
    .bt_read_word    (bt_read_word),
    .bt_write        (bt_wen),
    .bt_write_bucket (bt_waddr),
    .bt_write_word   (bt_write_word),
    .occupied        (occupied),
    .insert_valid    (insert_8),
    .insert_bucket   (bucket_8),
    .pending_valid   (insert_pending),
    .pending_bucket  (bucket_7),
    .fetch_request   (fetch_request),
    .fetch_slot      (fetch_slot),
    .fetch_grant     (fetch_grant),
    .fetch_word      (fetch_word),
    .snoop_valid     (ds_write_valid),
    .snoop_slot      (ds_write_slot),
    .snoop_word      (ds_write_word),
    .pop_ready       (pop_ready),
    .head_slot       (head_slot),
    .head_word       (head_word),
    .move_ready      (move_ready),
    .chain_head      (chain_head),
    .chain_head_index (chain_head_index),
    .chain_loading   (chain_loading_seen),
    .loaded_head_index (loaded_head_index),
    .chain_tail      (chain_tail),
    .chain_count     (chain_count),
    .chain_earliest  (chain_earliest),
    .pop_issue       (pop_issue),
    .move_issue      (move_issue),
    .reach_limit     (reach_limit),
    .reach_bucket    (reach_bucket),
    .sweep_start     (sweep_start),
    .sweep_active    (sweep_active),
    .sweep_chain     (sweep_chain),
    .sweep_after_window (sweep_after_window),
    .sweep_after_bucket_held (sweep_after_bucket)
  );

  // enqueue holding register
  logic              held_valid;
  logic [DESC_W-1:0] held_desc;
  logic              held_swept;

  assign enq_ready = lane_run && !held_valid;

  // scrub pointer and the forced scrub
  localparam int SCRUB_FORCE = (1 << 16) - 256;

  logic [INDEX_W-1:0] scrub_index;
  logic [15:0]        scrub_timer;
  logic               scrub_force;

  assign scrub_force = scrub_timer >= 16'(SCRUB_FORCE);

  // After a load of TIME that may leave a send base ahead of now, the next
  // 512 scrubs set each send base that lies beyond the next window to
  // now - S, where the connection holds no segment. A release sets a base no
  // later than that, so a base that a release writes meanwhile is kept. After
  // the clear that follows a march, which leaves no segment, they set every
  // base. The lane reads as not ready until the scrubs have issued, and an
  // enqueue already held waits, since it would take the old base.
  logic [INDEX_W-1:0] rebase_left;
  logic               rebase_all;
  logic               rebase_all_1;
  logic               rebase_all_2;
  logic               rebase_1;
  logic               rebase_2;

  // issue
  logic               enqueue_ok;
  logic               rewrite_ok;
  logic               engine_ok;
  logic               scrub_ok;
  logic [INDEX_W-1:0] enqueue_index;
  logic [INDEX_W-1:0] pop_index;
  logic               last_rewrite;
  logic               last_other_enqueue;
  op_kind_t           grant;

  assign enqueue_index = desc_index(held_desc);
  assign pop_index = chain_head_index;
  // a rewrite at stage 6 that may claim a copy slot, known a cycle ahead
  always_ff @(posedge clk) begin
    if (rst || !lane_run) begin
      copy_possible <= 1'b0;
    end else begin
      copy_possible <= stage_valid[5] && tag[5].kind == OP_REWRITE && plan[5].queued;
    end
  end

  // Interlock of each candidate, from the index it will have in the next
  // issue cycle. Where that index may still change, both are compared.
  logic               enqueue_blocked;
  logic               rewrite_blocked;
  logic               pop_blocked;
  logic               scrub_blocked;

  always_ff @(posedge clk) begin
    if (rst || !lane_run) begin
      enqueue_blocked <= 1'b0;
      rewrite_blocked <= 1'b0;
      pop_blocked <= 1'b0;
      scrub_blocked <= 1'b0;
    end else begin
      enqueue_blocked <= (enq_valid && enq_ready) ? in_flight_next(desc_index(enq_desc)) : in_flight_next(enqueue_index);
      rewrite_blocked <= (gap_occupancy == '0) ? in_flight_next(gap_write_index) : in_flight_next(head_index);
      pop_blocked <= chain_loading_seen ? in_flight_next(loaded_head_index) : in_flight_next(chain_head_index);
      scrub_blocked <= in_flight_next(scrub_index);
    end
  end

  always_comb begin
    enqueue_ok = held_valid && enqueue_possible && !enqueue_blocked && !rebase_busy;
    rewrite_ok = head_valid && !rewrite_blocked;
    engine_ok = move_ready || (pop_ready && rel_ready && !pop_blocked);
    scrub_ok = !scrub_blocked;
  end

  // forced scrub first; otherwise rewrites and the other work take turns, so
  // that a lane keeps pace with one rate update in four cycles and the shared
  // rate_ready stays high; among the other work the release engine leads
  // during a sweep, and the engine and enqueues take turns otherwise
  op_kind_t engine_kind;
  op_kind_t other_kind;
  logic     other_ok;

  assign engine_kind = move_ready ? OP_MOVE : OP_POP;

  always_comb begin
    other_kind = OP_NONE;
    if (sweep_active && engine_ok) begin
      other_kind = engine_kind;
    end else if (last_other_enqueue) begin
      if (engine_ok) other_kind = engine_kind;
      else if (enqueue_ok) other_kind = OP_ENQUEUE;
    end else begin
      if (enqueue_ok) other_kind = OP_ENQUEUE;
      else if (engine_ok) other_kind = engine_kind;
    end
  end

  assign other_ok = other_kind != OP_NONE;

  always_comb begin
    grant = OP_NONE;
    if (issue_cycle && lane_run) begin
      if (scrub_force && scrub_ok) begin
        grant = OP_SCRUB;
      end else if (rewrite_ok && (last_rewrite == 1'b0 || !other_ok)) begin
        grant = OP_REWRITE;
      end else if (other_ok) begin
        grant = other_kind;
      end else if (scrub_ok) begin
        grant = OP_SCRUB;
      end
    end
  end

  assign enqueue_claim = grant == OP_ENQUEUE;
  assign head_pop = grant == OP_REWRITE;
  assign pop_issue = grant == OP_POP;
  assign move_issue = grant == OP_MOVE;

  // stage 0
  tag_t       tag_0;
  slot_word_t word_0;
  move_t      move_0;

  always_comb begin
    tag_0.kind = grant;
    tag_0.index = scrub_index;
    tag_0.slot = '0;
    word_0 = '0;
    move_0.head = chain_head;
    move_0.head_index = chain_head_index;
    move_0.count = chain_count;
    move_0.earliest = chain_earliest;
    unique case (grant)
      OP_ENQUEUE: begin
        tag_0.index = enqueue_index;
        tag_0.slot = enqueue_slot;
        word_0.desc = held_desc;
      end
      OP_REWRITE: begin
        tag_0.index = head_index;
      end
      OP_POP: begin
        tag_0.index = pop_index;
        tag_0.slot = head_slot;
        word_0 = head_word;
      end
      OP_MOVE: begin
        tag_0.slot = chain_tail;
      end
      default: begin
      end
    endcase
  end

  // stage 1
  flow_word_t        flow_1;
  flow_word_t        flow_copy_1;
  logic              flow_macro_1;
  logic              flow_copy_macro_1;
  logic [GAP_W-1:0]  gap_select_1;
  logic              own_read_1;
  logic [SLOT_W-1:0] own_slot_1;
  logic              refill_free_1;

  // The macro read at stage 0 is named by its own two registers, one for the
  // fields that stage 1 decides on and one for the copy into stage 2, so
  // that the index register does not drive the 64-bit selection.
  always_ff @(posedge clk) begin
    flow_macro_1 <= tag_0.index[INDEX_W-1];
    flow_copy_macro_1 <= tag_0.index[INDEX_W-1];
  end

  assign flow_1 = fs_rdata[flow_macro_1];
  assign flow_copy_1 = fs_rdata[flow_copy_macro_1];
  assign lookup_index = tag[1].index;

  always_comb begin
    gap_select_1 = lookup_hit ? lookup_gap : flow_1.gap;
    if (tag[1].kind == OP_REWRITE && !lookup_hit) begin
      gap_select_1 = gap_1;
    end

    own_read_1 = 1'b0;
    own_slot_1 = tag[1].slot;
    if (stage_valid[1]) begin
      unique case (tag[1].kind)
        OP_REWRITE, OP_SCRUB: begin
          own_read_1 = flow_1.queued;
          own_slot_1 = flow_1.slot;
        end
        OP_MOVE: begin
          own_read_1 = 1'b1;
        end
        OP_ENQUEUE: begin
          own_read_1 = list_pop_1;
        end
        default: begin
        end
      endcase
    end

    refill_free_1 = !stage_valid[1] || reads_slot(tag[1].kind);
  end

  assign fetch_grant = fetch_request && lane_run && !(own_read_1 && own_slot_1[SLOT_W-1] == fetch_slot[SLOT_W-1]);
  assign refill_read = !issue_cycle && lane_run && refill_wanted && refill_free_1
                       && !(own_read_1 && own_slot_1[SLOT_W-1] == list_head[SLOT_W-1])
                       && !(fetch_grant && fetch_slot[SLOT_W-1] == list_head[SLOT_W-1]);

  // stage 2
  slot_word_t own_word_2;
  slot_word_t word_2;
  logic       live_2;
  logic       release_2;
  logic       place_2;
  logic       free_2;
  logic       duplicate_2;
  plan_t      plan_2;
  flow_word_t flow_new_2;

  assign own_word_2 = merged(ds_rdata[own_macro_2][SLOT_WORD_W-1:0], tag[2].slot, ds_write_valid, ds_write_slot, ds_write_word);
  assign word_2 = (own_read_2 && reads_slot(tag[2].kind)) ? own_word_2 : word[2];

  assign live_2 = flow_2.queued && flow_2.slot == tag[2].slot && flow_2.gen == word[2].gen;
  assign duplicate_2 = stage_valid[2] && tag[2].kind == OP_ENQUEUE && flow_2.queued;
  assign release_2 = stage_valid[2] && tag[2].kind == OP_POP && live_2 && due_2;
  assign place_2 = stage_valid[2] && tag[2].kind == OP_POP && live_2 && !due_2;
  assign free_2 = duplicate_2 || (stage_valid[2] && tag[2].kind == OP_POP && !place_2);

  always_comb begin
    plan_2 = '0;
    plan_2.queued = flow_2.queued;
    plan_2.list_push = free_to_list;
    plan_2.link = free_link;
    flow_new_2 = flow_2;
    unique case (tag[2].kind)
      OP_ENQUEUE: begin
        plan_2.fs_write = !flow_2.queued;
        plan_2.ds_write = !flow_2.queued || free_to_list;
        plan_2.insert = !flow_2.queued;
        flow_new_2.gap = gap_2;
        flow_new_2.queued = 1'b1;
        flow_new_2.slot = tag[2].slot;
      end
      OP_REWRITE: begin
        plan_2.fs_write = 1'b1;
        plan_2.ds_write = flow_2.queued;
        flow_new_2.gap = gap_2;
        flow_new_2.gen = flow_2.gen + 1'b1;
      end
      OP_POP: begin
        plan_2.fs_write = release_2;
        plan_2.ds_write = place_2 || free_to_list;
        plan_2.insert = place_2;
        plan_2.keep = keep_2;
        plan_2.keep_bucket = keep_bucket_2;
        flow_new_2.queued = 1'b0;
        flow_new_2.base = word[2].time_due;
      end
      OP_MOVE: begin
        plan_2.ds_write = 1'b1;
        plan_2.insert = 1'b1;
      end
      OP_SCRUB: begin
        plan_2.fs_write = (rebase_2 && !flow_2.queued && (rebase_all_2 || earlier(next_window, flow_2.base)))
                          || earlier(flow_2.base, base_floor);
        flow_new_2.base = base_floor;
      end
      default: begin
      end
    endcase
  end

  assign free_valid = free_2;
  assign free_slot = tag[2].slot;

  // pacing time, ready at stage 6
  logic [TIME_W-1:0] time_6;

  // gap and length from stage 2, the send base from stage 4
  pacer_pace_time u_pace_time (
    .clk       (clk),
    .now       (now_held),
    .now_early (now),
    .gap       (gap_2),
    .length    (desc_length(word_2.desc)),
    .base      (flow_new[4].base),
    .time_due  (time_6)
  );

  // stage 4: merge, and the scrub of a queued segment's time
  slot_word_t word_4;
  plan_t      plan_4;

  // the comparison is made on both copies of T, ahead of the merge
  logic merge_hit_4;
  logic stale_4;

  assign merge_hit_4 = ds_write_valid && ds_write_slot == tag[4].slot;
  assign stale_4 = merge_hit_4 ? below_floor(ds_write_word.time_due, base_floor) : below_floor(word[4].time_due, base_floor);

  always_comb begin
    word_4 = merge_hit_4 ? ds_write_word : word[4];
    plan_4 = plan[4];
    // a scrub carries now - S on to its bucket visit, and writes it to the
    // slot only when the slot's T is older
    if (tag[4].kind == OP_SCRUB) begin
      word_4.time_due = base_floor;
      plan_4.ds_write = plan[4].queued && stale_4;
    end
  end

  // stage 6: copy or rewrite in place, and the bucket of an insertion
  slot_word_t        word_6;
  plan_t             plan_6;
  flow_word_t        flow_new_6;
  tag_t              tag_6;
  logic              copy_want_6;
  logic              late_6;
  logic [TIME_W-1:0] insert_time_6;
  logic [BUCKET_W-1:0] bucket_6;
  move_t             entry_6;

  // An insertion takes T from the pacing time or from a time known at stage
  // 5, which is registered then with the choice between the two.
  logic              paced_6;
  logic [TIME_W-1:0] held_time_6;

  always_ff @(posedge clk) begin
    paced_6 <= tag[5].kind inside {OP_ENQUEUE, OP_REWRITE};
    held_time_6 <= (tag[5].kind == OP_MOVE) ? early_time(move[5].earliest) : word[5].time_due;
  end

  // at least the insertion latency ahead, and within reach of the release pointer
  function automatic logic [BUCKET_W-1:0] insert_bucket(input logic [TIME_W-1:0] value);
    if (earlier(value, insert_floor)) begin
      return earlier(reach_limit, insert_floor) ? reach_bucket : floor_bucket;
    end
    return earlier(reach_limit, value) ? reach_bucket : bucket_of(value, window_select);
  endfunction

  assign copy_want_6 = stage_valid[6] && tag[6].kind == OP_REWRITE && plan[6].queued
                       && earlier(time_6, word[6].time_due);
  assign copy_claim = copy_want_6;
  assign late_6 = copy_want_6 && !copy_grant;

  always_comb begin
    word_6 = merged(word[6], tag[6].slot, ds_write_valid, ds_write_slot, ds_write_word);
    plan_6 = plan[6];
    flow_new_6 = flow_new[6];
    tag_6 = tag[6];
    unique case (tag[6].kind)
      OP_ENQUEUE: begin
        word_6.time_due = time_6;
        word_6.gen = flow_new[6].gen;
      end
      OP_REWRITE: begin
        word_6.time_due = time_6;
        word_6.gen = flow_new[6].gen;
        if (copy_grant) begin
          tag_6.slot = copy_slot;
          flow_new_6.slot = copy_slot;
          plan_6.insert = 1'b1;
        end
      end
      default: begin
      end
    endcase

    insert_time_6 = paced_6 ? time_6 : held_time_6;
    bucket_6 = paced_6 ? insert_bucket(time_6) : insert_bucket(held_time_6);
    if (tag[6].kind == OP_SCRUB) begin
      bucket_6 = tag[6].index[BUCKET_W-1:0];
    end
    // A sweep puts an entry that is due after its bucket back into that
    // bucket, which lies behind the sweep, so that no entry is popped twice
    // in one sweep. It is placed at its T when the bucket comes due. The
    // bucket is kept only while now + D has not reached it.
    if (tag[6].kind == OP_POP && plan[6].keep) begin
      bucket_6 = plan[6].keep_bucket;
    end

    // what stage 8 pushes into the bucket word, a moved chain or one slot
    entry_6 = move[6];
    if (tag[6].kind != OP_MOVE) begin
      entry_6.head = tag_6.slot;
      entry_6.head_index = tag[6].index;
      entry_6.count = (SLOT_W+1)'(tag[6].kind != OP_SCRUB);
    end
  end

  // stage 8: bucket table update and descriptor write
  bucket_word_t read_8;
  logic         occupied_8;

  assign read_8 = bt_rdata;
  // taken at stage 7, since the map changes only in issue cycles and by the
  // clear of a detach in the cycle after it
  always_ff @(posedge clk) begin
    occupied_8 <= occupied[bucket_7];
  end
  assign insert_8 = stage_valid[8] && plan[8].insert;

  // A scrub also reads bucket (index mod 128) at stage 7 and writes it back at
  // stage 8 with an earliest window older than now - S raised to the window
  // of now - S. The field then never ages to half the wrap, where a due chain
  // would be taken as far.
  logic scrub_read_7;
  logic scrub_8;
  logic scrub_write_8;
  logic keep_earliest_8;

  assign scrub_read_7 = stage_valid[7] && tag[7].kind == OP_SCRUB;
  assign scrub_8 = tag[8].kind == OP_SCRUB;
  assign scrub_write_8 = stage_valid[8] && scrub_8 && occupied_8;
  assign keep_earliest_8 = occupied_8 && (scrub_8 ? !below_floor(early_time(read_8.earliest), early_time(early_8))
                                                  : earlier(early_time(read_8.earliest), early_time(early_8)));

  always_comb begin
    // the earliest window of a moved chain is already a whole window, so
    // early_8 holds it too
    bt_write_word = '0;
    bt_write_word.head = scrub_8 ? read_8.head : move[8].head;
    bt_write_word.head_index = scrub_8 ? read_8.head_index : move[8].head_index;
    bt_write_word.tail = occupied_8 ? read_8.tail : tag[8].slot;
    bt_write_word.count = occupied_8 ? read_8.count + move[8].count : move[8].count;
    bt_write_word.earliest = keep_earliest_8 ? read_8.earliest : early_8;

    ds_write_valid = stage_valid[8] && plan[8].ds_write;
    ds_write_slot = tag[8].slot;
    ds_write_word = word[8];
    if (plan[8].insert) begin
      ds_write_word.next = read_8.head;
      ds_write_word.next_index = read_8.head_index;
    end else if (plan[8].list_push) begin
      ds_write_word.next = plan[8].link;
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (rst || !lane_run) begin
      for (int k = 1; k <= 8; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= grant != OP_NONE;
      for (int k = 2; k <= 8; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= tag_0;
    list_pop_1 <= enqueue_from_list;
    sweep_pop_1 <= grant == OP_POP && sweep_chain;
    gap_1 <= head_gap;

    tag[2] <= tag[1];
    tag[2].slot <= own_slot_1;
    flow_2 <= flow_copy_1;
    gap_2 <= gap_select_1;
    own_read_2 <= own_read_1;
    own_macro_2 <= own_slot_1[SLOT_W-1];
    due_2 <= earlier(word[1].time_due, next_window);
    // the swept bucket's window starts one window before the sweep position
    keep_2 <= sweep_pop_1 && !earlier(word[1].time_due, sweep_after_window)
              && earlier(insert_floor, sweep_after_window - windows((BUCKET_W+1)'(1), window_select));
    keep_bucket_2 <= sweep_after_bucket - 1'b1;

    for (int k = 3; k <= 6; k++) begin
      tag[k] <= tag[k-1];
    end
    tag[7] <= tag_6;
    tag[8] <= tag[7];
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      word_held[0] <= word_0;
      word_held[1] <= word_2;
      word_held[2] <= word_4;
      word_held[3] <= word_6;
      move_held[0] <= move_0;
      move_held[1] <= move[2];
      move_held[2] <= move[4];
      move_held[3] <= entry_6;
      plan_held[0] <= plan_2;
      plan_held[1] <= plan_4;
      plan_held[2] <= plan_6;
      flow_new_held[0] <= flow_new_2;
      flow_new_held[1] <= flow_new[4];
      flow_new_held[2] <= flow_new_6;
      bucket_7 <= bucket_6;
      early_7 <= EARLY_W'((insert_time_6 & window_mask) >> 9);
    end
  end

  assign bucket_8 = bucket_7;
  assign early_8 = early_7;

  // a list push is pending from its decision until its descriptor write
  always_comb begin
    list_push_pending = 1'b0;
    for (int k = 3; k <= 8; k++) begin
      if (stage_valid[k] && plan[k].list_push) begin
        list_push_pending = 1'b1;
      end
    end
  end

  // macro ports
  logic fs_read_0;
  logic fs_write_7;

  assign fs_read_0 = grant != OP_NONE && grant != OP_MOVE;
  assign fs_write_7 = stage_valid[7] && plan[7].fs_write;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fs_ce[m] = 1'b0;
      fs_we[m] = 1'b0;
      fs_addr[m] = tag_0.index[7:0];
      fs_wdata[m] = flow_new[7];
      if (init_busy) begin
        fs_ce[m] = 1'b1;
        fs_we[m] = 1'b1;
        fs_addr[m] = init_count;
        fs_wdata[m] = '0;
      end else if (fs_write_7 && tag[7].index[INDEX_W-1] == 1'(m)) begin
        fs_ce[m] = 1'b1;
        fs_we[m] = 1'b1;
        fs_addr[m] = tag[7].index[7:0];
      end else if (fs_read_0 && tag_0.index[INDEX_W-1] == 1'(m)) begin
        fs_ce[m] = 1'b1;
      end

      ds_ce[m] = 1'b0;
      ds_we[m] = 1'b0;
      ds_addr[m] = ds_write_slot[7:0];
      ds_wdata[m] = 128'(ds_write_word);
      if (ds_write_valid && ds_write_slot[SLOT_W-1] == 1'(m)) begin
        ds_ce[m] = 1'b1;
        ds_we[m] = 1'b1;
      end else if (own_read_1 && own_slot_1[SLOT_W-1] == 1'(m)) begin
        ds_ce[m] = 1'b1;
        ds_addr[m] = own_slot_1[7:0];
      end else if (fetch_grant && fetch_slot[SLOT_W-1] == 1'(m)) begin
        ds_ce[m] = 1'b1;
        ds_addr[m] = fetch_slot[7:0];
      end else if (refill_read && list_head[SLOT_W-1] == 1'(m)) begin
        ds_ce[m] = 1'b1;
        ds_addr[m] = list_head[7:0];
      end
    end

    bt_ren = engine_bt_read || (stage_valid[7] && plan[7].insert) || scrub_read_7;
    bt_raddr = issue_cycle ? engine_bt_bucket : bucket_7;
    bt_wen = insert_8 || scrub_write_8;
    bt_waddr = bucket_8;
    bt_wdata = bt_write_word;
  end

  // list reads land in the next cycle
  logic list_macro;
  logic fetch_macro_held;

  always_ff @(posedge clk) begin
    list_macro <= refill_read ? list_head[SLOT_W-1] : own_slot_1[SLOT_W-1];
    fetch_macro_held <= fetch_slot[SLOT_W-1];
  end

  slot_word_t list_word;

  assign fetch_macro = fetch_macro_held;
  assign list_word = ds_rdata[list_macro][SLOT_WORD_W-1:0];
  assign list_next = list_word.next;

  // release output
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= release_2;
    end
  end

  // the stage-3 word holds the released descriptor and T while rel_valid is high
  assign rel_desc = word[3].desc;
  assign rel_time = word[3].time_due;

  // enqueue holding register
  always_ff @(posedge clk) begin
    if (rst || !lane_run) begin
      held_valid <= 1'b0;
      held_swept <= 1'b0;
    end else if (enq_valid && enq_ready) begin
      held_valid <= 1'b1;
      held_swept <= 1'b0;
    end else if (grant == OP_ENQUEUE) begin
      held_valid <= 1'b0;
    end else if (sweep_start) begin
      held_swept <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_valid && enq_ready) begin
      held_desc <= enq_desc;
    end
  end

  // sweep when no slot is free for a copy or a waiting enqueue
  assign sweep_start = late_6
                       || (issue_cycle && held_valid && !held_swept && free_slots == '0 && !sweep_active);

  // scrub position and timer
  always_ff @(posedge clk) begin
    if (rst || !lane_run) begin
      scrub_index <= '0;
      scrub_timer <= '0;
    end else if (grant == OP_SCRUB) begin
      scrub_index <= scrub_index + 1'b1;
      scrub_timer <= '0;
    end else if (!scrub_force) begin
      scrub_timer <= scrub_timer + 1'b1;
    end
  end

  // a load during the walk starts it again, and a walk that meets a march
  // goes on after the march's clear
  always_ff @(posedge clk) begin
    if (rst) begin
      rebase_busy <= 1'b0;
      rebase_all <= 1'b0;
      rebase_left <= '0;
    end else if (rebase || march_start) begin
      rebase_busy <= 1'b1;
      rebase_all <= rebase_all || march_start;
      rebase_left <= '1;
    end else if (grant == OP_SCRUB && rebase_busy) begin
      rebase_left <= rebase_left - 1'b1;
      if (rebase_left == '0) begin
        rebase_busy <= 1'b0;
        rebase_all <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    rebase_1 <= grant == OP_SCRUB && rebase_busy;
    rebase_2 <= rebase_1;
    rebase_all_1 <= rebase_all;
    rebase_all_2 <= rebase_all_1;
  end

  // turns
  always_ff @(posedge clk) begin
    if (rst) begin
      last_rewrite <= 1'b0;
      last_other_enqueue <= 1'b0;
    end else begin
      unique case (grant)
        OP_POP, OP_MOVE: begin
          last_rewrite <= 1'b0;
          last_other_enqueue <= 1'b0;
        end
        OP_REWRITE: begin
          last_rewrite <= 1'b1;
        end
        OP_ENQUEUE: begin
          last_rewrite <= 1'b0;
          last_other_enqueue <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // flow-state clear after reset, and after a march from its start, so the
  // lane stays stopped in between
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_count <= '0;
      bist_waiting <= 1'b0;
    end else begin
      if (init_busy && !march_busy) begin
        init_count <= init_count + 1'b1;
        if (init_count == 8'hff) begin
          init_busy <= 1'b0;
        end
      end
      if (march_start) begin
        init_busy <= 1'b1;
        init_count <= '0;
      end
      if (bist_start) begin
        bist_waiting <= 1'b1;
      end else if (march_start) begin
        bist_waiting <= 1'b0;
      end
    end
  end

  // the march starts once no operation is in flight
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      pipeline_busy = pipeline_busy || stage_valid[k];
    end
  end

  assign march_start = bist_waiting && !pipeline_busy && !init_busy;

  // events and status
  logic work_in_flight;

  always_comb begin
    work_in_flight = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      if (stage_valid[k] && tag[k].kind != OP_SCRUB) begin
        work_in_flight = 1'b1;
      end
    end
  end

  assign empty = lane_run && free_slots == (SLOT_W+1)'(SLOTS) && !held_valid && !work_in_flight
                 && gap_occupancy == '0 && recip_in_flight == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events.operation <= grant != OP_NONE;
      events.enqueued <= stage_valid[2] && tag[2].kind == OP_ENQUEUE && !flow_2.queued;
      events.duplicate <= duplicate_2;
      events.stale <= stage_valid[2] && tag[2].kind == OP_POP && !live_2;
      events.released <= release_2;
      events.late_rewrite <= late_6;
      events.rewrite <= stage_valid[7] && tag[7].kind == OP_REWRITE;
      events.reinsertion <= stage_valid[8] && (tag[8].kind == OP_MOVE || (tag[8].kind == OP_POP && plan[8].insert));
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 2; m++) begin
        assert ($countones({init_busy, fs_write_7 && tag[7].index[INDEX_W-1] == 1'(m),
                            fs_read_0 && tag_0.index[INDEX_W-1] == 1'(m)}) <= 1)
          else $error("flow-state macro %0d has two requesters", m);
        assert ($countones({ds_write_valid && ds_write_slot[SLOT_W-1] == 1'(m),
                            own_read_1 && own_slot_1[SLOT_W-1] == 1'(m),
                            fetch_grant && fetch_slot[SLOT_W-1] == 1'(m),
                            refill_read && list_head[SLOT_W-1] == 1'(m)}) <= 1)
          else $error("descriptor macro %0d has two requesters", m);
      end
      assert (!(engine_bt_read && ((stage_valid[7] && plan[7].insert) || scrub_read_7))) else $error("bucket table read twice");
      assert (!(gap_write_valid && !head_pop && gap_occupancy >= GAP_COUNT_W'(GAP_FILE_DEPTH)))
        else $error("pending-gap file overflow");
      if ((insert_8 || scrub_write_8) && occupied_8) begin
        assert (read_8.count != '0) else $error("occupied bucket with a zero count");
      end
      assert (!(bist_start && (cfg_enable || !empty))) else $error("march started while the lane is in use");
    end
  end

endmodule
