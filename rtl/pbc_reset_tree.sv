// Reset synchronizers and the reset pipeline registers of the slices and the top's units.
module pbc_reset_tree #(
  parameter int NUM_SLICES = 8,
  parameter int UNITS      = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lite_clk,
  input  logic                  lite_rst_n,
  input  logic                  test_mode,
  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic [UNITS-1:0]      unit_rst,
  output logic                  lite_rst
);

  logic core_rst;

  // SYNCHRONIZERS
  pbc_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  pbc_reset_sync u_lite_sync (
    .clk       (lite_clk),
    .rst_n     (lite_rst_n),
    .test_mode (test_mode),
    .rst       (lite_rst)
  );

  // PIPELINE REGISTERS
  // One register per slice and per unit, all at the same depth, so every part of the core
  // leaves reset on the same edge.
  always_ff @(posedge clk) begin
    slice_rst_n <= {NUM_SLICES{!core_rst}};
    unit_rst <= {UNITS{core_rst}};
  end

endmodule
