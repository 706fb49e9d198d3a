module pacer_csr
  import pacer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // one access a cycle from the register port
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [15:0]               access_addr,
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,

  // configuration
  output logic                      cfg_enable,
  output logic [WINDOW_W-1:0]       cfg_window,
  output logic [31:0]               cfg_k,

  // time base
  input  logic [TIME_W-TIME_FRAC_W-1:0] now_cycles,
  output logic                      time_load,
  output logic [TIME_W-TIME_FRAC_W-1:0] time_load_cycles,
  output logic                      time_rebase,

  // lanes
  input  logic [LANES-1:0]          lane_init_done,
  input  logic [LANES-1:0]          lane_empty,
  input  logic [SLOT_W:0]           lane_free_slots [LANES],
  input  lane_events_t              lane_events [LANES],
  output logic [LANES-1:0]          lane_bist_start,
  input  logic [LANES-1:0]          lane_bist_busy,
  input  logic [LANES-1:0]          lane_bist_done,
  input  logic [4:0]                lane_bist_fail [LANES]
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_K = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0014;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_TIME = 16'h001C;
  localparam logic [15:0] ADDR_SNAPSHOT = 16'h0020;
  localparam logic [15:0] ADDR_SNAPSHOT_CYCLES = 16'h0024;
  localparam logic [15:0] ADDR_LANE_BASE = 16'h0100;
  localparam logic [15:0] ADDR_SNAPSHOT_BASE = 16'h0200;
  localparam logic [31:0] ID_VALUE = 32'h50414345;
  localparam int WINDOW_MIN = 4;
  localparam int WINDOW_MAX = 16;
  localparam int FREE_SLOTS_INDEX = EVENTS;

  logic write;

  assign write = access_valid && access_write;

  // control, window and gap constant
  logic [LANES-1:0] bist_refused;
  logic [4:0]       window_field;
  logic [WINDOW_W-1:0] window_clamped;

  assign window_field = access_wdata[4:0];

  always_comb begin
    if (window_field < 5'(WINDOW_MIN)) begin
      window_clamped = WINDOW_W'(WINDOW_MIN);
    end else if (window_field > 5'(WINDOW_MAX)) begin
      window_clamped = WINDOW_W'(WINDOW_MAX);
    end else begin
      window_clamped = WINDOW_W'(window_field);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
      cfg_window <= WINDOW_DEFAULT;
      cfg_k <= K_DEFAULT;
    end else if (write) begin
      if (access_addr == ADDR_CTRL) begin
        cfg_enable <= access_wdata[0];
      end
      if (access_addr == ADDR_WINDOW && !cfg_enable && (&lane_empty)) begin
        cfg_window <= window_clamped;
      end
      if (access_addr == ADDR_K) begin
        cfg_k <= access_wdata;
      end
    end
  end

  // march start, accepted only for an idle lane of a disabled block
  logic [LANES-1:0] bist_allowed;

  assign bist_allowed = lane_empty & lane_init_done & ~lane_bist_busy & {LANES{!cfg_enable}};

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_bist_start <= '0;
      bist_refused <= '0;
    end else begin
      lane_bist_start <= '0;
      if (write && access_addr == ADDR_BIST_CTRL) begin
        for (int i = 0; i < LANES; i++) begin
          if (access_wdata[i]) begin
            lane_bist_start[i] <= bist_allowed[i];
            bist_refused[i] <= !bist_allowed[i];
          end
        end
      end
    end
  end

  // time base load
  assign time_load = write && access_addr == ADDR_TIME && !cfg_enable;
  assign time_load_cycles = access_wdata[TIME_W-TIME_FRAC_W-1:0];

  // A load that moves time back, or forward by more than 2^26 cycles, may
  // leave a send base ahead of now, where it would hold the connection's next
  // segment, so the lanes then set the bases to now - S. Smaller forward
  // loads are summed until the sum passes 2^26 cycles, since their sum ages
  // a base just as much. A move is taken against the count that the load
  // replaces.
  localparam int MOVE_W = TIME_W - TIME_FRAC_W;
  localparam int MOVE_LIMIT = 1 << 26;

  logic [MOVE_W-1:0] time_move;
  logic [26:0]       time_moved;
  logic [MOVE_W:0]   moved_sum;
  logic              rebase_needed;

  assign time_move = time_load_cycles - now_cycles - 1'b1;
  assign moved_sum = (MOVE_W+1)'(time_moved) + (MOVE_W+1)'(time_move);
  assign rebase_needed = time_move > MOVE_W'(MOVE_LIMIT) || moved_sum > (MOVE_W+1)'(MOVE_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      time_rebase <= 1'b0;
      time_moved <= '0;
    end else begin
      time_rebase <= time_load && rebase_needed;
      if (time_load) begin
        time_moved <= rebase_needed ? '0 : 27'(moved_sum);
      end
    end
  end

  // lane counters
  lane_events_t      events_seen [LANES];
  logic [EVENTS-1:0] event_bits [LANES];
  logic [31:0]       counter [LANES][EVENTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        events_seen[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        events_seen[i] <= lane_events[i];
      end
    end
  end

  // counters in register-map order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      event_bits[i][0] = events_seen[i].enqueued;
      event_bits[i][1] = events_seen[i].released;
      event_bits[i][2] = events_seen[i].stale;
      event_bits[i][3] = events_seen[i].duplicate;
      event_bits[i][4] = events_seen[i].rewrite;
      event_bits[i][5] = events_seen[i].reinsertion;
      event_bits[i][6] = events_seen[i].late_rewrite;
      event_bits[i][7] = events_seen[i].operation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        for (int n = 0; n < EVENTS; n++) begin
          counter[i][n] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int n = 0; n < EVENTS; n++) begin
          if (event_bits[i][n]) begin
            counter[i][n] <= counter[i][n] + 1'b1;
          end
        end
      end
    end
  end

  // counter snapshot
  // A lane raises each event at the stage that decides it, from the issue
  // (OPERATIONS) to stage 8 (REINSERT). Each counter is taken that many cycles
  // after the capture edge, so that every count of a snapshot ends with the
  // operations issued in the same cycle.
  localparam int CAPTURE_DELAY [EVENTS] = '{2, 2, 2, 2, 7, 8, 6, 0};
  localparam int CAPTURE_SPAN = 8;

  logic                    snapshot;
  logic [CAPTURE_SPAN:1]   snapshot_line;
  logic [EVENTS-1:0]       capture;
  logic [31:0]             cycle_count;
  logic [31:0]             snapshot_cycles;
  logic [31:0]             snapshot_counter [LANES][EVENTS];

  assign snapshot = write && access_addr == ADDR_SNAPSHOT;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_line <= '0;
    end else begin
      snapshot_line <= {snapshot_line[CAPTURE_SPAN-1:1], snapshot};
    end
  end

  always_comb begin
    for (int n = 0; n < EVENTS; n++) begin
      capture[n] = (CAPTURE_DELAY[n] == 0) ? snapshot : snapshot_line[CAPTURE_DELAY[n]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_cycles <= '0;
      for (int i = 0; i < LANES; i++) begin
        for (int n = 0; n < EVENTS; n++) begin
          snapshot_counter[i][n] <= '0;
        end
      end
    end else begin
      if (snapshot) begin
        snapshot_cycles <= cycle_count;
      end
      for (int i = 0; i < LANES; i++) begin
        for (int n = 0; n < EVENTS; n++) begin
          if (capture[n]) begin
            snapshot_counter[i][n] <= counter[i][n];
          end
        end
      end
    end
  end

  // read
  logic [15:0] lane_offset;
  logic [15:0] snapshot_offset;
  logic [31:0] lane_word [LANES];
  logic [31:0] snapshot_word [LANES];
  logic [31:0] bist_status;
  logic [31:0] status;

  assign lane_offset = access_addr - ADDR_LANE_BASE;
  assign snapshot_offset = access_addr - ADDR_SNAPSHOT_BASE;

  always_comb begin
    status = '0;
    bist_status = '0;
    for (int i = 0; i < LANES; i++) begin
      status[i] = lane_init_done[i];
      status[8 + i] = lane_empty[i];
      bist_status[8 * i +: 8] = {lane_bist_fail[i], bist_refused[i], lane_bist_done[i], lane_bist_busy[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] index;
      index = lane_offset[5:2];
      lane_word[i] = '0;
      if (32'(index) == FREE_SLOTS_INDEX) begin
        lane_word[i] = 32'(lane_free_slots[i]);
      end else if (32'(index) < EVENTS) begin
        lane_word[i] = counter[i][index[2:0]];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] index;
      index = snapshot_offset[5:2];
      snapshot_word[i] = '0;
      if (32'(index) < EVENTS) begin
        snapshot_word[i] = snapshot_counter[i][index[2:0]];
      end
    end
  end

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID:          access_rdata = ID_VALUE;
      ADDR_CTRL:        access_rdata = 32'(cfg_enable);
      ADDR_WINDOW:      access_rdata = 32'(cfg_window);
      ADDR_K:           access_rdata = cfg_k;
      ADDR_STATUS:      access_rdata = status;
      ADDR_BIST_STATUS: access_rdata = bist_status;
      ADDR_TIME:        access_rdata = 32'(now_cycles);
      ADDR_SNAPSHOT_CYCLES: access_rdata = snapshot_cycles;
      default: begin
        for (int i = 0; i < LANES; i++) begin
          if (access_addr >= ADDR_LANE_BASE
              && lane_offset[15:6] == 10'(i)
              && lane_offset[1:0] == 2'b00) begin
            access_rdata = lane_word[i];
          end
          if (access_addr >= ADDR_SNAPSHOT_BASE
              && snapshot_offset[15:6] == 10'(i)
              && snapshot_offset[1:0] == 2'b00) begin
            access_rdata = snapshot_word[i];
          end
        end
      end
    endcase
  end

endmodule
