// Registered valid/ready output with one hold entry, so that the arbiter in front sees only registers.
module pbc_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,    // only while in_ready
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             out_free;
  logic             hold_load;
  logic             hold_clk;
  logic             out_load;
  logic             out_clk;

  assign out_free = !out_valid || out_ready;
  assign hold_load = in_valid && !out_free;
  assign in_ready = !hold_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= hold_valid || in_valid;
      hold_valid <= 1'b0;
    end else if (in_valid) begin
      hold_valid <= 1'b1;
    end
  end

  // DATA
  assign out_load = out_free && (hold_valid || in_valid);

  pbc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= hold_valid ? hold_data : in_data;
  end

  pbc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

endmodule
