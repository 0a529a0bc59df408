// Fill bank of one column: fill beats and write responses going outward, fill credits coming back.
module pbc_fill_bank
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int COLUMN     = 1
) (
  input  logic                    clk,
  input  logic                    rst,

  // FROM THE CENTRE SIDE
  input  logic                    in_fill_valid,
  input  logic [2:0]              in_fill_slice,
  input  logic [1:0]              in_fill_tracker,
  input  logic [BEAT_WIDTH-1:0]   in_fill_data,
  input  logic                    in_fill_last,
  input  logic                    in_fill_error,
  input  logic                    in_b_valid,
  input  logic [2:0]              in_b_slice,
  input  logic                    in_b_error,

  // BANK REGISTER, TO THE COLUMN'S SLICES AND THE OUTER BANK
  output logic                    out_fill_valid,
  output logic [1:0]              fill_lane,       // {south, north}
  output logic [2:0]              out_fill_slice,
  output logic [1:0]              out_fill_tracker,
  output logic [BEAT_WIDTH-1:0]   out_fill_data,
  output logic                    out_fill_last,
  output logic                    out_fill_error,
  output logic                    out_b_valid,
  output logic [1:0]              b_lane,
  output logic [2:0]              out_b_slice,
  output logic                    out_b_error,

  // INWARD PULSES
  input  logic [NUM_SLICES-1:0]   slice_fill_credit,
  input  logic [NUM_SLICES-1:0]   slice_maint_done,
  input  logic [NUM_SLICES-1:0]   outer_fill_credit,
  input  logic                    outer_maint_done,
  output logic [NUM_SLICES-1:0]   inner_fill_credit,
  output logic                    inner_maint_done
);

  localparam bit WEST_HALF = (COLUMN < 2);
  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN + 4);

  logic [NUM_SLICES-1:0] own_column;
  logic [NUM_SLICES-1:0] outer_columns;

  function automatic logic [7:0] columns_out();
    for (int s = 0; s < 8; s++) begin
      columns_out[s] = WEST_HALF ? ((s % 4) < COLUMN) : ((s % 4) > COLUMN);
    end
  endfunction

  localparam logic [7:0] OUTSIDE_BANK = columns_out();

  // VALID AND LANES
  always_ff @(posedge clk) begin
    if (rst) begin
      out_fill_valid <= 1'b0;
      fill_lane <= '0;
      out_b_valid <= 1'b0;
      b_lane <= '0;
    end else begin
      out_fill_valid <= in_fill_valid && OUTSIDE_BANK[in_fill_slice];
      fill_lane <= {in_fill_valid && (in_fill_slice == SOUTH_SLICE), in_fill_valid && (in_fill_slice == NORTH_SLICE)};
      out_b_valid <= in_b_valid && OUTSIDE_BANK[in_b_slice];
      b_lane <= {in_b_valid && (in_b_slice == SOUTH_SLICE), in_b_valid && (in_b_slice == NORTH_SLICE)};
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    out_fill_slice <= in_fill_slice;
    out_fill_tracker <= in_fill_tracker;
    out_fill_data <= in_fill_data;
    out_fill_last <= in_fill_last;
    out_fill_error <= in_fill_error;
    out_b_slice <= in_b_slice;
    out_b_error <= in_b_error;
  end

  // INWARD HOP
  always_comb begin
    own_column = '0;
    outer_columns = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      own_column[s] = ((s % 4) == COLUMN);
      outer_columns[s] = WEST_HALF ? ((s % 4) < COLUMN) : ((s % 4) > COLUMN);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_fill_credit <= '0;
      inner_maint_done <= 1'b0;
    end else begin
      inner_fill_credit <= (slice_fill_credit & own_column) | (outer_fill_credit & outer_columns);
      inner_maint_done <= ((slice_maint_done & own_column) != '0) || outer_maint_done;
    end
  end

endmodule
