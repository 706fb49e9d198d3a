// behavioural model from the macro's Liberty and LEF pins: the kit's own model
// has the ports of a single-port RAM; a read in the cycle of a write to the
// same address returns the old word, and masked bits keep their value
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  localparam KIND = 3;

  reg [63:0] mem [0:127];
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
  integer read_fault;
  integer read_bit;

  // The read port counts its flips of the cell and the write port notes the
  // count when it writes the cell, so that mem keeps a single driver.
  integer flips_read = 0;
  integer flips_at_write = 0;

  always @(posedge wclk) begin
    cell_fault = pacer_macro_fault_pkg::cell_fault[KIND];
    if (cell_fault != pacer_macro_fault_pkg::CELL_GOOD) begin
      cell_addr = pacer_macro_fault_pkg::cell_addr[KIND];
      cell_bit = pacer_macro_fault_pkg::cell_bit[KIND];
      cell_value = pacer_macro_fault_pkg::cell_value[KIND];
    end

    if (wen_in) begin
      written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (cell_fault == pacer_macro_fault_pkg::CELL_TRANSITION && cell_addr == waddr_in) begin
        if (mem[waddr_in][cell_bit] != cell_value) written[cell_bit] = mem[waddr_in][cell_bit];
      end
      if (cell_fault == pacer_macro_fault_pkg::CELL_READ_FLIP && cell_addr == waddr_in) begin
        if (wmask_in[cell_bit]) flips_at_write <= flips_read;
      end
      mem[waddr_in] <= written;
      if (cell_fault == pacer_macro_fault_pkg::CELL_COUPLING && pacer_macro_fault_pkg::aggressor_addr[KIND] == waddr_in) begin
        if (!mem[waddr_in][cell_bit] && written[cell_bit]) begin
          victim = mem[cell_addr];
          victim[cell_bit] = cell_value;
          mem[cell_addr] <= victim;
        end
      end
    end

    if (cell_fault == pacer_macro_fault_pkg::CELL_SLOW_WRITE) begin
      cell_written <= wen_in && cell_addr == waddr_in;
      cell_before <= mem[cell_addr][cell_bit];
    end else if (cell_written) begin
      cell_written <= 1'b0;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      read_fault = pacer_macro_fault_pkg::cell_fault[KIND];
      if (read_fault != pacer_macro_fault_pkg::CELL_GOOD && pacer_macro_fault_pkg::cell_addr[KIND] == raddr_in) begin
        read_bit = pacer_macro_fault_pkg::cell_bit[KIND];
        case (read_fault)
          pacer_macro_fault_pkg::CELL_SHORT: begin
            word[read_bit] = word[pacer_macro_fault_pkg::aggressor_bit[KIND]];
          end
          pacer_macro_fault_pkg::CELL_SLOW_WRITE: begin
            if (cell_written) word[read_bit] = cell_before;
          end
          pacer_macro_fault_pkg::CELL_READ_FLIP: begin
            word[read_bit] = word[read_bit] ^ ((flips_read - flips_at_write) % 2 != 0);
            flips_read <= flips_read + 1;
          end
          default: begin
          end
        endcase
      end
      if (pacer_macro_fault_pkg::fault_kind == 3 && pacer_macro_fault_pkg::fault_addr == raddr_in) begin
        word[pacer_macro_fault_pkg::fault_bit] = pacer_macro_fault_pkg::fault_value;
      end
      rdata_out <= word;
    end
  end

endmodule
