// Miss bank of one column: the column's read requests and write-back beats, on separate streams toward the centre.
module pbc_miss_bank
  import pbc_pkg::*;
#(
  parameter int COLUMN       = 0,
  parameter bit HAS_UPSTREAM = 1'b1,
  parameter bit HAS_SOUTH    = 1'b1,
  localparam int RD_WIDTH    = 3 + 2 + LINE_WIDTH,                 // {slice, tracker, line}
  localparam int WB_WIDTH    = 3 + 1 + LINE_WIDTH + BEAT_WIDTH     // {slice, last, line, data}
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // STREAMS FROM THE OUTER COLUMN
  input  logic                    up_rd_valid,
  input  logic [RD_WIDTH-1:0]     up_rd_data,
  output logic                    up_rd_ready,
  input  logic                    up_wb_valid,
  input  logic [WB_WIDTH-1:0]     up_wb_data,
  output logic                    up_wb_ready,

  // NORTH SLICE
  input  logic                    north_rd_valid,
  input  logic [LINE_WIDTH-1:0]   north_rd_line,
  input  logic [1:0]              north_rd_tracker,
  output logic                    north_rd_credit,
  input  logic                    north_wb_valid,
  input  logic [LINE_WIDTH-1:0]   north_wb_line,
  input  logic [BEAT_WIDTH-1:0]   north_wb_data,
  input  logic                    north_wb_last,
  output logic                    north_wb_credit,

  // SOUTH SLICE (unread where the column has none)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    south_rd_valid,
  input  logic [LINE_WIDTH-1:0]   south_rd_line,
  input  logic [1:0]              south_rd_tracker,
  output logic                    south_rd_credit,
  input  logic                    south_wb_valid,
  input  logic [LINE_WIDTH-1:0]   south_wb_line,
  input  logic [BEAT_WIDTH-1:0]   south_wb_data,
  input  logic                    south_wb_last,
  output logic                    south_wb_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  // STREAMS TOWARD THE CENTRE
  output logic                    out_rd_valid,
  output logic [RD_WIDTH-1:0]     out_rd_data,
  input  logic                    out_rd_ready,
  output logic                    out_wb_valid,
  output logic [WB_WIDTH-1:0]     out_wb_data,
  input  logic                    out_wb_ready
);

  localparam int UPSTREAMS = HAS_UPSTREAM ? 1 : 0;
  localparam int LOCALS = HAS_SOUTH ? 2 : 1;
  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN + 4);

  localparam int RD_TERMS = MISS_RD_CREDITS + 1;
  localparam int WB_TERMS = MISS_WB_CREDITS + 1;

  logic [LOCALS-1:0]                             rd_valid;
  logic [LOCALS-1:0][RD_TERMS-1:0]               rd_select;
  logic [LOCALS-1:0][RD_TERMS-1:0][RD_WIDTH-1:0] rd_terms;
  logic [LOCALS-1:0]                             rd_pop;
  logic [LOCALS-1:0]                             wb_valid;
  logic [LOCALS-1:0][WB_TERMS-1:0]               wb_select;
  logic [LOCALS-1:0][WB_TERMS-1:0][WB_WIDTH-1:0] wb_terms;
  logic [LOCALS-1:0]                             wb_pop;

  // NORTH QUEUES
  pbc_fifo #(
    .WIDTH (RD_WIDTH),
    .DEPTH (MISS_RD_CREDITS)
  ) u_north_rd (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (north_rd_valid),
    .in_data     ({NORTH_SLICE, north_rd_tracker, north_rd_line}),
    .out_valid   (rd_valid[0]),
    .term_select (rd_select[0]),
    .term_data   (rd_terms[0]),
    .pop         (rd_pop[0])
  );

  pbc_fifo #(
    .WIDTH (WB_WIDTH),
    .DEPTH (MISS_WB_CREDITS)
  ) u_north_wb (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (north_wb_valid),
    .in_data     ({NORTH_SLICE, north_wb_last, north_wb_line, north_wb_data}),
    .out_valid   (wb_valid[0]),
    .term_select (wb_select[0]),
    .term_data   (wb_terms[0]),
    .pop         (wb_pop[0])
  );

  // SOUTH QUEUES
  if (HAS_SOUTH) begin : g_south
    pbc_fifo #(
      .WIDTH (RD_WIDTH),
      .DEPTH (MISS_RD_CREDITS)
    ) u_south_rd (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (south_rd_valid),
      .in_data     ({SOUTH_SLICE, south_rd_tracker, south_rd_line}),
      .out_valid   (rd_valid[LOCALS-1]),
      .term_select (rd_select[LOCALS-1]),
      .term_data   (rd_terms[LOCALS-1]),
      .pop         (rd_pop[LOCALS-1])
    );

    pbc_fifo #(
      .WIDTH (WB_WIDTH),
      .DEPTH (MISS_WB_CREDITS)
    ) u_south_wb (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (south_wb_valid),
      .in_data     ({SOUTH_SLICE, south_wb_last, south_wb_line, south_wb_data}),
      .out_valid   (wb_valid[LOCALS-1]),
      .term_select (wb_select[LOCALS-1]),
      .term_data   (wb_terms[LOCALS-1]),
      .pop         (wb_pop[LOCALS-1])
    );
  end

  // READ REQUEST STREAM
  pbc_stream_merge #(
    .WIDTH     (RD_WIDTH),
    .UPSTREAMS (UPSTREAMS),
    .LOCALS    (LOCALS),
    .TERMS     (RD_TERMS)
  ) u_rd_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .up_valid     (up_rd_valid),
    .up_data      (up_rd_data),
    .up_ready     (up_rd_ready),
    .local_valid  (rd_valid),
    .local_select (rd_select),
    .local_data   (rd_terms),
    .local_pop    (rd_pop),
    .out_valid    (out_rd_valid),
    .out_data     (out_rd_data),
    .out_ready    (out_rd_ready)
  );

  // WRITE-BACK STREAM
  // The two beats of a line stay together, so the centre can pack them into one AXI4 beat.
  pbc_stream_merge #(
    .WIDTH     (WB_WIDTH),
    .UPSTREAMS (UPSTREAMS),
    .LOCALS    (LOCALS),
    .TERMS     (WB_TERMS),
    .PACKETS   (1'b1),
    .LAST_BIT  (LINE_WIDTH + BEAT_WIDTH)
  ) u_wb_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .up_valid     (up_wb_valid),
    .up_data      (up_wb_data),
    .up_ready     (up_wb_ready),
    .local_valid  (wb_valid),
    .local_select (wb_select),
    .local_data   (wb_terms),
    .local_pop    (wb_pop),
    .out_valid    (out_wb_valid),
    .out_data     (out_wb_data),
    .out_ready    (out_wb_ready)
  );

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      north_rd_credit <= 1'b0;
      north_wb_credit <= 1'b0;
      south_rd_credit <= 1'b0;
      south_wb_credit <= 1'b0;
    end else begin
      north_rd_credit <= rd_pop[0];
      north_wb_credit <= wb_pop[0];
      south_rd_credit <= HAS_SOUTH && rd_pop[LOCALS-1];
      south_wb_credit <= HAS_SOUTH && wb_pop[LOCALS-1];
    end
  end

endmodule
