// Response bank of one column: the column's slices merged into the eastbound response stream.
module pbc_response_bank
  import pbc_pkg::*;
#(
  parameter bit HAS_UPSTREAM = 1'b1,
  parameter bit HAS_SOUTH    = 1'b1,
  parameter bit IS_LAST      = 1'b0,
  localparam int RSP_WIDTH   = 2 + REQ_TAG_WIDTH + DATA_WIDTH   // {status, tag, data}
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // STREAM FROM THE WEST
  input  logic                     up_valid,
  input  logic [RSP_WIDTH-1:0]     up_data,
  output logic                     up_ready,

  // NORTH SLICE
  input  logic                     north_line_valid,
  input  logic [DATA_WIDTH-1:0]    north_line_data,
  input  logic [REQ_TAG_WIDTH-1:0] north_line_tag,
  input  logic [1:0]               north_line_status,
  output logic                     north_line_credit,
  input  logic                     north_dsc_valid,
  input  logic [WORD_WIDTH-1:0]    north_dsc_data,
  input  logic [REQ_TAG_WIDTH-1:0] north_dsc_tag,
  input  logic [1:0]               north_dsc_status,
  output logic                     north_dsc_credit,

  // SOUTH SLICE (unread where the column has none)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     south_line_valid,
  input  logic [DATA_WIDTH-1:0]    south_line_data,
  input  logic [REQ_TAG_WIDTH-1:0] south_line_tag,
  input  logic [1:0]               south_line_status,
  output logic                     south_line_credit,
  input  logic                     south_dsc_valid,
  input  logic [WORD_WIDTH-1:0]    south_dsc_data,
  input  logic [REQ_TAG_WIDTH-1:0] south_dsc_tag,
  input  logic [1:0]               south_dsc_status,
  output logic                     south_dsc_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  // STREAM TO THE EAST
  output logic                     out_valid,
  output logic [RSP_WIDTH-1:0]     out_data,
  input  logic                     out_ready
);

  localparam int DSC_WIDTH = 2 + REQ_TAG_WIDTH + WORD_WIDTH;
  localparam int UPSTREAMS = HAS_UPSTREAM ? 1 : 0;
  localparam int LOCALS = HAS_SOUTH ? 4 : 2;
  localparam int TERMS = RSP_DSC_CREDITS + 1;
  localparam int LINE_TERMS = RSP_LINE_CREDITS + 1;

  logic [LOCALS-1:0]                           local_valid;
  logic [LOCALS-1:0][TERMS-1:0]                local_select;
  logic [LOCALS-1:0][TERMS-1:0][RSP_WIDTH-1:0] local_data;
  logic [LOCALS-1:0]                           local_pop;

  // Descriptor responses carry the old word in the low 64 bits of the line.
  function automatic logic [RSP_WIDTH-1:0] widen(input logic [DSC_WIDTH-1:0] response);
    widen = {response[DSC_WIDTH-1:WORD_WIDTH], {(DATA_WIDTH - WORD_WIDTH){1'b0}}, response[WORD_WIDTH-1:0]};
  endfunction

  // NORTH QUEUES
  logic [LINE_TERMS-1:0]                north_line_select;
  logic [LINE_TERMS-1:0][RSP_WIDTH-1:0] north_line_terms;
  logic [TERMS-1:0]                     north_dsc_select;
  logic [TERMS-1:0][DSC_WIDTH-1:0]      north_dsc_terms;

  pbc_fifo #(
    .WIDTH (RSP_WIDTH),
    .DEPTH (RSP_LINE_CREDITS)
  ) u_north_line (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (north_line_valid),
    .in_data     ({north_line_status, north_line_tag, north_line_data}),
    .out_valid   (local_valid[0]),
    .term_select (north_line_select),
    .term_data   (north_line_terms),
    .pop         (local_pop[0])
  );

  pbc_fifo #(
    .WIDTH (DSC_WIDTH),
    .DEPTH (RSP_DSC_CREDITS)
  ) u_north_dsc (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (north_dsc_valid),
    .in_data     ({north_dsc_status, north_dsc_tag, north_dsc_data}),
    .out_valid   (local_valid[1]),
    .term_select (north_dsc_select),
    .term_data   (north_dsc_terms),
    .pop         (local_pop[1])
  );

  always_comb begin
    local_select[0] = '0;
    local_data[0] = '0;
    for (int t = 0; t < LINE_TERMS; t++) begin
      local_select[0][t] = north_line_select[t];
      local_data[0][t] = north_line_terms[t];
    end
    local_select[1] = north_dsc_select;
    for (int t = 0; t < TERMS; t++) begin
      local_data[1][t] = widen(north_dsc_terms[t]);
    end
  end

  // SOUTH QUEUES
  if (HAS_SOUTH) begin : g_south
    logic [LINE_TERMS-1:0]                south_line_select;
    logic [LINE_TERMS-1:0][RSP_WIDTH-1:0] south_line_terms;
    logic [TERMS-1:0]                     south_dsc_select;
    logic [TERMS-1:0][DSC_WIDTH-1:0]      south_dsc_terms;

    pbc_fifo #(
      .WIDTH (RSP_WIDTH),
      .DEPTH (RSP_LINE_CREDITS)
    ) u_south_line (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (south_line_valid),
      .in_data     ({south_line_status, south_line_tag, south_line_data}),
      .out_valid   (local_valid[2]),
      .term_select (south_line_select),
      .term_data   (south_line_terms),
      .pop         (local_pop[2])
    );

    pbc_fifo #(
      .WIDTH (DSC_WIDTH),
      .DEPTH (RSP_DSC_CREDITS)
    ) u_south_dsc (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (south_dsc_valid),
      .in_data     ({south_dsc_status, south_dsc_tag, south_dsc_data}),
      .out_valid   (local_valid[3]),
      .term_select (south_dsc_select),
      .term_data   (south_dsc_terms),
      .pop         (local_pop[3])
    );

    always_comb begin
      local_select[2] = '0;
      local_data[2] = '0;
      for (int t = 0; t < LINE_TERMS; t++) begin
        local_select[2][t] = south_line_select[t];
        local_data[2][t] = south_line_terms[t];
      end
      local_select[3] = south_dsc_select;
      for (int t = 0; t < TERMS; t++) begin
        local_data[3][t] = widen(south_dsc_terms[t]);
      end
    end
  end

  // MERGE
  pbc_stream_merge #(
    .WIDTH       (RSP_WIDTH),
    .UPSTREAMS   (UPSTREAMS),
    .LOCALS      (LOCALS),
    .TERMS       (TERMS),
    .OUTPUT      (IS_LAST ? 1 : 0)
  ) u_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .up_ready     (up_ready),
    .local_valid  (local_valid),
    .local_select (local_select),
    .local_data   (local_data),
    .local_pop    (local_pop),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready)
  );

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      north_line_credit <= 1'b0;
      north_dsc_credit <= 1'b0;
      south_line_credit <= 1'b0;
      south_dsc_credit <= 1'b0;
    end else begin
      north_line_credit <= local_pop[0];
      north_dsc_credit <= local_pop[1];
      south_line_credit <= HAS_SOUTH && local_pop[LOCALS > 2 ? 2 : 0];
      south_dsc_credit <= HAS_SOUTH && local_pop[LOCALS > 3 ? 3 : 1];
    end
  end

endmodule
