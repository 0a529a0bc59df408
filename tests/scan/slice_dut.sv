// Slice netlist under scan shift; its other inputs stay open, since no flop takes them while scan_en is high.
module scan_dut #(
  parameter int CHAINS = 20
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  pbc_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
