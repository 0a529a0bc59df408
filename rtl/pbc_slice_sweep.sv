// Reset sweep: writes every tag word invalid and clears the replacement state before ready.
module pbc_slice_sweep (
  input  logic       clk,
  input  logic       rst,
  output logic       active,
  output logic [5:0] set,
  output logic       ready
);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      set    <= '0;
      ready  <= 1'b0;
    end else if (active) begin
      set <= set + 1'b1;
      if (set == 6'd63) begin
        active <= 1'b0;
        ready  <= 1'b1;
      end
    end
  end

endmodule
