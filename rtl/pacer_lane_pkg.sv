package pacer_lane_pkg;

  import pacer_pkg::*;

  // descriptor store word, the low 120 of 128 bits; the index of the next
  // slot's connection rides with the pointer, so that a pop knows its index
  // before the descriptor is read
  typedef struct packed {
    logic [INDEX_W-1:0] next_index;
    logic [TIME_W-1:0]  time_due;
    logic [GEN_W-1:0]   gen;
    logic [SLOT_W-1:0]  next;
    logic [DESC_W-1:0]  desc;
  } slot_word_t;

  localparam int SLOT_WORD_W = $bits(slot_word_t);

  // flow-state word
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              queued;
    logic [GEN_W-1:0]  gen;
    logic [TIME_W-1:0] base;
    logic [GAP_W-1:0]  gap;
  } flow_word_t;

  // bucket table word; earliest is the start time of a window, bits 33:9
  localparam int EARLY_W = TIME_W - 9;

  typedef struct packed {
    logic [1:0]         spare;
    logic [INDEX_W-1:0] head_index;
    logic [EARLY_W-1:0] earliest;
    logic [SLOT_W:0]    count;
    logic [SLOT_W-1:0]  tail;
    logic [SLOT_W-1:0]  head;
  } bucket_word_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ENQUEUE,
    OP_REWRITE,
    OP_POP,
    OP_MOVE,
    OP_SCRUB
  } op_kind_t;

  // bound on gap x L and on the age of a send base
  localparam logic [TIME_W-1:0] SPAN_LIMIT = TIME_W'(64'd5 << 30);

  // insertion latency margin, 8 cycles in time units
  localparam logic [TIME_W-1:0] INSERT_MARGIN = TIME_W'(8 * 32);

  function automatic logic [TIME_W-1:0] early_time(input logic [EARLY_W-1:0] value);
    return {value, 9'd0};
  endfunction

  // A queued T lies between S plus a backward load of TIME (2^31 units)
  // ahead of now and one scrub interval (2^30 units) plus a forward load
  // (2^31 units) behind the floor now - S, which spans more than half the
  // wrap. It is older than the floor only when it lies at most 3 x 2^30
  // units behind it, that is when the difference is 13 x 2^30 or more.
  function automatic logic below_floor(input logic [TIME_W-1:0] value, input logic [TIME_W-1:0] floor);
    logic [TIME_W-1:0] difference;
    difference = value - floor;
    return difference[TIME_W-1] && difference[TIME_W-2] && (difference[TIME_W-3] || difference[TIME_W-4]);
  endfunction

  // window shift W + 5, from 9 to 21, held one-hot so that a shift by it is
  // a single level of selection
  localparam int SHIFT_MIN = 9;
  localparam int SHIFTS = 13;

  function automatic logic [BUCKET_W-1:0] bucket_of(input logic [TIME_W-1:0] value, input logic [SHIFTS-1:0] select);
    logic [BUCKET_W-1:0] bucket;
    bucket = '0;
    for (int j = 0; j < SHIFTS; j++) begin
      bucket = bucket | (select[j] ? value[SHIFT_MIN + j +: BUCKET_W] : '0);
    end
    return bucket;
  endfunction

  function automatic logic [TIME_W-1:0] windows(input logic [BUCKET_W:0] count, input logic [SHIFTS-1:0] select);
    logic [TIME_W-1:0] span;
    span = '0;
    for (int j = 0; j < SHIFTS; j++) begin
      span = span | (select[j] ? TIME_W'(count) << (SHIFT_MIN + j) : '0);
    end
    return span;
  endfunction

  function automatic logic [INDEX_W-1:0] desc_index(input logic [DESC_W-1:0] desc);
    return desc[DESC_CONN_LSB+LANE_W +: INDEX_W];
  endfunction

  function automatic logic [LEN_W-1:0] desc_length(input logic [DESC_W-1:0] desc);
    return desc[DESC_LEN_LSB +: LEN_W];
  endfunction

endpackage
