// Lock-range table at the west end, with its comparators for the three port registers.
module pbc_lock_table
  import pbc_pkg::*;
#(
  parameter int LOCK_RANGES = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // REGISTER BUS
  input  logic                          bus_valid,
  input  logic [1:0]                    bus_kind,
  input  logic [5:0]                    bus_index,   // {entry, word}
  input  logic [3:0]                    bus_strobe,
  input  logic [35:0]                   bus_data,
  output logic                          ack_valid,
  output logic [31:0]                   ack_data,

  // MAINTENANCE COMMAND TO INGRESS
  output logic                          maint_valid,
  output logic [2:0]                    maint_op,
  output logic [LINE_WIDTH-1:0]         maint_line,

  // COMPARISONS
  input  logic [LINE_WIDTH-1:0]         wr_line,
  input  logic [LINE_WIDTH-1:0]         rd_line,
  input  logic [LINE_WIDTH-1:0]         dsc_line,
  output logic [LOCK_RANGES-1:0]        wr_in_range,
  output logic [LOCK_RANGES-1:0]        rd_in_range,
  output logic [LOCK_RANGES-1:0]        dsc_in_range
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_MAINT = 2'd2;

  logic                    request_valid;
  logic [1:0]              request_kind;
  logic [5:0]              request_index;
  logic [3:0]              request_strobe;
  logic [35:0]             request_data;

  logic [LOCK_RANGES-1:0][LINE_WIDTH-1:0] base;
  logic [LOCK_RANGES-1:0][LINE_WIDTH-1:0] limit;
  logic [LOCK_RANGES-1:0]  enable;
  logic [31:0]             image;
  logic [31:0]             mask;
  logic [31:0]             merged;
  logic                    write_valid;
  logic [5:0]              write_index;
  logic [31:0]             write_image;

  // MAGNITUDE COMPARE
  // Written as a tree of (less, equal) pairs, so that its depth grows with the log of the width:
  // 96 of these sit between the port registers and the route registers.
  function automatic logic below(input logic [LINE_WIDTH-1:0] a, input logic [LINE_WIDTH-1:0] b);
    logic [63:0] less;
    logic [63:0] equal;
    less = '0;
    equal = '1;
    for (int k = 0; k < LINE_WIDTH; k++) begin
      less[k] = !a[k] && b[k];
      equal[k] = (a[k] == b[k]);
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int k = 0; k + span < 64; k = k + 2 * span) begin
        less[k] = less[k + span] || (equal[k + span] && less[k]);
        equal[k] = equal[k + span] && equal[k];
      end
    end
    below = less[0];
  endfunction

  // BUS CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= bus_kind;
    request_index <= bus_index;
    request_strobe <= bus_strobe;
    request_data <= bus_data;
  end

  // REGISTER IMAGE
  always_comb begin
    image = '0;
    for (int i = 0; i < LOCK_RANGES; i++) begin
      if (request_index[5:2] == 4'(i)) begin
        case (request_index[1:0])
          2'd0: image = {base[i][25:0], 6'b0};
          2'd1: image = {24'b0, base[i][LINE_WIDTH-1:26]};
          2'd2: image = {limit[i][25:0], 6'b0};
          default: image = {enable[i], 23'b0, limit[i][LINE_WIDTH-1:26]};
        endcase
      end
    end
  end

  assign mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign merged = (image & ~mask) | (request_data[31:0] & mask);

  // WRITE STAGE
  // The merged word is registered before it reaches the 64 words of the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= request_valid && (request_kind == KIND_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    write_index <= request_index;
    write_image <= merged;
  end

  // ENTRIES
  // Each word of an entry has its own clock gate; reset opens every gate so that the table clears.
  for (genvar i = 0; i < LOCK_RANGES; i++) begin : g_entry
    logic [3:0]            word_clk;
    logic [3:0]            word_load;
    logic [25:0]           base_low;
    logic [7:0]            base_high;
    logic [25:0]           limit_low;
    logic [7:0]            limit_high;
    logic                  range_enable;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_load[w] = rst || (write_valid && (write_index == 6'(4 * i + w)));

      pbc_clock_gate u_gate (
        .clk     (clk),
        .enable  (word_load[w]),
        .scan_en (scan_en),
        .gclk    (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      base_low <= rst ? '0 : write_image[31:6];
    end

    always_ff @(posedge word_clk[1]) begin
      base_high <= rst ? '0 : write_image[7:0];
    end

    always_ff @(posedge word_clk[2]) begin
      limit_low <= rst ? '0 : write_image[31:6];
    end

    always_ff @(posedge word_clk[3]) begin
      limit_high <= rst ? '0 : write_image[7:0];
      range_enable <= rst ? 1'b0 : write_image[31];
    end

    assign base[i] = {base_high, base_low};
    assign limit[i] = {limit_high, limit_low};
    assign enable[i] = range_enable;

    // COMPARATORS
    assign wr_in_range[i] = enable[i] && !below(wr_line, base[i]) && !below(limit[i], wr_line);
    assign rd_in_range[i] = enable[i] && !below(rd_line, base[i]) && !below(limit[i], rd_line);
    assign dsc_in_range[i] = enable[i] && !below(dsc_line, base[i]) && !below(limit[i], dsc_line);
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      maint_valid <= 1'b0;
    end else begin
      ack_valid <= write_valid || (request_valid && (request_kind == KIND_READ));
      maint_valid <= request_valid && (request_kind == KIND_MAINT);
    end
  end

  always_ff @(posedge clk) begin
    ack_data <= image;
    maint_line <= request_data[LINE_WIDTH-1:0];
    case (request_data[35:34])
      2'd1: maint_op <= OP_CLEAN;
      2'd2: maint_op <= OP_INVALIDATE;
      default: maint_op <= OP_UNLOCK;
    endcase
  end

endmodule
