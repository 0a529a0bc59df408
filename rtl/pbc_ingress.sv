// West ingress: port registers, route registers, input credits and the age-ordered hold rule.
module pbc_ingress
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // WEST PORTS
  input  logic                        req_wr_valid,
  output logic                        req_wr_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_WIDTH-1:0]       req_wr_addr,     // [5:0] ignored
  input  logic [DATA_WIDTH-1:0]       req_wr_data,
  input  logic [BE_WIDTH-1:0]         req_wr_be,
  input  logic                        req_rd_valid,
  output logic                        req_rd_ready,
  input  logic [ADDR_WIDTH-1:0]       req_rd_addr,     // [5:0] ignored
  input  logic [REQ_TAG_WIDTH-1:0]    req_rd_tag,
  input  logic                        req_dsc_valid,
  output logic                        req_dsc_ready,
  input  logic                        req_dsc_op,
  input  logic [ADDR_WIDTH-1:0]       req_dsc_addr,    // [2:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_WIDTH-1:0]       req_dsc_operand,
  input  logic [WORD_WIDTH-1:0]       req_dsc_compare,
  input  logic [REQ_TAG_WIDTH-1:0]    req_dsc_tag,

  // SLICE STATE
  input  logic                        slices_ready,
  input  logic [NUM_SLICES-1:0]       wr_credit_return,
  input  logic [NUM_SLICES-1:0]       rd_credit_return,
  input  logic [NUM_SLICES-1:0]       dsc_credit_return,

  // MAINTENANCE COMMAND
  input  logic                        maint_valid,
  input  logic [2:0]                  maint_op,
  input  logic [LINE_WIDTH-1:0]       maint_line,

  // LOCK RANGE TABLE
  output logic [LINE_WIDTH-1:0]       wr_port_line,
  output logic [LINE_WIDTH-1:0]       rd_port_line,
  output logic [LINE_WIDTH-1:0]       dsc_port_line,
  input  logic [15:0]                 wr_in_range,
  input  logic [15:0]                 rd_in_range,
  input  logic [15:0]                 dsc_in_range,

  // ROUTE REGISTERS TOWARD THE SPINE
  output logic                        wr_go,
  output logic [2:0]                  wr_slice,
  output logic [LINE_WIDTH-1:0]       wr_line,
  output logic [DATA_WIDTH-1:0]       wr_data,
  output logic [BE_WIDTH-1:0]         wr_be,
  output logic                        wr_lock,
  output logic                        rd_go,
  output logic [2:0]                  rd_slice,
  output logic [LINE_WIDTH-1:0]       rd_line,
  output logic [REQ_TAG_WIDTH-1:0]    rd_tag,
  output logic                        rd_lock,
  output logic                        dsc_go,
  output logic [2:0]                  dsc_slice,
  output logic [WORD_ADDR_WIDTH-1:0]  dsc_word,
  output logic [2:0]                  dsc_op,
  output logic [WORD_WIDTH-1:0]       dsc_operand,
  output logic [WORD_WIDTH-1:0]       dsc_compare,
  output logic [REQ_TAG_WIDTH-1:0]    dsc_tag,
  output logic                        dsc_lock
);

  localparam int STAMP_WIDTH = 8;
  localparam logic [STAMP_WIDTH-1:0] STAMP_WINDOW = 8'd96;   // oldest route entry against the stamp counter
  localparam int WR_PAYLOAD = DATA_WIDTH + BE_WIDTH;
  localparam int RD_PAYLOAD = REQ_TAG_WIDTH;
  localparam int DSC_PAYLOAD = 3 + 3 + 2 * WORD_WIDTH + REQ_TAG_WIDTH;
  localparam int CREDIT_WIDTH = 4;
  localparam int WR = 0;     // channel order is also the order of same-cycle acceptances
  localparam int DSC = 1;
  localparam int RD = 2;

  logic [STAMP_WIDTH-1:0] stamp;
  logic                   accept_enable;
  logic                   window_open;
  logic [2:0]             accepted;

  logic [2:0]                   port_waiting;
  logic [2:0][2:0]              port_slice;
  logic [2:0][STAMP_WIDTH-1:0]  port_stamp;
  logic [2:0]                   skid_valid;
  logic [2:0][2:0]              skid_slice;
  logic [2:0][STAMP_WIDTH-1:0]  skid_stamp;
  logic [2:0]                   route_valid;
  logic [2:0][2:0]              route_slice;
  logic [2:0][STAMP_WIDTH-1:0]  route_stamp;
  logic [2:0]                   route_lock;
  logic [2:0]                   go;
  logic [2:0]                   held;          // by an entry that cannot leave with it
  logic [2:0][2:0]              held_by_route; // [channel][earlier channel]
  logic [2:0]                   credit_ok;

  logic [WR_PAYLOAD-1:0]  wr_payload;
  logic [RD_PAYLOAD-1:0]  rd_payload;
  logic [DSC_PAYLOAD-1:0] dsc_payload;
  logic [LINE_WIDTH-1:0]  dsc_route_line;

  logic                   maint_pending;
  logic [2:0]             maint_pending_op;
  logic [LINE_WIDTH-1:0]  maint_pending_line;
  logic                   maint_taken;
  logic [3:0]             maint_wait;
  logic                   maint_hold;
  logic                   dsc_accept_enable;

  logic [7:0][CREDIT_WIDTH-1:0] wr_credits;    // entries past NUM_SLICES stay empty
  logic [7:0][CREDIT_WIDTH-1:0] rd_credits;
  logic [7:0][CREDIT_WIDTH-1:0] dsc_credits;

  assign accept_enable = slices_ready && window_open;
  assign dsc_accept_enable = accept_enable && !maint_hold;

  // CHANNELS
  /* verilator lint_off PINCONNECTEMPTY */
  pbc_ingress_queue #(
    .NUM_SLICES    (NUM_SLICES),
    .PAYLOAD_WIDTH (WR_PAYLOAD),
    .STAMP_WIDTH   (STAMP_WIDTH)
  ) u_wr_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (req_wr_valid),
    .in_line        (req_wr_addr[ADDR_WIDTH-1:6]),
    .in_payload     ({req_wr_be, req_wr_data}),
    .in_ready       (req_wr_ready),
    .accept_enable  (accept_enable),
    .stamp          (stamp),
    .accepted       (accepted[WR]),
    .insert_valid   (1'b0),
    .insert_line    ('0),
    .insert_payload ('0),
    .insert_taken   (),
    .port_line      (wr_port_line),
    .port_in_range  (wr_in_range),
    .port_waiting   (port_waiting[WR]),
    .port_slice     (port_slice[WR]),
    .port_stamp     (port_stamp[WR]),
    .skid_valid     (skid_valid[WR]),
    .skid_slice     (skid_slice[WR]),
    .skid_stamp     (skid_stamp[WR]),
    .route_valid    (route_valid[WR]),
    .route_slice    (route_slice[WR]),
    .route_stamp    (route_stamp[WR]),
    .route_line     (wr_line),
    .route_payload  (wr_payload),
    .route_lock     (route_lock[WR]),
    .route_go       (go[WR])
  );

  pbc_ingress_queue #(
    .NUM_SLICES    (NUM_SLICES),
    .PAYLOAD_WIDTH (RD_PAYLOAD),
    .STAMP_WIDTH   (STAMP_WIDTH)
  ) u_rd_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (req_rd_valid),
    .in_line        (req_rd_addr[ADDR_WIDTH-1:6]),
    .in_payload     (req_rd_tag),
    .in_ready       (req_rd_ready),
    .accept_enable  (accept_enable),
    .stamp          (stamp),
    .accepted       (accepted[RD]),
    .insert_valid   (1'b0),
    .insert_line    ('0),
    .insert_payload ('0),
    .insert_taken   (),
    .port_line      (rd_port_line),
    .port_in_range  (rd_in_range),
    .port_waiting   (port_waiting[RD]),
    .port_slice     (port_slice[RD]),
    .port_stamp     (port_stamp[RD]),
    .skid_valid     (skid_valid[RD]),
    .skid_slice     (skid_slice[RD]),
    .skid_stamp     (skid_stamp[RD]),
    .route_valid    (route_valid[RD]),
    .route_slice    (route_slice[RD]),
    .route_stamp    (route_stamp[RD]),
    .route_line     (rd_line),
    .route_payload  (rd_payload),
    .route_lock     (route_lock[RD]),
    .route_go       (go[RD])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Maintenance operations enter the descriptor channel only when it is empty, and a
  // command that has waited 15 cycles closes the descriptor port until it is taken, so a
  // steady descriptor stream cannot hold it back without bound.
  pbc_ingress_queue #(
    .NUM_SLICES    (NUM_SLICES),
    .PAYLOAD_WIDTH (DSC_PAYLOAD),
    .STAMP_WIDTH   (STAMP_WIDTH)
  ) u_dsc_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (req_dsc_valid),
    .in_line        (req_dsc_addr[ADDR_WIDTH-1:6]),
    .in_payload     ({req_dsc_tag, req_dsc_compare, req_dsc_operand, req_dsc_addr[5:3], 2'b00, req_dsc_op}),
    .in_ready       (req_dsc_ready),
    .accept_enable  (dsc_accept_enable),
    .stamp          (stamp),
    .accepted       (accepted[DSC]),
    .insert_valid   (maint_pending),
    .insert_line    (maint_pending_line),
    .insert_payload ({{(DSC_PAYLOAD - 3){1'b0}}, maint_pending_op}),
    .insert_taken   (maint_taken),
    .port_line      (dsc_port_line),
    .port_in_range  (dsc_in_range),
    .port_waiting   (port_waiting[DSC]),
    .port_slice     (port_slice[DSC]),
    .port_stamp     (port_stamp[DSC]),
    .skid_valid     (skid_valid[DSC]),
    .skid_slice     (skid_slice[DSC]),
    .skid_stamp     (skid_stamp[DSC]),
    .route_valid    (route_valid[DSC]),
    .route_slice    (route_slice[DSC]),
    .route_stamp    (route_stamp[DSC]),
    .route_line     (dsc_route_line),
    .route_payload  (dsc_payload),
    .route_lock     (route_lock[DSC]),
    .route_go       (go[DSC])
  );

  // ACCEPTANCE STAMPS
  // The counter moves only in cycles that accept a request, so requests of one cycle share a stamp
  // and the channel order breaks the tie. Acceptance stops while a route entry nears half the range.
  always_ff @(posedge clk) begin
    if (rst) begin
      stamp <= '0;
      window_open <= 1'b0;
    end else begin
      stamp <= stamp + STAMP_WIDTH'(accepted != '0);
      window_open <= 1'b1;
      for (int b = 0; b < 3; b++) begin
        if (route_valid[b] && (STAMP_WIDTH'(stamp - route_stamp[b]) >= STAMP_WINDOW)) begin
          window_open <= 1'b0;
        end
      end
    end
  end

  // CREDIT CHECK
  always_comb begin
    credit_ok[WR] = (wr_credits[route_slice[WR]] != '0);
    credit_ok[RD] = (rd_credits[route_slice[RD]] != '0);
    credit_ok[DSC] = (dsc_credits[route_slice[DSC]] != '0);
  end

  // HOLD RULE
  // A route entry waits while an older request to its slice is anywhere in ingress on another
  // channel. An older route entry of a channel that comes first in the slice's same-cycle order
  // does not hold it when both leave together.
  function automatic logic older(input logic [STAMP_WIDTH-1:0] stamp_a, input int channel_a,
                                 input logic [STAMP_WIDTH-1:0] stamp_b, input int channel_b);
    logic [STAMP_WIDTH-1:0] difference;
    difference = stamp_a - stamp_b;
    older = difference[STAMP_WIDTH-1] || ((difference == '0) && (channel_a < channel_b));
  endfunction

  always_comb begin
    held = '0;
    held_by_route = '0;
    for (int b = 0; b < 3; b++) begin
      for (int o = 0; o < 3; o++) begin
        if (o != b) begin
          if (route_valid[o] && (route_slice[o] == route_slice[b])
              && older(route_stamp[o], o, route_stamp[b], b)) begin
            if (o < b) begin
              held_by_route[b][o] = 1'b1;
            end else begin
              held[b] = 1'b1;
            end
          end
          if (skid_valid[o] && (skid_slice[o] == route_slice[b])
              && older(skid_stamp[o], o, route_stamp[b], b)) begin
            held[b] = 1'b1;
          end
          if (port_waiting[o] && (port_slice[o] == route_slice[b])
              && older(port_stamp[o], o, route_stamp[b], b)) begin
            held[b] = 1'b1;
          end
        end
      end
    end
  end

  assign go[WR] = route_valid[WR] && credit_ok[WR] && !held[WR];
  assign go[DSC] = route_valid[DSC] && credit_ok[DSC] && !held[DSC] && !(held_by_route[DSC][WR] && !go[WR]);
  assign go[RD] = route_valid[RD] && credit_ok[RD] && !held[RD] && !(held_by_route[RD][WR] && !go[WR])
                  && !(held_by_route[RD][DSC] && !go[DSC]);

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_credits <= '0;
      rd_credits <= '0;
      dsc_credits <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        wr_credits[s] <= CREDIT_WIDTH'(WR_CREDITS);
        rd_credits[s] <= CREDIT_WIDTH'(RD_CREDITS);
        dsc_credits[s] <= CREDIT_WIDTH'(DSC_CREDITS);
      end
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        wr_credits[s] <= wr_credits[s] + CREDIT_WIDTH'(wr_credit_return[s])
                         - CREDIT_WIDTH'(go[WR] && (route_slice[WR] == 3'(s)));
        rd_credits[s] <= rd_credits[s] + CREDIT_WIDTH'(rd_credit_return[s])
                         - CREDIT_WIDTH'(go[RD] && (route_slice[RD] == 3'(s)));
        dsc_credits[s] <= dsc_credits[s] + CREDIT_WIDTH'(dsc_credit_return[s])
                          - CREDIT_WIDTH'(go[DSC] && (route_slice[DSC] == 3'(s)));
      end
    end
  end

  // MAINTENANCE COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      maint_pending <= 1'b0;
    end else if (maint_valid) begin
      maint_pending <= 1'b1;
    end else if (maint_taken) begin
      maint_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || maint_valid || !maint_pending) begin
      maint_wait <= '0;
    end else if (!maint_hold) begin
      maint_wait <= maint_wait + 4'd1;
    end
  end

  assign maint_hold = maint_pending && (maint_wait == 4'd15);

  always_ff @(posedge clk) begin
    if (maint_valid) begin
      maint_pending_op <= maint_op;
      maint_pending_line <= maint_line;
    end
  end

  // ROUTE OUTPUTS
  assign wr_go = go[WR];
  assign wr_slice = route_slice[WR];
  assign wr_data = wr_payload[DATA_WIDTH-1:0];
  assign wr_be = wr_payload[WR_PAYLOAD-1:DATA_WIDTH];
  assign wr_lock = route_lock[WR];

  assign rd_go = go[RD];
  assign rd_slice = route_slice[RD];
  assign rd_tag = rd_payload;
  assign rd_lock = route_lock[RD];

  assign dsc_go = go[DSC];
  assign dsc_slice = route_slice[DSC];
  assign dsc_op = dsc_payload[2:0];
  assign dsc_word = {dsc_route_line, dsc_payload[5:3]};
  assign dsc_operand = dsc_payload[6 +: WORD_WIDTH];
  assign dsc_compare = dsc_payload[6 + WORD_WIDTH +: WORD_WIDTH];
  assign dsc_tag = dsc_payload[6 + 2 * WORD_WIDTH +: REQ_TAG_WIDTH];
  assign dsc_lock = route_lock[DSC];

endmodule
