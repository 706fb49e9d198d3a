module pacer
  import pacer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   enq_valid,
  input  logic [127:0] enq_data,
  output logic         enq_ready,

  input  logic         rate_valid,
  input  logic [39:0]  rate_data,
  output logic         rate_ready,

  output logic [1:0]   rel_valid,
  output logic [127:0] rel_data,
  input  logic         rel_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic rst;
  logic reg_rst;

  pacer_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  pacer_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // time base
  logic [TIME_W-1:0]             now;
  logic                          time_load;
  logic [TIME_W-TIME_FRAC_W-1:0] time_load_cycles;
  logic                          time_rebase;

  pacer_timebase u_timebase (
    .clk         (clk),
    .rst         (rst),
    .load        (time_load),
    .load_cycles (time_load_cycles),
    .now         (now)
  );

  // lane connections
  logic                cfg_enable;
  logic [WINDOW_W-1:0] cfg_window;
  logic [31:0]         cfg_k;
  logic [LANES-1:0]    lane_enq_valid;
  logic [DESC_W-1:0]   lane_enq_desc [LANES];
  logic [LANES-1:0]    lane_enq_ready;
  logic [LANES-1:0]    lane_rate_valid;
  logic [CONN_W-1:0]   lane_rate_conn;
  logic [RATE_W-1:0]   lane_rate_value;
  logic [LANES-1:0]    lane_rate_ready;
  logic [LANES-1:0]    lane_rel_valid;
  logic [DESC_W-1:0]   lane_rel_desc [LANES];
  logic [TIME_W-1:0]   lane_rel_time [LANES];
  logic [LANES-1:0]    lane_rel_ready;
  logic [LANES-1:0]    lane_init_done;
  logic [LANES-1:0]    lane_empty;
  logic [SLOT_W:0]     lane_free_slots [LANES];
  lane_events_t        lane_events [LANES];
  logic [LANES-1:0]    lane_bist_start;
  logic [LANES-1:0]    lane_bist_busy;
  logic [LANES-1:0]    lane_bist_done;
  logic [4:0]          lane_bist_fail [LANES];

  // ingress router
  pacer_router u_router (
    .clk             (clk),
    .rst             (rst),
    .cfg_enable      (cfg_enable),
    .enq_valid       (enq_valid),
    .enq_data        (enq_data),
    .enq_ready       (enq_ready),
    .rate_valid      (rate_valid),
    .rate_data       (rate_data),
    .rate_ready      (rate_ready),
    .lane_init_done  (lane_init_done),
    .lane_enq_valid  (lane_enq_valid),
    .lane_enq_desc   (lane_enq_desc),
    .lane_enq_ready  (lane_enq_ready),
    .lane_rate_valid (lane_rate_valid),
    .lane_rate_conn  (lane_rate_conn),
    .lane_rate_value (lane_rate_value),
    .lane_rate_ready (lane_rate_ready)
  );

  // lanes
  pacer_lane u_lane_0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .now        (now),
    .rebase     (time_rebase),
    .cfg_enable (cfg_enable),
    .cfg_window (cfg_window),
    .cfg_k      (cfg_k),
    .enq_valid  (lane_enq_valid[0]),
    .enq_desc   (lane_enq_desc[0]),
    .enq_ready  (lane_enq_ready[0]),
    .rate_valid (lane_rate_valid[0]),
    .rate_conn  (lane_rate_conn),
    .rate_value (lane_rate_value),
    .rate_ready (lane_rate_ready[0]),
    .rel_valid  (lane_rel_valid[0]),
    .rel_desc   (lane_rel_desc[0]),
    .rel_time   (lane_rel_time[0]),
    .rel_ready  (lane_rel_ready[0]),
    .init_done  (lane_init_done[0]),
    .empty      (lane_empty[0]),
    .free_slots (lane_free_slots[0]),
    .events     (lane_events[0]),
    .bist_start (lane_bist_start[0]),
    .bist_busy  (lane_bist_busy[0]),
    .bist_done  (lane_bist_done[0]),
    .bist_fail  (lane_bist_fail[0])
  );

  pacer_lane u_lane_1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .now        (now),
    .rebase     (time_rebase),
    .cfg_enable (cfg_enable),
    .cfg_window (cfg_window),
    .cfg_k      (cfg_k),
    .enq_valid  (lane_enq_valid[1]),
    .enq_desc   (lane_enq_desc[1]),
    .enq_ready  (lane_enq_ready[1]),
    .rate_valid (lane_rate_valid[1]),
    .rate_conn  (lane_rate_conn),
    .rate_value (lane_rate_value),
    .rate_ready (lane_rate_ready[1]),
    .rel_valid  (lane_rel_valid[1]),
    .rel_desc   (lane_rel_desc[1]),
    .rel_time   (lane_rel_time[1]),
    .rel_ready  (lane_rel_ready[1]),
    .init_done  (lane_init_done[1]),
    .empty      (lane_empty[1]),
    .free_slots (lane_free_slots[1]),
    .events     (lane_events[1]),
    .bist_start (lane_bist_start[1]),
    .bist_busy  (lane_bist_busy[1]),
    .bist_done  (lane_bist_done[1]),
    .bist_fail  (lane_bist_fail[1])
  );

  pacer_lane u_lane_2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .now        (now),
    .rebase     (time_rebase),
    .cfg_enable (cfg_enable),
    .cfg_window (cfg_window),
    .cfg_k      (cfg_k),
    .enq_valid  (lane_enq_valid[2]),
    .enq_desc   (lane_enq_desc[2]),
    .enq_ready  (lane_enq_ready[2]),
    .rate_valid (lane_rate_valid[2]),
    .rate_conn  (lane_rate_conn),
    .rate_value (lane_rate_value),
    .rate_ready (lane_rate_ready[2]),
    .rel_valid  (lane_rel_valid[2]),
    .rel_desc   (lane_rel_desc[2]),
    .rel_time   (lane_rel_time[2]),
    .rel_ready  (lane_rel_ready[2]),
    .init_done  (lane_init_done[2]),
    .empty      (lane_empty[2]),
    .free_slots (lane_free_slots[2]),
    .events     (lane_events[2]),
    .bist_start (lane_bist_start[2]),
    .bist_busy  (lane_bist_busy[2]),
    .bist_done  (lane_bist_done[2]),
    .bist_fail  (lane_bist_fail[2])
  );

  pacer_lane u_lane_3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .now        (now),
    .rebase     (time_rebase),
    .cfg_enable (cfg_enable),
    .cfg_window (cfg_window),
    .cfg_k      (cfg_k),
    .enq_valid  (lane_enq_valid[3]),
    .enq_desc   (lane_enq_desc[3]),
    .enq_ready  (lane_enq_ready[3]),
    .rate_valid (lane_rate_valid[3]),
    .rate_conn  (lane_rate_conn),
    .rate_value (lane_rate_value),
    .rate_ready (lane_rate_ready[3]),
    .rel_valid  (lane_rel_valid[3]),
    .rel_desc   (lane_rel_desc[3]),
    .rel_time   (lane_rel_time[3]),
    .rel_ready  (lane_rel_ready[3]),
    .init_done  (lane_init_done[3]),
    .empty      (lane_empty[3]),
    .free_slots (lane_free_slots[3]),
    .events     (lane_events[3]),
    .bist_start (lane_bist_start[3]),
    .bist_busy  (lane_bist_busy[3]),
    .bist_done  (lane_bist_done[3]),
    .bist_fail  (lane_bist_fail[3])
  );

  // earliest-time merge
  pacer_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .lane_rel_valid (lane_rel_valid),
    .lane_rel_desc  (lane_rel_desc),
    .lane_rel_time  (lane_rel_time),
    .lane_rel_ready (lane_rel_ready),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_ready      (rel_ready)
  );

  // registers
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  pacer_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  pacer_csr u_csr (
    .clk              (clk),
    .rst              (rst),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_window       (cfg_window),
    .cfg_k            (cfg_k),
    .now_cycles       (now[TIME_W-1:TIME_FRAC_W]),
    .time_load        (time_load),
    .time_load_cycles (time_load_cycles),
    .time_rebase      (time_rebase),
    .lane_init_done   (lane_init_done),
    .lane_empty       (lane_empty),
    .lane_free_slots  (lane_free_slots),
    .lane_events      (lane_events),
    .lane_bist_start  (lane_bist_start),
    .lane_bist_busy   (lane_bist_busy),
    .lane_bist_done   (lane_bist_done),
    .lane_bist_fail   (lane_bist_fail)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
