// Order queue: the bus of every accepted request, so that issue follows acceptance order.
module pbc_slice_order
  import pbc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Same-cycle arrivals are ordered write, descriptor, read.
  input  logic       push_write,
  input  logic       push_descriptor,
  input  logic       push_read,

  input  logic       issue,
  input  logic       replay,
  input  logic       commit,

  output logic       head_valid,     // a request waits, stored or arriving
  output logic [1:0] head_bus        // 0 write, 1 descriptor, 2 read
);

  // One entry for every input queue entry, with room to tell full from empty
  localparam int ENTRIES = WR_CREDITS + DSC_CREDITS + RD_CREDITS;
  localparam int BITS    = $clog2(ENTRIES + 1);
  localparam int DEPTH   = 1 << BITS;

  logic [BITS-1:0] tail;
  logic [BITS-1:0] issue_pointer;
  logic [BITS-1:0] commit_pointer;
  logic [BITS-1:0] issue_index;
  logic [1:0] bus [DEPTH];
  logic       stored;
  logic [1:0] arriving_bus;
  logic [BITS-1:0] push_count;

  // HEAD
  assign issue_index = replay ? commit_pointer : issue_pointer;
  assign stored      = replay ? (commit_pointer != tail) : (issue_pointer != tail);

  always_comb begin
    if (push_write) begin
      arriving_bus = 2'd0;
    end else if (push_descriptor) begin
      arriving_bus = 2'd1;
    end else begin
      arriving_bus = 2'd2;
    end
  end

  assign head_valid = stored || push_write || push_descriptor || push_read;
  assign head_bus   = stored ? (replay ? bus[commit_pointer] : bus[issue_pointer]) : arriving_bus;

  // STORAGE
  assign push_count = BITS'(push_write) + BITS'(push_descriptor) + BITS'(push_read);

  always_ff @(posedge clk) begin
    if (push_write) begin
      bus[tail] <= 2'd0;
    end
    if (push_descriptor) begin
      bus[tail + BITS'(push_write)] <= 2'd1;
    end
    if (push_read) begin
      bus[tail + BITS'(push_write) + BITS'(push_descriptor)] <= 2'd2;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tail           <= '0;
      issue_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      tail          <= tail + push_count;
      issue_pointer <= issue_index + BITS'(issue);
      if (commit) begin
        commit_pointer <= commit_pointer + 1'b1;
      end
    end
  end

endmodule
