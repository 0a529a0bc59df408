`timescale 1ns/1ps

module pbc_tb;

  import pbc_ref_model_pkg::*;

  localparam int SCAN_PORTS = NUM_SLICES * pbc_pkg::SLICE_SCAN_CHAINS + pbc_pkg::TOP_SCAN_CHAINS + pbc_pkg::LITE_SCAN_CHAINS;

  string        test;
  int           seed;

  // CLOCKS AND RESETS
  real          period_ns;
  int           period_ps;
  logic         clk;
  logic         lite_clk;
  logic         rst_n;
  logic         lite_rst_n;
  logic [63:0]  cycle;
  longint       lite_edges;    // rising edges of lite_clk so far
  bit           reset_seen;
  logic         armed;

  // WEST
  logic         req_wr_valid;
  logic         req_wr_ready;
  logic [39:0]  req_wr_addr;
  logic [511:0] req_wr_data;
  logic [63:0]  req_wr_be;
  logic         req_rd_valid;
  logic         req_rd_ready;
  logic [39:0]  req_rd_addr;
  logic [15:0]  req_rd_tag;
  logic         req_dsc_valid;
  logic         req_dsc_ready;
  logic         req_dsc_op;
  logic [39:0]  req_dsc_addr;
  logic [63:0]  req_dsc_operand;
  logic [63:0]  req_dsc_compare;
  logic [15:0]  req_dsc_tag;

  // EAST
  logic         rsp_valid;
  logic         rsp_ready;
  logic [511:0] rsp_data;
  logic [15:0]  rsp_tag;
  logic [1:0]   rsp_status;

  // MISS PORT
  logic [4:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [4:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [4:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [4:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // REGISTERS
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic [SCAN_PORTS-1:0] scan_out;

  // The runner builds the bench for another slice count by defining BENCH_SLICES.
  pbc
`ifdef BENCH_SLICES
    #(.NUM_SLICES(`BENCH_SLICES))
