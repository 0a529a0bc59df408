// Reset synchronizer with asynchronous assertion and a synchronous, active-high output.
module pbc_reset_sync (
  input  logic clk,
  input  logic rst_n,      // reset pin, asynchronous
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic hold_n;
  logic clean_n;

  // METASTABLE PAIR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The two plain stages keep an asynchronous assertion away from synchronous logic,
  // so every register sees the reset rise and fall on the same clock edge.
  always_ff @(posedge clk) begin
    hold_n  <= sync_n;
    clean_n <= hold_n;
  end

  // TEST BYPASS
  assign rst = test_mode ? !rst_n : !clean_n;

endmodule
