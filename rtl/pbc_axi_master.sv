// AXI4 master of the miss port: read and write-back arbitration, beat packing and fill dispatch.
module pbc_axi_master
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  localparam int RD_WIDTH  = 3 + 2 + LINE_WIDTH,
  localparam int WB_WIDTH  = 3 + 1 + LINE_WIDTH + BEAT_WIDTH
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // MISS STREAMS FROM BOTH HALVES
  input  logic                     west_rd_valid,
  input  logic [RD_WIDTH-1:0]      west_rd_data,
  output logic                     west_rd_ready,
  input  logic                     east_rd_valid,
  input  logic [RD_WIDTH-1:0]      east_rd_data,
  output logic                     east_rd_ready,
  input  logic                     west_wb_valid,
  input  logic [WB_WIDTH-1:0]      west_wb_data,
  output logic                     west_wb_ready,
  input  logic                     east_wb_valid,
  input  logic [WB_WIDTH-1:0]      east_wb_data,
  output logic                     east_wb_ready,

  // AXI4 WRITE ADDRESS
  output logic [AXI_ID_WIDTH-1:0]  m_axi_awid,
  output logic [ADDR_WIDTH-1:0]    m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,

  // AXI4 WRITE DATA
  output logic [2*BEAT_WIDTH-1:0]  m_axi_wdata,
  output logic [BE_WIDTH-1:0]      m_axi_wstrb,
  output logic                     m_axi_wlast,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,

  // AXI4 WRITE RESPONSE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_WIDTH-1:0]  m_axi_bid,      // [1:0] always 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]               m_axi_bresp,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,

  // AXI4 READ ADDRESS
  output logic [AXI_ID_WIDTH-1:0]  m_axi_arid,
  output logic [ADDR_WIDTH-1:0]    m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,

  // AXI4 READ DATA
  input  logic [AXI_ID_WIDTH-1:0]  m_axi_rid,
  input  logic [2*BEAT_WIDTH-1:0]  m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     m_axi_rlast,    // every burst has one beat
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,

  // FILLS AND WRITE RESPONSES, OUTWARD
  output logic                     fill_valid,
  output logic [2:0]               fill_slice,
  output logic [1:0]               fill_tracker,
  output logic [BEAT_WIDTH-1:0]    fill_data,
  output logic                     fill_last,
  output logic                     fill_error,
  output logic                     b_valid,
  output logic [2:0]               b_slice,
  output logic                     b_error,
  input  logic [NUM_SLICES-1:0]    fill_credit_return,

  // ERROR EVENTS
  output logic                     read_error
);

  localparam int FILL_CREDIT_WIDTH = $clog2(FILL_CREDITS + 1);
  localparam int AW_WIDTH = 3 + LINE_WIDTH;   // {slice, line}
  localparam int LAST_BIT = LINE_WIDTH + BEAT_WIDTH;

  // CONSTANT FIELDS
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;

  // READ REQUESTS
  // A request loads only into an empty address register, so no path runs from ARREADY into the
  // arbiter; a read request every second cycle is ample for four trackers per slice.
  logic                read_fire;
  logic [RD_WIDTH-1:0] read_selected;
  logic [RD_WIDTH-1:0] ar_data;
  logic                ar_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  pbc_stream_merge #(
    .WIDTH     (RD_WIDTH),
    .UPSTREAMS (2),
    .LOCALS    (0),
    .OUTPUT    (2)
  ) u_read_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .up_valid     ({east_rd_valid, west_rd_valid}),
    .up_data      ({east_rd_data, west_rd_data}),
    .up_ready     ({east_rd_ready, west_rd_ready}),
    .local_valid  (1'b0),
    .local_select ('0),
    .local_data   ('0),
    .local_pop    (),
    .out_valid    (read_fire),
    .out_data     (read_selected),
    .out_ready    (!m_axi_arvalid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (read_fire) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  pbc_clock_gate u_ar_gate (
    .clk     (clk),
    .enable  (read_fire),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_data <= read_selected;
  end

  // The read ID is {slice, tracker}.
  assign m_axi_arid = ar_data[RD_WIDTH-1:LINE_WIDTH];
  assign m_axi_araddr = {ar_data[LINE_WIDTH-1:0], 6'b0};

  // WRITE-BACK BEATS
  // The first beat of a line waits in the pack register. The last one goes out with it as one
  // AXI4 beat, with its address, once both the address and the data register are empty.
  logic                  beat_fire;
  logic [WB_WIDTH-1:0]   beat;
  logic                  beat_last;
  logic                  beat_ready;
  logic                  line_done;
  logic                  pack_valid;
  logic [BEAT_WIDTH-1:0] pack_data;
  logic                  pack_clk;
  logic                  pack_load;
  logic [AW_WIDTH-1:0]   aw_data;
  logic                  aw_clk;
  logic                  w_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  pbc_stream_merge #(
    .WIDTH     (WB_WIDTH),
    .UPSTREAMS (2),
    .LOCALS    (0),
    .PACKETS   (1'b1),
    .LAST_BIT  (LAST_BIT),
    .OUTPUT    (2)
  ) u_writeback_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .up_valid     ({east_wb_valid, west_wb_valid}),
    .up_data      ({east_wb_data, west_wb_data}),
    .up_ready     ({east_wb_ready, west_wb_ready}),
    .local_valid  (1'b0),
    .local_select ('0),
    .local_data   ('0),
    .local_pop    (),
    .out_valid    (beat_fire),
    .out_data     (beat),
    .out_ready    (beat_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign beat_last = beat[LAST_BIT];
  assign beat_ready = beat_last ? (!m_axi_awvalid && !m_axi_wvalid) : !pack_valid;
  assign line_done = beat_fire && beat_last;
  assign pack_load = beat_fire && !beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else begin
      if (pack_load) begin
        pack_valid <= 1'b1;
      end else if (line_done) begin
        pack_valid <= 1'b0;
      end
      if (line_done) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (line_done) begin
        m_axi_wvalid <= 1'b1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  pbc_clock_gate u_pack_gate (
    .clk     (clk),
    .enable  (pack_load),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= beat[BEAT_WIDTH-1:0];
  end

  pbc_clock_gate u_aw_gate (
    .clk     (clk),
    .enable  (line_done),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  pbc_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (line_done),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_data <= {beat[WB_WIDTH-1:WB_WIDTH-3], beat[BEAT_WIDTH +: LINE_WIDTH]};
  end

  always_ff @(posedge w_clk) begin
    m_axi_wdata <= {beat[BEAT_WIDTH-1:0], pack_data};
  end

  // The write ID is {slice, 2'b00}, one per slice, so a slice's write-backs complete in order.
  assign m_axi_awid = {aw_data[AW_WIDTH-1:LINE_WIDTH], 2'b00};
  assign m_axi_awaddr = {aw_data[LINE_WIDTH-1:0], 6'b0};

  // WRITE RESPONSES
  // B is always taken: a response becomes one pulse toward its slice.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_slice <= m_axi_bid[AXI_ID_WIDTH-1:2];
    b_error <= (m_axi_bresp != 2'b00);
  end

  // READ DATA
  // RREADY is registered and promises room in the capture register. A captured beat waits there
  // until its slice has a fill credit, then leaves as two fill beats in two cycles.
  logic                      capture_valid;
  logic                      capture_valid_next;
  logic [AXI_ID_WIDTH-1:0]   capture_id;
  logic [2*BEAT_WIDTH-1:0]   capture_data;
  logic                      capture_error;
  logic                      capture_clk;
  logic                      second_beat;
  logic                      send_first;
  logic [2:0]                capture_slice;
  logic [7:0][FILL_CREDIT_WIDTH-1:0] fill_credits;   // entries past NUM_SLICES stay empty

  assign capture_slice = capture_id[AXI_ID_WIDTH-1:2];
  assign send_first = capture_valid && !second_beat && (fill_credits[capture_slice] != '0);
  assign capture_valid_next = (capture_valid && !second_beat) || (m_axi_rvalid && m_axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      capture_valid <= 1'b0;
      second_beat <= 1'b0;
      read_error <= 1'b0;
    end else begin
      m_axi_rready <= !capture_valid_next;
      capture_valid <= capture_valid_next;
      second_beat <= send_first;
      read_error <= send_first && capture_error;
    end
  end

  pbc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (m_axi_rready),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_id <= m_axi_rid;
    capture_data <= m_axi_rdata;
    capture_error <= (m_axi_rresp != 2'b00);
  end

  // FILL BEATS, TO THE FILL BANKS OF COLUMNS 1 AND 2
  assign fill_valid = send_first || second_beat;
  assign fill_slice = capture_slice;
  assign fill_tracker = capture_id[1:0];
  assign fill_data = second_beat ? capture_data[2*BEAT_WIDTH-1:BEAT_WIDTH] : capture_data[BEAT_WIDTH-1:0];
  assign fill_last = second_beat;
  assign fill_error = capture_error;

  // FILL CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_credits <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        fill_credits[s] <= FILL_CREDIT_WIDTH'(FILL_CREDITS);
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        fill_credits[s] <= fill_credits[s] + FILL_CREDIT_WIDTH'(fill_credit_return[s])
                           - FILL_CREDIT_WIDTH'(send_first && (capture_slice == 3'(s)));
      end
    end
  end

endmodule
