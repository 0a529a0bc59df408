// Packet buffer cache top: ingress, request and response spine, miss port, registers and the slices.
module pbc
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  localparam int SCAN_PORTS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + LITE_SCAN_CHAINS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lite_clk,
  input  logic                        lite_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_PORTS-1:0]       scan_in,
  output logic [SCAN_PORTS-1:0]       scan_out,

  // LINE WRITE REQUESTS
  input  logic                        req_wr_valid,
  output logic                        req_wr_ready,
  input  logic [ADDR_WIDTH-1:0]       req_wr_addr,
  input  logic [DATA_WIDTH-1:0]       req_wr_data,
  input  logic [BE_WIDTH-1:0]         req_wr_be,

  // LINE READ REQUESTS
  input  logic                        req_rd_valid,
  output logic                        req_rd_ready,
  input  logic [ADDR_WIDTH-1:0]       req_rd_addr,
  input  logic [REQ_TAG_WIDTH-1:0]    req_rd_tag,

  // DESCRIPTOR REQUESTS
  input  logic                        req_dsc_valid,
  output logic                        req_dsc_ready,
  input  logic                        req_dsc_op,
  input  logic [ADDR_WIDTH-1:0]       req_dsc_addr,
  input  logic [WORD_WIDTH-1:0]       req_dsc_operand,
  input  logic [WORD_WIDTH-1:0]       req_dsc_compare,
  input  logic [REQ_TAG_WIDTH-1:0]    req_dsc_tag,

  // RESPONSES
  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [DATA_WIDTH-1:0]       rsp_data,
  output logic [REQ_TAG_WIDTH-1:0]    rsp_tag,
  output logic [1:0]                  rsp_status,

  // AXI4 MISS PORT
  output logic [AXI_ID_WIDTH-1:0]     m_axi_awid,
  output logic [ADDR_WIDTH-1:0]       m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic [2:0]                  m_axi_awsize,
  output logic [1:0]                  m_axi_awburst,
  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [DATA_WIDTH-1:0]       m_axi_wdata,
  output logic [BE_WIDTH-1:0]         m_axi_wstrb,
  output logic                        m_axi_wlast,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  input  logic [AXI_ID_WIDTH-1:0]     m_axi_bid,
  input  logic [1:0]                  m_axi_bresp,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,
  output logic [AXI_ID_WIDTH-1:0]     m_axi_arid,
  output logic [ADDR_WIDTH-1:0]       m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  input  logic [AXI_ID_WIDTH-1:0]     m_axi_rid,
  input  logic [DATA_WIDTH-1:0]       m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,

  // AXI4-LITE REGISTERS
  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [11:0]                 s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready
);

  localparam int RSP_WIDTH = 2 + REQ_TAG_WIDTH + DATA_WIDTH;
  localparam int RD_WIDTH = 3 + 2 + LINE_WIDTH;
  localparam int WB_WIDTH = 3 + 1 + LINE_WIDTH + BEAT_WIDTH;
  localparam int BUS_WIDTH = 2 + 6 + 4 + 36;
  localparam int SLICE_SCAN_BITS = NUM_SLICES * SLICE_SCAN_CHAINS;

  // RESET UNITS
  localparam int RST_INGRESS   = 0;
  localparam int RST_LOCK      = 1;
  localparam int RST_REQUEST   = 2;    // banks 1 to 3
  localparam int RST_RESPONSE  = 5;    // banks 0 to 3
  localparam int RST_MISS      = 9;    // banks 0 to 3
  localparam int RST_FILL      = 13;   // banks 0 to 3
  localparam int RST_MASTER    = 17;
  localparam int RST_REGISTERS = 18;
  localparam int RST_EVENTS    = 19;
  localparam int RST_LITE_VIEW = 20;
  localparam int RST_BUS       = 21;
  localparam int UNITS         = 22;

  logic [NUM_SLICES-1:0] slice_rst_n;
  logic [UNITS-1:0]      unit_rst;
  logic                  lite_rst;

  pbc_reset_tree #(
    .NUM_SLICES (NUM_SLICES),
    .UNITS      (UNITS)
  ) u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .lite_clk    (lite_clk),
    .lite_rst_n  (lite_rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .unit_rst    (unit_rst),
    .lite_rst    (lite_rst)
  );

  // SCAN
  // The top's own chains are stitched by the flow; the slices bring theirs out.
  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  assign scan_out = {{(SCAN_PORTS - SLICE_SCAN_BITS){1'b0}}, slice_scan_out};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_PORTS-SLICE_SCAN_BITS-1:0] top_scan_in;
  assign top_scan_in = scan_in[SCAN_PORTS-1:SLICE_SCAN_BITS];
  /* verilator lint_on UNUSEDSIGNAL */

  // SLICE SIGNALS
  logic [NUM_SLICES-1:0]                     slice_ready;
  logic [NUM_SLICES-1:0]                     slice_wr_credit;
  logic [NUM_SLICES-1:0]                     slice_rd_credit;
  logic [NUM_SLICES-1:0]                     slice_dsc_credit;
  logic [NUM_SLICES-1:0]                     slice_line_valid;
  logic [NUM_SLICES-1:0][DATA_WIDTH-1:0]     slice_line_data;
  logic [NUM_SLICES-1:0][REQ_TAG_WIDTH-1:0]  slice_line_tag;
  logic [NUM_SLICES-1:0][1:0]                slice_line_status;
  logic [NUM_SLICES-1:0]                     slice_line_credit;
  logic [NUM_SLICES-1:0]                     slice_dsc_valid;
  logic [NUM_SLICES-1:0][WORD_WIDTH-1:0]     slice_dsc_data;
  logic [NUM_SLICES-1:0][REQ_TAG_WIDTH-1:0]  slice_dsc_tag;
  logic [NUM_SLICES-1:0][1:0]                slice_dsc_status;
  logic [NUM_SLICES-1:0]                     slice_dsc_rsp_credit;
  logic [NUM_SLICES-1:0]                     slice_maint_done;
  logic [NUM_SLICES-1:0]                     slice_miss_rd_valid;
  logic [NUM_SLICES-1:0][LINE_WIDTH-1:0]     slice_miss_rd_line;
  logic [NUM_SLICES-1:0][1:0]                slice_miss_rd_tracker;
  logic [NUM_SLICES-1:0]                     slice_miss_rd_credit;
  logic [NUM_SLICES-1:0]                     slice_miss_wb_valid;
  logic [NUM_SLICES-1:0][LINE_WIDTH-1:0]     slice_miss_wb_line;
  logic [NUM_SLICES-1:0][BEAT_WIDTH-1:0]     slice_miss_wb_data;
  logic [NUM_SLICES-1:0]                     slice_miss_wb_last;
  logic [NUM_SLICES-1:0]                     slice_miss_wb_credit;
  logic [NUM_SLICES-1:0]                     slice_fill_credit;
  logic [NUM_SLICES-1:0][EVENTS-1:0]         slice_events;

  // REQUEST SPINE, ONE ENTRY PER COLUMN (COLUMN 0 IS THE ROUTE REGISTER)
  // The east bank forwards nothing, so its valid and slice outputs are unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                        bus_wr_valid;
  logic [3:0][1:0]                   bus_wr_lane;
  logic [3:0][2:0]                   bus_wr_slice;
  logic [3:0][LINE_WIDTH-1:0]        bus_wr_line;
  logic [3:0][DATA_WIDTH-1:0]        bus_wr_data;
  logic [3:0][BE_WIDTH-1:0]          bus_wr_be;
  logic [3:0]                        bus_wr_lock;
  logic [3:0]                        bus_rd_valid;
  logic [3:0][1:0]                   bus_rd_lane;
  logic [3:0][2:0]                   bus_rd_slice;
  logic [3:0][LINE_WIDTH-1:0]        bus_rd_line;
  logic [3:0][REQ_TAG_WIDTH-1:0]     bus_rd_tag;
  logic [3:0]                        bus_rd_lock;
  logic [3:0]                        bus_dsc_valid;
  logic [3:0][1:0]                   bus_dsc_lane;
  logic [3:0][2:0]                   bus_dsc_slice;
  logic [3:0][WORD_ADDR_WIDTH-1:0]   bus_dsc_word;
  logic [3:0][2:0]                   bus_dsc_op;
  logic [3:0][WORD_WIDTH-1:0]        bus_dsc_operand;
  logic [3:0][WORD_WIDTH-1:0]        bus_dsc_compare;
  logic [3:0][REQ_TAG_WIDTH-1:0]     bus_dsc_tag;
  logic [3:0]                        bus_dsc_lock;
  /* verilator lint_on UNUSEDSIGNAL */

  // Credits and readiness going west: entry k leaves bank k (entry 4 is the east end).
  logic [4:0][NUM_SLICES-1:0]        west_wr_credit;
  logic [4:0][NUM_SLICES-1:0]        west_rd_credit;
  logic [4:0][NUM_SLICES-1:0]        west_dsc_credit;
  logic [4:0]                        west_ready;
  logic [NUM_SLICES-1:0]             column0_slices;
  logic                              slices_ready;

  // LOCK TABLE AND REGISTER BUS
  logic [LINE_WIDTH-1:0] wr_port_line;
  logic [LINE_WIDTH-1:0] rd_port_line;
  logic [LINE_WIDTH-1:0] dsc_port_line;
  logic [15:0]           wr_in_range;
  logic [15:0]           rd_in_range;
  logic [15:0]           dsc_in_range;
  logic                  maint_valid;
  logic [2:0]            maint_op;
  logic [LINE_WIDTH-1:0] maint_line;

  logic [1:0]                 bus_valid;        // from the registers, after the hop
  logic [1:0][BUS_WIDTH-1:0]  bus_fields;
  logic [1:0]                 ack_valid;        // from the lock table, after the hop
  logic [1:0][31:0]           ack_data;

  // INGRESS
  always_comb begin
    column0_slices = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      column0_slices[s] = ((s % 4) == 0);
    end
  end

  assign west_wr_credit[4] = '0;
  assign west_rd_credit[4] = '0;
  assign west_dsc_credit[4] = '0;
  assign west_ready[4] = 1'b1;
  assign west_wr_credit[0] = (slice_wr_credit & column0_slices) | west_wr_credit[1];
  assign west_rd_credit[0] = (slice_rd_credit & column0_slices) | west_rd_credit[1];
  assign west_dsc_credit[0] = (slice_dsc_credit & column0_slices) | west_dsc_credit[1];
  assign west_ready[0] = west_ready[1] && (&(slice_ready | ~column0_slices));

  // Readiness is a level, so one more register costs nothing and keeps the AND off the ready path.
  always_ff @(posedge clk) begin
    if (unit_rst[RST_INGRESS]) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= west_ready[0];
    end
  end

  pbc_ingress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ingress (
    .clk               (clk),
    .rst               (unit_rst[RST_INGRESS]),
    .scan_en           (scan_en),
    .req_wr_valid      (req_wr_valid),
    .req_wr_ready      (req_wr_ready),
    .req_wr_addr       (req_wr_addr),
    .req_wr_data       (req_wr_data),
    .req_wr_be         (req_wr_be),
    .req_rd_valid      (req_rd_valid),
    .req_rd_ready      (req_rd_ready),
    .req_rd_addr       (req_rd_addr),
    .req_rd_tag        (req_rd_tag),
    .req_dsc_valid     (req_dsc_valid),
    .req_dsc_ready     (req_dsc_ready),
    .req_dsc_op        (req_dsc_op),
    .req_dsc_addr      (req_dsc_addr),
    .req_dsc_operand   (req_dsc_operand),
    .req_dsc_compare   (req_dsc_compare),
    .req_dsc_tag       (req_dsc_tag),
    .slices_ready      (slices_ready),
    .wr_credit_return  (west_wr_credit[0]),
    .rd_credit_return  (west_rd_credit[0]),
    .dsc_credit_return (west_dsc_credit[0]),
    .maint_valid       (maint_valid),
    .maint_op          (maint_op),
    .maint_line        (maint_line),
    .wr_port_line      (wr_port_line),
    .rd_port_line      (rd_port_line),
    .dsc_port_line     (dsc_port_line),
    .wr_in_range       (wr_in_range),
    .rd_in_range       (rd_in_range),
    .dsc_in_range      (dsc_in_range),
    .wr_go             (bus_wr_valid[0]),
    .wr_slice          (bus_wr_slice[0]),
    .wr_line           (bus_wr_line[0]),
    .wr_data           (bus_wr_data[0]),
    .wr_be             (bus_wr_be[0]),
    .wr_lock           (bus_wr_lock[0]),
    .rd_go             (bus_rd_valid[0]),
    .rd_slice          (bus_rd_slice[0]),
    .rd_line           (bus_rd_line[0]),
    .rd_tag            (bus_rd_tag[0]),
    .rd_lock           (bus_rd_lock[0]),
    .dsc_go            (bus_dsc_valid[0]),
    .dsc_slice         (bus_dsc_slice[0]),
    .dsc_word          (bus_dsc_word[0]),
    .dsc_op            (bus_dsc_op[0]),
    .dsc_operand       (bus_dsc_operand[0]),
    .dsc_compare       (bus_dsc_compare[0]),
    .dsc_tag           (bus_dsc_tag[0]),
    .dsc_lock          (bus_dsc_lock[0])
  );

  assign bus_wr_lane[0] = {bus_wr_valid[0] && (bus_wr_slice[0] == 3'd4), bus_wr_valid[0] && (bus_wr_slice[0] == 3'd0)};
  assign bus_rd_lane[0] = {bus_rd_valid[0] && (bus_rd_slice[0] == 3'd4), bus_rd_valid[0] && (bus_rd_slice[0] == 3'd0)};
  assign bus_dsc_lane[0] = {bus_dsc_valid[0] && (bus_dsc_slice[0] == 3'd4), bus_dsc_valid[0] && (bus_dsc_slice[0] == 3'd0)};

  pbc_lock_table u_lock_table (
    .clk          (clk),
    .rst          (unit_rst[RST_LOCK]),
    .scan_en      (scan_en),
    .bus_valid    (bus_valid[1]),
    .bus_kind     (bus_fields[1][47:46]),
    .bus_index    (bus_fields[1][45:40]),
    .bus_strobe   (bus_fields[1][39:36]),
    .bus_data     (bus_fields[1][35:0]),
    .ack_valid    (ack_valid[0]),
    .ack_data     (ack_data[0]),
    .maint_valid  (maint_valid),
    .maint_op     (maint_op),
    .maint_line   (maint_line),
    .wr_line      (wr_port_line),
    .rd_line      (rd_port_line),
    .dsc_line     (dsc_port_line),
    .wr_in_range  (wr_in_range),
    .rd_in_range  (rd_in_range),
    .dsc_in_range (dsc_in_range)
  );

  // REQUEST BANKS
  for (genvar k = 1; k < 4; k++) begin : g_request_bank
    pbc_request_bank #(
      .NUM_SLICES (NUM_SLICES),
      .COLUMN     (k)
    ) u_bank (
      .clk              (clk),
      .rst              (unit_rst[RST_REQUEST + k - 1]),
      .in_wr_valid      (bus_wr_valid[k-1]),
      .in_wr_slice      (bus_wr_slice[k-1]),
      .in_wr_line       (bus_wr_line[k-1]),
      .in_wr_data       (bus_wr_data[k-1]),
      .in_wr_be         (bus_wr_be[k-1]),
      .in_wr_lock       (bus_wr_lock[k-1]),
      .in_rd_valid      (bus_rd_valid[k-1]),
      .in_rd_slice      (bus_rd_slice[k-1]),
      .in_rd_line       (bus_rd_line[k-1]),
      .in_rd_tag        (bus_rd_tag[k-1]),
      .in_rd_lock       (bus_rd_lock[k-1]),
      .in_dsc_valid     (bus_dsc_valid[k-1]),
      .in_dsc_slice     (bus_dsc_slice[k-1]),
      .in_dsc_word      (bus_dsc_word[k-1]),
      .in_dsc_op        (bus_dsc_op[k-1]),
      .in_dsc_operand   (bus_dsc_operand[k-1]),
      .in_dsc_compare   (bus_dsc_compare[k-1]),
      .in_dsc_tag       (bus_dsc_tag[k-1]),
      .in_dsc_lock      (bus_dsc_lock[k-1]),
      .out_wr_valid     (bus_wr_valid[k]),
      .wr_lane          (bus_wr_lane[k]),
      .out_wr_slice     (bus_wr_slice[k]),
      .out_wr_line      (bus_wr_line[k]),
      .out_wr_data      (bus_wr_data[k]),
      .out_wr_be        (bus_wr_be[k]),
      .out_wr_lock      (bus_wr_lock[k]),
      .out_rd_valid     (bus_rd_valid[k]),
      .rd_lane          (bus_rd_lane[k]),
      .out_rd_slice     (bus_rd_slice[k]),
      .out_rd_line      (bus_rd_line[k]),
      .out_rd_tag       (bus_rd_tag[k]),
      .out_rd_lock      (bus_rd_lock[k]),
      .out_dsc_valid    (bus_dsc_valid[k]),
      .dsc_lane         (bus_dsc_lane[k]),
      .out_dsc_slice    (bus_dsc_slice[k]),
      .out_dsc_word     (bus_dsc_word[k]),
      .out_dsc_op       (bus_dsc_op[k]),
      .out_dsc_operand  (bus_dsc_operand[k]),
      .out_dsc_compare  (bus_dsc_compare[k]),
      .out_dsc_tag      (bus_dsc_tag[k]),
      .out_dsc_lock     (bus_dsc_lock[k]),
      .slice_wr_credit  (slice_wr_credit),
      .slice_rd_credit  (slice_rd_credit),
      .slice_dsc_credit (slice_dsc_credit),
      .slice_ready      (slice_ready),
      .east_wr_credit   (west_wr_credit[k+1]),
      .east_rd_credit   (west_rd_credit[k+1]),
      .east_dsc_credit  (west_dsc_credit[k+1]),
      .east_ready       (west_ready[k+1]),
      .west_wr_credit   (west_wr_credit[k]),
      .west_rd_credit   (west_rd_credit[k]),
      .west_dsc_credit  (west_dsc_credit[k]),
      .west_ready       (west_ready[k])
    );
  end

  // RESPONSE BANKS
  logic [4:0]                 rsp_stream_valid;   // entry k enters bank k
  logic [4:0][RSP_WIDTH-1:0]  rsp_stream_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]                 rsp_stream_ready;   // entry 0: bank 0 has no upstream
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                 south_line_credit;  // columns without a south slice leave theirs unread
  logic [3:0]                 south_dsc_credit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rsp_stream_valid[0] = 1'b0;
  assign rsp_stream_data[0] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_response_bank
    localparam int NORTH = k;
    localparam int SOUTH = (k + 4 < NUM_SLICES) ? k + 4 : k;

    pbc_response_bank #(
      .HAS_UPSTREAM (k > 0),
      .HAS_SOUTH    (k + 4 < NUM_SLICES),
      .IS_LAST      (k == 3)
    ) u_bank (
      .clk               (clk),
      .rst               (unit_rst[RST_RESPONSE + k]),
      .scan_en           (scan_en),
      .up_valid          (rsp_stream_valid[k]),
      .up_data           (rsp_stream_data[k]),
      .up_ready          (rsp_stream_ready[k]),
      .north_line_valid  (slice_line_valid[NORTH]),
      .north_line_data   (slice_line_data[NORTH]),
      .north_line_tag    (slice_line_tag[NORTH]),
      .north_line_status (slice_line_status[NORTH]),
      .north_line_credit (slice_line_credit[NORTH]),
      .north_dsc_valid   (slice_dsc_valid[NORTH]),
      .north_dsc_data    (slice_dsc_data[NORTH]),
      .north_dsc_tag     (slice_dsc_tag[NORTH]),
      .north_dsc_status  (slice_dsc_status[NORTH]),
      .north_dsc_credit  (slice_dsc_rsp_credit[NORTH]),
      .south_line_valid  ((k + 4 < NUM_SLICES) && slice_line_valid[SOUTH]),
      .south_line_data   (slice_line_data[SOUTH]),
      .south_line_tag    (slice_line_tag[SOUTH]),
      .south_line_status (slice_line_status[SOUTH]),
      .south_line_credit (south_line_credit[k]),
      .south_dsc_valid   ((k + 4 < NUM_SLICES) && slice_dsc_valid[SOUTH]),
      .south_dsc_data    (slice_dsc_data[SOUTH]),
      .south_dsc_tag     (slice_dsc_tag[SOUTH]),
      .south_dsc_status  (slice_dsc_status[SOUTH]),
      .south_dsc_credit  (south_dsc_credit[k]),
      .out_valid         (rsp_stream_valid[k+1]),
      .out_data          (rsp_stream_data[k+1]),
      .out_ready         (rsp_stream_ready[k+1])
    );
  end

  for (genvar s = 4; s < NUM_SLICES; s++) begin : g_south_credit
    assign slice_line_credit[s] = south_line_credit[s - 4];
    assign slice_dsc_rsp_credit[s] = south_dsc_credit[s - 4];
  end

  // The column 3 bank is the east port register.
  assign rsp_stream_ready[4] = rsp_ready;
  assign rsp_valid = rsp_stream_valid[4];
  assign rsp_data = rsp_stream_data[4][DATA_WIDTH-1:0];
  assign rsp_tag = rsp_stream_data[4][DATA_WIDTH +: REQ_TAG_WIDTH];
  assign rsp_status = rsp_stream_data[4][RSP_WIDTH-1 -: 2];

  // MISS BANKS
  // Columns 0 and 1 flow east and columns 3 and 2 flow west, each to the master at the centre.
  logic [3:0]                miss_rd_valid;
  logic [3:0][RD_WIDTH-1:0]  miss_rd_data;
  logic [3:0]                miss_rd_ready;
  logic [3:0]                miss_wb_valid;
  logic [3:0][WB_WIDTH-1:0]  miss_wb_data;
  logic [3:0]                miss_wb_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                miss_up_rd_ready;   // entries 0 and 3: outer banks have no upstream
  logic [3:0]                miss_up_wb_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                south_rd_credit;
  logic [3:0]                south_wb_credit;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 4; k++) begin : g_miss_bank
    localparam int NORTH = k;
    localparam int SOUTH = (k + 4 < NUM_SLICES) ? k + 4 : k;
    localparam int OUTER = (k == 1) ? 0 : 3;

    logic                up_rd_valid;
    logic [RD_WIDTH-1:0] up_rd_data;
    logic                up_wb_valid;
    logic [WB_WIDTH-1:0] up_wb_data;

    if (k == 1 || k == 2) begin : g_inner
      assign up_rd_valid = miss_rd_valid[OUTER];
      assign up_rd_data = miss_rd_data[OUTER];
      assign up_wb_valid = miss_wb_valid[OUTER];
      assign up_wb_data = miss_wb_data[OUTER];
    end else begin : g_outer
      assign up_rd_valid = 1'b0;
      assign up_rd_data = '0;
      assign up_wb_valid = 1'b0;
      assign up_wb_data = '0;
      assign miss_rd_ready[k] = miss_up_rd_ready[(k == 0) ? 1 : 2];
      assign miss_wb_ready[k] = miss_up_wb_ready[(k == 0) ? 1 : 2];
    end

    pbc_miss_bank #(
      .COLUMN       (k),
      .HAS_UPSTREAM (k == 1 || k == 2),
      .HAS_SOUTH    (k + 4 < NUM_SLICES)
    ) u_bank (
      .clk              (clk),
      .rst              (unit_rst[RST_MISS + k]),
      .scan_en          (scan_en),
      .up_rd_valid      (up_rd_valid),
      .up_rd_data       (up_rd_data),
      .up_rd_ready      (miss_up_rd_ready[k]),
      .up_wb_valid      (up_wb_valid),
      .up_wb_data       (up_wb_data),
      .up_wb_ready      (miss_up_wb_ready[k]),
      .north_rd_valid   (slice_miss_rd_valid[NORTH]),
      .north_rd_line    (slice_miss_rd_line[NORTH]),
      .north_rd_tracker (slice_miss_rd_tracker[NORTH]),
      .north_rd_credit  (slice_miss_rd_credit[NORTH]),
      .north_wb_valid   (slice_miss_wb_valid[NORTH]),
      .north_wb_line    (slice_miss_wb_line[NORTH]),
      .north_wb_data    (slice_miss_wb_data[NORTH]),
      .north_wb_last    (slice_miss_wb_last[NORTH]),
      .north_wb_credit  (slice_miss_wb_credit[NORTH]),
      .south_rd_valid   ((k + 4 < NUM_SLICES) && slice_miss_rd_valid[SOUTH]),
      .south_rd_line    (slice_miss_rd_line[SOUTH]),
      .south_rd_tracker (slice_miss_rd_tracker[SOUTH]),
      .south_rd_credit  (south_rd_credit[k]),
      .south_wb_valid   ((k + 4 < NUM_SLICES) && slice_miss_wb_valid[SOUTH]),
      .south_wb_line    (slice_miss_wb_line[SOUTH]),
      .south_wb_data    (slice_miss_wb_data[SOUTH]),
      .south_wb_last    (slice_miss_wb_last[SOUTH]),
      .south_wb_credit  (south_wb_credit[k]),
      .out_rd_valid     (miss_rd_valid[k]),
      .out_rd_data      (miss_rd_data[k]),
      .out_rd_ready     (miss_rd_ready[k]),
      .out_wb_valid     (miss_wb_valid[k]),
      .out_wb_data      (miss_wb_data[k]),
      .out_wb_ready     (miss_wb_ready[k])
    );
  end

  for (genvar s = 4; s < NUM_SLICES; s++) begin : g_south_miss_credit
    assign slice_miss_rd_credit[s] = south_rd_credit[s - 4];
    assign slice_miss_wb_credit[s] = south_wb_credit[s - 4];
  end

  // AXI4 MASTER
  logic                    master_fill_valid;
  logic [2:0]              master_fill_slice;
  logic [1:0]              master_fill_tracker;
  logic [BEAT_WIDTH-1:0]   master_fill_data;
  logic                    master_fill_last;
  logic                    master_fill_error;
  logic                    master_b_valid;
  logic [2:0]              master_b_slice;
  logic                    master_b_error;
  logic [NUM_SLICES-1:0]   fill_credit_return;
  logic                    read_error;

  pbc_axi_master #(
    .NUM_SLICES (NUM_SLICES)
  ) u_axi_master (
    .clk                (clk),
    .rst                (unit_rst[RST_MASTER]),
    .scan_en            (scan_en),
    .west_rd_valid      (miss_rd_valid[1]),
    .west_rd_data       (miss_rd_data[1]),
    .west_rd_ready      (miss_rd_ready[1]),
    .east_rd_valid      (miss_rd_valid[2]),
    .east_rd_data       (miss_rd_data[2]),
    .east_rd_ready      (miss_rd_ready[2]),
    .west_wb_valid      (miss_wb_valid[1]),
    .west_wb_data       (miss_wb_data[1]),
    .west_wb_ready      (miss_wb_ready[1]),
    .east_wb_valid      (miss_wb_valid[2]),
    .east_wb_data       (miss_wb_data[2]),
    .east_wb_ready      (miss_wb_ready[2]),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .fill_valid         (master_fill_valid),
    .fill_slice         (master_fill_slice),
    .fill_tracker       (master_fill_tracker),
    .fill_data          (master_fill_data),
    .fill_last          (master_fill_last),
    .fill_error         (master_fill_error),
    .b_valid            (master_b_valid),
    .b_slice            (master_b_slice),
    .b_error            (master_b_error),
    .fill_credit_return (fill_credit_return),
    .read_error         (read_error)
  );

  // FILL BANKS
  logic [3:0]                   fb_fill_valid;
  logic [3:0][1:0]              fb_fill_lane;
  logic [3:0][2:0]              fb_fill_slice;
  logic [3:0][1:0]              fb_fill_tracker;
  logic [3:0][BEAT_WIDTH-1:0]   fb_fill_data;
  logic [3:0]                   fb_fill_last;
  logic [3:0]                   fb_fill_error;
  logic [3:0]                   fb_b_valid;
  logic [3:0][1:0]              fb_b_lane;
  logic [3:0][2:0]              fb_b_slice;
  logic [3:0]                   fb_b_error;
  logic [3:0][NUM_SLICES-1:0]   fb_inner_credit;
  logic [3:0]                   fb_inner_maint_done;
  logic                         maint_done;

  for (genvar k = 0; k < 4; k++) begin : g_fill_bank
    localparam bit INNER = (k == 1) || (k == 2);
    localparam int FROM = (k == 0) ? 1 : 2;      // the inner bank that feeds an outer one
    localparam int OUTER = (k == 1) ? 0 : 3;

    logic                  in_fill_valid;
    logic [2:0]            in_fill_slice;
    logic [1:0]            in_fill_tracker;
    logic [BEAT_WIDTH-1:0] in_fill_data;
    logic                  in_fill_last;
    logic                  in_fill_error;
    logic                  in_b_valid;
    logic [2:0]            in_b_slice;
    logic                  in_b_error;
    logic [NUM_SLICES-1:0] outer_credit;
    logic                  outer_maint_done;

    if (INNER) begin : g_inner
      assign in_fill_valid = master_fill_valid;
      assign in_fill_slice = master_fill_slice;
      assign in_fill_tracker = master_fill_tracker;
      assign in_fill_data = master_fill_data;
      assign in_fill_last = master_fill_last;
      assign in_fill_error = master_fill_error;
      assign in_b_valid = master_b_valid;
      assign in_b_slice = master_b_slice;
      assign in_b_error = master_b_error;
      assign outer_credit = fb_inner_credit[OUTER];
      assign outer_maint_done = fb_inner_maint_done[OUTER];
    end else begin : g_outer
      assign in_fill_valid = fb_fill_valid[FROM];
      assign in_fill_slice = fb_fill_slice[FROM];
      assign in_fill_tracker = fb_fill_tracker[FROM];
      assign in_fill_data = fb_fill_data[FROM];
      assign in_fill_last = fb_fill_last[FROM];
      assign in_fill_error = fb_fill_error[FROM];
      assign in_b_valid = fb_b_valid[FROM];
      assign in_b_slice = fb_b_slice[FROM];
      assign in_b_error = fb_b_error[FROM];
      assign outer_credit = '0;
      assign outer_maint_done = 1'b0;
    end

    pbc_fill_bank #(
      .NUM_SLICES (NUM_SLICES),
      .COLUMN     (k)
    ) u_bank (
      .clk               (clk),
      .rst               (unit_rst[RST_FILL + k]),
      .in_fill_valid     (in_fill_valid),
      .in_fill_slice     (in_fill_slice),
      .in_fill_tracker   (in_fill_tracker),
      .in_fill_data      (in_fill_data),
      .in_fill_last      (in_fill_last),
      .in_fill_error     (in_fill_error),
      .in_b_valid        (in_b_valid),
      .in_b_slice        (in_b_slice),
      .in_b_error        (in_b_error),
      .out_fill_valid    (fb_fill_valid[k]),
      .fill_lane         (fb_fill_lane[k]),
      .out_fill_slice    (fb_fill_slice[k]),
      .out_fill_tracker  (fb_fill_tracker[k]),
      .out_fill_data     (fb_fill_data[k]),
      .out_fill_last     (fb_fill_last[k]),
      .out_fill_error    (fb_fill_error[k]),
      .out_b_valid       (fb_b_valid[k]),
      .b_lane            (fb_b_lane[k]),
      .out_b_slice       (fb_b_slice[k]),
      .out_b_error       (fb_b_error[k]),
      .slice_fill_credit (slice_fill_credit),
      .slice_maint_done  (slice_maint_done),
      .outer_fill_credit (outer_credit),
      .outer_maint_done  (outer_maint_done),
      .inner_fill_credit (fb_inner_credit[k]),
      .inner_maint_done  (fb_inner_maint_done[k])
    );
  end

  assign fill_credit_return = fb_inner_credit[1] | fb_inner_credit[2];
  assign maint_done = fb_inner_maint_done[1] || fb_inner_maint_done[2];

  // REGISTER FILE
  logic                  lite_request;
  logic                  lite_write;
  logic [9:0]            lite_address;
  logic [31:0]           lite_wdata;
  logic [3:0]            lite_strobe;
  logic                  core_done;
  logic [31:0]           core_rdata;
  logic                  core_error;
  logic                  core_busy;
  logic [2:0]            lock_limit;
  logic [2:0]            counter_index;
  logic [31:0]           counter_value;
  logic                  counter_clear;
  logic                  parity_error;

  pbc_registers #(
    .NUM_SLICES (NUM_SLICES)
  ) u_registers (
    .clk           (clk),
    .rst           (unit_rst[RST_REGISTERS]),
    .lite_request  (lite_request),
    .lite_write    (lite_write),
    .lite_address  (lite_address),
    .lite_wdata    (lite_wdata),
    .lite_strobe   (lite_strobe),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_error    (core_error),
    .core_busy     (core_busy),
    .bus_valid     (bus_valid[0]),
    .bus_kind      (bus_fields[0][47:46]),
    .bus_index     (bus_fields[0][45:40]),
    .bus_strobe    (bus_fields[0][39:36]),
    .bus_data      (bus_fields[0][35:0]),
    .ack_valid     (ack_valid[1]),
    .ack_data      (ack_data[1]),
    .lock_limit    (lock_limit),
    .slices_ready  (slices_ready),
    .maint_done    (maint_done),
    .read_error    (read_error),
    .write_error   (master_b_valid && master_b_error),
    .parity_error  (parity_error),
    .counter_index (counter_index),
    .counter_value (counter_value),
    .counter_clear (counter_clear)
  );

  // Register bus hops between the centre and the lock-range table at the west end.
  pbc_pipeline #(
    .WIDTH (BUS_WIDTH)
  ) u_bus_hop (
    .clk       (clk),
    .rst       (unit_rst[RST_BUS]),
    .in_valid  (bus_valid[0]),
    .in_data   (bus_fields[0]),
    .out_valid (bus_valid[1]),
    .out_data  (bus_fields[1])
  );


  pbc_pipeline #(
    .WIDTH (32)
  ) u_ack_hop (
    .clk       (clk),
    .rst       (unit_rst[RST_BUS]),
    .in_valid  (ack_valid[0]),
    .in_data   (ack_data[0]),
    .out_valid (ack_valid[1]),
    .out_data  (ack_data[1])
  );


  pbc_event_counters #(
    .NUM_SLICES (NUM_SLICES)
  ) u_event_counters (
    .clk          (clk),
    .rst          (unit_rst[RST_EVENTS]),
    .slice_events (slice_events),
    .clear        (counter_clear),
    .read_index   (counter_index),
    .read_value   (counter_value),
    .parity_error (parity_error)
  );

  // AXI4-LITE SLAVE
  pbc_axil_slave u_axil_slave (
    .lite_clk       (lite_clk),
    .lite_rst       (lite_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_reset_level (unit_rst[RST_LITE_VIEW]),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .core_busy      (core_busy),
    .lite_request   (lite_request),
    .lite_write     (lite_write),
    .lite_address   (lite_address),
    .lite_wdata     (lite_wdata),
    .lite_strobe    (lite_strobe)
  );

  // SLICES
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    localparam int COLUMN = s % 4;
    localparam int ROW = s / 4;

    pbc_slice u_slice (
      .clk             (clk),
      .rst_n           (slice_rst_n[s]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[s * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .scan_out        (slice_scan_out[s]),
      .cfg_lock_limit  (lock_limit),
      .ready           (slice_ready[s]),
      .wr_valid        (bus_wr_lane[COLUMN][ROW]),
      .wr_line         (bus_wr_line[COLUMN]),
      .wr_data         (bus_wr_data[COLUMN]),
      .wr_be           (bus_wr_be[COLUMN]),
      .wr_lock         (bus_wr_lock[COLUMN]),
      .wr_credit       (slice_wr_credit[s]),
      .rd_valid        (bus_rd_lane[COLUMN][ROW]),
      .rd_line         (bus_rd_line[COLUMN]),
      .rd_tag          (bus_rd_tag[COLUMN]),
      .rd_lock         (bus_rd_lock[COLUMN]),
      .rd_credit       (slice_rd_credit[s]),
      .dsc_valid       (bus_dsc_lane[COLUMN][ROW]),
      .dsc_op          (bus_dsc_op[COLUMN]),
      .dsc_word        (bus_dsc_word[COLUMN]),
      .dsc_operand     (bus_dsc_operand[COLUMN]),
      .dsc_compare     (bus_dsc_compare[COLUMN]),
      .dsc_tag         (bus_dsc_tag[COLUMN]),
      .dsc_lock        (bus_dsc_lock[COLUMN]),
      .dsc_credit      (slice_dsc_credit[s]),
      .rsp_line_valid  (slice_line_valid[s]),
      .rsp_line_data   (slice_line_data[s]),
      .rsp_line_tag    (slice_line_tag[s]),
      .rsp_line_status (slice_line_status[s]),
      .rsp_line_credit (slice_line_credit[s]),
      .rsp_dsc_valid   (slice_dsc_valid[s]),
      .rsp_dsc_data    (slice_dsc_data[s]),
      .rsp_dsc_tag     (slice_dsc_tag[s]),
      .rsp_dsc_status  (slice_dsc_status[s]),
      .rsp_dsc_credit  (slice_dsc_rsp_credit[s]),
      .maint_done      (slice_maint_done[s]),
      .miss_rd_valid   (slice_miss_rd_valid[s]),
      .miss_rd_line    (slice_miss_rd_line[s]),
      .miss_rd_tracker (slice_miss_rd_tracker[s]),
      .miss_rd_credit  (slice_miss_rd_credit[s]),
      .miss_wb_valid   (slice_miss_wb_valid[s]),
      .miss_wb_line    (slice_miss_wb_line[s]),
      .miss_wb_data    (slice_miss_wb_data[s]),
      .miss_wb_last    (slice_miss_wb_last[s]),
      .miss_wb_credit  (slice_miss_wb_credit[s]),
      .fill_valid      (fb_fill_lane[COLUMN][ROW]),
      .fill_tracker    (fb_fill_tracker[COLUMN]),
      .fill_data       (fb_fill_data[COLUMN]),
      .fill_last       (fb_fill_last[COLUMN]),
      .fill_error      (fb_fill_error[COLUMN]),
      .fill_credit     (slice_fill_credit[s]),
      .wb_done         (fb_b_lane[COLUMN][ROW]),
      .wb_error        (fb_b_error[COLUMN]),
      .events          (slice_events[s])
    );
  end

endmodule
