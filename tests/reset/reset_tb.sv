// Four-state reset testbench that checks the control outputs of the top once each reset has been held for its minimum length.
`timescale 1ns/1ps
module reset_tb;
  import pbc_pkg::*;

  localparam int NUM_SLICES = 8;
  localparam int SCAN_PORTS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + LITE_SCAN_CHAINS;
  localparam int CORE_RESET_CYCLES = 8;   // clk cycles
  localparam int LITE_RESET_CYCLES = 4;   // lite_clk cycles
  localparam int SETTLE_CYCLES = 400;     // clk cycles watched after the last release

  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  logic data_known;

  // OUTPUTS UNDER CHECK
  logic req_wr_ready;
  logic req_rd_ready;
  logic req_dsc_ready;
  logic rsp_valid;
  logic m_axi_awvalid;
  logic m_axi_wvalid;
  logic m_axi_bready;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;

  // DATA INPUTS
  // With +data=x every data input stays unknown, so that only the valid inputs are known.
  logic [ADDR_WIDTH-1:0]    addr;
  logic [DATA_WIDTH-1:0]    data;
  logic [BE_WIDTH-1:0]      enables;
  logic [WORD_WIDTH-1:0]    word;
  logic [REQ_TAG_WIDTH-1:0] tag;
  logic [AXI_ID_WIDTH-1:0]  id;
  logic [11:0]              register;
  logic [31:0]              register_data;

  pbc #(.NUM_SLICES(NUM_SLICES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_PORTS{1'b0}}),
    .scan_out        (),
    .req_wr_valid    (1'b0),
    .req_wr_ready    (req_wr_ready),
    .req_wr_addr     (addr),
    .req_wr_data     (data),
    .req_wr_be       (enables),
    .req_rd_valid    (1'b0),
    .req_rd_ready    (req_rd_ready),
    .req_rd_addr     (addr),
    .req_rd_tag      (tag),
    .req_dsc_valid   (1'b0),
    .req_dsc_ready   (req_dsc_ready),
    .req_dsc_op      (addr[0]),
    .req_dsc_addr    (addr),
    .req_dsc_operand (word),
    .req_dsc_compare (word),
    .req_dsc_tag     (tag),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b1),
    .rsp_data        (),
    .rsp_tag         (),
    .rsp_status      (),
    .m_axi_awid      (),
    .m_axi_awaddr    (),
    .m_axi_awlen     (),
    .m_axi_awsize    (),
    .m_axi_awburst   (),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b1),
    .m_axi_wdata     (),
    .m_axi_wstrb     (),
    .m_axi_wlast     (),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b1),
    .m_axi_bid       (id),
    .m_axi_bresp     (addr[1:0]),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b1),
    .m_axi_rid       (id),
    .m_axi_rdata     (data),
    .m_axi_rresp     (addr[1:0]),
    .m_axi_rlast     (addr[2]),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .s_axil_awaddr   (register),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (register_data),
    .s_axil_wstrb    (register_data[3:0]),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (register),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1)
  );

  // CLOCKS
  // Both clocks change in one time step, so every second rising edge of clk is a rising
  // edge of lite_clk.
  localparam int PERIOD_PS = 741;
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #((PERIOD_PS / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // CHECK
  logic [8:0] core_outputs;
  logic [4:0] lite_outputs;
  assign core_outputs = {req_wr_ready, req_rd_ready, req_dsc_ready, rsp_valid, m_axi_awvalid,
                         m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};
  assign lite_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  string core_names [9] = '{"req_wr_ready", "req_rd_ready", "req_dsc_ready", "rsp_valid", "m_axi_awvalid",
                            "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready"};
  string lite_names [5] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                            "s_axil_rvalid"};

  bit  core_watched;
  bit  lite_watched;
  int  cycle;
  int  unknowns;
  int  ready_cycle;
  bit  core_seen [9];
  bit  lite_seen [5];

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are sampled in the middle of each clk cycle, after the rising edge has settled.
  always @(negedge clk) begin
    if (core_watched) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(core_outputs[8 - bit_index]) && !core_seen[bit_index]) begin
          core_seen[bit_index] = 1'b1;
          unknowns++;
          $error("reset: %s is %b at clk cycle %0d, after the core reset", core_names[bit_index],
                 core_outputs[8 - bit_index], cycle);
        end
      end
    end
    if (lite_watched) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(lite_outputs[4 - bit_index]) && !lite_seen[bit_index]) begin
          lite_seen[bit_index] = 1'b1;
          unknowns++;
          $error("reset: %s is %b at clk cycle %0d, after the lite reset", lite_names[bit_index],
                 lite_outputs[4 - bit_index], cycle);
        end
      end
    end
    if (ready_cycle < 0 && req_wr_ready === 1'b1 && req_rd_ready === 1'b1 && req_dsc_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  end

  // RESETS
  // Each pin falls at a falling edge of its clock and rises again at the falling edge that
  // follows its count of rising edges: the minimum, and as many more as asked.
  task automatic core_reset(int extra);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + extra) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_watched = 1'b1;
    $display("reset: rst_n low for %0d clk cycles, released at clk cycle %0d", CORE_RESET_CYCLES + extra, cycle);
  endtask

  task automatic lite_reset(int extra);
    @(negedge lite_clk);
    lite_rst_n = 1'b0;
    repeat (LITE_RESET_CYCLES + extra) @(posedge lite_clk);
    @(negedge lite_clk);
    lite_rst_n = 1'b1;
    lite_watched = 1'b1;
    $display("reset: lite_rst_n low for %0d lite_clk cycles, released at clk cycle %0d", LITE_RESET_CYCLES + extra,
             cycle);
  endtask

  string test;

  initial begin
    cycle = 0;
    unknowns = 0;
    ready_cycle = -1;
    core_watched = 1'b0;
    lite_watched = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "together";
    data_known = !$test$plusargs("data=x");
    if (data_known) begin
      addr = '0;
      data = '0;
      enables = '0;
      word = '0;
      tag = '0;
      id = '0;
      register = '0;
      register_data = '0;
    end

    // Every register starts unknown. Both pins start high and fall in the first cycle, and
    // each output is watched from the release of its own reset on.
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    case (test)
      "together": begin
        fork
          core_reset(0);
          lite_reset(0);
        join
      end
      "core_longer": begin
        fork
          core_reset(16);
          lite_reset(0);
        join
      end
      "lite_longer": begin
        fork
          core_reset(0);
          lite_reset(8);
        join
      end
      "apart": begin
        fork
          core_reset(0);
          lite_reset(0);
        join
        repeat (150) @(posedge clk);
        core_reset(0);
        repeat (20) @(posedge clk);
        lite_reset(0);
      end
      default: $fatal(1, "reset: no test %s", test);
    endcase

    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (ready_cycle < 0) begin
      $error("reset: the request readies did not rise within %0d clk cycles of the last release", SETTLE_CYCLES);
      unknowns++;
    end else begin
      $display("reset: request readies high from clk cycle %0d", ready_cycle);
    end
    if (unknowns != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "reset: %0d unknown control outputs after reset (test %s)", unknowns, test);
    end
    $display("reset: no control output unknown after reset (test %s, %s data)", test,
             data_known ? "known" : "unknown");
    $display("BENCH PASS");
    $finish;
  end

endmodule
