// Shared sizes, encodings and queue depths of the packet buffer cache.
package pbc_pkg;

  // ADDRESSING
  localparam int ADDR_WIDTH      = 40;
  localparam int LINE_WIDTH      = 34;   // addr[39:6]
  localparam int WORD_ADDR_WIDTH = 37;   // addr[39:3]
  localparam int SET_WIDTH       = 6;    // addr[11:6]
  localparam int TAG_WIDTH       = 28;   // addr[39:12]
  localparam int DATA_WIDTH      = 512;
  localparam int BE_WIDTH        = 64;
  localparam int WORD_WIDTH      = 64;
  localparam int REQ_TAG_WIDTH   = 16;
  localparam int BEAT_WIDTH      = 256;  // miss and fill path of a slice

  // SLICE ORGANIZATION
  localparam int WAYS            = 8;
  localparam int SETS            = 64;
  localparam int WAY_BITS        = 32;   // tag 28, valid, dirty, lock, parity
  localparam int TRACKERS        = 4;    // miss trackers per slice
  localparam int WB_BUFFERS      = 2;    // write-back data buffers per slice
  localparam int WB_TRACKERS     = 8;    // write-back addresses held until B

  // DESCRIPTOR AND MAINTENANCE OPCODES (slice descriptor bus)
  localparam logic [2:0] OP_FETCH_ADD = 3'd0;
  localparam logic [2:0] OP_CMP_SWAP  = 3'd1;
  localparam logic [2:0] OP_CLEAN     = 3'd4;
  localparam logic [2:0] OP_INVALIDATE = 3'd5;
  localparam logic [2:0] OP_UNLOCK    = 3'd6;

  // RESPONSE STATUS BITS
  localparam int STATUS_BUS_ERROR = 0;   // the line came from an AXI4 read with an error response
  localparam int STATUS_CAS_FAIL  = 1;   // compare-and-swap found another value

  // SLICE EVENT PULSES
  localparam int EV_READ_HIT      = 0;
  localparam int EV_READ_MISS     = 1;
  localparam int EV_WRITE_HIT     = 2;
  localparam int EV_WRITE_MISS    = 3;
  localparam int EV_DESCRIPTOR    = 4;
  localparam int EV_WRITEBACK     = 5;
  localparam int EV_LOCK_OVERFLOW = 6;
  localparam int EV_PARITY_ERROR  = 7;
  localparam int EVENTS           = 8;

  // CREDITS: slice input queues, response and miss paths
  localparam int WR_CREDITS      = 6;
  localparam int RD_CREDITS      = 6;
  localparam int DSC_CREDITS     = 12;
  localparam int RSP_LINE_CREDITS = 2;
  localparam int RSP_DSC_CREDITS = 8;
  localparam int MISS_RD_CREDITS = 2;
  localparam int MISS_WB_CREDITS = 2;    // beats, one line
  localparam int FILL_CREDITS    = 1;    // lines

  // AXI4 MISS PORT
  localparam int AXI_ID_WIDTH    = 5;    // {slice, tracker} on reads, {slice, 2'b00} on writes

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 20;  // about 870 flops a chain
  localparam int TOP_SCAN_CHAINS   = 48;  // clk domain of the top
  localparam int LITE_SCAN_CHAINS  = 2;   // lite_clk domain

endpackage
