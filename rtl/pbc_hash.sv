// Slice selection from a line address.
module pbc_hash
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic [LINE_WIDTH-1:0] line,
  output logic [2:0]            slice
);

  logic [15:0] folded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] product;   // low bits are the fraction
  /* verilator lint_on UNUSEDSIGNAL */

  // FOLD
  assign folded = line[15:0] ^ line[31:16] ^ {14'b0, line[33:32]};

  // MULTIPLY HIGH
  assign product = 19'(folded) * 19'(NUM_SLICES);
  assign slice = product[18:16];

endmodule
