// behavioural model from the macro's Liberty and LEF pins: a write replaces
// the word, a read returns it after the clock, and rd_out holds otherwise
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0] addr_in,
  input            we_in,
  input      [63:0] wd_in,
  input            clk,
  input            ce_in
);

  localparam KIND = 1;

  reg [63:0] mem [0:255];
  reg [63:0] word;
  reg [63:0] written;
  reg [63:0] victim;

  // faulty cell
  integer cell_fault;
  integer cell_addr;
  integer cell_bit;
  reg     cell_value;
  reg     cell_written = 1'b0;
  reg     cell_before;

  always @(posedge clk) begin
    cell_fault = pacer_macro_fault_pkg::cell_fault[KIND];
    if (cell_fault != pacer_macro_fault_pkg::CELL_GOOD) begin
      cell_addr = pacer_macro_fault_pkg::cell_addr[KIND];
      cell_bit = pacer_macro_fault_pkg::cell_bit[KIND];
      cell_value = pacer_macro_fault_pkg::cell_value[KIND];
    end

    if (ce_in && we_in) begin
      written = wd_in;
      if (cell_fault == pacer_macro_fault_pkg::CELL_TRANSITION && cell_addr == addr_in) begin
        if (mem[addr_in][cell_bit] != cell_value) written[cell_bit] = mem[addr_in][cell_bit];
      end
      mem[addr_in] <= written;
      if (cell_fault == pacer_macro_fault_pkg::CELL_COUPLING && pacer_macro_fault_pkg::aggressor_addr[KIND] == addr_in) begin
        if (!mem[addr_in][cell_bit] && wd_in[cell_bit]) begin
          victim = mem[cell_addr];
          victim[cell_bit] = cell_value;
          mem[cell_addr] <= victim;
        end
      end
    end

    if (ce_in && !we_in) begin
      word = mem[addr_in];
      if (cell_fault != pacer_macro_fault_pkg::CELL_GOOD && cell_addr == addr_in) begin
        case (cell_fault)
          pacer_macro_fault_pkg::CELL_SHORT: begin
            word[cell_bit] = word[pacer_macro_fault_pkg::aggressor_bit[KIND]];
          end
          pacer_macro_fault_pkg::CELL_SLOW_WRITE: begin
            if (cell_written) word[cell_bit] = cell_before;
          end
          pacer_macro_fault_pkg::CELL_READ_FLIP: begin
            victim = word;
            victim[cell_bit] = !word[cell_bit];
            mem[addr_in] <= victim;
          end
          default: begin
          end
        endcase
      end
      if (pacer_macro_fault_pkg::fault_kind == 1 && pacer_macro_fault_pkg::fault_addr == addr_in) begin
        word[pacer_macro_fault_pkg::fault_bit] = pacer_macro_fault_pkg::fault_value;
      end
      rd_out <= word;
    end

    if (cell_fault == pacer_macro_fault_pkg::CELL_SLOW_WRITE) begin
      cell_written <= ce_in && we_in && cell_addr == addr_in;
      cell_before <= mem[cell_addr][cell_bit];
    end else if (cell_written) begin
      cell_written <= 1'b0;
    end
  end

endmodule
