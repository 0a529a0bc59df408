// Request bank of one column: the three request buses registered on their way east, with the credits going west.
module pbc_request_bank
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int COLUMN     = 1
) (
  input  logic                       clk,
  input  logic                       rst,

  // BUSES FROM THE WEST
  input  logic                       in_wr_valid,
  input  logic [2:0]                 in_wr_slice,
  input  logic [LINE_WIDTH-1:0]      in_wr_line,
  input  logic [DATA_WIDTH-1:0]      in_wr_data,
  input  logic [BE_WIDTH-1:0]        in_wr_be,
  input  logic                       in_wr_lock,
  input  logic                       in_rd_valid,
  input  logic [2:0]                 in_rd_slice,
  input  logic [LINE_WIDTH-1:0]      in_rd_line,
  input  logic [REQ_TAG_WIDTH-1:0]   in_rd_tag,
  input  logic                       in_rd_lock,
  input  logic                       in_dsc_valid,
  input  logic [2:0]                 in_dsc_slice,
  input  logic [WORD_ADDR_WIDTH-1:0] in_dsc_word,
  input  logic [2:0]                 in_dsc_op,
  input  logic [WORD_WIDTH-1:0]      in_dsc_operand,
  input  logic [WORD_WIDTH-1:0]      in_dsc_compare,
  input  logic [REQ_TAG_WIDTH-1:0]   in_dsc_tag,
  input  logic                       in_dsc_lock,

  // BANK REGISTER, TO THE COLUMN'S SLICES AND THE NEXT BANK
  output logic                       out_wr_valid,
  output logic [1:0]                 wr_lane,            // {south, north}
  output logic [2:0]                 out_wr_slice,
  output logic [LINE_WIDTH-1:0]      out_wr_line,
  output logic [DATA_WIDTH-1:0]      out_wr_data,
  output logic [BE_WIDTH-1:0]        out_wr_be,
  output logic                       out_wr_lock,
  output logic                       out_rd_valid,
  output logic [1:0]                 rd_lane,
  output logic [2:0]                 out_rd_slice,
  output logic [LINE_WIDTH-1:0]      out_rd_line,
  output logic [REQ_TAG_WIDTH-1:0]   out_rd_tag,
  output logic                       out_rd_lock,
  output logic                       out_dsc_valid,
  output logic [1:0]                 dsc_lane,
  output logic [2:0]                 out_dsc_slice,
  output logic [WORD_ADDR_WIDTH-1:0] out_dsc_word,
  output logic [2:0]                 out_dsc_op,
  output logic [WORD_WIDTH-1:0]      out_dsc_operand,
  output logic [WORD_WIDTH-1:0]      out_dsc_compare,
  output logic [REQ_TAG_WIDTH-1:0]   out_dsc_tag,
  output logic                       out_dsc_lock,

  // CREDITS AND READINESS, WESTWARD
  input  logic [NUM_SLICES-1:0]      slice_wr_credit,
  input  logic [NUM_SLICES-1:0]      slice_rd_credit,
  input  logic [NUM_SLICES-1:0]      slice_dsc_credit,
  input  logic [NUM_SLICES-1:0]      slice_ready,
  input  logic [NUM_SLICES-1:0]      east_wr_credit,
  input  logic [NUM_SLICES-1:0]      east_rd_credit,
  input  logic [NUM_SLICES-1:0]      east_dsc_credit,
  input  logic                       east_ready,
  output logic [NUM_SLICES-1:0]      west_wr_credit,
  output logic [NUM_SLICES-1:0]      west_rd_credit,
  output logic [NUM_SLICES-1:0]      west_dsc_credit,
  output logic                       west_ready
);

  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN + 4);

  logic [NUM_SLICES-1:0] own_column;
  logic [NUM_SLICES-1:0] east_columns;
  logic                  own_ready;

  function automatic logic [7:0] columns_east();
    for (int s = 0; s < 8; s++) begin
      columns_east[s] = ((s % 4) > COLUMN);
    end
  endfunction

  localparam logic [7:0] EAST_OF_BANK = columns_east();

  // VALID AND LANES
  always_ff @(posedge clk) begin
    if (rst) begin
      out_wr_valid <= 1'b0;
      out_rd_valid <= 1'b0;
      out_dsc_valid <= 1'b0;
      wr_lane <= '0;
      rd_lane <= '0;
      dsc_lane <= '0;
    end else begin
      out_wr_valid <= in_wr_valid && EAST_OF_BANK[in_wr_slice];
      out_rd_valid <= in_rd_valid && EAST_OF_BANK[in_rd_slice];
      out_dsc_valid <= in_dsc_valid && EAST_OF_BANK[in_dsc_slice];
      wr_lane <= {in_wr_valid && (in_wr_slice == SOUTH_SLICE), in_wr_valid && (in_wr_slice == NORTH_SLICE)};
      rd_lane <= {in_rd_valid && (in_rd_slice == SOUTH_SLICE), in_rd_valid && (in_rd_slice == NORTH_SLICE)};
      dsc_lane <= {in_dsc_valid && (in_dsc_slice == SOUTH_SLICE), in_dsc_valid && (in_dsc_slice == NORTH_SLICE)};
    end
  end

  // BUS DATA
  always_ff @(posedge clk) begin
    out_wr_slice <= in_wr_slice;
    out_wr_line <= in_wr_line;
    out_wr_data <= in_wr_data;
    out_wr_be <= in_wr_be;
    out_wr_lock <= in_wr_lock;
    out_rd_slice <= in_rd_slice;
    out_rd_line <= in_rd_line;
    out_rd_tag <= in_rd_tag;
    out_rd_lock <= in_rd_lock;
    out_dsc_slice <= in_dsc_slice;
    out_dsc_word <= in_dsc_word;
    out_dsc_op <= in_dsc_op;
    out_dsc_operand <= in_dsc_operand;
    out_dsc_compare <= in_dsc_compare;
    out_dsc_tag <= in_dsc_tag;
    out_dsc_lock <= in_dsc_lock;
  end

  // CREDIT HOP
  always_comb begin
    own_column = '0;
    east_columns = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      own_column[s] = ((s % 4) == COLUMN);
      east_columns[s] = ((s % 4) > COLUMN);
    end
  end

  assign own_ready = &(slice_ready | ~own_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      west_wr_credit <= '0;
      west_rd_credit <= '0;
      west_dsc_credit <= '0;
      west_ready <= 1'b0;
    end else begin
      west_wr_credit <= (slice_wr_credit & own_column) | (east_wr_credit & east_columns);
      west_rd_credit <= (slice_rd_credit & own_column) | (east_rd_credit & east_columns);
      west_dsc_credit <= (slice_dsc_credit & own_column) | (east_dsc_credit & east_columns);
      west_ready <= own_ready && east_ready;
    end
  end

endmodule
