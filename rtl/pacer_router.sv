module pacer_router
  import pacer_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cfg_enable,

  // enqueue port
  input  logic [1:0]           enq_valid,
  input  logic [2*DESC_W-1:0]  enq_data,
  output logic                 enq_ready,

  // rate port
  input  logic                 rate_valid,
  input  logic [CONN_W+RATE_W-1:0] rate_data,
  output logic                 rate_ready,

  // lanes
  input  logic [LANES-1:0]     lane_init_done,
  output logic [LANES-1:0]     lane_enq_valid,
  output logic [DESC_W-1:0]    lane_enq_desc [LANES],
  input  logic [LANES-1:0]     lane_enq_ready,
  output logic [LANES-1:0]     lane_rate_valid,
  output logic [CONN_W-1:0]    lane_rate_conn,
  output logic [RATE_W-1:0]    lane_rate_value,
  input  logic [LANES-1:0]     lane_rate_ready
);

  localparam int QUEUE_DEPTH = 16;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 1;

  // enqueue port registers
  logic [1:0]        enq_port_valid;
  logic [DESC_W-1:0] enq_port_desc [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_port_valid <= '0;
    end else begin
      enq_port_valid <= enq_valid & {2{enq_ready}};
    end
  end

  always_ff @(posedge clk) begin
    if (enq_ready) begin
      enq_port_desc[0] <= enq_data[DESC_W-1:0];
      enq_port_desc[1] <= enq_data[2*DESC_W-1:DESC_W];
    end
  end

  // steering
  logic [CONN_W-1:0] slot_conn [2];
  logic [1:0]        slot_to_lane [LANES];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_conn[s] = enq_port_desc[s][DESC_W-1:DESC_CONN_LSB];
    end
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < 2; s++) begin
        slot_to_lane[i][s] = enq_port_valid[s] && 32'(slot_conn[s]) % LANES == i;
      end
    end
  end

  // lane queues
  logic [COUNT_W-1:0] queue_count [LANES];
  logic [LANES-1:0]   queue_has_room;

  for (genvar i = 0; i < LANES; i++) begin : g_queue
    pacer_fifo #(
      .WIDTH (DESC_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .write_valid  (slot_to_lane[i]),
      .write_data_0 (enq_port_desc[0]),
      .write_data_1 (enq_port_desc[1]),
      .read_valid   (lane_enq_valid[i]),
      .read_data    (lane_enq_desc[i]),
      .read_ready   (lane_enq_ready[i]),
      .count        (queue_count[i])
    );

    // room for the port register's contents, a transfer that may be under
    // way while enq_ready is high, and the two that the next ready admits
    logic [COUNT_W:0] committed;

    assign committed = (COUNT_W+1)'(queue_count[i])
                     + (COUNT_W+1)'(slot_to_lane[i][0])
                     + (COUNT_W+1)'(slot_to_lane[i][1])
                     + (enq_ready ? (COUNT_W+1)'(2) : '0);
    assign queue_has_room[i] = committed <= (COUNT_W+1)'(QUEUE_DEPTH - 2);
  end

  // enqueue ready
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= cfg_enable && (&lane_init_done) && (&queue_has_room);
    end
  end

  // rate port register
  logic                      rate_port_valid;
  logic [CONN_W+RATE_W-1:0]  rate_port_data;
  logic [CONN_W-1:0]         rate_port_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_port_valid <= 1'b0;
    end else begin
      rate_port_valid <= rate_valid && rate_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_ready) begin
      rate_port_data <= rate_data;
    end
  end

  assign rate_port_conn = rate_port_data[CONN_W+RATE_W-1:RATE_W];

  // router register, one cycle before the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rate_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_rate_valid[i] <= rate_port_valid && 32'(rate_port_conn) % LANES == i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rate_port_valid) begin
      lane_rate_conn <= rate_port_conn;
      lane_rate_value <= rate_port_data[RATE_W-1:0];
    end
  end

  // a lane takes every update presented and lowers rate_ready with room for
  // three more, which covers the two registers here and this flop's delay
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_ready <= 1'b0;
    end else begin
      rate_ready <= cfg_enable && (&lane_init_done) && (&lane_rate_ready);
    end
  end

endmodule
