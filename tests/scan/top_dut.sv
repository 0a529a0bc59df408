// Top netlist under scan shift; both clock ports take the shift clock, and its other inputs stay open.
module scan_dut #(
  parameter int CHAINS = 210
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  pbc dut (
    .clk        (clk),
    .lite_clk   (clk),
    .rst_n      (1'b1),
    .lite_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
