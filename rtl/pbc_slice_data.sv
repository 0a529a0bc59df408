// Data array: sixteen data macros, their input selection, the access register and the data register.
module pbc_slice_data (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // HIT REGISTER
  input  logic               r3_go,
  input  logic               r3_fill,
  input  logic               r3_carry,
  input  logic [5:0]         r3_set,
  input  logic [2:0]         r3_way,
  input  logic [7:0]         r3_use,
  input  logic [7:0]         r3_write,
  input  logic [7:0]         r3_pending,
  input  logic               r3_evict,
  input  logic               r3_wb,
  input  logic [33:0]        r3_wb_line,
  input  logic               r3_atomic,
  input  logic               r3_cas,
  input  logic [2:0]         r3_column,
  input  logic               r3_rsp_line,
  input  logic               r3_rsp_dsc,
  input  logic               r3_status_error,
  input  logic [15:0]        r3_tag,
  input  logic [511:0]       r3_data,
  input  logic [63:0]        r3_enables,

  // PENDING WRITES
  input  logic [7:0]         drain_valid,
  input  logic [7:0]         drain_group,
  input  logic [7:0][7:0]    drain_address,
  input  logic [7:0][63:0]   drain_data,
  input  logic [7:0]         match_valid,
  input  logic [7:0][63:0]   match_data,

  // ACCESS REGISTER
  output logic               r4_go,
  output logic [5:0]         r4_set,
  output logic [2:0]         r4_way,
  output logic [7:0]         r4_pending,
  output logic               r4_evict,
  output logic               r4_wb,
  output logic [2:0]         r4_column,

  // DATA REGISTER
  output logic               r5_go,
  output logic               r5_fill,
  output logic [5:0]         r5_set,
  output logic [2:0]         r5_way,
  output logic [7:0]         r5_pending,
  output logic               r5_wb,
  output logic [33:0]        r5_wb_line,
  output logic               r5_atomic,
  output logic               r5_cas,
  output logic [2:0]         r5_column,
  output logic               r5_rsp_line,
  output logic               r5_rsp_dsc,
  output logic               r5_status_error,
  output logic [15:0]        r5_tag,
  output logic [511:0]       r5_data,
  output logic [63:0]        r5_enables,
  output logic [511:0]       r5_read_data,
  output logic [63:0]        r5_stored,          // the atomic's word, chosen here
  output logic [7:0]         r5_forward,         // column comes from the update register
  output logic               r5_forward_word     // the atomic's word comes from the update word
);

  logic [1:0][7:0][63:0] macro_read;

  // MACRO INPUTS
  // The access in the hit register owns its group's columns; pending writes use the rest.
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 8; k++) begin : g_column
      logic        access;
      logic        drain;
      logic        enable;
      logic        write;
      logic [7:0]  address;
      logic [63:0] write_data;

      assign access     = r3_go && r3_use[k] && (r3_way[2] == 1'(g));
      assign drain      = drain_valid[k] && (drain_group[k] == 1'(g));
      assign enable     = access || drain;
      assign write      = access ? r3_write[k] : 1'b1;
      assign address    = access ? {r3_set, r3_way[1:0]} : drain_address[k];
      assign write_data = access ? r3_data[64 * k +: 64] : drain_data[k];

      pbc_sram_data u_macro (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (macro_read[g][k])
      );
    end
  end

  // ACCESS REGISTER
  logic         r4_fill;
  logic [7:0]   r4_read;
  logic [33:0]  r4_wb_line;
  logic         r4_atomic;
  logic         r4_cas;
  logic         r4_rsp_line;
  logic         r4_rsp_dsc;
  logic         r4_status_error;
  logic [15:0]  r4_tag;
  logic [511:0] r4_data;
  logic [63:0]  r4_enables;
  logic         r4_carry;
  logic         r4_load;
  logic         r4_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_go <= 1'b0;
    end else begin
      r4_go <= r3_go;
    end
  end

  always_ff @(posedge clk) begin
    r4_fill         <= r3_fill;
    r4_carry        <= r3_carry;
    r4_set          <= r3_set;
    r4_way          <= r3_way;
    r4_read         <= r3_use & ~r3_write;
    r4_pending      <= r3_pending;
    r4_evict        <= r3_evict;
    r4_wb           <= r3_wb;
    r4_wb_line      <= r3_wb_line;
    r4_atomic       <= r3_atomic;
    r4_cas          <= r3_cas;
    r4_column       <= r3_column;
    r4_rsp_line     <= r3_rsp_line;
    r4_rsp_dsc      <= r3_rsp_dsc;
    r4_status_error <= r3_status_error;
    r4_tag          <= r3_tag;
  end

  assign r4_load = r3_go && r3_carry;

  pbc_clock_gate u_r4_gate (
    .clk     (clk),
    .enable  (r4_load),
    .scan_en (scan_en),
    .gclk    (r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_data    <= r3_data;
    r4_enables <= r3_enables;
  end

  // DATA REGISTER
  logic [7:0] forward;
  logic       r5_load;
  logic       r5_clk;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      forward[k] = r5_go && r5_pending[k] && (r5_set == r4_set) && (r5_way == r4_way);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_go <= 1'b0;
    end else begin
      r5_go <= r4_go;
    end
  end

  always_ff @(posedge clk) begin
    r5_fill         <= r4_fill;
    r5_set          <= r4_set;
    r5_way          <= r4_way;
    r5_pending      <= r4_pending;
    r5_wb           <= r4_wb;
    r5_wb_line      <= r4_wb_line;
    r5_atomic       <= r4_atomic;
    r5_cas          <= r4_cas;
    r5_column       <= r4_column;
    r5_rsp_line     <= r4_rsp_line;
    r5_rsp_dsc      <= r4_rsp_dsc;
    r5_status_error <= r4_status_error;
    r5_tag          <= r4_tag;
    r5_forward      <= forward;
    r5_forward_word <= forward[r4_column];
  end

  assign r5_load = r4_go && r4_carry;

  pbc_clock_gate u_r5_gate (
    .clk     (clk),
    .enable  (r5_load),
    .scan_en (scan_en),
    .gclk    (r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_data    <= r4_data;
    r5_enables <= r4_enables;
  end

  // GATHER
  // Each column takes its group's macro, or the pending write of the same word, which
  // is newer. A column is loaded only when the macro was read or a pending write matched.
  logic [7:0][63:0] gathered;

  for (genvar k = 0; k < 8; k++) begin : g_gather
    logic load;
    logic column_clk;

    assign gathered[k] = match_valid[k] ? match_data[k]
                                        : (r4_way[2] ? macro_read[1][k] : macro_read[0][k]);

    assign load = r4_go && (r4_read[k] || match_valid[k]);

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (column_clk)
    );

    logic [63:0] word;

    always_ff @(posedge column_clk) begin
      word <= gathered[k];
    end

    assign r5_read_data[64 * k +: 64] = word;
  end

  // The word of an atomic is picked here, so that the update stage starts from a register.
  logic stored_load;
  logic stored_clk;

  assign stored_load = r4_go && r4_atomic;

  pbc_clock_gate u_stored_gate (
    .clk     (clk),
    .enable  (stored_load),
    .scan_en (scan_en),
    .gclk    (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    r5_stored <= gathered[r4_column];
  end

endmodule
