module pacer_find_first
  import pacer_pkg::*;
(
  input  logic [BUCKETS-1:0]  map,
  input  logic [BUCKET_W-1:0] start,
  input  logic [BUCKET_W-1:0] upper_last,
  input  logic [BUCKET_W-1:0] lower_last,
  input  logic                lower_valid,
  output logic                found,
  output logic [BUCKET_W-1:0] bucket
);

  // lowest set bit by a tree of pairs
  // Each level is written in place over the one below, in packed vectors,
  // because the simulator spends most of a lane's time here when every
  // level is an unpacked array cleared element by element.
  function automatic logic [BUCKET_W:0] lowest(input logic [BUCKETS-1:0] bits);
    logic [BUCKETS-1:0]               found;
    logic [BUCKETS-1:0][BUCKET_W-1:0] index;
    found = bits;
    index = '0;
    for (int level = 1; level <= BUCKET_W; level++) begin
      for (int i = 0; i < (BUCKETS >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | BUCKET_W'(1 << (level - 1)));
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Bounds are decoded as groups of 8 buckets and a bucket within the group,
  // so that a bound bit drives a few decoders rather than every bucket.
  function automatic logic [BUCKETS-1:0] at_or_after(input logic [BUCKET_W-1:0] bound);
    logic [BUCKETS-1:0] result;
    for (int g = 0; g < BUCKETS / 8; g++) begin
      for (int k = 0; k < 8; k++) begin
        result[8*g+k] = (4'(g) > bound[6:3]) || (4'(g) == bound[6:3] && 3'(k) >= bound[2:0]);
      end
    end
    return result;
  endfunction

  function automatic logic [BUCKETS-1:0] at_or_before(input logic [BUCKET_W-1:0] bound);
    logic [BUCKETS-1:0] result;
    for (int g = 0; g < BUCKETS / 8; g++) begin
      for (int k = 0; k < 8; k++) begin
        result[8*g+k] = (4'(g) < bound[6:3]) || (4'(g) == bound[6:3] && 3'(k) <= bound[2:0]);
      end
    end
    return result;
  endfunction

  // A range that wraps past bucket 127 comes as two parts, from start to
  // upper_last and from bucket 0 to lower_last, and the first part wins.
  logic [BUCKETS-1:0] upper;
  logic [BUCKETS-1:0] lower;

  assign upper = map & at_or_after(start) & at_or_before(upper_last);
  assign lower = map & at_or_before(lower_last) & {BUCKETS{lower_valid}};

  logic [BUCKET_W:0] upper_result;
  logic [BUCKET_W:0] lower_result;

  assign upper_result = lowest(upper);
  assign lower_result = lowest(lower);

  assign found = upper_result[BUCKET_W] || lower_result[BUCKET_W];
  assign bucket = upper_result[BUCKET_W] ? upper_result[BUCKET_W-1:0] : lower_result[BUCKET_W-1:0];

endmodule
