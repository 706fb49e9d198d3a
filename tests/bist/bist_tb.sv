module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] BIST_CTRL = 16'h0014;
  localparam logic [15:0] BIST_STATUS = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h50414345;
  localparam logic [31:0] READY = 32'h0000_0F0F;
  localparam int LANES = 4;
  localparam int MARCH_LIMIT = 12000;
  localparam int REG_TIMEOUT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enq_ready;
  logic rate_ready;
  logic [1:0] rel_valid;
  logic [127:0] rel_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  pacer dut (
    .clk(clk),
    .rst_n(rst_n),
    .enq_valid(2'b00),
    .enq_data(128'd0),
    .enq_ready(enq_ready),
    .rate_valid(1'b0),
    .rate_data(40'd0),
    .rate_ready(rate_ready),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_ready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks

  real period_ns = 0.952;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // the register clock is offset so that its edges walk across the core clock
  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  int errors = 0;

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // register port, four-phase

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      reg_req <= 1'b0;
      $fatal(1, "register %s of %04h not acknowledged in %0d reg_clk cycles", write ? "write" : "read",
             addr, REG_TIMEOUT);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b0) $fatal(1, "reg_ack held after the request fell");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic wait_ready(int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      repeat (64) @(posedge clk);
      reg_read(STATUS, data);
    end while (data !== READY && cycle - start <= limit);
    if (data !== READY) fail($sformatf("STATUS %08h after %0d cycles, expected %08h", data, cycle - start, READY));
  endtask

  // the FAIL bits of one lane, bit 3 up, for a stuck cell in one macro kind
  function automatic logic [7:0] lane_report(int kind);
    case (kind)
      1: return 8'h1A;
      2: return 8'hC2;
      3: return 8'h22;
      default: return 8'h02;
    endcase
  endfunction

  // one march of all lanes with a stuck cell in the macros of one kind, 0 for none
  task automatic march(int kind, int expect_kind, int seed);
    logic [31:0] data;
    logic [31:0] expected;
    longint start;
    int lanes_done;

    pacer_macro_fault_pkg::fault_kind = kind;
    pacer_macro_fault_pkg::fault_addr = int'($urandom_range(kind == 3 ? 127 : 255));
    pacer_macro_fault_pkg::fault_bit = int'($urandom_range(kind == 2 ? 127 : 63));
    pacer_macro_fault_pkg::fault_value = 1'((kind + seed) % 2);
    expected = {LANES{lane_report(expect_kind)}};

    reg_write(BIST_CTRL, 32'hF);
    start = cycle;
    reg_read(BIST_STATUS, data);
    if (data !== 32'h0101_0101) fail($sformatf("BIST_STATUS %08h just after the start, expected 01010101", data));
    do begin
      repeat (500) @(posedge clk);
      reg_read(BIST_STATUS, data);
      lanes_done = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[lane * 8 + 1] === 1'b1 && data[lane * 8] === 1'b0) lanes_done++;
      end
    end while (lanes_done < LANES && cycle - start <= MARCH_LIMIT + 1000);
    pacer_macro_fault_pkg::fault_kind = 0;

    if (kind == 0) begin
      $display("march with no fault: BIST_STATUS %08h after %0d cycles", data, cycle - start);
    end else begin
      $display("march with a cell of macro kind %0d stuck at %0d, word %0d bit %0d: BIST_STATUS %08h after %0d cycles",
               kind, pacer_macro_fault_pkg::fault_value, pacer_macro_fault_pkg::fault_addr,
               pacer_macro_fault_pkg::fault_bit, data, cycle - start);
    end
    if (lanes_done < LANES) begin
      fail($sformatf("march not done after %0d cycles: BIST_STATUS %08h", cycle - start, data));
    end else if (data !== expected) begin
      fail($sformatf("BIST_STATUS %08h, expected %08h", data, expected));
    end
    wait_ready(2000);
  endtask

  initial begin
    int seed;
    int kind;
    int expect_kind;
    int kinds[$];
    logic [31:0] data;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("fault_kind=%d", kind)) begin
      kinds = '{kind};
    end else begin
      kinds = '{0, 1, 2, 3};
    end
    $display("march test through the register port, clk period %.3f ns, seed %0d", period_ns, seed);

    // both resets, then the table clears
    fork
      begin
        repeat (6) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
      begin
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    wait_ready(2000);
    reg_read(ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));

    // the march is refused while the block is enabled
    reg_write(CTRL, 32'd0);
    foreach (kinds[i]) begin
      expect_kind = kinds[i];
      void'($value$plusargs("expect_kind=%d", expect_kind));
      march(kinds[i], expect_kind, seed);
    end

    if (errors) begin
      $error("march test: FAIL, %0d errors", errors);
    end else begin
      $display("march test: pass, %0d marches of the 20 macros", kinds.size());
    end
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "march test: FAIL, watchdog at %0d cycles", cycle);
  end

endmodule
