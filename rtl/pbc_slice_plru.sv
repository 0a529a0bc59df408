// Tree pseudo-LRU state, one 7-bit row per set, cleared by the reset sweep.
module pbc_slice_plru (
  input  logic       clk,
  input  logic       scan_en,

  input  logic       sweep_active,
  input  logic [5:0] sweep_set,

  input  logic [5:0] read_set,
  output logic [6:0] read_row,

  input  logic       update_valid,
  input  logic [5:0] update_set,
  input  logic [2:0] update_way,
  input  logic [6:0] update_row         // row as read for this request
);

  // Bit 0 is the root, bits 1 and 2 the halves, bits 3 to 6 the pairs. Each bit
  // points to the side that was used least recently.
  logic [6:0] row [64];
  logic [6:0] touched_row;

  // The new row starts from the row that was read at the tag stage. An update by a
  // request just ahead to the same set can be lost, which only weakens the order.
  always_comb begin
    touched_row = update_row;
    touched_row[0] = !update_way[2];
    if (update_way[2]) begin
      touched_row[2] = !update_way[1];
      touched_row[5 + update_way[1]] = !update_way[0];
    end else begin
      touched_row[1] = !update_way[1];
      touched_row[3 + update_way[1]] = !update_way[0];
    end
  end

  for (genvar s = 0; s < 64; s++) begin : g_row
    logic clear;
    logic touch;
    logic row_clk;

    assign clear = sweep_active && (sweep_set == 6'(s));
    assign touch = update_valid && (update_set == 6'(s));

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || touch),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    logic [6:0] bits;

    always_ff @(posedge row_clk) begin
      bits <= clear ? 7'd0 : touched_row;
    end

    assign row[s] = bits;
  end

  assign read_row = row[read_set];

endmodule
