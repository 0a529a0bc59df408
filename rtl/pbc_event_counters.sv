// Event counters, summed over all slices through a short adder pipeline.
module pbc_event_counters
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [NUM_SLICES-1:0][EVENTS-1:0] slice_events,
  input  logic                              clear,
  input  logic [2:0]                        read_index,
  output logic [31:0]                       read_value,
  output logic                              parity_error
);

  logic [3:0][EVENTS-1:0][1:0] column_sum;   // at each column
  logic [1:0][EVENTS-1:0][2:0] half_sum;     // west and east halves, at the centre
  logic [EVENTS-1:0][3:0]      total;
  logic [EVENTS-1:0][31:0]     counter;

  // COLUMN SUMS
  always_ff @(posedge clk) begin
    if (rst) begin
      column_sum <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int e = 0; e < EVENTS; e++) begin
          column_sum[c][e] <= 2'(slice_events[c][e]) + ((c + 4 < NUM_SLICES) ? 2'(slice_events[c + 4][e]) : 2'd0);
        end
      end
    end
  end

  // HALF AND TOTAL SUMS
  always_ff @(posedge clk) begin
    if (rst) begin
      half_sum <= '0;
      total <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        half_sum[0][e] <= 3'(column_sum[0][e]) + 3'(column_sum[1][e]);
        half_sum[1][e] <= 3'(column_sum[2][e]) + 3'(column_sum[3][e]);
        total[e] <= 4'(half_sum[0][e]) + 4'(half_sum[1][e]);
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      counter <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        counter[e] <= counter[e] + 32'(total[e]);
      end
    end
  end

  assign read_value = counter[read_index];
  assign parity_error = (total[EV_PARITY_ERROR] != '0);

endmodule
