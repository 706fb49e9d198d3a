module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic enq_ready;
  logic rate_ready;
  logic [1:0] rel_valid;
  logic [127:0] rel_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  pacer dut (
    .clk(clk),
    .rst_n(1'b1),
    .enq_valid(2'b00),
    .enq_data(128'd0),
    .enq_ready(enq_ready),
    .rate_valid(1'b0),
    .rate_data(40'd0),
    .rate_ready(rate_ready),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_ready(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clock pins in phase, as the tester drives them in shift
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // scan flops taking SI
  // the shift mode drops the timing checks at D of the scan flops, because
  // every scan flop takes SI while scan_en is high, and this check shows it
  // at every rising edge on taps of SE, SI and QN written from the netlist
  // the samples fall a quarter period before each rising edge, when the
  // inputs changed at the falling edge have settled
  scan_flops flops ();

  localparam int REPORTED_FLOPS = 10;

  event sample;
  int checked_edges = 0;
  int failed_flops = 0;

  initial begin
    logic shifting;
    shifting = 1'b0;
    #(PERIOD / 4.0);
    forever begin
      if (shifting) begin
        checked_edges++;
      end
      -> sample;
      shifting = scan_en === 1'b1;
      #(PERIOD);
    end
  end

  function automatic void flop_failed(int index, logic se, logic si, logic qn);
    failed_flops++;
    if (failed_flops <= REPORTED_FLOPS) begin
      $error("flop %s missed its scan input at shift edge %0d: SE %b and SI %b before the edge, QN %b after it",
             flops.names[index], checked_edges, se, si, qn);
    end
  endfunction

  int length [CHAINS];
  int inverters [CHAINS];
  int longest = 0;
  int errors = 0;

  // inputs change and outputs are sampled at the falling edge, so a bit
  // driven at one falling edge shows at the output as many falling edges
  // later as the chain has flops
  task automatic shift(input logic [7:0] bits, output logic [7:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  // every SDFH flop passes the shifted bit on inverted, and so does each
  // inverter that timing repair put on the chain
  function automatic logic parity(int chain);
    return logic'((length[chain] + inverters[chain]) % 2);
  endfunction

  initial begin
    logic [7:0] seen;
    logic [7:0] settled;
    int measured [CHAINS];
    int cycles;
    int pattern_length;
    logic [7:0] pattern [];
    logic [31:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "no length given for chain %0d (+length%0d=N)", chain, chain);
      end
      if (!$value$plusargs($sformatf("inverters%0d=%%d", chain), inverters[chain])) begin
        $fatal(1, "no inverter count given for chain %0d (+inverters%0d=N)", chain, chain);
      end
      if (inverters[chain] < 0) begin
        $error("chain %0d could not be traced in the netlist, so its parity is unknown", chain);
        errors++;
        inverters[chain] = 0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $display("scan shift of %0d chains, clocks at %.1f ns, scan_en high", CHAINS, PERIOD);

    // flush with zeros
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      shift(8'h00, seen);
    end
    shift(8'h00, settled);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (settled[chain] !== parity(chain)) begin
        $error("chain %0d: output %b after the flush of zeros, expected %b", chain, settled[chain], parity(chain));
        errors++;
      end
    end

    // walking one: its delay is the chain length
    measured = '{default: -1};
    shift(8'hff, seen);
    for (cycles = 1; cycles <= 2 * longest + 8; cycles++) begin
      shift(8'h00, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && seen[chain] !== settled[chain]) begin
          measured[chain] = cycles;
          if (seen[chain] !== ~settled[chain]) begin
            $error("chain %0d: walking one came out as %b", chain, seen[chain]);
            errors++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != length[chain]) begin
        if (measured[chain] < 0) begin
          $error("chain %0d: walking one never arrived, the chain has %0d flops", chain, length[chain]);
        end else begin
          $error("chain %0d: walking one took %0d shifts, the chain has %0d flops", chain, measured[chain], length[chain]);
        end
        errors++;
      end
    end

    // alternating bits, then pseudo-random ones
    pattern_length = longest + 512;
    lfsr = 32'h1;
    pattern = new[pattern_length];
    for (int index = 0; index < pattern_length; index++) begin
      if (index < longest) begin
        pattern[index] = index % 2 ? 8'hff : 8'h00;
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[index] = lfsr[7:0];
      end
    end
    begin
      int wrong [CHAINS];
      wrong = '{default: 0};
      for (int index = 0; index < pattern_length + longest; index++) begin
        shift(index < pattern_length ? pattern[index] : 8'h00, seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int source;
          source = index - length[chain];
          if (source >= 0 && source < pattern_length) begin
            if (seen[chain] !== (pattern[source][chain] ^ parity(chain))) begin
              if (wrong[chain] < 3) begin
                $error("chain %0d: bit %0d of the pattern came out as %b", chain, source, seen[chain]);
              end
              wrong[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, walking one after %s shifts, %0d of %0d pattern bits wrong",
                 chain, length[chain], measured[chain] < 0 ? "no" : $sformatf("%0d", measured[chain]),
                 wrong[chain], pattern_length);
        errors += wrong[chain];
      end
    end

    // the check of the last edge comes a quarter period after the last shift
    @(sample);
    #(PERIOD / 4.0);
    begin
      int stitched;
      stitched = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stitched += length[chain];
      end
      if (flops.FLOPS != stitched) begin
        $error("the netlist has %0d scan flops, the chains %0d", flops.FLOPS, stitched);
        errors++;
      end
      if (failed_flops) begin
        $error("scan capture: FAIL, %0d of %0d scan flops missed their scan input, %0d shift edges checked",
               failed_flops, flops.FLOPS, checked_edges);
      end else begin
        $display("scan capture: pass, %0d scan flops took their scan input with SE high at each of %0d shift edges",
                 flops.FLOPS, checked_edges);
      end
      errors += failed_flops;
    end

    if (errors) begin
      $error("scan shift: FAIL, %0d errors", errors);
    end else begin
      $display("scan shift: pass");
    end
    $finish;
  end

endmodule
