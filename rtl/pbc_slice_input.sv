// Slice input register (S0): every request, fill beat and B response is registered at the port.
module pbc_slice_input (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   cfg_lock_limit,
  input  logic         wr_valid,
  input  logic [33:0]  wr_line,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_be,
  input  logic         wr_lock,
  input  logic         rd_valid,
  input  logic [33:0]  rd_line,
  input  logic [15:0]  rd_tag,
  input  logic         rd_lock,
  input  logic         dsc_valid,
  input  logic [2:0]   dsc_op,
  input  logic [36:0]  dsc_word,
  input  logic [63:0]  dsc_operand,
  input  logic [63:0]  dsc_compare,
  input  logic [15:0]  dsc_tag,
  input  logic         dsc_lock,
  input  logic         fill_valid,
  input  logic [1:0]   fill_tracker,
  input  logic [255:0] fill_data,
  input  logic         fill_last,
  input  logic         fill_error,
  input  logic         wb_done,

  output logic [2:0]   lock_limit,
  output logic         write_valid,
  output logic [33:0]  write_line,
  output logic [511:0] write_data,
  output logic [63:0]  write_enables,
  output logic         write_lock,
  output logic         read_valid,
  output logic [33:0]  read_line,
  output logic [15:0]  read_tag,
  output logic         read_lock,
  output logic         descriptor_valid,
  output logic [2:0]   descriptor_op,
  output logic [36:0]  descriptor_word,
  output logic [63:0]  descriptor_operand,
  output logic [63:0]  descriptor_compare,
  output logic [15:0]  descriptor_tag,
  output logic         descriptor_lock,
  output logic         beat_valid,
  output logic [1:0]   beat_tracker,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_error,
  output logic         wb_done_valid
);

  // VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid      <= 1'b0;
      read_valid       <= 1'b0;
      descriptor_valid <= 1'b0;
      beat_valid       <= 1'b0;
      wb_done_valid    <= 1'b0;
    end else begin
      write_valid      <= wr_valid;
      read_valid       <= rd_valid;
      descriptor_valid <= dsc_valid;
      beat_valid       <= fill_valid;
      wb_done_valid    <= wb_done;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    lock_limit         <= cfg_lock_limit;
    write_line         <= wr_line;
    write_data         <= wr_data;
    write_enables      <= wr_be;
    write_lock         <= wr_lock;
    read_line          <= rd_line;
    read_tag           <= rd_tag;
    read_lock          <= rd_lock;
    descriptor_op      <= dsc_op;
    descriptor_word    <= dsc_word;
    descriptor_operand <= dsc_operand;
    descriptor_compare <= dsc_compare;
    descriptor_tag     <= dsc_tag;
    descriptor_lock    <= dsc_lock;
    beat_tracker       <= fill_tracker;
    beat_data          <= fill_data;
    beat_last          <= fill_last;
    beat_error         <= fill_error;
  end

endmodule
