// Issue stage: picks a fill or the oldest request, starts its tag read and fills the issue register.
module pbc_slice_issue
  import pbc_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       ready,

  // ORDER AND INPUT QUEUES
  input  logic       head_valid,
  input  logic [1:0] head_bus,
  input  logic [$clog2(WR_CREDITS)-1:0] write_index,
  input  logic       write_bypass,
  input  logic [5:0] write_stored_set,
  input  logic [5:0] write_arriving_set,
  input  logic [$clog2(DSC_CREDITS)-1:0] descriptor_index,
  input  logic       descriptor_bypass,
  input  logic [5:0] descriptor_stored_set,
  input  logic [5:0] descriptor_arriving_set,
  input  logic [$clog2(RD_CREDITS)-1:0] read_index,
  input  logic       read_bypass,
  input  logic [5:0] read_stored_set,
  input  logic [5:0] read_arriving_set,

  // FILL STAGING
  input  logic       fill_request,
  input  logic [5:0] fill_set,

  // LATER STAGES
  input  logic       lookup_may_update,    // tag register holds a request that may update tags
  input  logic       lookup_fill,          // tag register holds a fill
  input  logic       commit_fill,          // hit register holds a fill
  input  logic       commit_tag_update,
  input  logic       replay,
  input  logic       replay_wait,
  input  logic [2:0] tag_buffer_count,

  output logic       issue_valid,
  output logic [5:0] issue_set,
  output logic       write_issue,
  output logic       descriptor_issue,
  output logic       read_issue,
  output logic       order_issue,

  // ISSUE REGISTER
  output logic       r1_valid,
  output logic       r1_fill,
  output logic [1:0] r1_bus,
  output logic [SLOT_BITS-1:0] r1_slot,
  output logic [5:0] r1_set
);

  logic       pick_fill;
  logic       pick_queue;
  logic       fill_in_flight;
  logic [2:0] updates_in_flight;
  logic [3:0] fill_load;
  logic [3:0] queue_load;
  logic       queue_may_update;
  logic       issue_may_update;
  logic [5:0] queue_set;
  logic [SLOT_BITS-1:0] queue_slot;
  logic       hold_armed;
  logic [1:0] hold_count;

  // TAG BUFFER ROOM
  // Every request between issue and commit may still add a tag update, so issue
  // idles while the four entries could overflow. An idle cycle drains one entry.
  assign issue_may_update  = r1_valid && (r1_fill || (r1_bus != 2'd2));
  assign updates_in_flight = 3'(commit_tag_update) + 3'(issue_may_update) + 3'(lookup_may_update);
  assign queue_may_update  = (head_bus != 2'd2);
  assign fill_load         = 4'(tag_buffer_count) + 4'(updates_in_flight) + 4'd1;
  assign queue_load        = 4'(tag_buffer_count) + 4'(updates_in_flight) + 4'(queue_may_update);

  // CHOICE
  assign fill_in_flight = (r1_valid && r1_fill) || lookup_fill || commit_fill;
  assign pick_fill      = ready && fill_request && !fill_in_flight && (fill_load <= 4'd4);
  // A fill that waits for room in the tag-update buffer also holds back requests, so
  // that idle cycles drain the buffer; a stream of reads would otherwise starve it.
  assign pick_queue     = ready && !(fill_request && !fill_in_flight) && head_valid
                       && (hold_count == 2'd0) && (queue_load <= 4'd4);

  always_comb begin
    case (head_bus)
      2'd0: begin
        queue_set  = write_bypass ? write_arriving_set : write_stored_set;
        queue_slot = SLOT_BITS'(write_index);
      end
      2'd1: begin
        queue_set  = descriptor_bypass ? descriptor_arriving_set : descriptor_stored_set;
        queue_slot = SLOT_BITS'(descriptor_index);
      end
      default: begin
        queue_set  = read_bypass ? read_arriving_set : read_stored_set;
        queue_slot = SLOT_BITS'(read_index);
      end
    endcase
  end

  assign issue_valid      = pick_fill || pick_queue;
  assign issue_set        = pick_fill ? fill_set : queue_set;
  assign write_issue      = pick_queue && (head_bus == 2'd0);
  assign descriptor_issue = pick_queue && (head_bus == 2'd1);
  assign read_issue       = pick_queue && (head_bus == 2'd2);
  assign order_issue      = pick_queue;

  // REPLAY HOLD
  // After a replay that waits on another unit, only the replayed request is issued
  // until it has been checked again, which leaves the tag macro free for updates.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_armed <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      if ((hold_armed || (replay && replay_wait)) && pick_queue) begin
        hold_armed <= 1'b0;
        hold_count <= 2'd2;
      end else begin
        if (replay && replay_wait) begin
          hold_armed <= 1'b1;
        end
        if (hold_count != 2'd0) begin
          hold_count <= hold_count - 1'b1;
        end
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_fill <= pick_fill;
    r1_bus  <= head_bus;
    r1_slot <= queue_slot;
    r1_set  <= issue_set;
  end

endmodule
