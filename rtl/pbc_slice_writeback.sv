// Write-back buffers, their beats toward DRAM, and the line addresses held until the B response.
module pbc_slice_writeback (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // ADDRESS TRACKERS, ALLOCATED AT COMMIT
  input  logic                allocate,
  input  logic [33:0]         allocate_line,
  input  logic                allocate_maint,
  input  logic                done,             // B response, in order
  output logic [7:0]          tracker_valid,
  output logic [7:0][33:0]    tracker_line,
  output logic [3:0]          tracker_count,
  output logic                maint_done,

  // DATA BUFFERS, LOADED FROM THE DATA REGISTER
  input  logic                load,
  input  logic [33:0]         load_line,
  input  logic [511:0]        load_data,
  output logic [1:0]          buffer_count,

  // WRITE-BACK CHANNEL
  input  logic                miss_wb_credit,
  output logic                miss_wb_valid,
  output logic [33:0]         miss_wb_line,
  output logic [255:0]        miss_wb_data,
  output logic                miss_wb_last
);

  import pbc_pkg::*;

  localparam int CREDIT_BITS = $clog2(MISS_WB_CREDITS + 1);

  // ADDRESS TRACKERS
  logic [2:0] tracker_head;
  logic [2:0] tracker_tail;
  logic [7:0] tracker_maint;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_valid <= '0;
      tracker_head  <= '0;
      tracker_tail  <= '0;
      tracker_count <= '0;
      maint_done    <= 1'b0;
    end else begin
      if (allocate) begin
        tracker_valid[tracker_tail] <= 1'b1;
        tracker_tail                <= tracker_tail + 1'b1;
      end
      if (done) begin
        tracker_valid[tracker_head] <= 1'b0;
        tracker_head                <= tracker_head + 1'b1;
      end
      tracker_count <= tracker_count + 4'(allocate) - 4'(done);
      maint_done    <= done && tracker_maint[tracker_head];
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tracker_line[tracker_tail]  <= allocate_line;
      tracker_maint[tracker_tail] <= allocate_maint;
    end
  end

  // DATA BUFFERS
  logic [1:0]       buffer_valid;
  logic [1:0][33:0] buffer_line;
  logic [1:0][511:0] buffer_data;
  logic             buffer_head;
  logic             buffer_tail;
  logic             beat;
  logic [CREDIT_BITS-1:0] credits;
  logic             send;
  logic             finish;

  assign send   = buffer_valid[buffer_head] && (credits != '0);
  assign finish = send && beat;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic buffer_load;
    logic buffer_clk;

    assign buffer_load = load && (buffer_tail == 1'(b));

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (buffer_load),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    logic [33:0]  line;
    logic [511:0] data;

    always_ff @(posedge buffer_clk) begin
      line <= load_line;
      data <= load_data;
    end

    assign buffer_line[b] = line;
    assign buffer_data[b] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid  <= '0;
      buffer_head   <= 1'b0;
      buffer_tail   <= 1'b0;
      beat          <= 1'b0;
      credits       <= CREDIT_BITS'(MISS_WB_CREDITS);
      miss_wb_valid <= 1'b0;
    end else begin
      if (load) begin
        buffer_valid[buffer_tail] <= 1'b1;
        buffer_tail               <= !buffer_tail;
      end
      if (finish) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head               <= !buffer_head;
      end
      if (send) begin
        beat <= !beat;
      end
      credits       <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(miss_wb_credit);
      miss_wb_valid <= send;
    end
  end

  assign buffer_count = 2'(buffer_valid[0]) + 2'(buffer_valid[1]);

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (send) begin
      miss_wb_line <= buffer_line[buffer_head];
      miss_wb_data <= beat ? buffer_data[buffer_head][511:256] : buffer_data[buffer_head][255:0];
      miss_wb_last <= beat;
    end
  end

endmodule
