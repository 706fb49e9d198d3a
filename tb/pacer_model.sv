package pacer_model_pkg;

  localparam int LANES = 4;
  localparam int CONNS = 2048;
  localparam int LANE_SLOTS = 512;
  localparam int FLOW_CLEAR_CYCLES = 256;
  localparam longint UNIT = 32;
  localparam longint SPAN = 64'd5 << 30;
  localparam longint WRAP_CYCLES = 64'd1 << 29;
  localparam longint K_RESET = 268800000;
  localparam int WINDOW_RESET = 8;
  localparam longint PROCESS_LAG = 64;
  localparam longint LATE_ALLOWANCE = 96;
  localparam longint LATE_OPERATIONS = 2200;
  localparam longint UPDATE_REACH = 12;
  localparam int MAX_OPTIONS = 24;
  localparam longint UNBOUNDED = 64'd1 << 60;
  localparam longint REBASE_MOVE = 64'd1 << 26;
  localparam longint REBASE_CYCLES = 1100;
  localparam longint HALF_WRAP = 64'd1 << 33;

  typedef struct {
    longint t_lo;
    longint t_hi;
    int order;
  } option_t;

  typedef struct {
    int order;
    longint accepted;
    real gap_lo;
    real gap_hi;
  } gap_t;

  typedef struct {
    bit found;
    bit raised;
    int conn;
    longint t_lo;
    longint t_hi;
  } release_t;

  class segment;
    longint handle;
    int conn;
    int length;
    logic [63:0] desc;
    longint accepted;
    bit maybe;
    bit late_check;
    bit raised;
    longint base_lo;
    longint base_hi;
    option_t options[$];
  endclass

  class pacer_model;

    int errors;
    int max_errors = 20;
    int trace_conn = -1;

    // dut cycle = bench cycle + offset
    longint offset_lo;
    longint offset_hi;
    int window;
    longint k;

    // late checks apply while the lanes are not backlogged
    bit late_mode;
    longint late_floor;
    longint late_extra;

    int next_order;
    gap_t gaps[CONNS][$];
    longint base_lo[CONNS];
    longint base_hi[CONNS];
    segment held[CONNS];
    segment maybes[CONNS][$];
    segment live[longint];

    // A load of TIME or a march can set send bases of connections that hold
    // no segment to now - S, and the lanes refuse a march start until done.
    bit rebasing;
    bit [LANES-1:0] march_lanes;
    longint latest_cycle;

    // forward moves of smaller loads since the last reset or move of the
    // bases, which the design sums until they pass 2^26 cycles
    longint moved_lo;
    longint moved_hi;

    // port events since the last core reset
    longint taken;
    longint new_segments;
    longint duplicates;
    longint maybe_released;
    longint released;
    longint rate_updates;
    longint cleared;

    function new();
      errors = 0;
      clear_all();
      offset_lo = 0;
      offset_hi = 0;
    endfunction

    function void fail(string text);
      errors++;
      $error("%s", text);
    endfunction

    // state

    function void clear_all();
      foreach (gaps[c]) begin
        gaps[c].delete();
        maybes[c].delete();
        held[c] = null;
        base_lo[c] = 0;
        base_hi[c] = 0;
      end
      cleared += live.num();
      live.delete();
      rebasing = 0;
      march_lanes = '0;
      moved_lo = 0;
      moved_hi = 0;
      window = WINDOW_RESET;
      k = K_RESET;
      late_mode = 0;
      late_floor = 0;
      late_extra = 0;
      next_order = 0;
      taken = 0;
      new_segments = 0;
      duplicates = 0;
      maybe_released = 0;
      released = 0;
      rate_updates = 0;
    endfunction

    // the time base starts from 0 a few cycles after the reset pin rises
    function void core_reset_end(longint rise_cycle);
      offset_lo = -(rise_cycle + 6);
      offset_hi = -(rise_cycle - 1);
    endfunction

    // After a march the lane clears its flow-state table and then sets every
    // send base to now - S, so the next segment of each connection is
    // scheduled at now. Any time before the next enqueue gives a floor low
    // enough, because T = now for every base at or behind now - S.
    function void flow_state_clear();
      longint floor;
      floor = dut_lo(latest_cycle) * UNIT - SPAN;
      foreach (gaps[c]) begin
        if (march_lanes[c % LANES]) begin
          gaps[c].delete();
          base_lo[c] = floor;
          base_hi[c] = floor;
        end
      end
      march_lanes = '0;
    endfunction

    // lanes whose march a start may have begun: the block disabled, the
    // lane ready and holding no segment
    function void march_requested(bit [LANES-1:0] lanes);
      bit [LANES-1:0] busy;
      if (rebasing) return;
      busy = '0;
      foreach (live[h]) busy[live[h].conn % LANES] = 1'b1;
      march_lanes |= lanes & ~busy;
    endfunction

    // time

    function longint dut_lo(longint cycle);
      return cycle + offset_lo;
    endfunction

    function longint dut_hi(longint cycle);
      return cycle + offset_hi;
    endfunction

    function longint now_estimate(longint cycle);
      return cycle + (offset_lo + offset_hi) / 2;
    endfunction

    function longint window_start(longint t_units);
      longint cycles;
      cycles = t_units >> 5;
      return (cycles >> window) << window;
    endfunction

    function longint window_end_units(longint cycle);
      return (((cycle >> window) + 1) << window) * UNIT;
    endfunction

    function longint unwrap(longint value, longint near);
      longint base;
      base = near - (near % WRAP_CYCLES);
      if (near < 0) base = 0;
      value = base + value;
      if (value - near > WRAP_CYCLES / 2) value -= WRAP_CYCLES;
      if (near - value > WRAP_CYCLES / 2) value += WRAP_CYCLES;
      return value;
    endfunction

    // TIME was read as value somewhere between the two cycles
    function void time_read(longint value, longint req_cycle, longint ack_cycle);
      longint full;
      longint lo;
      longint hi;
      latest_cycle = ack_cycle;
      full = unwrap(value, now_estimate(req_cycle));
      lo = full - ack_cycle - 1;
      hi = full - req_cycle + 1;
      if (hi < offset_lo || lo > offset_hi) begin
        fail($sformatf("TIME read %0d at cycles %0d..%0d, expected %0d..%0d",
                       value, req_cycle, ack_cycle, dut_lo(req_cycle) % WRAP_CYCLES,
                       dut_hi(ack_cycle) % WRAP_CYCLES));
        offset_lo = lo;
        offset_hi = hi;
        return;
      end
      if (lo > offset_lo) offset_lo = lo;
      if (hi < offset_hi) offset_hi = hi;
    endfunction

    // TIME was loaded with full (unwrapped) somewhere between the two cycles
    // A held segment left more than S behind the new time will have its T raised by a
    // scrub, to a value that the model does not know.
    // Returns 1 when the load certainly sets the bases of idle connections to now - S.
    function bit time_write(longint full, longint req_cycle, longint ack_cycle);
      int moved;
      int kept;
      longint move;
      longint kept_lo;
      longint kept_hi;
      moved = 0;
      kept = 0;
      kept_lo = REBASE_MOVE;
      kept_hi = 0;
      for (longint m = full - ack_cycle - offset_hi - 2; m <= full - req_cycle - offset_lo; m++) begin
        move = ((m % WRAP_CYCLES) + WRAP_CYCLES) % WRAP_CYCLES;
        if (move > REBASE_MOVE || moved_lo + move > REBASE_MOVE) begin
          moved++;
          continue;
        end
        if (moved_hi + move > REBASE_MOVE) moved++;
        kept++;
        if (move < kept_lo) kept_lo = move;
        if (move > kept_hi) kept_hi = move;
      end
      if (kept == 0) begin
        moved_lo = 0;
        moved_hi = 0;
      end else begin
        moved_lo = (moved > 0) ? 0 : moved_lo + kept_lo;
        moved_hi = (moved_hi + kept_hi > REBASE_MOVE) ? REBASE_MOVE : moved_hi + kept_hi;
      end
      latest_cycle = ack_cycle;
      offset_lo = full - ack_cycle - 1;
      offset_hi = full - req_cycle + 1;
      foreach (live[h]) begin
        if (latest_t(live[h]) < full * UNIT - SPAN) live[h].raised = 1;
      end
      if (moved > 0) rebase(dut_lo(req_cycle) * UNIT - SPAN, kept == 0, full * UNIT, (full + REBASE_CYCLES) * UNIT);
      return moved > 0 && kept == 0;
    endfunction

    // A load that moves time back, or forward by more than 2^26 cycles, alone
    // or with the smaller forward loads before it, sets each idle
    // connection's base that lies beyond the start of the next window, or
    // half the wrap or more behind now, to now - S. The lanes' scrubs reach
    // a connection at some time from the load to REBASE_CYCLES after it.
    function void rebase(longint floor, bit certain, longint now_lo, longint now_hi);
      longint next_lo;
      longint next_hi;
      bit surely;
      bit maybe;
      next_lo = (((now_lo >> 5 >> window) + 1) << window) * UNIT;
      next_hi = (((now_hi >> 5 >> window) + 1) << window) * UNIT;
      foreach (base_lo[c]) begin
        if (!idle(c)) continue;
        surely = base_lo[c] > next_hi || now_lo - base_hi[c] >= HALF_WRAP;
        maybe = base_hi[c] >= next_lo || now_hi - base_lo[c] >= HALF_WRAP;
        if (certain && surely) begin
          base_lo[c] = floor;
          base_hi[c] = floor;
        end else if (maybe) begin
          if (floor < base_lo[c]) base_lo[c] = floor;
          if (floor > base_hi[c]) base_hi[c] = floor;
        end
      end
      rebasing = 1;
    endfunction

    // A load that moves time forward makes the segments whose time it passes
    // due at once, and they leave as after a release stall that ends when
    // the block is enabled again.
    function void time_resumed(longint cycle);
      late_floor = cycle;
      late_extra = outstanding() / 2 + 64;
    endfunction

    // gap

    // The gap as the reciprocal unit forms it: 16-bit mantissas, a seed from
    // the 128-entry table, one Newton-Raphson step folded into the product with
    // K, and the quotient rounded to the 11-bit mantissa.
    function logic [15:0] gap_code(longint rate, longint k_value);
      longint r;
      longint kk;
      int er;
      int ek;
      longint rm;
      longint km;
      longint seed;
      longint error_term;
      longint scaled;
      longint quotient;
      longint significand;
      int e;
      if (rate == 0 || k_value == 0) return '0;
      r = (rate < 1000) ? 1000 : (rate > 400000000) ? 400000000 : rate;
      kk = k_value;
      er = 0;
      ek = 0;
      while ((r >> (er + 1)) != 0) er++;
      while ((kk >> (ek + 1)) != 0) ek++;
      rm = (er >= 15) ? r >> (er - 15) : r << (15 - er);
      km = (ek >= 15) ? kk >> (ek - 15) : kk << (15 - ek);
      seed = (2 * 262144 + 257 + 2 * ((rm >> 8) & 127)) / (2 * (257 + 2 * ((rm >> 8) & 127)));
      error_term = ((longint'(1) << 25) - rm * seed) >>> 7;
      scaled = (km * seed) >> 7;
      quotient = ((scaled << 18) + scaled * error_term) >>> 18;
      e = ek - er + 8;
      if ((quotient >> 18) != 0) begin
        significand = (quotient >> 7) + ((quotient >> 6) & 1);
      end else begin
        significand = (quotient >> 6) + ((quotient >> 5) & 1);
        e--;
      end
      if (significand == 4096) begin
        significand = 2048;
        e++;
      end
      if (e <= 0) return '0;
      return {5'(e), 11'(significand - 2048)};
    endfunction

    function real gap_value(logic [15:0] code);
      real value;
      if (code[15:11] == 0) return 0.0;
      value = 2048.0 + real'(code[10:0]);
      for (int e = int'(code[15:11]); e > 19; e--) value = value * 2.0;
      for (int e = int'(code[15:11]); e < 19; e++) value = value / 2.0;
      return value;
    endfunction

    function void gap_bounds(longint rate, output real lo, output real hi);
      lo = gap_value(gap_code(rate, k));
      hi = lo;
    endfunction

    // g x L truncated to whole units and capped at S; the gap is exact, so
    // both bounds take the same product
    function longint product(real gap, int length, bit upper);
      real exact;
      exact = $floor(gap * real'(length));
      if (exact > real'(SPAN)) return SPAN;
      return longint'(exact);
    endfunction

    function option_t make_option(gap_t gap, longint now_lo, longint now_hi,
                                  longint b_lo, longint b_hi, int length);
      option_t option;
      longint earliest;
      longint latest;
      if (!late_mode) now_hi = UNBOUNDED;
      earliest = b_lo + product(gap.gap_lo, length, 0);
      latest = b_hi + product(gap.gap_hi, length, 1);
      option.t_lo = (now_lo > earliest) ? now_lo : earliest;
      option.t_hi = (now_hi > latest) ? now_hi : latest;
      option.order = gap.order;
      return option;
    endfunction

    // gaps that an enqueue accepted in this cycle may use
    function void gaps_for(int conn, longint cycle, ref gap_t result[$]);
      gap_t settled;
      result.delete();
      settled.order = 0;
      settled.accepted = 0;
      settled.gap_lo = 0.0;
      settled.gap_hi = 0.0;
      for (int i = 0; i < gaps[conn].size(); i++) begin
        if (gaps[conn][i].accepted <= cycle - UPDATE_REACH) begin
          settled = gaps[conn][i];
        end else begin
          result.push_back(gaps[conn][i]);
        end
      end
      result.push_front(settled);
    endfunction

    function gap_t gap_now(int conn);
      gap_t unpaced;
      if (gaps[conn].size() > 0) return gaps[conn][$];
      unpaced.order = 0;
      unpaced.accepted = 0;
      unpaced.gap_lo = 0.0;
      unpaced.gap_hi = 0.0;
      return unpaced;
    endfunction

    // bounds of T for a segment of this connection scheduled now with this gap
    function option_t predict(int conn, longint cycle, gap_t gap, int length);
      return make_option(gap, dut_lo(cycle) * UNIT, (dut_hi(cycle) + PROCESS_LAG) * UNIT,
                         base_lo[conn], base_hi[conn], length);
    endfunction

    function longint earliest_start(segment s);
      longint result;
      result = -1;
      foreach (s.options[i]) begin
        if (result < 0 || window_start(s.options[i].t_lo) < result) begin
          result = window_start(s.options[i].t_lo);
        end
      end
      return result;
    endfunction

    function void segment_range(segment s, output longint lo, output longint hi);
      lo = -1;
      hi = 0;
      foreach (s.options[i]) begin
        if (lo < 0 || s.options[i].t_lo < lo) lo = s.options[i].t_lo;
        if (s.options[i].t_hi > hi) hi = s.options[i].t_hi;
      end
    endfunction

    function void limit_options(segment s);
      option_t merged;
      while (s.options.size() > MAX_OPTIONS) begin
        merged.t_lo = (s.options[0].t_lo < s.options[1].t_lo) ? s.options[0].t_lo : s.options[1].t_lo;
        merged.t_hi = (s.options[0].t_hi > s.options[1].t_hi) ? s.options[0].t_hi : s.options[1].t_hi;
        merged.order = s.options[1].order;
        void'(s.options.pop_front());
        s.options[0] = merged;
      end
    endfunction

    // port events

    function void rate_accepted(longint cycle, logic [39:0] word);
      int conn;
      gap_t gap;
      conn = int'(word[39:29]);
      latest_cycle = cycle;
      next_order++;
      gap.order = next_order;
      gap.accepted = cycle;
      gap_bounds(longint'(word[28:0]), gap.gap_lo, gap.gap_hi);
      gaps[conn].push_back(gap);
      while (gaps[conn].size() > 1 && gaps[conn][1].accepted <= cycle - UPDATE_REACH) begin
        void'(gaps[conn].pop_front());
      end
      rate_updates++;
      if (conn == trace_conn) begin
        $display("trace cycle %0d: connection %0d rate %0d, gap %.4f..%.4f", cycle, conn,
                 word[28:0], gap.gap_lo, gap.gap_hi);
      end
      if (held[conn] != null) reschedule(held[conn], gap, cycle);
      for (int i = 0; i < maybes[conn].size(); i++) reschedule(maybes[conn][i], gap, cycle);
    endfunction

    // the rewrite may move the segment to the new gap; an older choice
    // survives only if the segment can be due before the rewrite is done
    function void reschedule(segment s, gap_t gap, longint cycle);
      longint deadline;
      s.options.push_back(make_option(gap, dut_lo(cycle) * UNIT,
                                      (dut_hi(cycle) + PROCESS_LAG) * UNIT,
                                      s.base_lo, s.base_hi, s.length));
      if (late_mode && s.late_check) begin
        deadline = dut_hi(cycle) + PROCESS_LAG;
        for (int i = s.options.size() - 2; i >= 0; i--) begin
          if (s.options[i].order < gap.order && window_start(s.options[i].t_lo) > deadline) begin
            s.options.delete(i);
          end
        end
      end
      limit_options(s);
    endfunction

    function bit idle(int conn);
      return held[conn] == null && maybes[conn].size() == 0;
    endfunction

    // classify an accepted descriptor: 0 segment, 1 duplicate, 2 either
    function int enqueue_accepted(longint cycle, logic [63:0] desc);
      int conn;
      segment s;
      segment earlier;
      gap_t choices[$];
      longint lo;
      longint hi;
      conn = int'(desc[63:53]);
      latest_cycle = cycle;
      taken++;
      if (live.exists(longint'(desc[38:0]))) begin
        fail($sformatf("bench reused handle %0h", desc[38:0]));
        return 1;
      end
      if (held[conn] != null && maybes[conn].size() == 0) begin
        earlier = held[conn];
        if (late_mode && earliest_start(earlier) > dut_hi(cycle) + PROCESS_LAG) begin
          duplicates++;
          return 1;
        end
      end
      s = new();
      s.handle = longint'(desc[38:0]);
      s.conn = conn;
      s.length = int'(desc[52:39]);
      s.desc = desc;
      s.accepted = cycle;
      s.late_check = late_mode;
      if (idle(conn)) begin
        s.base_lo = base_lo[conn];
        s.base_hi = base_hi[conn];
      end else begin
        // a new segment only if the one held leaves the lane first
        s.maybe = 1;
        s.base_lo = -1;
        s.base_hi = 0;
        if (held[conn] != null) begin
          segment_range(held[conn], lo, hi);
          s.base_lo = lo;
          s.base_hi = hi;
        end
        for (int i = 0; i < maybes[conn].size(); i++) begin
          segment_range(maybes[conn][i], lo, hi);
          if (s.base_lo < 0 || lo < s.base_lo) s.base_lo = lo;
          if (hi > s.base_hi) s.base_hi = hi;
        end
        if (base_lo[conn] < s.base_lo) s.base_lo = base_lo[conn];
        if (base_hi[conn] > s.base_hi) s.base_hi = base_hi[conn];
      end
      gaps_for(conn, cycle, choices);
      foreach (choices[i]) begin
        s.options.push_back(make_option(choices[i], dut_lo(cycle) * UNIT,
                                        (dut_hi(cycle) + PROCESS_LAG) * UNIT,
                                        s.base_lo, s.base_hi, s.length));
      end
      limit_options(s);
      live[s.handle] = s;
      if (conn == trace_conn) begin
        $display("trace cycle %0d: connection %0d handle %0h length %0d taken%s, base %0d..%0d, T %0d..%0d",
                 cycle, conn, s.handle, s.length, s.maybe ? " (maybe a duplicate)" : "",
                 s.base_lo / UNIT, s.base_hi / UNIT, s.options[0].t_lo / UNIT, latest_t(s) / UNIT);
      end
      if (s.maybe) begin
        maybes[conn].push_back(s);
        return 2;
      end
      held[conn] = s;
      new_segments++;
      return 0;
    endfunction

    // check one released descriptor; returns its connection and bounds of T
    function release_t release_seen(longint cycle, logic [63:0] desc);
      release_t result;
      segment s;
      longint handle;
      longint now_lo;
      longint now_hi;
      longint latest;
      longint bound;
      longint cap;
      bit early_ok;
      bit any_early;
      bit any_late;
      option_t kept[$];
      result.found = 0;
      latest_cycle = cycle;
      handle = longint'(desc[38:0]);
      if (!live.exists(handle)) begin
        fail($sformatf("cycle %0d: released handle %0h (connection %0d) was never accepted or has already left",
                       cycle, desc[38:0], desc[63:53]));
        return result;
      end
      s = live[handle];
      if (s.desc !== desc) begin
        fail($sformatf("cycle %0d: descriptor %0h left as %0h", cycle, s.desc, desc));
      end
      now_lo = dut_lo(cycle);
      now_hi = dut_hi(cycle);
      if (s.conn == trace_conn) begin
        $display("trace cycle %0d: connection %0d handle %0h left at time %0d..%0d", cycle, s.conn,
                 handle, now_lo, now_hi);
      end
      any_early = 0;
      any_late = 0;
      foreach (s.options[i]) begin
        early_ok = window_start(s.options[i].t_lo) <= now_hi;
        if (early_ok) begin
          any_early = 1;
          latest = (s.options[i].t_hi + UNIT - 1) / UNIT;
          bound = (latest > late_floor + offset_lo) ? latest : late_floor + offset_lo;
          bound = bound + LATE_ALLOWANCE + late_extra;
          if (now_lo <= bound) begin
            any_late = 1;
            kept.push_back(s.options[i]);
          end
        end
      end
      if (!any_early) begin
        fail($sformatf("cycle %0d: connection %0d handle %0h left at time %0d..%0d, before the window (%0d) of its earliest T %0d",
                       cycle, s.conn, handle, now_lo, now_hi, earliest_start(s),
                       s.options[0].t_lo / UNIT));
      end else if (late_mode && s.late_check && !any_late) begin
        fail($sformatf("cycle %0d: connection %0d handle %0h left late at time %0d..%0d, latest T %0d cycles, accepted at cycle %0d",
                       cycle, s.conn, handle, now_lo, now_hi, latest_t(s) / UNIT, s.accepted));
      end
      if (kept.size() == 0) kept = s.options;

      // the send base becomes this segment's T
      result.found = 1;
      result.raised = s.raised;
      result.conn = s.conn;
      result.t_lo = -1;
      result.t_hi = 0;
      foreach (kept[i]) begin
        if (result.t_lo < 0 || kept[i].t_lo < result.t_lo) result.t_lo = kept[i].t_lo;
        if (kept[i].t_hi > result.t_hi) result.t_hi = kept[i].t_hi;
      end
      cap = window_end_units(now_hi) - 1;
      if (result.t_hi > cap) result.t_hi = cap;
      if (result.t_hi < result.t_lo) result.t_hi = result.t_lo;
      base_lo[s.conn] = result.t_lo;
      base_hi[s.conn] = result.t_hi;

      if (s.maybe) begin
        if (held[s.conn] != null) begin
          fail($sformatf("cycle %0d: connection %0d handle %0h left before the segment %0h held ahead of it",
                         cycle, s.conn, handle, held[s.conn].handle));
          live.delete(held[s.conn].handle);
          held[s.conn] = null;
        end
        for (int i = 0; i < maybes[s.conn].size(); i++) begin
          if (maybes[s.conn][i] == s) begin
            maybes[s.conn].delete(i);
            break;
          end
        end
        maybe_released++;
      end else if (held[s.conn] == s) begin
        held[s.conn] = null;
      end
      live.delete(handle);
      released++;
      return result;
    endfunction

    function longint latest_t(segment s);
      longint result;
      result = 0;
      foreach (s.options[i]) if (s.options[i].t_hi > result) result = s.options[i].t_hi;
      return result;
    endfunction

    // accounting

    function int outstanding();
      int count;
      count = 0;
      foreach (live[h]) if (!live[h].maybe) count++;
      return count;
    endfunction

    function int open_maybes();
      int count;
      count = 0;
      foreach (live[h]) if (live[h].maybe) count++;
      return count;
    endfunction

    function longint expected_enqueued();
      return new_segments + maybe_released;
    endfunction

    function longint expected_duplicates();
      return duplicates + open_maybes();
    endfunction

    function void list_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (live[h]) begin
        if (shown < limit && !live[h].maybe) begin
          $display("  outstanding handle %0h connection %0d length %0d accepted at cycle %0d, T %0d..%0d cycles",
                   h, live[h].conn, live[h].length, live[h].accepted,
                   live[h].options[0].t_lo / UNIT, latest_t(live[h]) / UNIT);
          shown++;
        end
      end
    endfunction

  endclass

endpackage
