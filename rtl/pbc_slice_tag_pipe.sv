// Tag pipeline: tag macro port, tag-update buffer, tag register and the new word of an update.
module pbc_slice_tag_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RESET SWEEP
  input  logic         sweep_active,
  input  logic [5:0]   sweep_set,

  // LOOKUP
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_set,
  input  logic         r1_valid,
  input  logic [5:0]   r1_set,
  input  logic         r2_valid,
  output logic [255:0] r2_word,

  // UPDATE FROM THE HIT REGISTER
  input  logic         update_valid,
  input  logic [5:0]   update_set,
  input  logic [2:0]   update_way,
  input  logic         update_install,
  input  logic         update_invalidate,
  input  logic         update_set_dirty,
  input  logic         update_clear_dirty,
  input  logic         update_clear_lock,
  input  logic [27:0]  update_tag,
  input  logic         update_dirty,
  input  logic         update_lock,

  output logic [2:0]   buffer_count
);

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;
  logic         forward_hit;
  logic [255:0] forward_word;
  logic         drain_valid;
  logic [5:0]   drain_set;
  logic [255:0] drain_word;
  logic [31:0]  old_way;
  logic [31:0]  new_way;
  logic [255:0] new_word;
  logic [255:0] r3_word;
  logic         r2_clk;
  logic         r3_clk;

  // MACRO PORT
  // The sweep owns the port after reset; then a lookup has priority over a drain.
  always_comb begin
    macro_enable     = 1'b0;
    macro_write      = 1'b0;
    macro_address    = lookup_set;
    macro_write_data = drain_word;
    if (sweep_active) begin
      macro_enable     = 1'b1;
      macro_write      = 1'b1;
      macro_address    = sweep_set;
      macro_write_data = '0;
    end else if (lookup_valid) begin
      macro_enable = 1'b1;
    end else if (drain_valid) begin
      macro_enable  = 1'b1;
      macro_write   = 1'b1;
      macro_address = drain_set;
    end
  end

  pbc_sram_tag u_tag (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // NEW WORD
  assign old_way = r3_word[32 * update_way +: 32];

  always_comb begin
    new_way = old_way;
    if (update_install) begin
      new_way[27:0] = update_tag;
      new_way[28]   = 1'b1;
      new_way[29]   = update_dirty;
      new_way[30]   = update_lock;
    end
    if (update_invalidate) begin
      new_way[30:0] = '0;
    end
    if (update_set_dirty) begin
      new_way[29] = 1'b1;
    end
    if (update_clear_dirty) begin
      new_way[29] = 1'b0;
    end
    if (update_clear_lock) begin
      new_way[30] = 1'b0;
    end
    new_way[31] = ^new_way[30:0];
  end

  // Built way by way with fixed slices. A slice at a variable offset on the left
  // becomes a shift by a negative amount in the netlist, which simulators disagree on.
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      new_word[32 * way +: 32] = (update_way == 3'(way)) ? new_way : r3_word[32 * way +: 32];
    end
  end

  pbc_slice_tag_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lookup_set    (r1_set),
    .forward_hit   (forward_hit),
    .forward_word  (forward_word),
    .update_valid  (update_valid),
    .update_set    (update_set),
    .update_word   (new_word),
    .drain_allowed (!sweep_active && !lookup_valid),
    .drain_valid   (drain_valid),
    .drain_set     (drain_set),
    .drain_word    (drain_word),
    .count         (buffer_count)
  );

  // TAG REGISTER
  // Loaded only in the cycle after a lookup, when the macro output is valid.
  pbc_clock_gate u_r2_gate (
    .clk     (clk),
    .enable  (r1_valid),
    .scan_en (scan_en),
    .gclk    (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_word <= forward_hit ? forward_word : macro_read_data;
  end

  // The hit register keeps the word that an update modifies.
  pbc_clock_gate u_r3_gate (
    .clk     (clk),
    .enable  (r2_valid),
    .scan_en (scan_en),
    .gclk    (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_word <= r2_word;
  end

endmodule
