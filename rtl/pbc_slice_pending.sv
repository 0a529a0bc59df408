// Pending writes: descriptor results and merged partial words that wait for their data macro.
module pbc_slice_pending (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // STATE FOR THE HIT STAGE, INDEX 2 * COLUMN + ENTRY
  output logic [15:0]           entry_valid,
  output logic [15:0][5:0]      entry_set,
  output logic [15:0][2:0]      entry_way,

  // DATA ACCESS OF THE HIT REGISTER: FREE COLUMNS DRAIN, FULL WORDS SUPERSEDE
  input  logic                  r3_go,
  input  logic [5:0]            r3_set,
  input  logic [2:0]            r3_way,
  input  logic [7:0]            r3_use,
  input  logic [7:0]            r3_write,
  output logic [7:0]            drain_valid,
  output logic [7:0]            drain_group,
  output logic [7:0][7:0]       drain_address,
  output logic [7:0][63:0]      drain_data,

  // MERGE INTO THE DATA REGISTER; AN EVICTION RETIRES THE WAY'S ENTRIES
  input  logic                  r4_go,
  input  logic                  r4_evict,
  input  logic [5:0]            r4_set,
  input  logic [2:0]            r4_way,
  output logic [7:0]            match_valid,
  output logic [7:0][63:0]      match_data,

  // NEW RESULTS FROM THE UPDATE STAGE
  input  logic                  r5_go,
  input  logic [7:0]            r5_pending,
  input  logic [5:0]            r5_set,
  input  logic [2:0]            r5_way,
  input  logic [7:0][63:0]      result
);

  logic [15:0]       valid;
  logic [15:0][63:0] data;
  logic [15:0]       drain_entry;
  logic [15:0]       kill_entry;
  logic [15:0]       create_entry;
  logic [15:0]       r4_match;

  assign entry_valid = valid;

  for (genvar k = 0; k < 8; k++) begin : g_column
    logic [1:0] drainable;
    logic [1:0] r3_match;
    logic [1:0] r5_match;
    logic [1:0] create;

    // DRAIN
    // The current access owns its columns; any other column of either group takes
    // one pending write.
    for (genvar e = 0; e < 2; e++) begin : g_check
      localparam int I = 2 * k + e;

      assign drainable[e] = valid[I]
                         && !(r3_go && r3_use[k] && (entry_way[I][2] == r3_way[2]));
      assign r3_match[e]  = valid[I] && (entry_set[I] == r3_set) && (entry_way[I] == r3_way);
      assign r4_match[I]  = valid[I] && (entry_set[I] == r4_set) && (entry_way[I] == r4_way);
      assign r5_match[e]  = valid[I] && (entry_set[I] == r5_set) && (entry_way[I] == r5_way);
      assign kill_entry[I] = (r3_go && r3_write[k] && r3_match[e])
                          || (r4_go && r4_evict && r4_match[I]);
    end

    assign drain_entry[2 * k]     = drainable[0];
    assign drain_entry[2 * k + 1] = drainable[1] && !drainable[0];
    assign drain_valid[k]         = |drainable;
    assign drain_group[k]         = drainable[0] ? entry_way[2 * k][2] : entry_way[2 * k + 1][2];
    assign drain_address[k]       = drainable[0]
                                  ? {entry_set[2 * k], entry_way[2 * k][1:0]}
                                  : {entry_set[2 * k + 1], entry_way[2 * k + 1][1:0]};
    assign drain_data[k]          = drainable[0] ? data[2 * k] : data[2 * k + 1];

    // MERGE
    // A way has at most one entry in a column.
    assign match_valid[k] = r4_match[2 * k] || r4_match[2 * k + 1];
    assign match_data[k]  = r4_match[2 * k] ? data[2 * k] : data[2 * k + 1];

    // CREATE: REPLACE THE WAY'S ENTRY, ELSE TAKE A FREE ONE
    always_comb begin
      create = '0;
      if (r5_go && r5_pending[k]) begin
        if (|r5_match) begin
          create = r5_match;
        end else if (!valid[2 * k]) begin
          create = 2'b01;
        end else begin
          create = 2'b10;
        end
      end
    end

    assign create_entry[2 * k +: 2] = create;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= create_entry | (valid & ~drain_entry & ~kill_entry);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (create_entry[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [5:0]  set;
    logic [2:0]  way;
    logic [63:0] word;

    always_ff @(posedge entry_clk) begin
      set  <= r5_set;
      way  <= r5_way;
      word <= result[i / 2];
    end

    assign entry_set[i] = set;
    assign entry_way[i] = way;
    assign data[i]      = word;
  end

endmodule
