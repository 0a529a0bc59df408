// AXI4-Lite slave in the lite_clk domain, one transfer at a time.
module pbc_axil_slave (
  input  logic        lite_clk,
  input  logic        lite_rst,

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,    // [1:0] ignored
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,    // [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // CORE SIDE (clk registers, timed paths)
  input  logic        core_reset_level,   // clk register, high while the core is in reset
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_busy,
  output logic        lite_request,
  output logic        lite_write,
  output logic [9:0]  lite_address,
  output logic [31:0] lite_wdata,
  output logic [3:0]  lite_strobe
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_reset;        // lite_clk copy, so the core reset net stays off the timed crossing
  logic        core_reset_seen;   // the copy one cycle earlier
  logic        write_in_reset;    // the write in progress met the core reset
  logic        read_in_reset;     // the read in progress met the core reset
  logic        aw_held;
  logic [9:0]  aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_held;
  logic [9:0]  ar_address;
  logic        waiting;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        start_write;
  logic        start_read;
  logic        finish;
  logic [1:0]  finish_resp;
  logic [31:0] finish_data;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        reset_rise;
  logic        write_failed;
  logic        read_failed;

  assign aw_fire = s_axil_awvalid && s_axil_awready;
  assign w_fire = s_axil_wvalid && s_axil_wready;
  assign ar_fire = s_axil_arvalid && s_axil_arready;
  assign b_fire = s_axil_bvalid && s_axil_bready;
  assign r_fire = s_axil_rvalid && s_axil_rready;

  assign aw_held_next = (aw_held || aw_fire) && !b_fire;
  assign w_held_next = (w_held || w_fire) && !b_fire;
  assign ar_held_next = (ar_held || ar_fire) && !r_fire;

  // RESET DURING A TRANSFER
  // A write is marked when the core reset starts while either half is held, or while its
  // address is held in the reset. Write data alone taken in the reset leaves it unmarked,
  // so a write whose address comes after the reset is served.
  assign reset_rise = core_reset && !core_reset_seen;
  assign write_failed = core_reset || write_in_reset;
  assign read_failed = core_reset || read_in_reset;

  // START
  // Writes go first. A transfer that finds the core in reset, or that met it, is answered
  // at once with SLVERR.
  assign start_write = !waiting && aw_held && w_held && !s_axil_bvalid;
  assign start_read = !waiting && !start_write && ar_held && !s_axil_rvalid;

  // FINISH
  always_comb begin
    finish = 1'b0;
    finish_resp = OKAY;
    finish_data = '0;
    if (!waiting) begin
      if ((start_write && write_failed) || (start_read && read_failed)) begin
        finish = 1'b1;
        finish_resp = SLVERR;
      end
    end else if (core_done && !core_reset) begin
      finish = 1'b1;
      finish_resp = core_error ? SLVERR : OKAY;
      finish_data = core_rdata;
    end else if (core_reset) begin
      finish = 1'b1;
      finish_resp = SLVERR;
    end
  end

  // CORE RESET VIEW
  // The copy lags by one lite_clk cycle, which the minimum core reset of four lite_clk cycles covers.
  always_ff @(posedge lite_clk) begin
    core_reset <= core_reset_level;
    core_reset_seen <= core_reset;
  end

  // RESET MARKS
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      write_in_reset <= 1'b0;
      read_in_reset <= 1'b0;
    end else begin
      if (b_fire) begin
        write_in_reset <= 1'b0;
      end else if ((core_reset && aw_held_next) || (reset_rise && w_held)) begin
        write_in_reset <= 1'b1;
      end
      if (r_fire) begin
        read_in_reset <= 1'b0;
      end else if (core_reset && ar_held_next) begin
        read_in_reset <= 1'b1;
      end
    end
  end

  // CHANNEL CONTROL
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      waiting <= 1'b0;
      lite_request <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axil_awready <= !aw_held_next;
      s_axil_wready <= !w_held_next;
      s_axil_arready <= !ar_held_next;
      lite_request <= 1'b0;
      if (!waiting && ((start_write && !write_failed) || (start_read && !read_failed)) && !core_busy) begin
        waiting <= 1'b1;
        lite_request <= 1'b1;
      end else if (waiting && finish) begin
        waiting <= 1'b0;
      end
      if (b_fire) begin
        s_axil_bvalid <= 1'b0;
      end else if (finish && (waiting ? lite_write : start_write)) begin
        s_axil_bvalid <= 1'b1;
      end
      if (r_fire) begin
        s_axil_rvalid <= 1'b0;
      end else if (finish && !(waiting ? lite_write : start_write)) begin
        s_axil_rvalid <= 1'b1;
      end
    end
  end

  // CHANNEL DATA
  always_ff @(posedge lite_clk) begin
    if (aw_fire) begin
      aw_address <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
    if (ar_fire) begin
      ar_address <= s_axil_araddr[11:2];
    end
    if (!waiting && (start_write || start_read)) begin
      lite_write <= start_write;
      lite_address <= start_write ? aw_address : ar_address;
      lite_wdata <= w_data;
      lite_strobe <= w_strobe;
    end
    if (finish) begin
      if (waiting ? lite_write : start_write) begin
        s_axil_bresp <= finish_resp;
      end else begin
        s_axil_rresp <= finish_resp;
        s_axil_rdata <= finish_data;
      end
    end
  end

endmodule
