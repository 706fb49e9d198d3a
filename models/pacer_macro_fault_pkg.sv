package pacer_macro_fault_pkg;

  // one stuck-at cell, applied to every instance of the named macro
  // kind 0 is none, 1 fakeram_256x64, 2 fakeram_256x128, 3 fakeregfile_128x64
  int fault_kind = 0;
  int fault_addr = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // one more faulty cell in each kind at once, indexed by kind, at bit
  // cell_bit of word cell_addr
  localparam int CELL_GOOD = 0;
  // a write cannot change the cell to cell_value
  localparam int CELL_TRANSITION = 1;
  // a write that raises bit cell_bit of word aggressor_addr sets the cell to cell_value
  localparam int CELL_COUPLING = 2;
  // the cell reads as bit aggressor_bit of its own word
  localparam int CELL_SHORT = 3;
  // a read returns the cell and then inverts it
  localparam int CELL_READ_FLIP = 4;
  // a read at the edge after a write of the word returns the cell as it was before
  localparam int CELL_SLOW_WRITE = 5;

  int cell_fault [4] = '{0, 0, 0, 0};
  int cell_addr [4] = '{0, 0, 0, 0};
  int cell_bit [4] = '{0, 0, 0, 0};
  bit cell_value [4] = '{0, 0, 0, 0};
  int aggressor_addr [4] = '{0, 0, 0, 0};
  int aggressor_bit [4] = '{0, 0, 0, 0};

endpackage
