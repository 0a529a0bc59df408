// Tag-update buffer: four set words waiting for a cycle in which the tag macro has no lookup.
module pbc_slice_tag_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FORWARDING TO THE LOOKUP IN THE ISSUE REGISTER
  input  logic [5:0]   lookup_set,
  output logic         forward_hit,
  output logic [255:0] forward_word,

  // NEW WORD FROM THE HIT REGISTER
  input  logic         update_valid,
  input  logic [5:0]   update_set,
  input  logic [255:0] update_word,

  // DRAIN INTO THE TAG MACRO
  input  logic         drain_allowed,
  output logic         drain_valid,
  output logic [5:0]   drain_set,
  output logic [255:0] drain_word,

  output logic [2:0]   count
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] valid;
  logic [5:0]         set [ENTRIES];
  logic [255:0]       word [ENTRIES];
  logic [ENTRIES-1:0] forward_match;
  logic [ENTRIES-1:0] update_match;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] write_entry;
  logic [ENTRIES-1:0] drain_first;
  logic [ENTRIES-1:0] drain_entry;

  // FORWARDING
  // A set has at most one entry, because an update to a set that is waiting
  // replaces its word.
  always_comb begin
    forward_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      forward_match[i] = valid[i] && (set[i] == lookup_set);
      forward_word     = forward_word | ({256{forward_match[i]}} & word[i]);
    end
  end

  assign forward_hit = |forward_match;

  // WRITE: REPLACE THE SET'S ENTRY OR TAKE A FREE ONE
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      update_match[i] = valid[i] && (set[i] == update_set);
    end
    free_first = ~valid & (valid + 1'b1);
    write_entry = {ENTRIES{update_valid}} & ((|update_match) ? update_match : free_first);
  end

  // DRAIN: LOWEST VALID ENTRY
  assign drain_first = valid & (~valid + 1'b1);
  assign drain_valid = drain_allowed && (|valid);
  assign drain_entry = drain_allowed ? drain_first : '0;

  always_comb begin
    drain_set  = '0;
    drain_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_set  = drain_set | ({6{drain_first[i]}} & set[i]);
      drain_word = drain_word | ({256{drain_first[i]}} & word[i]);
    end
  end

  // ENTRIES
  // An entry that is written in the cycle it drains stays valid with the newer word.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= write_entry | (valid & ~drain_entry);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_entry[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [5:0]   entry_set;
    logic [255:0] entry_word;

    always_ff @(posedge entry_clk) begin
      entry_set  <= update_set;
      entry_word <= update_word;
    end

    assign set[i]  = entry_set;
    assign word[i] = entry_word;
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + 3'(valid[i]);
    end
  end

endmodule
