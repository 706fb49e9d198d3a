module scan_flop_check #(
  parameter int FLOPS = 1
) (
  input logic [FLOPS-1:0] se,
  input logic [FLOPS-1:0] si,
  input logic [FLOPS-1:0] qn
);

  typedef bit [FLOPS-1:0] flags_t;

  logic [FLOPS-1:0] se_before;
  logic [FLOPS-1:0] si_before;
  flags_t failed = '0;
  bit armed = 1'b0;

  // SE and SI are taken at one sample and QN at the next, one rising edge
  // later, and a flop passes where SE was 1 and QN is the inverse of SI
  // SI and QN both unknown also pass, as before the first flush, and the
  // casts to two states turn every unknown bit into 0
  always @(scan_shift_tb.sample) begin
    if (armed) begin
      flags_t took;
      flags_t unknown;
      flags_t wrong;
      took = flags_t'(qn ^ si_before);
      unknown = ~flags_t'(qn ~^ qn) & ~flags_t'(si_before ~^ si_before);
      wrong = ~(flags_t'(se_before) & (took | unknown));
      if (wrong & ~failed) begin
        for (int index = 0; index < FLOPS; index++) begin
          if (wrong[index] && !failed[index]) begin
            scan_shift_tb.flop_failed(index, se_before[index], si_before[index], qn[index]);
          end
        end
      end
      failed |= wrong;
    end
    armed = scan_shift_tb.scan_en === 1'b1;
    se_before = se;
    si_before = si;
  end

endmodule
