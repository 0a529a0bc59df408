// Fill staging: collects the two beats of a line from DRAM for the fill pass through the pipeline.
module pbc_slice_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [1:0]   beat_tracker,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_error,

  input  logic         release_valid,    // the fill was installed

  output logic         full,
  output logic [1:0]   tracker,
  output logic         error,
  output logic [511:0] data,
  output logic         fill_credit
);

  logic low_load;
  logic high_load;
  logic low_clk;
  logic high_clk;

  assign low_load  = beat_valid && !beat_last;
  assign high_load = beat_valid && beat_last;

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      full        <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      if (high_load) begin
        full <= 1'b1;
      end else if (release_valid) begin
        full <= 1'b0;
      end
      fill_credit <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (low_load) begin
      error <= beat_error;
    end else if (high_load) begin
      error   <= error || beat_error;
      tracker <= beat_tracker;
    end
  end

  // LINE DATA
  pbc_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (low_load),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  pbc_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_load),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  logic [255:0] low_data;
  logic [255:0] high_data;

  always_ff @(posedge low_clk) begin
    low_data <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    high_data <= beat_data;
  end

  assign data = {high_data, low_data};

endmodule
