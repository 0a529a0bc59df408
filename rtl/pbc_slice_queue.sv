// Slice input queue: entries stay until commit so that a replay can issue them again.
module pbc_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6,
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,

  input  logic                  issue,
  input  logic                  replay,
  input  logic                  commit,

  output logic [INDEX_BITS-1:0] issue_index,
  output logic                  issue_bypass,
  output logic [WIDTH-1:0]      issue_data,

  input  logic [INDEX_BITS-1:0] lookup_index,
  output logic [WIDTH-1:0]      lookup_data,
  input  logic [INDEX_BITS-1:0] data_index,
  output logic [WIDTH-1:0]      data_data
);

  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] issue_pointer;
  logic [INDEX_BITS-1:0] commit_pointer;
  logic [WIDTH-1:0]      entry [DEPTH];

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // POINTERS
  // A replay restarts issue at the oldest uncommitted entry; replay and commit never
  // come from the same request, so they do not meet in one cycle.
  assign issue_index  = replay ? commit_pointer : issue_pointer;
  assign issue_bypass = push && (replay ? (commit_pointer == tail) : (issue_pointer == tail));

  always_ff @(posedge clk) begin
    if (rst) begin
      tail           <= '0;
      issue_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      if (push) begin
        tail <= next_index(tail);
      end
      issue_pointer <= issue ? next_index(issue_index) : issue_index;
      if (commit) begin
        commit_pointer <= next_index(commit_pointer);
      end
    end
  end

  // ENTRY STORAGE
  // The gate opens exactly when the entry loads, so the entry needs no hold multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push && (tail == INDEX_BITS'(i));

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // READ PORTS
  // Indexes past the last entry never occur; they read zero so that the netlist is defined.
  // The issue port reads at both pointers, so the late replay only picks between them.
  logic [WIDTH-1:0] at_issue;
  logic [WIDTH-1:0] at_commit;

  always_comb begin
    at_issue    = '0;
    at_commit   = '0;
    lookup_data = '0;
    data_data   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue_pointer == INDEX_BITS'(i)) begin
        at_issue = entry[i];
      end
      if (commit_pointer == INDEX_BITS'(i)) begin
        at_commit = entry[i];
      end
      if (lookup_index == INDEX_BITS'(i)) begin
        lookup_data = entry[i];
      end
      if (data_index == INDEX_BITS'(i)) begin
        data_data = entry[i];
      end
    end
  end

  assign issue_data = replay ? at_commit : at_issue;

endmodule
