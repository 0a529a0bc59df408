// Miss trackers and the line read requests they send toward DRAM.
module pbc_slice_miss #(
  parameter int SLOT_BITS = 4
) (
  input  logic                clk,
  input  logic                rst,

  // ALLOCATION FROM THE HIT REGISTER
  input  logic                allocate,
  input  logic [33:0]         allocate_line,
  input  logic [2:0]          allocate_way,
  input  logic                allocate_lock,
  input  logic                allocate_read,
  input  logic [15:0]         allocate_tag,
  input  logic [1:0]          allocate_bus,
  input  logic [SLOT_BITS-1:0] allocate_slot,

  // RELEASE WHEN THE FILL IS INSTALLED
  input  logic                release_valid,
  input  logic [1:0]          release_tracker,

  output logic [3:0]          tracker_valid,
  output logic [3:0][33:0]    tracker_line,
  output logic [3:0][2:0]     tracker_way,
  output logic [3:0]          tracker_lock,
  output logic [3:0]          tracker_read,
  output logic [3:0][15:0]    tracker_tag,
  output logic [3:0][1:0]     tracker_bus,
  output logic [3:0][SLOT_BITS-1:0] tracker_slot,

  // READ REQUEST CHANNEL
  input  logic                miss_rd_credit,
  output logic                miss_rd_valid,
  output logic [33:0]         miss_rd_line,
  output logic [1:0]          miss_rd_tracker
);

  import pbc_pkg::*;

  localparam int CREDIT_BITS = $clog2(MISS_RD_CREDITS + 1);

  logic [3:0] sent;
  logic [3:0] free_first;
  logic [3:0] send_first;
  logic [3:0] send_candidates;
  logic [CREDIT_BITS-1:0] credits;
  logic       send;
  logic [1:0] send_index;

  // ALLOCATION
  assign free_first = ~tracker_valid & (tracker_valid + 1'b1);

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (allocate && free_first[t]) begin
        tracker_line[t] <= allocate_line;
        tracker_way[t]  <= allocate_way;
        tracker_lock[t] <= allocate_lock;
        tracker_read[t] <= allocate_read;
        tracker_tag[t]  <= allocate_tag;
        tracker_bus[t]  <= allocate_bus;
        tracker_slot[t] <= allocate_slot;
      end
    end
  end

  // REQUEST
  // Read requests have their own credits, so a blocked read never holds a write-back.
  assign send_candidates = tracker_valid & ~sent;
  assign send_first      = send_candidates & (~send_candidates + 1'b1);
  assign send            = (|send_candidates) && (credits != '0);
  assign send_index      = {send_first[3] || send_first[2], send_first[3] || send_first[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_valid <= '0;
      sent          <= '0;
      credits       <= CREDIT_BITS'(MISS_RD_CREDITS);
      miss_rd_valid <= 1'b0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (allocate && free_first[t]) begin
          tracker_valid[t] <= 1'b1;
          sent[t]          <= 1'b0;
        end else begin
          if (release_valid && (release_tracker == 2'(t))) begin
            tracker_valid[t] <= 1'b0;
          end
          if (send && send_first[t]) begin
            sent[t] <= 1'b1;
          end
        end
      end
      credits       <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(miss_rd_credit);
      miss_rd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_rd_line    <= tracker_line[send_index];
      miss_rd_tracker <= send_index;
    end
  end

endmodule
