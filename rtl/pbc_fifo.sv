// Small queue with bypass when empty and one clock gate per entry.
module pbc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [WIDTH-1:0]             in_data,
  output logic                         out_valid,
  output logic [DEPTH:0]               term_select,   // one-hot while out_valid: an entry, or the input
  output logic [DEPTH:0][WIDTH-1:0]    term_data,
  input  logic                         pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       write_select;   // one-hot
  logic [DEPTH-1:0]       read_select;    // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic                   empty;
  logic                   write;

  assign empty = (count == '0);
  assign write = in_valid && !(empty && pop);

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop && !empty) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (write && !(pop && !empty)) begin
        count <= count + 1'b1;
      end else if (!write && pop && !empty) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pbc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign term_data[i] = value;
  end

  // HEAD TERMS
  // The reader builds one flat AND-OR over the terms of all its queues.
  assign term_data[DEPTH] = in_data;
  assign term_select = {empty, read_select & {DEPTH{!empty}}};
  assign out_valid = !empty || in_valid;

endmodule
