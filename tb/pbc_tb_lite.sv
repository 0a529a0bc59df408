module pbc_tb_lite (
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import pbc_ref_model_pkg::*;

  // SETTINGS
  int  data_skew;         // lite cycles between AWVALID and WVALID (negative: W first)
  int  response_delay;    // most lite cycles before BREADY or RREADY rises
  int  timeout;
  bit [3:0] strobe;       // write strobes of the next writes
  bit  hold_address;      // AWVALID of a write stays low while set
  bit  hold_data;         // WVALID of a write stays low while set

  // COMMAND HANDOVER
  // Callers post a command between clock edges. The state machine below runs it and
  // reports the result under the same serial number.
  int          request_serial;
  bit          request_write;
  bit [11:0]   request_address;
  bit [31:0]   request_data;
  int          finished_serial;
  bit          finished_done;
  bit [1:0]    finished_resp;
  bit [31:0]   finished_data;

  // STATE
  typedef enum int {IDLE, ADDRESS, RESPONSE} state_t;
  state_t      state;
  int          taken_serial;
  bit          address_sent;
  bit          data_sent;
  bit          address_held;
  bit          data_held;
  int          count;
  int          delay;
  bit          write_active;
  bit          read_active;
  int          reset_edges;       // lite edges with lite_rst_n low, counted up to a limit
  bit          reset_acted;
  bit          previous_bwait;
  bit          previous_rwait;
  logic [1:0]  previous_bresp;
  logic [33:0] previous_r;

  initial begin
    data_skew = 0;
    response_delay = 0;
    timeout = 4000;
    strobe = 4'hF;
    hold_address = 1'b0;
    hold_data = 1'b0;
    request_serial = 0;
    finished_serial = 0;
    taken_serial = 0;
    state = IDLE;
    write_active = 1'b0;
    read_active = 1'b0;
    reset_edges = 0;
    reset_acted = 1'b0;
    previous_bwait = 1'b0;
    previous_rwait = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  // REGISTER ACCESS
  // done is low when a lite reset abandons the transfer.
  task automatic write(input bit [11:0] address, input bit [31:0] value, output bit [1:0] resp, output bit done);
    int serial;
    @(negedge clk);
    request_write = 1'b1;
    request_address = address;
    request_data = value;
    request_serial++;
    serial = request_serial;
    wait (finished_serial == serial);
    resp = finished_resp;
    done = finished_done;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] value, output bit [1:0] resp, output bit done);
    int serial;
    @(negedge clk);
    request_write = 1'b0;
    request_address = address;
    request_serial++;
    serial = request_serial;
    wait (finished_serial == serial);
    value = finished_data;
    resp = finished_resp;
    done = finished_done;
  endtask

  // MASTER
  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
      write_active <= 1'b0;
      read_active <= 1'b0;
      state <= IDLE;
      if (state != IDLE || taken_serial != request_serial) begin
        taken_serial <= request_serial;
        finished_done <= 1'b0;
        finished_resp <= 2'b11;
        finished_data <= '0;
        finished_serial <= request_serial;
      end
    end else begin
      case (state)
        IDLE: begin
          if (taken_serial != request_serial) begin
            taken_serial <= request_serial;
            address_sent <= 1'b0;
            data_sent <= 1'b0;
            count <= 0;
            delay <= response_delay > 0 ? $urandom_range(response_delay) : 0;
            state <= ADDRESS;
            if (request_write) begin
              write_active <= 1'b1;
              awaddr <= request_address;
              wdata <= request_data;
              wstrb <= strobe;
              awvalid <= data_skew >= 0 && !hold_address;
              wvalid <= data_skew <= 0 && !hold_data;
              address_held <= hold_address;
              data_held <= hold_data;
              bready <= response_delay == 0;
            end else begin
              read_active <= 1'b1;
              araddr <= request_address;
              arvalid <= 1'b1;
              rready <= response_delay == 0;
            end
          end
        end
        default: begin
          count <= count + 1;
          if (count > timeout) bench_fail($sformatf("AXI4-Lite transfer of %h not answered", request_address));
          if (write_active) begin
            if (awvalid && awready) begin
              awvalid <= 1'b0;
              address_sent <= 1'b1;
            end
            if (wvalid && wready) begin
              wvalid <= 1'b0;
              data_sent <= 1'b1;
            end
            if (data_skew > 0 && count + 1 == data_skew && !data_sent && !data_held && !(wvalid && wready)) wvalid <= 1'b1;
            if (data_skew < 0 && count + 1 == -data_skew && !address_sent && !address_held && !(awvalid && awready)) awvalid <= 1'b1;
            if (address_held && !hold_address) begin
              address_held <= 1'b0;
              awvalid <= 1'b1;
            end
            if (data_held && !hold_data) begin
              data_held <= 1'b0;
              wvalid <= 1'b1;
            end
            if (bvalid && bready) begin
              if (!address_sent || !data_sent) bench_fail($sformatf("AXI4-Lite B for %h before its AW and W", request_address));
              bready <= 1'b0;
              write_active <= 1'b0;
              state <= IDLE;
              finished_done <= 1'b1;
              finished_resp <= bresp;
              finished_serial <= taken_serial;
            end else if (count + 1 >= delay) begin
              bready <= 1'b1;
            end
          end else begin
            if (arvalid && arready) begin
              arvalid <= 1'b0;
              address_sent <= 1'b1;
            end
            if (rvalid && rready) begin
              if (!address_sent) bench_fail($sformatf("AXI4-Lite R for %h before its AR", request_address));
              rready <= 1'b0;
              read_active <= 1'b0;
              state <= IDLE;
              finished_done <= 1'b1;
              finished_resp <= rresp;
              finished_data <= rdata;
              finished_serial <= taken_serial;
            end else if (count + 1 >= delay) begin
              rready <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // MONITOR
  // Outputs count once a lite reset has been low for four lite cycles, the depth of the
  // reset synchronizer.
  always @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      if (reset_edges < 1000) reset_edges++;
      if (reset_edges >= 4) begin
        reset_acted = 1'b1;
        if (bvalid || rvalid) bench_fail($sformatf("AXI4-Lite response valid at lite edge %0d of a lite reset", reset_edges));
        if (awready || wready || arready) bench_fail("AXI4-Lite ready high in lite reset");
      end
      previous_bwait = 1'b0;
      previous_rwait = 1'b0;
    end else begin
      reset_edges = 0;
      if (reset_acted) begin
        if (bvalid && !write_active) bench_fail("AXI4-Lite BVALID with no write waiting");
        if (rvalid && !read_active) bench_fail("AXI4-Lite RVALID with no read waiting");
        if (previous_bwait && !(bvalid && bresp == previous_bresp)) bench_fail("AXI4-Lite B dropped before BREADY");
        if (previous_rwait && !(rvalid && {rdata, rresp} == previous_r)) bench_fail("AXI4-Lite R dropped before RREADY");
      end
      previous_bwait = bvalid && !bready;
      previous_bresp = bresp;
      previous_rwait = rvalid && !rready;
      previous_r = {rdata, rresp};
    end
  end

endmodule