`endif
  dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_PORTS{1'b0}}),
    .scan_out        (scan_out),
    .req_wr_valid    (req_wr_valid),
    .req_wr_ready    (req_wr_ready),
    .req_wr_addr     (req_wr_addr),
    .req_wr_data     (req_wr_data),
    .req_wr_be       (req_wr_be),
    .req_rd_valid    (req_rd_valid),
    .req_rd_ready    (req_rd_ready),
    .req_rd_addr     (req_rd_addr),
    .req_rd_tag      (req_rd_tag),
    .req_dsc_valid   (req_dsc_valid),
    .req_dsc_ready   (req_dsc_ready),
    .req_dsc_op      (req_dsc_op),
    .req_dsc_addr    (req_dsc_addr),
    .req_dsc_operand (req_dsc_operand),
    .req_dsc_compare (req_dsc_compare),
    .req_dsc_tag     (req_dsc_tag),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  // The DRAM controller's port is reset with the block's core reset.
  pbc_tb_dram u_dram (
    .clk      (clk),
    .rst_n    (rst_n),
    .cycle    (cycle),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  pbc_tb_lite u_lite (
    .clk        (clk),
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  pbc_tb_requests u_requests (
    .clk         (clk),
    .cycle       (cycle),
    .wr_valid    (req_wr_valid),
    .wr_ready    (req_wr_ready),
    .wr_addr     (req_wr_addr),
    .wr_data     (req_wr_data),
    .wr_be       (req_wr_be),
    .rd_valid    (req_rd_valid),
    .rd_ready    (req_rd_ready),
    .rd_addr     (req_rd_addr),
    .rd_tag      (req_rd_tag),
    .dsc_valid   (req_dsc_valid),
    .dsc_ready   (req_dsc_ready),
    .dsc_op      (req_dsc_op),
    .dsc_addr    (req_dsc_addr),
    .dsc_operand (req_dsc_operand),
    .dsc_compare (req_dsc_compare),
    .dsc_tag     (req_dsc_tag)
  );

  pbc_tb_responses u_responses (
    .clk        (clk),
    .cycle      (cycle),
    .armed      (armed),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status)
  );

  assign armed = reset_seen && rst_n;

  // CLOCK GENERATION
  // Both clocks change in one time step, so every second rising edge of clk is a rising
  // edge of lite_clk. The lite edge count moves before the edge, so a process woken by the
  // edge sees its number.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    lite_clk = 1'b0;
    lite_edges = 0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      if (!lite_clk) lite_edges++;
      lite_clk = !lite_clk;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // CYCLE COUNT AND WATCHDOG
  longint watchdog_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (longint'(cycle) == watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles (%0d requests queued, %0d waiting, register transfer %0d of %0d)",
               test_name, cycle, u_requests.queued(), model.pending.size(), u_lite.finished_serial, u_lite.request_serial);
      $fatal(1, "watchdog");
    end
  end

  // RESET CHECKS
  // A reset pin that has been low for six edges has reached every output register. After
  // the release, edge 1 is the first rising edge with rst_n high, and the west ready outputs
  // rise together after edge 75.
  int  core_low_edges;
  int  core_high_edges;
  bit  core_up;
  bit  ready_wait;
  int  first_ready_accepts;
  int  first_ready_checks;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_high_edges = 0;
      core_up = 1'b0;
      if (core_low_edges < 1000) core_low_edges++;
      if (core_low_edges >= 6) begin
        if (req_wr_ready || req_rd_ready || req_dsc_ready) bench_fail("west ready high in core reset");
        if (rsp_valid) bench_fail("rsp_valid high in core reset");
        if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) bench_fail("AXI4 valid high in core reset");
        if (m_axi_bready || m_axi_rready) bench_fail("AXI4 BREADY or RREADY high in core reset");
      end
      ready_wait = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
      if (ready_wait && (req_wr_ready || req_rd_ready || req_dsc_ready)) begin
        ready_wait = 1'b0;
        core_up = 1'b1;
        first_ready_checks++;
        if (!(req_wr_ready && req_rd_ready && req_dsc_ready)) bench_fail("west ready outputs did not rise together");
        if (core_high_edges < 76 || core_high_edges > 77) begin
          bench_fail($sformatf("west ready first seen high at edge %0d after the core reset, expected 76", core_high_edges));
        end
        if ((req_wr_valid && req_wr_ready) || (req_rd_valid && req_rd_ready) || (req_dsc_valid && req_dsc_ready)) begin
          first_ready_accepts++;
        end
      end
      if (ready_wait && core_high_edges > 1 && core_high_edges < 76 && (rsp_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)) begin
        bench_fail("a valid output rose before the tag sweep ended");
      end
      if (core_up && !m_axi_bready) bench_fail("BREADY low out of reset");
    end
  end

  // R beats offered while the miss port is not ready, so that a test can show that the
  // beats of several slices met there.
  int r_beats_held;

  always @(posedge clk) begin
    if (rst_n && m_axi_rvalid && !m_axi_rready) r_beats_held++;
  end

  // Lite edges at which the slave last took AW and W
  longint address_taken_edge = 0;
  longint data_taken_edge = 0;

  always @(posedge lite_clk) begin
    if (s_axil_awvalid && s_axil_awready) address_taken_edge = lite_edges;
    if (s_axil_wvalid && s_axil_wready) data_taken_edge = lite_edges;
  end

  function automatic void section(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  // REQUEST TASKS
  bit [15:0] tag_counter;

  function automatic bit [15:0] next_tag();
    do begin
      tag_counter++;
    end while (model.pending.exists(tag_counter));
    return tag_counter;
  endfunction

  function automatic data_t random_data();
    data_t value;
    for (int word = 0; word < 16; word++) value[32*word +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [63:0] random_enables();
    bit [63:0] enables;
    case ($urandom_range(9))
      0, 1, 2: enables = {$urandom(), $urandom()};
      3, 4: enables = 64'hFF << (8 * $urandom_range(7));
      5: enables = 64'h1 << $urandom_range(63);
      6: enables = 64'h0;
      7: enables = ~(64'hFF << (8 * $urandom_range(7)));
      default: enables = {$urandom(), $urandom()} & {$urandom(), $urandom()};
    endcase
    return enables;
  endfunction

  function automatic void write_line(line_t line, data_t data, bit [63:0] enables = '1);
    u_requests.push_write(addr_of(line) | 40'($urandom_range(63)), data, enables);
  endfunction

  function automatic bit [15:0] read_line(line_t line);
    bit [15:0] tag;
    tag = next_tag();
    u_requests.push_read(addr_of(line) | 40'($urandom_range(63)), tag);
    return tag;
  endfunction

  function automatic bit [15:0] fetch_add(line_t line, int word, bit [63:0] operand);
    bit [15:0] tag;
    tag = next_tag();
    u_requests.push_descriptor(1'b0, addr_of(line) | 40'(8 * word) | 40'($urandom_range(7)), operand, random_word(), tag);
    return tag;
  endfunction

  function automatic bit [15:0] compare_swap(line_t line, int word, bit [63:0] compare, bit [63:0] swap);
    bit [15:0] tag;
    tag = next_tag();
    u_requests.push_descriptor(1'b1, addr_of(line) | 40'(8 * word) | 40'($urandom_range(7)), swap, compare, tag);
    return tag;
  endfunction

  function automatic bit [63:0] word_of(line_t line, int word);
    data_t value;
    value = model.value(line);
    return value[64*word +: 64];
  endfunction

  // Waits until every queued request is taken and answered.
  task automatic wait_idle(int limit = 20000);
    longint start;
    start = longint'(cycle);
    while (u_requests.queued() > 0 || model.pending.size() > 0 || req_wr_valid || req_rd_valid || req_dsc_valid) begin
      @(negedge clk);
      if (longint'(cycle) - start > limit) begin
        bench_stop($sformatf("requests not answered after %0d cycles (%0d queued, %0d waiting)", limit,
                             u_requests.queued(), model.pending.size()));
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // Writes have no response. A read of a line after its last write returns only once that
  // write has taken effect, and a slice issues in order, so one read per slice is enough.
  task automatic wait_writes(line_t last[$]);
    while (u_requests.write_queue.size() > 0 || req_wr_valid) @(negedge clk);
    foreach (last[i]) void'(read_line(last[i]));
    wait_idle();
    wait_cycles(16);
  endtask

  task automatic wait_dram_idle(int limit = 5000);
    longint start;
    start = longint'(cycle);
    while (!u_dram.idle() || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
      @(negedge clk);
      if (longint'(cycle) - start > limit) begin
        bench_stop("DRAM traffic did not end");
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(int limit = 500);
    longint start;
    start = longint'(cycle);
    while (!(req_wr_ready && req_rd_ready && req_dsc_ready)) begin
      @(negedge clk);
      if (longint'(cycle) - start > limit) begin
        bench_stop($sformatf("west ready not high %0d cycles after reset", limit));
      end
    end
  endtask

  // RESET SEQUENCES
  // The pin falls at a random point of a clk cycle and stays low for length clk periods.
  task automatic core_reset(int length = 8);
    @(posedge clk);
    #(($urandom_range(period_ps - 2) + 1) / 1000.0);
    rst_n = 1'b0;
    #((length * period_ps) / 1000.0);
    reset_seen = 1'b1;
    rst_n = 1'b1;
    model.core_reset();
  endtask

  task automatic lite_reset(int length = 4);
    @(posedge clk);
    #(($urandom_range(period_ps - 2) + 1) / 1000.0);
    lite_rst_n = 1'b0;
    #((2 * length * period_ps) / 1000.0);
    lite_rst_n = 1'b1;
  endtask

  task automatic both_reset();
    @(posedge clk);
    #(($urandom_range(period_ps - 2) + 1) / 1000.0);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #((8 * period_ps) / 1000.0);
    reset_seen = 1'b1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    model.core_reset();
  endtask

  // REGISTER ACCESS
  task automatic reg_write(bit [11:0] address, bit [31:0] value, bit [1:0] expected = RESP_OKAY);
    bit [1:0] resp;
    bit       done;
    u_lite.write(address, value, resp, done);
    if (!done) bench_fail($sformatf("register write %h abandoned", address));
    else if (resp != expected) bench_fail($sformatf("register write %h answered %b, expected %b", address, resp, expected));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value, input bit [1:0] expected = RESP_OKAY);
    bit [1:0] resp;
    bit       done;
    u_lite.read(address, value, resp, done);
    if (!done) bench_fail($sformatf("register read %h abandoned", address));
    else if (resp != expected) bench_fail($sformatf("register read %h answered %b, expected %b", address, resp, expected));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic maintenance(bit [1:0] command, line_t line, int limit = 5000);
    reg_write(REG_MAINT_ADDR_LO, {line[25:0], 6'b0});
    reg_write(REG_MAINT_ADDR_HI, {24'b0, line[33:26]});
    reg_write(REG_MAINT_CMD, {30'b0, command});
    wait_maintenance(command, line, limit);
  endtask

  longint longest_busy;

  task automatic wait_maintenance(bit [1:0] command, line_t line, int limit = 5000);
    bit [31:0] status;
    longint    start;
    start = longint'(cycle);
    do begin
      reg_read(REG_STATUS, status);
      if (longint'(cycle) - start > limit) begin
        bench_fail($sformatf("maintenance %0d of line %h (slice %0d) written at cycle %0d still busy at cycle %0d",
                             command, line, slice_of(line), start, cycle));
        do begin
          reg_read(REG_STATUS, status);
        end while (status[0] && longint'(cycle) - start < 20 * limit);
        $display("maintenance of line %h busy until cycle %0d, descriptor requests last offered at cycle %0d",
                 line, cycle, u_requests.last_descriptor_offer);
        return;
      end
    end while (status[0]);
    if (longint'(cycle) - start > longest_busy) longest_busy = longint'(cycle) - start;
  endtask

  task automatic lock_range(int index, line_t base, line_t limit, bit enable);
    bit [11:0] offset;
    offset = REG_LOCK + 12'(16 * index);
    reg_write(offset + 12'hC, 32'h0);
    reg_write(offset + 12'h0, {base[25:0], 6'b0});
    reg_write(offset + 12'h4, {24'b0, base[33:26]});
    reg_write(offset + 12'h8, {limit[25:0], 6'b0});
    reg_write(offset + 12'hC, {enable, 23'b0, limit[33:26]});
  endtask

  task automatic read_counter(int index, output bit [31:0] value);
    reg_read(REG_COUNTER + 12'(4 * index), value);
  endtask

  task automatic expect_counters(int expected[8], string what);
    bit [31:0] value;
    for (int index = 0; index < 8; index++) begin
      read_counter(index, value);
      if (expected[index] >= 0 && value != 32'(expected[index])) begin
        bench_fail($sformatf("%s: counter %0d is %0d, expected %0d", what, index, value, expected[index]));
      end
    end
  endtask

  // Cleans and invalidates the lines, then compares DRAM with the model and reads them back.
  task automatic flush_and_compare(line_t lines[$]);
    foreach (lines[i]) maintenance(MAINT_INVALIDATE, lines[i]);
    wait_dram_idle();
    foreach (lines[i]) begin
      if (model.dram_value(lines[i]) != model.value(lines[i])) begin
        bench_fail($sformatf("line %h after invalidate: DRAM holds %h, expected %h", lines[i],
                             model.dram_value(lines[i]), model.value(lines[i])));
      end
    end
    foreach (lines[i]) void'(read_line(lines[i]));
    wait_idle();
  endtask

  // RANDOM TRAFFIC
  // Mixed requests over a pool of lines. Several share one set so that ways are evicted.
  line_t pool[$];

  function automatic void make_pool(int count, int crowded_slice, int crowded_set, int crowded);
    pool.delete();
    for (int i = 0; i < crowded; i++) pool.push_back(make_line(crowded_slice, crowded_set, 25'($urandom())));
    for (int i = crowded; i < count; i++) pool.push_back(make_line($urandom_range(NUM_SLICES - 1), $urandom_range(63), 25'($urandom())));
  endfunction

  function automatic void random_request();
    line_t line;
    int    choice;
    line = pool[$urandom_range(pool.size() - 1)];
    choice = $urandom_range(99);
    if (choice < 30) begin
      void'(read_line(line));
    end else if (choice < 45) begin
      write_line(line, random_data());
    end else if (choice < 60) begin
      write_line(line, random_data(), random_enables());
    end else if (choice < 88) begin
      void'(fetch_add(line, $urandom_range(7), $urandom_range(3) == 0 ? random_word() : 64'($urandom_range(9) + 1)));
    end else begin
      int word;
      word = $urandom_range(7);
      void'(compare_swap(line, word, $urandom_range(1) ? word_of(line, word) : random_word(), random_word()));
    end
  endfunction

  bit traffic_stop;

  task automatic random_traffic(int count, int backlog = 8);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while (u_requests.queued() >= backlog && !traffic_stop) @(negedge clk);
      if (traffic_stop) break;
      random_request();
      if ($urandom_range(3) == 0) @(negedge clk);
    end
  endtask

  // Scans the whole pool with reads, so the caches and the model are compared.
  task automatic read_pool();
    foreach (pool[i]) void'(read_line(pool[i]));
    wait_idle();
  endtask

  // LINE SOURCE
  // Consecutive serials times an odd constant give distinct line indexes.
  int line_serial;

  function automatic line_t fresh_line(int slice, int set);
    line_serial++;
    return make_line(slice, set, 25'(line_serial * 32'h9E37_79B1 + seed * 32'h0001_3579));
  endfunction

  function automatic int any_slice();
    return $urandom_range(NUM_SLICES - 1);
  endfunction

  function automatic int any_set();
    return $urandom_range(63);
  endfunction

  // WORKLOAD
  // Two lines in every set of every slice make a working set that fits, so after the
  // warm-up every access hits.
  task automatic test_workload();
    line_t  working[$];
    int     taken[3];
    longint start;
    longint stop;
    int     window;
    real    writes_per_cycle;
    real    reads_per_cycle;
    if (!$value$plusargs("window=%d", window)) window = 2000;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int set = 0; set < 64; set++) begin
        working.push_back(fresh_line(slice, set));
        working.push_back(fresh_line(slice, set));
      end
    end
    working.shuffle();

    // WARM-UP
    section("warm-up");
    foreach (working[i]) write_line(working[i], random_data());
    wait_idle();
    foreach (working[i]) void'(read_line(working[i]));
    wait_idle();

    // MEASUREMENT
    section("measurement");
    for (int i = 0; i < window + 1000; i++) begin
      write_line(working[$urandom_range(working.size() - 1)], random_data());
      void'(read_line(working[$urandom_range(working.size() - 1)]));
    end
    wait_cycles(300);
    start = longint'(cycle);
    taken = u_requests.accepted;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    stop = longint'(cycle);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    writes_per_cycle = real'(u_requests.accepted[0] - taken[0]) / real'(stop - start);
    reads_per_cycle = real'(u_requests.accepted[2] - taken[2]) / real'(stop - start);
    $display("workload window of %0d cycles: %0d writes, %0d reads", stop - start,
             u_requests.accepted[0] - taken[0], u_requests.accepted[2] - taken[2]);
    $display("FIGURE line_writes_per_cycle %0.3f", writes_per_cycle);
    $display("FIGURE line_reads_per_cycle %0.3f", reads_per_cycle);
    if (writes_per_cycle < 0.9 || reads_per_cycle < 0.9) bench_fail("resident workload below 0.9 writes and 0.9 reads a cycle");
    if (u_dram.ar_count != 0) bench_fail($sformatf("%0d DRAM reads in a resident workload", u_dram.ar_count));
    wait_idle();

    // ALLOCATING WRITES TO ONE SLICE
    // Each needs a tag write besides its lookup, so the slice takes one every two cycles.
    section("allocating writes to one slice");
    taken = u_requests.accepted;
    for (int i = 0; i < 300; i++) write_line(fresh_line(0, i % 64), random_data());
    while (u_requests.accepted[0] == taken[0]) @(negedge clk);
    start = u_requests.last_accept_cycle;
    wait_idle();
    stop = u_requests.last_accept_cycle;
    writes_per_cycle = real'(u_requests.accepted[0] - taken[0] - 1) / real'(stop - start);
    $display("FIGURE allocating_writes_per_cycle %0.3f", writes_per_cycle);
    if (writes_per_cycle < 0.45) bench_fail("allocating writes to one slice below one every two cycles");
  endtask

  // LATENCY
  // One request at a time to a resident line of every slice.
  task automatic test_latency();
    int    worst_read;
    int    worst_descriptor;
    int    read_latency;
    int    descriptor_latency;
    line_t line;
    worst_read = 0;
    worst_descriptor = 0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      line = fresh_line(slice, any_set());
      write_line(line, random_data());
      wait_idle();
      read_latency = 0;
      descriptor_latency = 0;
      for (int i = 0; i < 3; i++) begin
        void'(read_line(line));
        wait_idle();
        if (model.last_latency > read_latency) read_latency = int'(model.last_latency);
        if (model.last_latency != 13) bench_fail($sformatf("read hit in slice %0d took %0d cycles", slice, model.last_latency));
        if (i == 2) void'(compare_swap(line, $urandom_range(7), word_of(line, 0), random_word()));
        else void'(fetch_add(line, $urandom_range(7), random_word()));
        wait_idle();
        if (model.last_latency > descriptor_latency) descriptor_latency = int'(model.last_latency);
        if (model.last_latency != 13) bench_fail($sformatf("descriptor hit in slice %0d took %0d cycles", slice, model.last_latency));
      end
      $display("slice %0d column %0d: read hit %0d cycles, descriptor %0d cycles", slice, slice % 4,
               read_latency, descriptor_latency);
      if (read_latency > worst_read) worst_read = read_latency;
      if (descriptor_latency > worst_descriptor) worst_descriptor = descriptor_latency;
    end

    // a read miss and a descriptor miss, for the record
    line = fresh_line(any_slice(), any_set());
    void'(read_line(line));
    wait_idle();
    $display("read miss %0d cycles with DRAM latency %0d", model.last_latency, u_dram.read_latency);
    line = fresh_line(any_slice(), any_set());
    void'(fetch_add(line, 1, 64'd1));
    wait_idle();
    $display("descriptor miss %0d cycles", model.last_latency);

    $display("FIGURE read_hit_latency_cycles %0d", worst_read);
    $display("FIGURE descriptor_latency_cycles %0d", worst_descriptor);
  endtask

  // ATOMIC INTERVAL
  // Back-to-back updates to one word. The interval is taken over the middle of the stream.
  function automatic real mean_interval(int first, int last);
    if (model.response_cycles.size() <= last) return 1.0e6;
    return real'(model.response_cycles[last] - model.response_cycles[first]) / real'(last - first);
  endfunction

  task automatic test_atomic();
    line_t     line;
    real       interval;
    real       worst;
    real       worst_any;
    bit [63:0] current;
    bit [63:0] swap;
    bit [63:0] compare;
    worst = 0.0;
    worst_any = 0.0;
    // The figure is taken in the column 3 slices, and the rate of the ordering table holds
    // in every slice.
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      line = fresh_line(slice, any_set());
      write_line(line, random_data());
      wait_idle();

      // FETCH-AND-ADD STREAM
      model.response_cycles.delete();
      model.log_responses = 1'b1;
      for (int i = 0; i < 200; i++) void'(fetch_add(line, 2, 64'($urandom_range(1000)) + 1));
      wait_idle();
      interval = mean_interval(40, 160);
      $display("slice %0d: fetch-and-add interval %0.3f cycles", slice, interval);
      if (slice % 4 == 3 && interval > worst) worst = interval;
      if (interval > worst_any) worst_any = interval;

      // COMPARE-AND-SWAP CHAIN
      // Every fourth compare is wrong and must leave the word alone.
      model.response_cycles.delete();
      current = word_of(line, 5);
      for (int i = 0; i < 80; i++) begin
        swap = random_word();
        compare = (i % 4 == 3) ? ~current : current;
        void'(compare_swap(line, 5, compare, swap));
        if (compare == current) current = swap;
      end
      wait_idle();
      interval = mean_interval(10, 70);
      $display("slice %0d: compare-and-swap interval %0.3f cycles", slice, interval);
      if (word_of(line, 5) != current) bench_fail("compare-and-swap chain left the wrong word");
      model.log_responses = 1'b0;

      // ALTERNATING WORDS AND LINES
      for (int i = 0; i < 40; i++) void'(fetch_add(line, i % 8, 64'd3));
      wait_idle();
    end
    $display("FIGURE atomic_interval_cycles %0.3f", worst);
    if (worst_any > 1.0) bench_fail($sformatf("updates to one word slower than one a cycle (%0.3f)", worst_any));
  endtask

  // VICTIM CHOICE
  // Every set of every slice holds 8 dirty lines whose trees were last touched in way
  // order. Rounds of write hits and allocating full-line writes follow, one access to each
  // set a round, and each allocation must write back the line that a 7-bit tree
  // pseudo-LRU names.
  line_t resident[NUM_SLICES][64][8];

  // Victims in the order of their allocations, and lines in the order of their AW, for
  // each set of every slice (index slice * 64 + set).
  line_t victim_order[NUM_SLICES * 64][$];
  line_t writeback_order[NUM_SLICES * 64][$];
  bit    log_writebacks;

  always @(posedge clk) begin
    if (log_writebacks && m_axi_awvalid && m_axi_awready) begin
      writeback_order[slice_of(line_of(m_axi_awaddr)) * 64 + set_of(line_of(m_axi_awaddr))].push_back(line_of(m_axi_awaddr));
    end
  end

  function automatic int tree_victim(bit [6:0] tree);
    int half;
    int pair;
    half = tree[0];
    pair = tree[1 + half];
    return 4 * half + 2 * pair + int'(tree[3 + 2 * half + pair]);
  endfunction

  // Each node points to its side that was used least recently.
  function automatic bit [6:0] tree_touch(bit [6:0] tree, int way);
    tree[0] = !way[2];
    tree[1 + way[2]] = !way[1];
    tree[3 + 2 * way[2] + way[1]] = !way[0];
    return tree;
  endfunction

  task automatic test_victims();
    bit [6:0] tree[NUM_SLICES][64];
    bit       expected[line_t];
    int       rounds;
    int       allocations;
    int       way;
    int       order[$];
    line_t    line;
    if (!$value$plusargs("victim_rounds=%d", rounds)) rounds = 9;
    wait_idle();
    wait_dram_idle();
    u_dram.clear_statistics();
    allocations = 0;
    for (int index = 0; index < NUM_SLICES * 64; index++) begin
      victim_order[index].delete();
      writeback_order[index].delete();
    end
    log_writebacks = 1'b1;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int set = 0; set < 64; set++) begin
        tree[slice][set] = '0;
        for (int w = 0; w < 8; w++) tree[slice][set] = tree_touch(tree[slice][set], w);
      end
    end
    // One order for every round, so that two accesses to a set are a whole round apart.
    for (int index = 0; index < NUM_SLICES * 64; index++) order.push_back(index);
    order.shuffle();
    for (int round = 0; round < rounds; round++) begin
      foreach (order[i]) begin
        int slice;
        int set;
        slice = order[i] / 64;
        set = order[i] % 64;
        // Every access is a write, so that one queue keeps them in order. After the first
        // round every access allocates, and 8 allocations in a row make every node of a
        // tree decide at both of its values.
        case (round == 0 ? $urandom_range(3) : 0)
          0, 1: begin
            way = tree_victim(tree[slice][set]);
            expected[resident[slice][set][way]] = 1'b1;
            victim_order[order[i]].push_back(resident[slice][set][way]);
            line = fresh_line(slice, set);
            resident[slice][set][way] = line;
            write_line(line, random_data());
            allocations++;
          end
          2: begin
            way = $urandom_range(7);
            write_line(resident[slice][set][way], random_data(), random_enables());
          end
          default: begin
            way = $urandom_range(7);
            write_line(resident[slice][set][way], random_data());
          end
        endcase
        tree[slice][set] = tree_touch(tree[slice][set], way);
      end
    end
    begin
      line_t last[$];
      for (int slice = 0; slice < NUM_SLICES; slice++) last.push_back(resident[slice][0][0]);
      wait_writes(last);
    end
    wait_dram_idle();
    log_writebacks = 1'b0;
    $display("victim choice: %0d allocations, %0d write-backs", allocations, u_dram.aw_count);

    // ORDER OF WRITE-BACKS IN EACH SET
    // A tree that follows another set's accesses can evict the same lines in another
    // order, so the write-backs of each set are compared one by one.
    for (int index = 0; index < NUM_SLICES * 64; index++) begin
      for (int i = 0; i < victim_order[index].size(); i++) begin
        if (i >= writeback_order[index].size()) begin
          bench_fail($sformatf("slice %0d set %0d: %0d write-backs, expected %0d", index / 64, index % 64,
                               writeback_order[index].size(), victim_order[index].size()));
          break;
        end
        if (writeback_order[index][i] != victim_order[index][i]) begin
          bench_fail($sformatf("slice %0d set %0d: write-back %0d is line %h, expected the pseudo-LRU victim %h",
                               index / 64, index % 64, i, writeback_order[index][i], victim_order[index][i]));
          break;
        end
      end
    end
    foreach (u_dram.aw_lines[written]) begin
      if (!expected.exists(written)) begin
        bench_fail($sformatf("line %h of slice %0d set %0d written back, not the pseudo-LRU victim", written,
                             slice_of(written), set_of(written)));
      end
    end
    if (u_dram.aw_count != allocations) bench_fail($sformatf("%0d write-backs for %0d allocations into full sets", u_dram.aw_count, allocations));
  endtask

  // MISS THROUGHPUT
  // Every slice is first filled with dirty lines, so every read miss also evicts a dirty victim.
  task automatic test_miss();
    line_t   dirty[$];
    line_t   fresh[$];
    int      misses;
    int      first;
    int      last;
    real     rate;
    line_t   locked[$];
    line_t   pair[2];
    line_t   evicted[$];
    int      order[$];
    int      slice;
    int      set;
    if (!$value$plusargs("misses=%d", misses)) misses = 1000;
    u_dram.read_latency = 100;
    u_dram.write_latency = 100;
    u_dram.read_jitter = 0;
    u_dram.write_jitter = 40;
    u_dram.reorder = 1'b1;

    // DIRTY FILL
    // Round r writes way r of every set in every slice, so the ways of a set are taken in
    // order and no two accesses to one set come close together.
    section("dirty fill");
    for (int index = 0; index < NUM_SLICES * 64; index++) order.push_back(index);
    order.shuffle();
    for (int way = 0; way < 8; way++) begin
      foreach (order[i]) begin
        resident[order[i] / 64][order[i] % 64][way] = fresh_line(order[i] / 64, order[i] % 64);
        dirty.push_back(resident[order[i] / 64][order[i] % 64][way]);
        write_line(dirty[$], random_data());
      end
    end
    wait_idle();

    // EVERY WORD OF EVERY DATA MACRO
    // All 4096 lines are read back in the same order, which also leaves every tree
    // pointing at way 0.
    section("every word of every data macro");
    foreach (dirty[i]) void'(read_line(dirty[i]));
    wait_idle();

    // MISS STREAM
    section("miss stream");
    for (int i = 0; i < misses; i++) fresh.push_back(fresh_line(any_slice(), any_set()));
    u_dram.clear_statistics();
    model.response_cycles.delete();
    model.log_responses = 1'b1;
    foreach (fresh[i]) void'(read_line(fresh[i]));
    wait_idle(100000);
    model.log_responses = 1'b0;
    first = misses / 5;
    last = misses - misses / 5;
    rate = 1.0 / mean_interval(first, last);
    $display("miss stream: %0d reads, %0d DRAM reads, %0d write-backs, DRAM latency %0d", misses,
             u_dram.ar_count, u_dram.aw_count, u_dram.read_latency);
    $display("FIGURE miss_lines_per_cycle %0.3f", rate);
    if (rate < 0.19) bench_fail("miss stream below 0.19 lines a cycle");
    if (u_dram.aw_count < misses / 2) bench_fail($sformatf("only %0d write-backs for %0d dirty evictions", u_dram.aw_count, misses));

    // WRITE-BACK DATA
    // Lines that the miss stream wrote back are read from DRAM again.
    section("write-back data");
    foreach (u_dram.aw_lines[line]) evicted.push_back(line);
    evicted.shuffle();
    for (int i = 0; i < 300 && i < evicted.size(); i++) void'(read_line(evicted[i]));
    wait_idle();

    // ONE FREE WAY
    // Seven ways of a set are locked, so the two remaining lines evict each other and their
    // write-backs overlap while B comes back out of order across slices.
    section("one free way");
    slice = any_slice();
    set = any_set();
    reg_write(REG_CONFIG, 32'd7);
    for (int i = 0; i < 7; i++) begin
      locked.push_back(fresh_line(slice, set));
      lock_range(i, locked[i], locked[i], 1'b1);
    end
    wait_cycles(8);
    foreach (locked[i]) write_line(locked[i], random_data());
    wait_idle();
    pair[0] = fresh_line(slice, set);
    pair[1] = fresh_line(slice, set);
    for (int i = 0; i < 24; i++) begin
      write_line(pair[i % 2], random_data(), (i % 3 == 0) ? random_enables() : '1);
      if (i % 5 == 4) void'(read_line(pair[i % 2]));
      void'(read_line(fresh_line((slice + 1 + i % 7) % NUM_SLICES, any_set())));
    end
    wait_idle();
    foreach (locked[i]) void'(read_line(locked[i]));
    wait_idle();
    foreach (locked[i]) begin
      if (u_dram.ar_lines.exists(locked[i])) bench_fail($sformatf("locked line %h was evicted", locked[i]));
    end
    locked.push_back(pair[0]);
    locked.push_back(pair[1]);
    flush_and_compare(locked);
    for (int i = 0; i < 7; i++) lock_range(i, '0, '0, 1'b0);
    reg_write(REG_CONFIG, 32'd4);

    // ONE LINE WRITTEN BACK TWICE
    // A clean waits 300 cycles for its B. Meanwhile the line is written again and evicted,
    // so its second write-back is sent before the first B.
    section("one line written back twice");
    u_dram.write_latency = 300;
    u_dram.write_jitter = 0;
    for (int i = 0; i < 3; i++) begin
      slice = any_slice();
      set = any_set();
      pair[0] = fresh_line(slice, set);
      write_line(pair[0], random_data());
      wait_idle();
      reg_write(REG_MAINT_ADDR_LO, {pair[0][25:0], 6'b0});
      reg_write(REG_MAINT_ADDR_HI, {24'b0, pair[0][33:26]});
      reg_write(REG_MAINT_CMD, 32'(MAINT_CLEAN));
      wait_cycles(10);
      write_line(pair[0], random_data(), i == 1 ? random_enables() : '1);
      for (int j = 0; j < 10; j++) write_line(fresh_line(slice, set), random_data());
      for (int j = 0; j < 20; j++) write_line(fresh_line((slice + 1 + j % 7) % NUM_SLICES, any_set()), random_data());
      wait_idle();
      wait_maintenance(MAINT_CLEAN, pair[0]);
      maintenance(MAINT_INVALIDATE, pair[0]);
      wait_dram_idle();
      if (model.dram_value(pair[0]) != model.value(pair[0])) begin
        bench_fail($sformatf("line %h written back twice: DRAM holds an older copy", pair[0]));
      end
    end
    u_dram.write_latency = 100;
    $display("write-backs sent while one of the same line waited for B: %0d", u_dram.overlapping_writes);

    // VICTIM CHOICE
    // The ways of every set are filled again in order after a core reset.
    section("victim choice");
    wait_dram_idle();
    core_reset(8);
    wait_ready();
    for (int way = 0; way < 8; way++) begin
      foreach (order[i]) begin
        resident[order[i] / 64][order[i] % 64][way] = fresh_line(order[i] / 64, order[i] % 64);
        write_line(resident[order[i] / 64][order[i] % 64][way], random_data());
      end
    end
    test_victims();
  endtask

  // ORDERING
  // A partial write miss holds its slice until the fill returns, so the writes behind it use
  // up the slice's write credits.
  task automatic stall_slice(int slice, int writes);
    write_line(fresh_line(slice, any_set()), random_data(), 64'h0000_0000_0000_FF00);
    for (int i = 0; i < writes; i++) write_line(fresh_line(slice, any_set()), random_data());
  endtask

  // PENDING WRITES OF TWO WAYS
  // Lines A and B of one slice differ in one bit of their way or set. The descriptor result
  // of A still waits for its macro when the result of B for the same column arrives,
  // because the full writes behind them keep the group of A busy, so the second result
  // must not take the entry of the first. The requests are taken at consecutive edges.
  task automatic pending_pair(line_t first, line_t second, line_t blocker, int column);
    @(negedge clk);
    void'(fetch_add(first, column, random_word()));
    void'(fetch_add(second, column, random_word()));
    wait_cycles(2);
    write_line(blocker, random_data());
    write_line(blocker, random_data());
    wait_cycles(1);
  endtask

  // The same with the first result in the second entry of its column: the result of line
  // C of the other group takes the first entry and drains at once. Line B may be A itself.
  task automatic pending_second_entry(line_t other, line_t first, line_t second, line_t blocker, int column);
    @(negedge clk);
    void'(fetch_add(other, column, random_word()));
    void'(fetch_add(first, column, random_word()));
    wait_cycles(2);
    for (int i = 0; i < 3; i++) write_line(blocker, random_data());
    wait_cycles(2);
    void'(fetch_add(second, column, random_word()));
    wait_cycles(1);
    write_line(blocker, random_data());
    write_line(blocker, random_data());
    wait_cycles(2);
  endtask

  line_t pending_lines[NUM_SLICES][8][8];   // per slice: set S, S with set bit j flipped, S ^ 3

  task automatic test_pending_pairs();
    line_t ways[7][8];   // set S, then S with set bit j flipped; index [set][way]
    int    home;
    int    way;
    int    other;
    int    blocker;
    int    flip;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      home = any_set();
      for (int w = 0; w < 8; w++) begin
        for (int j = 0; j < 7; j++) begin
          ways[j][w] = fresh_line(slice, j == 0 ? home : home ^ (1 << (j - 1)));
          write_line(ways[j][w], random_data());
          pending_lines[slice][j][w] = ways[j][w];
        end
        pending_lines[slice][7][w] = fresh_line(slice, home ^ 3);
        write_line(pending_lines[slice][7][w], random_data());
      end
      wait_idle();
      for (int column = 0; column < 8; column++) begin
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
          // A has the bit at 0 in even columns and at 1 in odd ones.
          if (bit_index < 3) begin
            way = $urandom_range(7);
            way[bit_index] = column % 2;
            other = way ^ (1 << bit_index);
            do blocker = {way[2], 2'($urandom_range(3))}; while (blocker == way || blocker == other);
            pending_pair(ways[0][way], ways[0][other], ways[0][blocker], column);
          end else begin
            int low;
            int high;
            way = $urandom_range(7);
            low = (home >> (bit_index - 3)) % 2 == column % 2 ? 0 : bit_index - 2;
            high = low == 0 ? bit_index - 2 : 0;
            do blocker = {way[2], 2'($urandom_range(3))}; while (blocker == way);
            pending_pair(ways[low][way], ways[high][way], ways[0][blocker], column);
          end
        end
        // A twice with A in either group, then A and B.
        for (int kind = 0; kind < 3; kind++) begin
          way = $urandom_range(7);
          if (kind < 2) way[2] = kind;
          do flip = $urandom_range(8); while (flip == 2);
          do blocker = {way[2], 2'($urandom_range(3))}; while (blocker == way || (flip < 2 && blocker == (way ^ (1 << flip))));
          if (flip < 2) other = way ^ (1 << flip);
          pending_second_entry(ways[0][way ^ 4], ways[0][way],
                               kind < 2 ? ways[0][way] : (flip < 2 ? ways[0][other] : ways[flip - 2][way]),
                               ways[0][blocker], column);
        end
      end
      wait_idle();
    end
    test_pending_group();
    test_pending_room();
    test_pending_two_ahead();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int j = 0; j < 8; j++) for (int w = 0; w < 8; w++) void'(read_line(pending_lines[slice][j][w]));
      wait_idle();
    end
  endtask

  // SECOND ENTRY AND WAY BIT 2
  // The second-entry sequence with full write credits, so that the five writes of its
  // group reach the slice without a gap and hold the first result in entry 1 until the
  // second result arrives. The second result is for A itself in group 1, or for the way of
  // group 1 whose way bits 1 and 0 equal those of A in group 0. Each must leave the other
  // way's result in place.
  task automatic test_pending_group();
    int way;
    int blocker;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int column = 0; column < 8; column++) begin
        for (int kind = 0; kind < 2; kind++) begin
          way = kind == 0 ? 4 + $urandom_range(3) : $urandom_range(3);
          do blocker = {way[2], 2'($urandom_range(3))}; while (blocker == way);
          wait_cycles(16);
          pending_second_entry(pending_lines[slice][0][way ^ 4], pending_lines[slice][0][way],
                               kind == 0 ? pending_lines[slice][0][way] : pending_lines[slice][0][way ^ 4],
                               pending_lines[slice][0][blocker], column);
        end
      end
      wait_idle();
    end
  endtask

  // EDGE SCHEDULE
  // Each request is taken at its own edge, at most one a bus, while the ready outputs
  // stay high. Requests of one slice then reach it in the same order and spacing.
  typedef struct {
    int    edge_index;
    int    bus;          // 0 full write, 1 fetch-and-add, 2 read
    line_t line;
    int    word;
  } scheduled_t;

  scheduled_t schedule[$];

  function automatic void plan(int edge_index, int bus, line_t line, int word = 0);
    scheduled_t item;
    item.edge_index = edge_index;
    item.bus = bus;
    item.line = line;
    item.word = word;
    schedule.push_back(item);
  endfunction

  task automatic play_schedule();
    int last;
    last = 0;
    foreach (schedule[i]) if (schedule[i].edge_index > last) last = schedule[i].edge_index;
    for (int edge_index = 0; edge_index <= last; edge_index++) begin
      foreach (schedule[i]) begin
        if (schedule[i].edge_index == edge_index) begin
          case (schedule[i].bus)
            0: write_line(schedule[i].line, random_data());
            1: void'(fetch_add(schedule[i].line, schedule[i].word, random_word()));
            default: void'(read_line(schedule[i].line));
          endcase
        end
      end
      @(negedge clk);
    end
    schedule.delete();
  endtask

  // PENDING-WRITE ROOM, EVERY SLICE AT ONCE
  // Results D1 and D2 of one column wait behind reads of their group, so the column has no
  // room for a third writer. The third is a result D3 of D1's way in another set, or a
  // full-line write miss over a dirty victim, and it must replay until an entry drains.
  task automatic test_pending_room();
    int way;
    int second;
    int blocker;
    int start;
    int stall;
    stall = u_responses.stall_percent;
    u_responses.stall_percent = 0;
    for (int column = 0; column < 8; column++) begin
      for (int round = 0; round < 9; round++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          way = round < 8 ? round : $urandom_range(7);
          do second = {way[2], 2'($urandom_range(3))}; while (second == way);
          do blocker = {way[2], 2'($urandom_range(3))}; while (blocker == way || blocker == second);
          start = 3 * slice;
          plan(start, 1, pending_lines[slice][1][way], column);
          plan(start + 1, 1, pending_lines[slice][2][second], column);
          if (round < 8) begin
            plan(start + 2, 1, pending_lines[slice][0][way], column);
          end else begin
            line_t line;
            line = fresh_line(slice, set_of(pending_lines[slice][7][0]));
            plan(start + 2, 0, line);
          end
          plan(start + 3, 2, pending_lines[slice][3][blocker]);
          plan(start + 4, 2, pending_lines[slice][4][blocker]);
        end
        play_schedule();
      end
    end
    wait_idle();
    u_responses.stall_percent = stall;
  endtask

  // PENDING-WRITE ROOM AND THE RESULT TWO AHEAD
  // D1, D2 and D3 as in the room test, D1 and D3 of one way in sets that differ in set bit
  // 0, so D3 must replay. Full-line writes of their group follow D3. They need no response
  // credit, so they hold the column at stage 4 until D3's result arrives and the first
  // two results cannot drain. A third result let in without room replaces D2's.
  task automatic test_pending_two_ahead();
    int second;
    int blocker;
    int start;
    int stall;
    stall = u_responses.stall_percent;
    u_responses.stall_percent = 0;
    for (int column = 0; column < 8; column++) begin
      for (int way = 0; way < 8; way++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          do second = {way[2], 2'($urandom_range(3))}; while (second == way);
          do blocker = {way[2], 2'($urandom_range(3))}; while (blocker == way || blocker == second);
          start = 3 * slice;
          plan(start, 1, pending_lines[slice][1][way], column);
          plan(start + 1, 1, pending_lines[slice][2][second], column);
          plan(start + 2, 1, pending_lines[slice][0][way], column);
          plan(start + 3, 0, pending_lines[slice][3][blocker]);
          plan(start + 4, 0, pending_lines[slice][4][blocker]);
        end
        play_schedule();
      end
    end
    wait_idle();
    u_responses.stall_percent = stall;
  endtask

  // FILLS WITH A BUS ERROR
  // In every slice three slow read misses hold trackers 0 to 2 and free them from the top,
  // so the failing requests take tracker 3, 2, 1 and 0 in turn, and a request that allocates
  // again after its failure would take the same tracker. The partial write or descriptor
  // that allocated the fill has no effect, the requests behind it miss again, and the line
  // is then read as DRAM holds it.
  // A tag is waited for from the time it is queued at the west port, because the model
  // holds it only once the port has taken it.
  function automatic bit tag_waiting(bit [15:0] tag);
    if (model.pending.exists(tag)) return 1'b1;
    foreach (u_requests.read_queue[i]) if (u_requests.read_queue[i].tag == tag) return 1'b1;
    foreach (u_requests.descriptor_queue[i]) if (u_requests.descriptor_queue[i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_tags(bit [15:0] tags[$], int limit, string what);
    longint start;
    bit     waiting;
    start = longint'(cycle);
    do begin
      @(negedge clk);
      waiting = 1'b0;
      foreach (tags[i]) if (tag_waiting(tags[i])) waiting = 1'b1;
      if (longint'(cycle) - start > limit) bench_stop($sformatf("%s not answered after %0d cycles", what, limit));
    end while (waiting);
  endtask

  task automatic test_failed_fills();
    line_t     failed[$];
    line_t     slow[3];
    bit [15:0] slow_tags[3];
    bit [15:0] tags[$];
    u_dram.read_latency = 24;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      failed.delete();
      for (int i = 0; i < 3; i++) begin
        slow[i] = fresh_line(slice, any_set());
        u_dram.extra_latency[slow[i]] = 600 - 150 * i;
        slow_tags[i] = read_line(slow[i]);
        wait_cycles(2);
      end
      wait_cycles(6);
      for (int tracker = 3; tracker >= 0; tracker--) begin
        if (tracker < 3) wait_tags('{slow_tags[tracker]}, 2000, "slow read miss");
        failed.push_back(fresh_line(slice, any_set()));
        model.read_error[failed[$]] = 1'b1;
        model.failing[failed[$]] = 1'b1;
        tags.delete();
        case ((slice + tracker) % 4)
          0: write_line(failed[$], random_data(), random_enables() & ~64'h1 | 64'h2);
          1: tags.push_back(fetch_add(failed[$], $urandom_range(7), random_word()));
          2: tags.push_back(compare_swap(failed[$], $urandom_range(7), word_of(failed[$], 0), random_word()));
          default: write_line(failed[$], random_data(), 64'h0);
        endcase
        tags.push_back(read_line(failed[$]));
        wait_tags(tags, 1000, "requests to a line whose fill failed");
      end
      foreach (failed[i]) begin
        model.read_error.delete(failed[i]);
        model.failing.delete(failed[i]);
        void'(read_line(failed[i]));
      end
      wait_idle(3000);
      reg_expect(REG_ERROR, 32'h1, "ERROR after fills with a bus error");
      reg_write(REG_ERROR, 32'h1);
    end
    u_dram.extra_latency.delete();
    u_dram.read_latency = 100;
  endtask

  // FAILED FILLS IN EVERY QUEUE ENTRY
  // Each round gives every slice one failing request and a read of its line, a partial or
  // empty write in six rounds and a descriptor operation in twelve, so every entry of both
  // input queues holds a request whose fill failed. A request that lost the note of its
  // failure would allocate again and never complete. The slices start 12 cycles apart.
  task automatic test_failed_entries();
    line_t     failed[$];
    bit [15:0] tags[$];
    line_t     line;
    int        word;
    u_dram.read_latency = 24;
    for (int round = 0; round < 18; round++) begin
      tags.delete();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        line = fresh_line(slice, any_set());
        failed.push_back(line);
        model.read_error[line] = 1'b1;
        model.failing[line] = 1'b1;
        word = $urandom_range(7);
        case (round % 3)
          0: write_line(line, random_data(), round % 2 == 0 ? (random_enables() & ~64'h1 | 64'h2) : 64'h0);
          1: tags.push_back(fetch_add(line, word, random_word()));
          default: tags.push_back(compare_swap(line, word, word_of(line, word), random_word()));
        endcase
        tags.push_back(read_line(line));
        wait_cycles(12);
      end
      wait_tags(tags, 3000, "requests to lines whose fill failed");
    end
    foreach (failed[i]) begin
      model.read_error.delete(failed[i]);
      model.failing.delete(failed[i]);
      void'(read_line(failed[i]));
    end
    wait_idle(5000);
    reg_expect(REG_ERROR, 32'h1, "ERROR after fills with a bus error");
    reg_write(REG_ERROR, 32'h1);
    u_dram.read_latency = 100;
  endtask

  // FAILED FILLS IN EVERY SLICE AT ONCE
  // All eight slices take a failing partial or empty write and a failing descriptor
  // operation in the same few edges, then a read of each line, so that the R beats of
  // several slices meet at the miss port. Twelve rounds put a failing request in every
  // entry of both input queues.
  task automatic test_failed_together();
    line_t     failed[$];
    bit [15:0] tags[$];
    line_t     written;
    line_t     updated;
    int        word;
    int        held;
    u_dram.read_latency = 24;
    held = r_beats_held;
    for (int round = 0; round < 12; round++) begin
      tags.delete();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        written = fresh_line(slice, any_set());
        updated = fresh_line(slice, any_set());
        failed.push_back(written);
        failed.push_back(updated);
        model.read_error[written] = 1'b1;
        model.failing[written] = 1'b1;
        model.read_error[updated] = 1'b1;
        model.failing[updated] = 1'b1;
        word = $urandom_range(7);
        write_line(written, random_data(), round % 2 == 0 ? (random_enables() & ~64'h1 | 64'h2) : 64'h0);
        if (round % 3 == 2) tags.push_back(compare_swap(updated, word, word_of(updated, word), random_word()));
        else tags.push_back(fetch_add(updated, word, random_word()));
        tags.push_back(read_line(written));
        tags.push_back(read_line(updated));
      end
      while (u_requests.write_queue.size() > 0 || req_wr_valid) @(negedge clk);
      wait_tags(tags, 3000, "requests to lines whose fill failed, all slices at once");
    end
    $display("R beats held at the miss port while another was taken: %0d", r_beats_held - held);
    if (r_beats_held == held) bench_fail("no R beat of a failed fill waited at the miss port");
    foreach (failed[i]) begin
      model.read_error.delete(failed[i]);
      model.failing.delete(failed[i]);
      void'(read_line(failed[i]));
    end
    wait_idle(5000);
    reg_expect(REG_ERROR, 32'h1, "ERROR after fills with a bus error in every slice at once");
    reg_write(REG_ERROR, 32'h1);
    u_dram.read_latency = 100;
  endtask

  // FAILED FILLS QUEUED TOGETHER
  // In every slice two failing descriptor operations and two failing partial or empty
  // writes wait together in different queue entries, each with a request of the other bus
  // right behind it. Slow read misses hold the trackers below the one under test, so the
  // four take that tracker in turn, from both buses and from different entries. A failure
  // reported to another entry leaves its request allocating again, or ends another request
  // without effect, now or when a later request takes that entry. Each failing line must be
  // read from DRAM once for its failing request and once for the read behind it, and after
  // every round a good request in every entry of both queues must take effect.
  // Read jitter moves each fill against the three-cycle replay of the request waiting for it.
  int failed_first_ar[line_t];   // bus of a failing write (0) or descriptor (1), until its first AR
  int failed_trackers[NUM_SLICES][4][2];

  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid && m_axi_arready && failed_first_ar.exists(line_of(m_axi_araddr))) begin
      failed_trackers[slice_of(line_of(m_axi_araddr))][m_axi_arid[1:0]][failed_first_ar[line_of(m_axi_araddr)]]++;
      failed_first_ar.delete(line_of(m_axi_araddr));
    end
  end

  task automatic wait_taken(int limit = 2000);
    longint start;
    start = longint'(cycle);
    while (u_requests.queued() > 0) begin
      @(negedge clk);
      if (longint'(cycle) - start > limit) bench_stop($sformatf("requests not taken after %0d cycles", limit));
    end
  endtask

  task automatic test_failed_in_flight();
    line_t     failed[NUM_SLICES][4];
    line_t     updated[NUM_SLICES];
    line_t     swept[NUM_SLICES];
    line_t     written[NUM_SLICES];
    bit [15:0] tags[$];
    line_t     line;
    int        tracker;
    int        word;
    int        jitter;
    jitter = u_dram.read_jitter;
    u_dram.read_latency = 24;
    u_dram.read_jitter = 6;
    for (int round = 0; round < 8; round++) begin
      tracker = round % 4;
      tags.delete();

      // Slow misses on the lower trackers
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int i = 0; i < tracker; i++) begin
          line = fresh_line(slice, 16 + $urandom_range(15));
          u_dram.extra_latency[line] = 500;
          tags.push_back(read_line(line));
        end
      end
      wait_taken();

      // Good lines, installed without a DRAM read
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        updated[slice] = fresh_line(slice, $urandom_range(15));
        swept[slice] = fresh_line(slice, $urandom_range(15));
        written[slice] = fresh_line(slice, $urandom_range(15));
        write_line(updated[slice], random_data());
        write_line(swept[slice], random_data());
        write_line(written[slice], random_data());
      end
      wait_taken();

      // Failing lines
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int i = 0; i < 4; i++) begin
          failed[slice][i] = fresh_line(slice, 32 + $urandom_range(31));
          model.read_error[failed[slice][i]] = 1'b1;
          model.failing[failed[slice][i]] = 1'b1;
          failed_first_ar[failed[slice][i]] = (i == 0 || i == 3) ? 1 : 0;
        end
      end

      // Descriptor, write, good descriptor, write, descriptor, good write
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        tags.push_back(fetch_add(failed[slice][0], $urandom_range(7), random_word()));
      end
      wait_taken();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        write_line(failed[slice][1], random_data(), random_enables() & ~64'h1 | 64'h2);
      end
      wait_taken();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        tags.push_back(fetch_add(updated[slice], $urandom_range(7), random_word()));
      end
      wait_taken();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        write_line(failed[slice][2], random_data(), 64'h0);
      end
      wait_taken();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        word = $urandom_range(7);
        tags.push_back(compare_swap(failed[slice][3], word, word_of(failed[slice][3], word), random_word()));
      end
      wait_taken();
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        write_line(written[slice], random_data(), random_enables() & ~64'h1 | 64'h2);
      end
      wait_taken();

      // Reads of every line, behind the failing requests
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int i = 0; i < 4; i++) tags.push_back(read_line(failed[slice][i]));
        tags.push_back(read_line(updated[slice]));
        tags.push_back(read_line(written[slice]));
      end
      wait_taken();
      wait_tags(tags, 3000, "failing requests queued together");

      // One DRAM read for the failing request and one for the read behind it
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int i = 0; i < 4; i++) begin
          line = failed[slice][i];
          if (!u_dram.ar_lines.exists(line) || u_dram.ar_lines[line] != 2) begin
            bench_fail($sformatf("failing line %h of slice %0d read %0d times from DRAM, expected twice", line, slice,
                                 u_dram.ar_lines.exists(line) ? u_dram.ar_lines[line] : 0));
          end
        end
      end

      // Clean-up, then a good request in every queue entry
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int i = 0; i < 4; i++) begin
          model.read_error.delete(failed[slice][i]);
          model.failing.delete(failed[slice][i]);
          void'(read_line(failed[slice][i]));
        end
      end
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int entry = 0; entry < 12; entry++) void'(fetch_add(swept[slice], $urandom_range(7), random_word()));
        for (int entry = 0; entry < 6; entry++) write_line(written[slice], random_data(), random_enables());
        void'(read_line(written[slice]));
      end
      wait_idle(5000);
    end

    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int t = 0; t < 4; t++) begin
        if (failed_trackers[slice][t][0] == 0 || failed_trackers[slice][t][1] == 0) begin
          bench_fail($sformatf("tracker %0d of slice %0d took %0d failing writes and %0d failing descriptor operations, expected both",
                               t, slice, failed_trackers[slice][t][0], failed_trackers[slice][t][1]));
        end
      end
    end
    reg_expect(REG_ERROR, 32'h1, "ERROR after failing requests queued together");
    reg_write(REG_ERROR, 32'h1);
    u_dram.extra_latency.delete();
    u_dram.read_latency = 100;
    u_dram.read_jitter = jitter;
  endtask

  task automatic test_ordering();
    line_t line;
    line_t other;
    int    slice;
    int    covered;
    int    previous;
    bit [63:0] enables;

    section("pending writes of two ways");
    test_pending_pairs();
    section("fills with a bus error");
    test_failed_fills();
    section("fills with a bus error in every queue entry");
    test_failed_entries();
    section("fills with a bus error in every slice at once");
    test_failed_together();
    section("failing requests queued together on every tracker");
    test_failed_in_flight();

    // WRITE, DESCRIPTOR AND READ IN ONE CYCLE
    section("write, descriptor and read in one cycle");
    covered = 0;
    for (int i = 0; i < 16; i++) begin
      line = fresh_line(any_slice(), any_set());
      if (i % 2 == 0) begin
        write_line(line, random_data());
        wait_idle();
      end
      previous = u_requests.same_edge_line;
      write_line(line, random_data(), (i % 4 < 2) ? '1 : random_enables());
      void'(fetch_add(line, $urandom_range(7), random_word()));
      void'(read_line(line));
      wait_idle();
      covered += u_requests.same_edge_line - previous;
    end
    $display("write, descriptor and read of one line taken on one edge %0d times", covered);
    if (covered == 0) bench_fail("no edge took a write, a descriptor and a read of one line");

    // DESCRIPTOR, THEN WRITE, THEN READ
    // The descriptor result is pending when the write arrives. The write supersedes the
    // bytes that it covers.
    section("descriptor, then write, then read");
    for (int i = 0; i < 12; i++) begin
      line = fresh_line(any_slice(), any_set());
      if (i % 3 != 2) begin
        write_line(line, random_data());
        wait_idle();
      end
      case (i % 4)
        0: enables = '1;
        1: enables = ~(64'hFF << 16);
        2: enables = 64'h0F << 16;
        default: enables = random_enables();
      endcase
      if (i >= 8) for (int word = 0; word < 8; word++) void'(fetch_add(line, word, random_word()));
      else void'(fetch_add(line, 2, random_word()));
      @(negedge clk);
      write_line(line, random_data(), enables);
      @(negedge clk);
      void'(read_line(line));
      void'(fetch_add(line, 2, 64'd1));
      void'(read_line(line));
      wait_idle();
    end

    // DESCRIPTOR, THEN CLEAN
    // Reads of the same line keep its macros busy, so the descriptor result stays pending
    // while the clean arrives.
    section("descriptor, then clean");
    for (int i = 0; i < 4; i++) begin
      line = fresh_line(any_slice(), any_set());
      write_line(line, random_data());
      wait_idle();
      void'(fetch_add(line, i, random_word()));
      for (int j = 0; j < 60; j++) void'(read_line(line));
      maintenance(i % 2 ? MAINT_INVALIDATE : MAINT_CLEAN, line);
      wait_idle();
      wait_dram_idle();
      if (model.dram_value(line) != model.value(line)) begin
        bench_fail($sformatf("descriptor then clean: DRAM holds %h for line %h, expected %h",
                             model.dram_value(line), line, model.value(line)));
      end
    end

    // DESCRIPTOR STREAM AROUND A CLEAN
    section("descriptor stream around a clean");
    line = fresh_line(any_slice(), any_set());
    write_line(line, random_data());
    wait_idle();
    u_requests.offer_percent[1] = 40;
    fork
      for (int j = 0; j < 40; j++) void'(fetch_add(line, j % 8, random_word()));
      maintenance(MAINT_CLEAN, line);
    join
    wait_idle();
    u_requests.offer_percent[1] = 100;
    maintenance(MAINT_INVALIDATE, line);
    wait_dram_idle();
    if (model.dram_value(line) != model.value(line)) bench_fail($sformatf("descriptor stream and clean lost an update of line %h", line));
    void'(read_line(line));
    wait_idle();

    // DESCRIPTOR, THEN EVICTION
    // Ten allocating writes to the same set evict the line while its result may be pending.
    section("descriptor, then eviction");
    for (int i = 0; i < 6; i++) begin
      slice = any_slice();
      line = fresh_line(slice, i);
      write_line(line, random_data());
      wait_idle();
      if (i % 3 == 2) for (int word = 0; word < 8; word++) void'(fetch_add(line, word, random_word()));
      else void'(fetch_add(line, i, random_word()));
      if (i % 3 == 1) for (int j = 0; j < 4; j++) void'(read_line(line));
      for (int j = 0; j < 10; j++) write_line(fresh_line(slice, i), random_data());
      wait_idle();
      void'(read_line(line));
      wait_idle();
    end

    // WRITE AND READ IN ONE CYCLE, WRITE CREDITS USED UP
    section("write and read in one cycle, write credits used up");
    u_dram.read_latency = 200;
    covered = 0;
    for (int extra = 3; extra < 10; extra++) begin
      slice = any_slice();
      line = fresh_line(slice, any_set());
      if (extra % 2) begin
        write_line(line, random_data());
        wait_idle();
      end
      stall_slice(slice, extra);
      wait_cycles(16);
      previous = u_requests.same_edge_write_read;
      write_line(line, random_data(), (extra % 3 == 0) ? random_enables() : '1);
      void'(read_line(line));
      wait_idle();
      covered += u_requests.same_edge_write_read - previous;
    end
    $display("write and read of one line taken on one edge behind a full write queue %0d times", covered);
    if (covered == 0) bench_fail("no write and read of one line were taken on one edge");

    // READ BEHIND A WRITE THAT WAITS IN THE PORT REGISTER
    // The write to slice A holds the write route register. The write to line L of slice B
    // waits behind it, and the read of L must wait for that write.
    section("read behind a write that waits in the port register");
    for (int i = 0; i < 4; i++) begin
      slice = any_slice();
      line = fresh_line((slice + 1 + $urandom_range(NUM_SLICES - 2)) % NUM_SLICES, any_set());
      if (i % 2) begin
        write_line(line, random_data());
        wait_idle();
      end
      stall_slice(slice, 6);
      wait_cycles(16);
      write_line(fresh_line(slice, any_set()), random_data());
      wait_cycles(3);
      write_line(line, random_data(), (i == 3) ? random_enables() : '1);
      if (i >= 2) @(negedge clk);
      void'(read_line(line));
      wait_idle();
    end
    u_dram.read_latency = 100;

    // LONG WAIT IN THE ROUTE REGISTER
    // A write to a stalled slice waits in the write route register for 600 cycles while
    // several hundred reads of other slices are taken, then a read of its line follows.
    section("long wait in the route register");
    u_dram.read_latency = 600;
    slice = any_slice();
    line = fresh_line(slice, any_set());
    begin
      line_t resident[$];
      for (int i = 0; i < 8; i++) begin
        resident.push_back(fresh_line((slice + 1 + i % (NUM_SLICES - 1)) % NUM_SLICES, any_set()));
        write_line(resident[$], random_data());
      end
      wait_writes(resident);
      previous = u_requests.accepted[2];
      stall_slice(slice, 6);
      wait_cycles(16);
      write_line(line, random_data());
      wait_cycles(4);
      for (int i = 0; i < 400; i++) void'(read_line(resident[i % 8]));
      while (u_requests.write_queue.size() > 0) @(negedge clk);
      $display("reads taken while a write waited in its route register: %0d", u_requests.accepted[2] - previous - 8);
    end
    void'(read_line(line));
    wait_idle();
    u_dram.read_latency = 100;

    // PARTIAL WRITE MISS, THEN A READ
    section("partial write miss, then a read");
    for (int i = 0; i < 6; i++) begin
      line = fresh_line(any_slice(), any_set());
      write_line(line, random_data(), i == 0 ? 64'h0 : random_enables());
      if (i % 2) @(negedge clk);
      void'(read_line(line));
      if (i >= 3) write_line(line, random_data(), random_enables());
      void'(read_line(line));
      wait_idle();
    end

    // TWO WRITES TO ONE LINE
    section("two writes to one line");
    for (int i = 0; i < 6; i++) begin
      line = fresh_line(any_slice(), any_set());
      if (i % 2) begin
        write_line(line, random_data());
        wait_idle();
      end
      write_line(line, random_data(), random_enables());
      if (i >= 4) @(negedge clk);
      write_line(line, random_data(), random_enables());
      void'(read_line(line));
      wait_idle();
    end

    // MISS TO A LINE WHOSE WRITE-BACK IS OUTSTANDING
    // B comes 300 cycles after W, so the evicted line is asked for again long before it.
    section("miss to a line whose write-back is outstanding");
    u_dram.write_latency = 300;
    for (int i = 0; i < 4; i++) begin
      slice = any_slice();
      line = fresh_line(slice, i);
      write_line(line, random_data());
      wait_idle();
      for (int j = 0; j < 9; j++) write_line(fresh_line(slice, i), random_data());
      wait_cycles(20 + 10 * i);
      if (i % 2) void'(fetch_add(line, 1, 64'd5));
      else void'(read_line(line));
      void'(read_line(line));
      wait_idle();
    end
    u_dram.write_latency = 100;

    // PARTIAL WRITES AND MERGES
    section("partial writes and merges");
    for (int round = 0; round < 8; round++) begin
      line = fresh_line(any_slice(), any_set());
      other = fresh_line(any_slice(), any_set());
      if (round % 2) begin
        write_line(line, random_data());
        wait_idle();
      end
      for (int j = 0; j < 40; j++) begin
        case ($urandom_range(5))
          0, 1: write_line(line, random_data(), random_enables());
          2: void'(read_line(line));
          3: void'(fetch_add(line, $urandom_range(7), random_word()));
          4: write_line(other, random_data(), random_enables());
          default: void'(read_line(other));
        endcase
        if ($urandom_range(2) == 0) @(negedge clk);
      end
      wait_idle();
      void'(read_line(line));
      void'(read_line(other));
      wait_idle();
    end
  endtask

  // LOCK TESTS
  // A line of region high (line bits [33:20]) in the given slice and set, distinct for
  // 2048 calls.
  function automatic line_t region_line(bit [13:0] high, int slice, int set);
    line_t line;
    bit [10:0] index;
    line_serial++;
    index = 11'(line_serial);
    line = {high, index[10:7], 3'b000, index[6:0], 6'(set)};
    for (int upper = 0; upper < 8; upper++) begin
      line[15:13] = 3'(upper);
      if (slice_of(line) == slice) break;
    end
    return line;
  endfunction

  // Locked-way limits 0 to 7 in every slice. Set L of each slice gets 8 lines of one lock
  // range at limit L, so 8 - L of them overflow, and the L locked ones must survive 8 more
  // lines through the set.
  task automatic test_lock_limits();
    bit [13:0] high;
    line_t     in_range[NUM_SLICES][8][8];
    bit [31:0] value;
    high = 14'($urandom());
    lock_range(0, {high, 20'h0}, {high, 20'hF_FFFF}, 1'b1);
    for (int limit = 0; limit < 8; limit++) begin
      reg_write(REG_CONFIG, 32'(limit));
      reg_write(REG_COUNTER_CLEAR, 32'd1);
      wait_cycles(4);
      for (int i = 0; i < 8; i++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          in_range[slice][limit][i] = region_line(high, slice, limit);
          write_line(in_range[slice][limit][i], random_data());
        end
      end
      begin
        line_t last[$];
        for (int slice = 0; slice < NUM_SLICES; slice++) last.push_back(in_range[slice][limit][7]);
        wait_writes(last);
      end
      read_counter(pbc_pkg::EV_LOCK_OVERFLOW, value);
      if (value != 32'(NUM_SLICES * (8 - limit))) begin
        bench_fail($sformatf("lock overflow counter %0d at a locked-way limit of %0d, expected %0d", value, limit,
                             NUM_SLICES * (8 - limit)));
      end
    end
    lock_range(0, '0, '0, 1'b0);
    u_dram.clear_statistics();
    for (int i = 0; i < 8; i++) begin
      for (int limit = 0; limit < 8; limit++) begin
        for (int slice = 0; slice < NUM_SLICES; slice++) write_line(fresh_line(slice, limit), random_data());
      end
    end
    begin
      line_t none[$];
      wait_writes(none);
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int limit = 1; limit < 8; limit++) begin
        for (int i = 0; i < limit; i++) void'(read_line(in_range[slice][limit][i]));
      end
    end
    wait_idle();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int limit = 1; limit < 8; limit++) begin
        for (int i = 0; i < limit; i++) begin
          if (u_dram.ar_lines.exists(in_range[slice][limit][i])) begin
            bench_fail($sformatf("locked line %0d of slice %0d at limit %0d was evicted", i, slice, limit));
          end
        end
      end
    end
  endtask

  // Every bit of every lock range on every bus. With a locked-way limit of 0, every line
  // allocated in an enabled range counts one overflow. The 16 ranges lie in regions of
  // their own (line bits [33:30]), and the lines tried are base and limit and each of them
  // with one bit flipped. The second round flips bits [28:0] of base and limit and swaps
  // the regions, so that every bit is tried at both values but bit 29, on the write bus.
  task automatic test_lock_bits();
    line_t     base[16];
    line_t     limit[16];
    bit [28:0] base_low[3][16];
    bit [28:0] limit_low[3][16];
    bit        used[line_t];
    line_t     lines[$];
    line_t     candidate;
    int        expected;
    bit [31:0] value;
    reg_write(REG_CONFIG, 32'd0);
    u_dram.read_latency = 20;
    for (int bus = 0; bus < 3; bus++) begin
      for (int entry = 0; entry < 16; entry++) begin
        base_low[bus][entry] = 29'($urandom());
        limit_low[bus][entry] = 29'($urandom());
      end
    end
    // Misses of the read and descriptor buses wait for DRAM, so those buses get one round
    // each, the descriptor bus the complemented one.
    for (int batch = 0; batch < 4; batch++) begin
      begin
        int round;
        int bus;
        round = batch % 2;
        bus = batch < 2 ? 0 : batch - 1;
        for (int entry = 0; entry < 16; entry++) begin
          bit [3:0] region;
          region = round ? 4'(15 - entry) : 4'(entry);
          base[entry] = {region, 1'b0, round ? ~base_low[bus][entry] : base_low[bus][entry]};
          limit[entry] = {region, 1'b1, round ? ~limit_low[bus][entry] : limit_low[bus][entry]};
          lock_range(entry, base[entry], limit[entry], 1'b1);
        end
        lines.delete();
        for (int entry = 0; entry < 16; entry++) begin
          for (int k = -1; k < 34; k++) begin
            for (int side = 0; side < 2; side++) begin
              candidate = side ? limit[entry] : base[entry];
              if (k >= 0) candidate[k] = !candidate[k];
              if (!used.exists(candidate)) begin
                used[candidate] = 1'b1;
                lines.push_back(candidate);
              end
            end
          end
        end
        lines.shuffle();
        expected = 0;
        foreach (lines[i]) begin
          for (int entry = 0; entry < 16; entry++) begin
            if (lines[i] >= base[entry] && lines[i] <= limit[entry]) begin
              expected++;
              break;
            end
          end
        end
        reg_write(REG_COUNTER_CLEAR, 32'd1);
        wait_cycles(4);
        foreach (lines[i]) begin
          case (bus)
            0: write_line(lines[i], random_data());
            1: void'(read_line(lines[i]));
            default: void'(fetch_add(lines[i], $urandom_range(7), random_word()));
          endcase
        end
        if (bus == 0) begin
          line_t last[$];
          bit    seen[int];
          for (int i = lines.size() - 1; i >= 0; i--) begin
            if (!seen.exists(slice_of(lines[i]))) begin
              seen[slice_of(lines[i])] = 1'b1;
              last.push_back(lines[i]);
            end
          end
          wait_writes(last);
        end
        wait_idle();
        wait_cycles(16);
        read_counter(pbc_pkg::EV_LOCK_OVERFLOW, value);
        if (value != 32'(expected)) begin
          bench_fail($sformatf("lock ranges, round %0d, %s bus: %0d of %0d lines counted in a range, expected %0d", round,
                               bus == 0 ? "write" : (bus == 1 ? "read" : "descriptor"), value, lines.size(), expected));
        end
      end
    end
    u_dram.read_latency = 100;
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] offset;
    bit [15:0] tag;
    int        expected[8];
    line_t     line;
    line_t     lines[$];
    line_t     base;
    int        slice;
    int        set;
    bit [11:0] unmapped[$] = '{12'h01C, 12'h020, 12'h03C, 12'h064, 12'h0FC, 12'h200, 12'h400, 12'hFFC};

    // IDENTIFICATION AND RESET VALUES
    section("identification and reset values");
    reg_expect(REG_ID, {24'h504243, 4'(NUM_SLICES), 4'd1}, "ID");
    reg_expect(REG_ID | 12'h3, {24'h504243, 4'(NUM_SLICES), 4'd1}, "ID with byte offset 3");
    reg_expect(REG_STATUS, 32'h2, "STATUS after the tag sweep");
    reg_expect(REG_CONFIG, 32'd4, "CONFIG after reset");
    reg_expect(REG_ERROR, 32'd0, "ERROR after reset");
    reg_expect(REG_MAINT_ADDR_LO, 32'd0, "MAINT_ADDR_LO after reset");
    reg_expect(REG_MAINT_ADDR_HI, 32'd0, "MAINT_ADDR_HI after reset");
    for (int index = 0; index < 16; index++) begin
      for (int field = 0; field < 4; field++) begin
        reg_expect(REG_LOCK + 12'(16 * index + 4 * field), 32'd0, "lock table after reset");
      end
    end

    // FIELD WIDTHS
    section("field widths");
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_CONFIG, 32'd7, "CONFIG field");
    reg_write(REG_CONFIG, 32'd4);
    reg_write(REG_MAINT_ADDR_LO, 32'hFFFF_FFFF);
    reg_write(REG_MAINT_ADDR_HI, 32'hFFFF_FFFF);
    reg_expect(REG_MAINT_ADDR_LO, 32'hFFFF_FFC0, "MAINT_ADDR_LO field");
    reg_expect(REG_MAINT_ADDR_HI, 32'h0000_00FF, "MAINT_ADDR_HI field");
    reg_write(REG_MAINT_ADDR_LO, 32'h0);
    reg_write(REG_MAINT_ADDR_HI, 32'h0);
    for (int index = 0; index < 16; index++) begin
      offset = REG_LOCK + 12'(16 * index);
      reg_write(offset + 12'h0, 32'hFFFF_FFFF);
      reg_write(offset + 12'h4, 32'hFFFF_FFFF);
      reg_write(offset + 12'h8, 32'hFFFF_FFFF);
      reg_write(offset + 12'hC, 32'h7FFF_FFFF);
      reg_expect(offset + 12'h0, 32'hFFFF_FFC0, "LOCK_BASE_LO field");
      reg_expect(offset + 12'h4, 32'h0000_00FF, "LOCK_BASE_HI field");
      reg_expect(offset + 12'h8, 32'hFFFF_FFC0, "LOCK_LIMIT_LO field");
      reg_expect(offset + 12'hC, 32'h0000_00FF, "LOCK_LIMIT_HI field");
      reg_write(offset + 12'hC, 32'h8000_0000 | 32'(index));
      reg_expect(offset + 12'hC, 32'h8000_0000 | 32'(index), "LOCK_LIMIT_HI enable");
      lock_range(index, '0, '0, 1'b0);
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end

    // LOCKING IN EVERY SLICE
    // The lines locked here would stay, so a core reset ends the section.
    section("locked-way limits in every slice");
    test_lock_limits();
    section("every bit of every lock range");
    test_lock_bits();
    core_reset(8);
    wait_ready();

    // WRITE ADDRESS AND DATA APART
    section("write address and data apart");
    for (int skew = -3; skew <= 3; skew++) begin
      u_lite.data_skew = skew;
      u_lite.response_delay = 3 + skew;
      reg_write(REG_MAINT_ADDR_HI, 32'(skew + 8));
      reg_expect(REG_MAINT_ADDR_HI, 32'(skew + 8), "MAINT_ADDR_HI written with AW and W apart");
    end
    u_lite.data_skew = 0;
    u_lite.response_delay = 0;
    reg_write(REG_MAINT_ADDR_HI, 32'h0);

    // WRITE STROBES
    section("write strobes");
    u_lite.strobe = 4'b0000;
    reg_write(REG_CONFIG, 32'd7);
    reg_expect(REG_CONFIG, 32'd4, "CONFIG written with no strobe");
    u_lite.strobe = 4'b0010;
    reg_write(REG_MAINT_ADDR_LO, 32'hFFFF_FFFF);
    reg_expect(REG_MAINT_ADDR_LO, 32'h0000_FF00, "MAINT_ADDR_LO written with strobe 0010");
    u_lite.strobe = 4'b1001;
    reg_write(REG_MAINT_ADDR_LO, 32'hAAAA_AAAA);
    reg_expect(REG_MAINT_ADDR_LO, 32'hAA00_FF80, "MAINT_ADDR_LO written with strobe 1001");
    u_lite.strobe = 4'b0001;
    reg_write(REG_CONFIG, 32'hFFFF_FF06);
    reg_expect(REG_CONFIG, 32'd6, "CONFIG written with strobe 0001");
    u_lite.strobe = 4'b1000;
    reg_write(REG_LOCK + 12'hFC, 32'h8000_0000);
    reg_expect(REG_LOCK + 12'hFC, 32'h8000_0000, "LOCK_LIMIT_HI 15 enable by its top byte");
    u_lite.strobe = 4'b0111;
    reg_write(REG_LOCK + 12'hFC, 32'h0000_0000);
    reg_expect(REG_LOCK + 12'hFC, 32'h8000_0000, "LOCK_LIMIT_HI 15 with the top byte masked");
    u_lite.strobe = 4'b1111;
    reg_write(REG_LOCK + 12'hFC, 32'h0);
    reg_write(REG_MAINT_ADDR_LO, 32'h0);
    reg_write(REG_CONFIG, 32'd4);

    // EVENT COUNTERS
    section("event counters");
    reg_write(REG_COUNTER_CLEAR, 32'd1);
    expected = '{0, 0, 0, 0, 0, 0, 0, 0};
    expect_counters(expected, "after clear");
    line = fresh_line(any_slice(), any_set());
    void'(read_line(line));
    wait_idle();
    void'(read_line(line));
    void'(read_line(line));
    wait_idle();
    void'(fetch_add(line, 3, 64'd9));
    wait_idle();
    lines.delete();
    lines.push_back(fresh_line(any_slice(), any_set()));
    write_line(lines[0], random_data());
    wait_idle();
    write_line(lines[0], random_data(), 64'hFFFF_0000_0000_0000);
    write_line(lines[0], random_data());
    wait_idle();
    expected = '{2, 1, 2, 1, 1, 0, 0, 0};
    expect_counters(expected, "after known hits and misses");
    maintenance(MAINT_CLEAN, lines[0]);
    wait_dram_idle();
    expected = '{2, 1, 2, 1, 1, 1, 0, 0};
    expect_counters(expected, "after one clean");
    reg_write(REG_COUNTER_CLEAR, 32'd1);
    expected = '{0, 0, 0, 0, 0, 0, 0, 0};
    expect_counters(expected, "after the second clear");

    // MAINTENANCE
    // A clean writes back and keeps the line, an invalidate writes back and drops it, and
    // either does nothing to a line that is not cached.
    section("maintenance");
    u_dram.clear_statistics();
    line = fresh_line(any_slice(), any_set());
    write_line(line, random_data());
    wait_idle();
    maintenance(MAINT_CLEAN, line);
    wait_dram_idle();
    if (!u_dram.aw_lines.exists(line) || u_dram.aw_lines[line] != 1) bench_fail("clean of a dirty line wrote no line back");
    if (model.dram_value(line) != model.value(line)) bench_fail("clean wrote the wrong data back");
    maintenance(MAINT_CLEAN, line);
    void'(read_line(line));
    wait_idle();
    wait_dram_idle();
    if (u_dram.aw_lines[line] != 1) bench_fail("clean of a clean line wrote it back again");
    if (u_dram.ar_lines.exists(line)) bench_fail("a cleaned line was not kept");
    write_line(line, random_data(), 64'h00FF);
    wait_idle();
    maintenance(MAINT_INVALIDATE, line);
    wait_dram_idle();
    if (u_dram.aw_lines[line] != 2) bench_fail("invalidate of a dirty line wrote no line back");
    void'(read_line(line));
    wait_idle();
    if (!u_dram.ar_lines.exists(line)) bench_fail("an invalidated line was still cached");
    maintenance(MAINT_INVALIDATE, line);
    wait_dram_idle();
    if (u_dram.aw_lines[line] != 2) bench_fail("invalidate of a clean line wrote it back");
    line = fresh_line(any_slice(), any_set());
    maintenance(MAINT_CLEAN, line);
    maintenance(MAINT_INVALIDATE, line);
    maintenance(MAINT_UNLOCK, line);
    wait_dram_idle();
    if (u_dram.aw_lines.exists(line) || u_dram.ar_lines.exists(line)) bench_fail("maintenance of an absent line reached DRAM");

    // MAINTENANCE UNDER TRAFFIC
    // Read misses go ahead in every slice while a clean or invalidate waits for the B of
    // its write-back. Busy must stay high until then, so DRAM holds the line once busy
    // reads 0.
    section("maintenance under traffic");
    lines.delete();
    for (int slice_index = 0; slice_index < NUM_SLICES; slice_index++) begin
      lines.push_back(fresh_line(slice_index, any_set()));
      write_line(lines[$], random_data());
    end
    wait_idle();
    u_dram.write_latency = 150;
    foreach (lines[i]) begin
      traffic_stop = 1'b0;
      fork
        begin
          while (!traffic_stop) begin
            if (u_requests.read_queue.size() < 2) void'(read_line(fresh_line(any_slice(), any_set())));
            @(negedge clk);
          end
        end
        begin
          wait_cycles(20);
          reg_write(REG_MAINT_ADDR_LO, {lines[i][25:0], 6'b0});
          reg_write(REG_MAINT_ADDR_HI, {24'b0, lines[i][33:26]});
          reg_write(REG_MAINT_CMD, 32'(i % 2 == 0 ? MAINT_CLEAN : MAINT_INVALIDATE));
          wait_maintenance(i % 2 == 0 ? MAINT_CLEAN : MAINT_INVALIDATE, lines[i]);
          if (model.dram_value(lines[i]) != model.value(lines[i])) begin
            bench_fail($sformatf("maintenance %0d of line %h (slice %0d): busy fell before its write-back had its B",
                                 i % 2 == 0 ? MAINT_CLEAN : MAINT_INVALIDATE, lines[i], slice_of(lines[i])));
          end
          traffic_stop = 1'b1;
        end
      join
      wait_idle();
    end
    traffic_stop = 1'b0;
    u_dram.write_latency = 100;

    // COMMAND 0
    line = fresh_line(any_slice(), any_set());
    write_line(line, random_data());
    wait_idle();
    reg_write(REG_MAINT_ADDR_LO, {line[25:0], 6'b0});
    reg_write(REG_MAINT_ADDR_HI, {24'b0, line[33:26]});
    reg_write(REG_MAINT_CMD, 32'd0);
    reg_expect(REG_STATUS, 32'h2, "STATUS after MAINT_CMD 0");
    wait_cycles(200);
    if (u_dram.aw_lines.exists(line)) bench_fail("MAINT_CMD 0 wrote a dirty line back");

    // FIRST WRITES TO CLEAN LINES
    // In every slice a clean line is written by a full write, a partial write and a
    // descriptor operation. Each must make it dirty, so an invalidate writes it back.
    lines.delete();
    u_dram.write_latency = 20;
    for (int slice_index = 0; slice_index < NUM_SLICES; slice_index++) begin
      for (int kind = 0; kind < 3; kind++) begin
        lines.push_back(fresh_line(slice_index, any_set()));
        void'(read_line(lines[$]));
      end
    end
    wait_idle();
    foreach (lines[i]) begin
      case (i % 3)
        0: write_line(lines[i], random_data());
        1: write_line(lines[i], random_data(), random_enables() | 64'h10);
        default: void'(fetch_add(lines[i], $urandom_range(7), random_word() | 64'h1));
      endcase
    end
    wait_idle();
    flush_and_compare(lines);
    u_dram.write_latency = 100;

    // MAINTENANCE WHILE BUSY
    // The command waits behind a partial write miss whose fill is slow, so the second
    // command finds the first one busy.
    section("maintenance while busy");
    u_dram.read_latency = 600;
    slice = any_slice();
    stall_slice(slice, 0);
    wait_cycles(20);
    line = fresh_line(slice, any_set());
    reg_write(REG_MAINT_ADDR_LO, {line[25:0], 6'b0});
    reg_write(REG_MAINT_ADDR_HI, {24'b0, line[33:26]});
    reg_write(REG_MAINT_CMD, 32'(MAINT_CLEAN));
    reg_read(REG_STATUS, value);
    if (!value[0]) begin
      bench_fail("maintenance behind a stalled slice was not busy");
    end else begin
      reg_write(REG_MAINT_CMD, 32'(MAINT_INVALIDATE), RESP_SLVERR);
    end
    wait_maintenance(MAINT_CLEAN, line);
    wait_idle();
    u_dram.read_latency = 100;

    // BUS ERRORS
    section("bus errors");
    line = fresh_line(any_slice(), any_set());
    model.read_error[line] = 1'b1;
    model.log_responses = 1'b1;
    tag = read_line(line);
    wait_idle();
    model.log_responses = 1'b0;
    if (!model.status_seen.exists(tag) || !model.status_seen[tag][0]) bench_fail("read of a line with a DRAM error did not report it");
    reg_expect(REG_ERROR, 32'h1, "ERROR after a DRAM read error");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h1, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing bit 0");
    line = fresh_line(any_slice(), any_set());
    model.write_error[line] = 1'b1;
    write_line(line, random_data());
    wait_idle();
    maintenance(MAINT_CLEAN, line);
    wait_dram_idle();
    wait_cycles(8);
    reg_expect(REG_ERROR, 32'h2, "ERROR after a DRAM write error");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing bit 1");
    model.write_error.delete();

    // LOCKED-WAY LIMIT
    // With a limit of two, the first two lines of a lock range in a set are locked and
    // survive a stream of other lines through that set. The next two are not.
    section("locked-way limit");
    slice = any_slice();
    set = any_set();
    reg_write(REG_CONFIG, 32'd2);
    lines.delete();
    for (int i = 0; i < 4; i++) begin
      lines.push_back(fresh_line(slice, set));
      lock_range(i, lines[i], lines[i], 1'b1);
    end
    reg_write(REG_COUNTER_CLEAR, 32'd1);
    u_dram.clear_statistics();
    wait_cycles(3);
    foreach (lines[i]) begin
      void'(read_line(lines[i]));
      wait_idle();
    end
    read_counter(pbc_pkg::EV_LOCK_OVERFLOW, value);
    if (value != 2) bench_fail($sformatf("lock overflow counter %0d after four locked allocations at limit 2", value));
    for (int i = 0; i < 24; i++) void'(read_line(fresh_line(slice, set)));
    wait_idle();
    foreach (lines[i]) void'(read_line(lines[i]));
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      if (u_dram.ar_lines[lines[i]] != (i < 2 ? 1 : 2)) begin
        bench_fail($sformatf("line %0d of the lock range was read %0d times from DRAM", i, u_dram.ar_lines[lines[i]]));
      end
    end

    // UNLOCK
    section("unlock");
    maintenance(MAINT_UNLOCK, lines[0]);
    for (int i = 0; i < 24; i++) void'(read_line(fresh_line(slice, set)));
    wait_idle();
    void'(read_line(lines[0]));
    void'(read_line(lines[1]));
    wait_idle();
    if (u_dram.ar_lines[lines[0]] != 2) bench_fail("an unlocked line was not evicted");
    if (u_dram.ar_lines[lines[1]] != 1) bench_fail("a locked line was evicted after another was unlocked");
    for (int i = 0; i < 4; i++) lock_range(i, '0, '0, 1'b0);
    maintenance(MAINT_UNLOCK, lines[1]);

    // RANGE BOUNDS
    // Lines base .. base+79 share one slice. Sets 0 to 15 get two lines of the range each,
    // so at a limit of one, sixteen allocations overflow. Lines just outside do not count.
    section("range bounds");
    reg_write(REG_CONFIG, 32'd1);
    base = make_line(any_slice(), 0, 25'($urandom()) & ~25'h7F);
    lock_range(7, base, base + 79, 1'b1);
    reg_write(REG_COUNTER_CLEAR, 32'd1);
    wait_cycles(3);
    for (int j = 0; j < 16; j++) void'(read_line(base + line_t'(j)));
    wait_idle();
    for (int j = 64; j < 81; j++) void'(read_line(base + line_t'(j)));
    void'(read_line(base - 1));
    wait_idle();
    read_counter(pbc_pkg::EV_LOCK_OVERFLOW, value);
    if (value != 16) bench_fail($sformatf("lock overflow counter %0d for a range with two lines in each of 16 sets", value));
    lock_range(7, '0, '0, 1'b0);
    reg_write(REG_CONFIG, 32'd4);
  endtask

  // DEADLOCK
  task automatic test_deadlock();
    longint    start;
    line_t     dirty[$];
    line_t     line;
    line_t     other;
    bit [15:0] tags[$];
    int        slice;
    bit        answered;

    // SHORT DRAM READ QUEUE WITH DIRTY VICTIMS
    section("short dram read queue with dirty victims");
    u_dram.read_queue_depth = 2;
    u_dram.read_latency = 40;
    u_dram.write_latency = 40;
    slice = any_slice();
    for (int set = 0; set < 16; set++) begin
      for (int way = 0; way < 8; way++) dirty.push_back(fresh_line(slice, set));
    end
    foreach (dirty[i]) write_line(dirty[i], random_data());
    wait_idle();
    for (int i = 0; i < 48; i++) begin
      void'(read_line(fresh_line(slice, i % 16)));
      void'(read_line(fresh_line((slice + 1 + i % (NUM_SLICES - 1)) % NUM_SLICES, any_set())));
      if (i % 4 == 0) write_line(fresh_line(slice, i % 16), random_data(), random_enables());
    end
    wait_idle(40000);
    for (int i = 0; i < 32; i++) void'(read_line(dirty[$urandom_range(dirty.size() - 1)]));
    wait_idle(40000);
    u_dram.read_queue_depth = 64;
    u_dram.read_latency = 100;
    u_dram.write_latency = 100;

    // FILLS UNDER AN ATOMIC STREAM
    // One update per cycle to a line in the same set position as the misses, so both use
    // way 0 and one macro group.
    section("fills under an atomic stream");
    slice = any_slice();
    line = fresh_line(slice, 0);
    write_line(line, random_data());
    wait_idle();
    for (int i = 0; i < 700; i++) void'(fetch_add(line, 3, 64'd1));
    wait_cycles(40);
    for (int set = 1; set < 5; set++) tags.push_back(read_line(fresh_line(slice, set)));
    answered = 1'b0;
    while (!answered) begin
      @(negedge clk);
      answered = 1'b1;
      foreach (tags[i]) if (model.pending.exists(tags[i])) answered = 1'b0;
      if (!answered && u_requests.descriptor_queue.size() == 0) begin
        bench_fail("read misses were not answered during a stream of updates to one word");
        break;
      end
    end
    wait_idle();
    void'(read_line(line));
    wait_idle();

    // RESPONSES HELD BACK
    // rsp_ready stays low for 1500 cycles while reads and updates keep coming. Every one
    // must be answered once it rises.
    section("responses held back");
    u_responses.stall_percent = 100;
    for (int i = 0; i < 300; i++) begin
      line = fresh_line(any_slice(), any_set());
      if (i % 3 == 0) void'(fetch_add(line, i % 8, 64'd7));
      else void'(read_line(line));
      if (i % 4 == 0) write_line(line, random_data(), random_enables());
    end
    wait_cycles(1500);
    u_responses.stall_percent = 0;
    wait_idle();

    // MAINTENANCE UNDER AN UPDATE STREAM
    // Updates to a line of one slice keep the descriptor bus busy every cycle. A clean of a
    // line in another slice must still finish.
    section("maintenance under an update stream");
    slice = any_slice();
    line = fresh_line(slice, any_set());
    other = fresh_line((slice + 1) % NUM_SLICES, any_set());
    write_line(line, random_data());
    write_line(other, random_data());
    wait_idle();
    for (int i = 0; i < 4000; i++) void'(fetch_add(other, i % 8, 64'd1));
    wait_cycles(50);
    start = longint'(cycle);
    maintenance(MAINT_CLEAN, line, 2000);
    $display("clean under an update stream done after %0d cycles, %0d updates still queued", longint'(cycle) - start,
             u_requests.descriptor_queue.size());
    u_requests.flush();
    wait_idle();
    wait_dram_idle();
    if (model.dram_value(line) != model.value(line)) bench_fail("clean under an update stream wrote the wrong data");
  endtask

  // RESET TASKS
  // Register writes whose answer a reset may take away.
  task automatic reg_write_unchecked(bit [11:0] address, bit [31:0] value);
    bit [1:0] resp;
    bit       done;
    u_lite.write(address, value, resp, done);
  endtask

  // Waits for AWVALID (which 0) or ARVALID (which 1).
  task automatic wait_for(int which, int limit, string what);
    int count;
    count = 0;
    @(negedge clk);
    while (!(which == 0 ? m_axi_awvalid : m_axi_arvalid)) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        bench_fail($sformatf("%s never rose", what));
        return;
      end
    end
  endtask

  task automatic expect_reset_configuration(string what);
    reg_expect(REG_CONFIG, 32'd4, what);
    reg_expect(REG_MAINT_ADDR_LO, 32'd0, what);
    reg_expect(REG_LOCK + 12'h10, 32'd0, what);
    reg_expect(REG_LOCK + 12'h1C, 32'd0, what);
    reg_expect(REG_ERROR, 32'd0, what);
  endtask

  // WRITE HALVES ACROSS A CORE RESET
  // Drives rst_n at a random point of the lite cycle after lite edge number. The caller must
  // run no later than that edge.
  task automatic core_pin_after(longint number, bit value);
    while (lite_edges < number) @(posedge lite_clk);
    #(($urandom_range(2 * period_ps - 2) + 1) / 1000.0);
    rst_n = value;
    if (value) begin
      reset_seen = 1'b1;
      model.core_reset();
    end
  endtask

  // The master offers the held half from lite edge number - 1, so a ready slave takes it at
  // lite edge number.
  task automatic release_half(bit address, longint number);
    while (lite_edges < number - 2) @(posedge lite_clk);
    @(negedge clk);
    if (address) u_lite.hold_address = 1'b0;
    else u_lite.hold_data = 1'b0;
  endtask

  task automatic wait_half(bit address, longint since, output longint number);
    wait ((address ? address_taken_edge : data_taken_edge) > since || lite_edges > since + 64);
    number = address ? address_taken_edge : data_taken_edge;
    if (number <= since) bench_stop($sformatf("AXI4-Lite %s for CONFIG not taken in 64 lite cycles", address ? "AW" : "W"));
  endtask

  task automatic wait_status_ready(string what);
    bit [31:0] status;
    int        reads;
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
      if (reads > 100) bench_stop($sformatf("%s: STATUS.ready not set", what));
    end while (!status[1]);
  endtask

  // Kind 1 takes AW at lite edge lead of the reset, kind 2 takes AW and kind 3 takes W
  // lead lite cycles before the fall. The other half is held back and taken at lite edge
  // late after the release.
  int write_halves;

  task automatic write_across_reset(int kind, int lead, int late);
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;
    longint    fall;
    longint    rise;
    longint    first;
    longint    second;
    string     ahead;
    string     what;
    data = 32'(1 + write_halves % 3);
    write_halves++;
    if (lead == 1) ahead = "1 lite cycle";
    else ahead = $sformatf("%0d lite cycles", lead);
    case (kind)
      1: what = $sformatf("AW in a core reset, W at lite edge %0d after it, data %0d", late, data);
      2: what = $sformatf("AW %s before a core reset, W at lite edge %0d after it, data %0d", ahead, late, data);
      default: what = $sformatf("W %s before a core reset, AW at lite edge %0d after it, data %0d", ahead, late, data);
    endcase
    u_lite.hold_address = kind != 2;
    u_lite.hold_data = kind != 3;
    fall = lite_edges;
    fork
      u_lite.write(REG_CONFIG, data, resp, done);
      begin
        if (kind == 1) begin
          wait (u_lite.write_active);
          core_pin_after(lite_edges + 1, 1'b0);
          fall = lite_edges;
          release_half(1'b1, fall + lead);
          wait_half(1'b1, fall, first);
          if (first != fall + lead) bench_fail($sformatf("%s: AW taken at lite edge %0d of the reset", what, first - fall));
          core_pin_after(first + 20, 1'b1);
        end else begin
          wait_half(kind == 2, fall, first);
          core_pin_after(first + lead - 1, 1'b0);
          fall = lite_edges;
          core_pin_after(fall + 15, 1'b1);
        end
        rise = lite_edges;
        release_half(kind == 3, rise + late);
        wait_half(kind == 3, rise, second);
        if (second != rise + late) begin
          bench_fail($sformatf("%s: %s taken at lite edge %0d after the release", what, kind == 3 ? "AW" : "W", second - rise));
        end
      end
    join
    u_lite.hold_address = 1'b0;
    u_lite.hold_data = 1'b0;
    if (!done) bench_fail($sformatf("%s: write abandoned", what));
    else if (resp != RESP_SLVERR) bench_fail($sformatf("%s: B answered %b, expected SLVERR", what, resp));
    wait_status_ready(what);
    reg_expect(REG_CONFIG, 32'd4, what);
    wait_ready();
  endtask

  // Kind 0 runs all three.
  task automatic test_write_halves(int kind);
    write_halves = 0;
    if (kind == 0 || kind == 1) begin
      for (int late = 4; late <= 11; late++) write_across_reset(1, 3, late);
    end
    if (kind == 0 || kind == 2) begin
      for (int lead = 1; lead <= 2; lead++) begin
        for (int late = 8; late <= 12; late++) write_across_reset(2, lead, late);
      end
    end
    if (kind == 0 || kind == 3) begin
      for (int lead = 2; lead <= 4; lead++) begin
        for (int late = 13; late <= 18; late++) write_across_reset(3, lead, late);
      end
    end
  endtask

  // CORE RESET
  task automatic test_reset_core();
    line_t     line;
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    int        accepts;
    int        kind;

    // One kind of the write halves alone, with +write_halves=KIND
    if ($value$plusargs("write_halves=%d", kind)) begin
      section("register write halves across a core reset");
      test_write_halves(kind);
      return;
    end

    u_dram.read_latency = 40;
    u_dram.write_latency = 40;
    u_dram.read_jitter = 10;
    u_dram.write_jitter = 10;
    make_pool(40, any_slice(), any_set(), 10);

    // MID-TRAFFIC
    // Requests stay offered through the reset, so one is taken on the first edge that a
    // ready is high again.
    section("mid-traffic");
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_CONFIG, 32'd5);
      lock_range(1, pool[0], pool[0], 1'b1);
      accepts = first_ready_accepts;
      fork
        random_traffic(400, 8);
        begin
          wait_cycles(150 + 61 * round);
          core_reset(8);
        end
      join
      wait_idle();
      if (first_ready_accepts == accepts) bench_fail("no request was taken on the first edge with ready high");
      expect_reset_configuration("configuration after a core reset");
      read_pool();
    end

    // RESET IN EACH CYCLE OF A WRITE-BACK
    // The DRAM model holds its ready outputs low at random, so AW, W and B fall in different
    // cycles, and each round resets one cycle later after AWVALID.
    section("reset in each cycle of a write-back");
    u_dram.stall_percent = 40;
    u_dram.write_latency = 4;
    for (int offset = 0; offset < 10; offset++) begin
      line = fresh_line(any_slice(), any_set());
      write_line(line, random_data());
      wait_idle();
      reg_write(REG_MAINT_ADDR_LO, {line[25:0], 6'b0});
      reg_write(REG_MAINT_ADDR_HI, {24'b0, line[33:26]});
      fork
        reg_write_unchecked(REG_MAINT_CMD, 32'(MAINT_CLEAN));
        begin
          wait_for(0, 400, "AWVALID of the clean");
          repeat (offset) @(posedge clk);
          core_reset(8);
        end
      join
      wait_ready();
      void'(read_line(line));
      wait_idle();
    end

    // RESET IN EACH CYCLE OF A LINE READ
    section("reset in each cycle of a line read");
    u_dram.read_latency = 6;
    for (int offset = 0; offset < 12; offset++) begin
      line = fresh_line(any_slice(), any_set());
      void'(read_line(line));
      wait_for(1, 400, "ARVALID of the miss");
      repeat (offset) @(posedge clk);
      core_reset(8);
      wait_ready();
      void'(read_line(line));
      wait_idle();
    end
    u_dram.stall_percent = 0;
    u_dram.read_latency = 40;

    // REGISTER ACCESS DURING A CORE RESET
    // Transfers that arrive while the core is in reset are answered with SLVERR and read 0.
    // One that is under way when the reset falls may still end normally.
    section("register access during a core reset");
    fork
      core_reset(60);
      begin
        wait_cycles(12);
        reg_read(REG_ID, value, RESP_SLVERR);
        if (value != 0) bench_fail($sformatf("register read in core reset returned %h", value));
        reg_write(REG_CONFIG, 32'd1, RESP_SLVERR);
        reg_read(REG_CONFIG, value, RESP_SLVERR);
      end
    join
    wait_ready();
    reg_expect(REG_CONFIG, 32'd4, "CONFIG written during a core reset");
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          u_lite.read(REG_ID, value, resp, done);
          if (!done) bench_fail("register read abandoned by a core reset");
          else if (resp == RESP_OKAY && value != {24'h504243, 4'(NUM_SLICES), 4'd1}) bench_fail("register read under a core reset returned a wrong ID");
          else if (resp == RESP_SLVERR && value != 0) bench_fail("register read under a core reset returned SLVERR with data");
          else if (resp != RESP_OKAY && resp != RESP_SLVERR) bench_fail($sformatf("register read under a core reset answered %b", resp));
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset(8);
        end
      join
      wait_ready();
    end

    // REGISTER WRITE HALVES ACROSS A CORE RESET
    // One half of a write to CONFIG is taken before the fall of rst_n or during the reset,
    // the other only after the release. Either the write was in progress at the fall or its
    // address came in the reset, so it is answered SLVERR and has no effect.
    section("register write halves across a core reset");
    test_write_halves(0);

    // TRAFFIC AFTER THE LAST RESET
    section("traffic after the last reset");
    random_traffic(300, 8);
    wait_idle();
    read_pool();
  endtask

  // LITE RESET
  // The core keeps working through every lite reset, and its configuration stays.
  bit background_stop;

  task automatic background_traffic();
    while (!background_stop) begin
      while (u_requests.queued() >= 6 && !background_stop) @(negedge clk);
      random_request();
      @(negedge clk);
    end
  endtask

  task automatic test_reset_lite();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [11:0] target;
    bit        kind;
    int        completed;
    int        abandoned;
    completed = 0;
    abandoned = 0;
    make_pool(32, any_slice(), any_set(), 8);
    reg_write(REG_CONFIG, 32'd6);
    lock_range(5, pool[1], pool[2], 1'b1);
    reg_write(REG_MAINT_ADDR_LO, 32'h1234_5640);
    target = REG_LOCK + 12'h58;    // LOCK_LIMIT_LO 5
    background_stop = 1'b0;
    fork
      background_traffic();
      begin
        for (int round = 0; round < 32; round++) begin
          kind = round % 2;
          reg_read(target, old_value);
          new_value = {$urandom(), 6'b0};
          fork
            if (kind) u_lite.write(target, new_value, resp, done);
            else u_lite.read(target, value, resp, done);
            begin
              do @(negedge clk); while (!(s_axil_awvalid || s_axil_arvalid));
              repeat (round / 2) @(posedge clk);
              lite_reset(4);
            end
          join
          if (done) completed++;
          else abandoned++;
          if (done && resp != RESP_OKAY) bench_fail($sformatf("register transfer ended with %b around a lite reset", resp));
          if (done && !kind && value != old_value) bench_fail("register read around a lite reset returned a wrong value");

          // The first transfer after the reset is offered on the first lite cycle.
          u_lite.read(target, value, resp, done);
          if (!done || resp != RESP_OKAY) bench_fail("first register read after a lite reset failed");
          if (value != old_value && !(kind && value == new_value)) begin
            bench_fail($sformatf("lite reset in cycle %0d of a transfer: register %h reads %h, expected %h or %h",
                                 round / 2, target, value, old_value, new_value));
          end
          if (kind && done && value != new_value) bench_fail("a completed register write was lost in a lite reset");
          reg_expect(REG_CONFIG, 32'd6, "CONFIG after a lite reset");
          reg_expect(REG_MAINT_ADDR_LO, 32'h1234_5640, "MAINT_ADDR_LO after a lite reset");
          reg_expect(REG_LOCK + 12'h50, {pool[1][25:0], 6'b0}, "LOCK_BASE_LO 5 after a lite reset");
        end
        background_stop = 1'b1;
      end
    join
    $display("register transfers around a lite reset: %0d completed, %0d abandoned", completed, abandoned);
    if (completed == 0 || abandoned == 0) bench_fail("lite resets did not fall both inside and after a transfer");
    wait_idle();
    read_pool();
    reg_write(REG_CONFIG, 32'd4);
  endtask

  // BOTH RESETS
  // The first two rounds reset in mid-traffic. The last stops the traffic source at the
  // reset, so the counters can be seen cleared.
  task automatic test_reset_both();
    int expected[8];
    for (int round = 0; round < 3; round++) begin
      make_pool(40, any_slice(), any_set(), 10);
      reg_write(REG_CONFIG, 32'd3);
      lock_range(1, pool[3], pool[3] + 5, 1'b1);
      reg_write(REG_MAINT_ADDR_LO, 32'hABCD_0040);
      u_lite.response_delay = 3;
      traffic_stop = 1'b0;
      fork
        random_traffic(round == 2 ? 100000 : 300, 10);
        begin
          bit [31:0] value;
          bit [1:0]  resp;
          bit        done;
          for (int i = 0; i < 12 && rst_n; i++) begin
            u_lite.read(REG_COUNTER + 12'(4 * (i % 8)), value, resp, done);
            u_lite.write(REG_LOCK + 12'h20, {$urandom(), 6'b0}, resp, done);
          end
        end
        begin
          wait_cycles(120 + 53 * round);
          if (round == 2) begin
            traffic_stop = 1'b1;
            u_requests.flush();
          end
          both_reset();
        end
      join
      u_lite.response_delay = 0;
      wait_idle();
      wait_ready();
      expect_reset_configuration("configuration after both resets");
      if (round == 2) begin
        expected = '{0, 0, 0, 0, 0, 0, 0, 0};
        expect_counters(expected, "counters after both resets");
      end
      read_pool();
      random_traffic(200, 10);
      wait_idle();
      read_pool();
    end
  endtask

  // RANDOM
  task automatic test_random();
    int     requests;
    bit     traffic_done;
    int     expected[8];
    bit [31:0] value;
    bit [31:0] hits_and_misses;
    if (!$value$plusargs("requests=%d", requests)) requests = seed % 2 == 0 ? 3000 : 5000;
    u_responses.stall_percent = $urandom_range(30);
    u_dram.stall_percent = $urandom_range(30);
    u_dram.read_jitter = $urandom_range(60);
    u_dram.write_jitter = $urandom_range(60);
    u_dram.read_latency = 20 + $urandom_range(80);
    u_dram.write_latency = 20 + $urandom_range(80);
    for (int bus = 0; bus < 3; bus++) u_requests.offer_percent[bus] = 60 + $urandom_range(40);
    u_lite.response_delay = $urandom_range(3);
    u_lite.data_skew = $urandom_range(2) - 1;
    if (seed % 2 == 0) begin
      u_dram.read_latency = 20 + $urandom_range(30);
      make_pool(40, any_slice(), any_set(), 20);
      for (int i = 0; i < 6; i++) pool[20 + i] = make_line(slice_of(pool[0]) ^ 1, set_of(pool[0]), 25'($urandom()));
    end else begin
      make_pool(48, any_slice(), any_set(), 12);
    end
    $display("random: rsp stall %0d%%, DRAM stall %0d%%, jitter %0d/%0d, latency %0d/%0d", u_responses.stall_percent,
             u_dram.stall_percent, u_dram.read_jitter, u_dram.write_jitter, u_dram.read_latency, u_dram.write_latency);
    reg_write(REG_CONFIG, 32'($urandom_range(7)));
    lock_range(0, pool[0], pool[0], 1'b1);
    lock_range(1, pool[1], pool[4], 1'b1);
    lock_range(2, pool[20], pool[20], 1'b1);
    reg_write(REG_COUNTER_CLEAR, 32'd1);
    model.clear_counts();
    u_dram.clear_statistics();
    traffic_done = 1'b0;
    fork
      begin
        random_traffic(requests, 12);
        traffic_done = 1'b1;
        section("traffic done");
      end
      while (!traffic_done) begin
        wait_cycles(100 + $urandom_range(200));
        case ($urandom_range(3))
          0: maintenance(MAINT_CLEAN, pool[$urandom_range(pool.size() - 1)], 200000);
          1: maintenance(MAINT_INVALIDATE, pool[$urandom_range(pool.size() - 1)], 200000);
          2: maintenance(MAINT_UNLOCK, pool[$urandom_range(pool.size() - 1)], 200000);
          default: begin
            reg_write(REG_CONFIG, 32'($urandom_range(7)));
            u_responses.stall_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(60);
          end
        endcase
      end
    join
    wait_idle();
    read_pool();
    wait_dram_idle();

    // COUNTERS AGAINST THE PORTS
    section("counters against the ports");
    read_counter(pbc_pkg::EV_WRITEBACK, value);
    if (value != 32'(u_dram.aw_count)) bench_fail($sformatf("write-back counter %0d, DRAM saw %0d", value, u_dram.aw_count));
    read_counter(pbc_pkg::EV_DESCRIPTOR, value);
    if (value != 32'(model.descriptors)) bench_fail($sformatf("descriptor counter %0d, %0d taken", value, model.descriptors));
    read_counter(pbc_pkg::EV_PARITY_ERROR, value);
    if (value != 0) bench_fail($sformatf("parity error counter %0d", value));
    read_counter(pbc_pkg::EV_READ_HIT, value);
    read_counter(pbc_pkg::EV_READ_MISS, hits_and_misses);
    if (value + hits_and_misses != 32'(model.reads)) begin
      bench_fail($sformatf("read hit and miss counters add to %0d, %0d reads taken", value + hits_and_misses, model.reads));
    end
    read_counter(pbc_pkg::EV_WRITE_HIT, value);
    read_counter(pbc_pkg::EV_WRITE_MISS, hits_and_misses);
    if (value + hits_and_misses != 32'(model.writes)) begin
      bench_fail($sformatf("write hit and miss counters add to %0d, %0d writes taken", value + hits_and_misses, model.writes));
    end
    $display("maintenance busy at most %0d cycles", longest_busy);
    reg_expect(REG_ERROR, 32'd0, "ERROR after random traffic");

    for (int i = 0; i < 3; i++) lock_range(i, '0, '0, 1'b0);
    flush_and_compare(pool);
  endtask


  // MAIN SEQUENCE
  bit [39:0] example_addresses[6] = '{40'h00_0000_0040, 40'h00_0020_0000, 40'h00_003F_8000,
                                      40'h1F_4000_0000, 40'h12_347E_7880, 40'h7F_FFFF_FFC0};
  int        example_slices[6] = '{0, 4, 7, 3, 5, 0};

  initial begin
    model = new();
    cycle = 0;
    tag_counter = 0;
    reset_seen = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_up = 1'b0;
    ready_wait = 1'b0;
    first_ready_accepts = 0;
    first_ready_checks = 0;
    line_serial = 0;
    longest_busy = 0;
    r_beats_held = 0;
    log_writebacks = 1'b0;
    traffic_stop = 1'b0;
    background_stop = 1'b0;
    error_count = 0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = test;
    void'($urandom(seed));

    // The bench's hash against the examples of the specification.
    if (NUM_SLICES == 5) example_slices = '{0, 2, 4, 2, 3, 0};
    foreach (example_addresses[i]) begin
      if ((NUM_SLICES == 8 || NUM_SLICES == 5) && slice_of(line_of(example_addresses[i])) != example_slices[i]) begin
        bench_fail("the bench's hash does not match the specification's examples");
      end
    end
    case (test)
      "workload", "latency", "atomic", "reset_lite": watchdog_cycles = 30000;
      "random": watchdog_cycles = 250000;
      default: watchdog_cycles = 80000;
    endcase

    // The first reset falls just after power-up, so that both reset pins have a falling
    // edge from any start state, and lasts its minimum length.
    #((period_ps / 8) / 1000.0);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #((8 * period_ps + period_ps / 8) / 1000.0);
    reset_seen = 1'b1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    model.core_reset();
    wait_ready();
    wait_cycles(2);

    case (test)
      "workload":   test_workload();
      "latency":    test_latency();
      "atomic":     test_atomic();
      "miss":       test_miss();
      "ordering":   test_ordering();
      "registers":  test_registers();
      "deadlock":   test_deadlock();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "reset_both": test_reset_both();
      "random":     test_random();
      default:      bench_fail($sformatf("unknown test %s", test));
    endcase

    wait_idle();
    if (u_requests.queued() != 0 || model.pending.size() != 0) bench_fail("requests left without a response");
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      $error("BENCH FAIL %s: %0d errors", test, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
