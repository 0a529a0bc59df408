// Way compare and victim choice of the hit stage.
module pbc_slice_hit (
  input  logic [255:0] word,
  input  logic [27:0]  tag,
  input  logic [6:0]   plru,
  input  logic [7:0]   busy,            // way has a fill pending
  input  logic [2:0]   lock_limit,

  output logic [7:0]   hit_ways,
  output logic         hit,
  output logic [2:0]   hit_way,
  output logic         hit_dirty,
  output logic         hit_lock,
  output logic [7:0]   victim_ways,
  output logic [2:0]   victim_way,
  output logic         victim_ok,
  output logic         victim_dirty,
  output logic [27:0]  victim_tag,
  output logic         lock_room,       // the set can take one more locked way
  output logic         parity_error
);

  logic [7:0] live;
  logic [7:0] dirty;
  logic [7:0] locked;
  logic [7:0] parity_bad;
  logic [7:0] free;
  logic [7:0] allowed;
  logic [7:0] free_first;
  logic [7:0] tree_ways;
  logic [3:0] locked_count;

  // WAY DECODE
  // Parity is even over all 32 bits; a way that fails it counts as invalid.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      parity_bad[w] = ^word[32 * w +: 32];
      live[w]       = word[32 * w + 28] && !parity_bad[w];
      dirty[w]      = word[32 * w + 29];
      locked[w]     = live[w] && word[32 * w + 30];
      hit_ways[w]   = live[w] && (word[32 * w +: 28] == tag);
    end
  end

  assign hit          = |hit_ways;
  assign hit_way      = {|hit_ways[7:4], |{hit_ways[7:6], hit_ways[3:2]},
                         |{hit_ways[7], hit_ways[5], hit_ways[3], hit_ways[1]}};
  assign hit_dirty    = |(hit_ways & dirty);
  assign hit_lock     = |(hit_ways & locked);
  assign parity_error = |parity_bad;

  // LOCKED-WAY LIMIT
  always_comb begin
    locked_count = '0;
    for (int w = 0; w < 8; w++) begin
      locked_count = locked_count + 4'(locked[w]);
    end
  end

  assign lock_room = (locked_count < {1'b0, lock_limit});

  // VICTIM
  // First way that is neither valid nor pending, else the tree's way among those
  // that are neither locked nor pending.
  assign free       = ~live & ~busy;
  assign allowed    = ~busy & ~locked;
  assign free_first = free & (~free + 1'b1);
  assign victim_ok  = |allowed;

  always_comb begin
    logic right;
    logic left_upper;
    logic right_upper;
    logic [3:0] pick_odd;

    right       = (|allowed[7:4]) && (plru[0] || !(|allowed[3:0]));
    left_upper  = (|allowed[3:2]) && (plru[1] || !(|allowed[1:0]));
    right_upper = (|allowed[7:6]) && (plru[2] || !(|allowed[5:4]));
    for (int p = 0; p < 4; p++) begin
      pick_odd[p] = allowed[2 * p + 1] && (plru[3 + p] || !allowed[2 * p]);
    end

    tree_ways = '0;
    if (right) begin
      if (right_upper) begin
        tree_ways[pick_odd[3] ? 7 : 6] = 1'b1;
      end else begin
        tree_ways[pick_odd[2] ? 5 : 4] = 1'b1;
      end
    end else begin
      if (left_upper) begin
        tree_ways[pick_odd[1] ? 3 : 2] = 1'b1;
      end else begin
        tree_ways[pick_odd[0] ? 1 : 0] = 1'b1;
      end
    end
  end

  assign victim_ways  = (|free) ? free_first : tree_ways;
  assign victim_way   = {|victim_ways[7:4], |{victim_ways[7:6], victim_ways[3:2]},
                         |{victim_ways[7], victim_ways[5], victim_ways[3], victim_ways[1]}};
  assign victim_dirty = |(victim_ways & live & dirty);

  always_comb begin
    victim_tag = '0;
    for (int w = 0; w < 8; w++) begin
      victim_tag = victim_tag | ({28{victim_ways[w]}} & word[32 * w +: 28]);
    end
  end

endmodule
