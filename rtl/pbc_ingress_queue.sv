// One west request channel: port register, skid entry and route register.
module pbc_ingress_queue
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES    = 8,
  parameter int PAYLOAD_WIDTH = 16,
  parameter int STAMP_WIDTH   = 8,
  parameter int LOCK_RANGES   = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // WEST PINS
  input  logic                     in_valid,
  input  logic [LINE_WIDTH-1:0]    in_line,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     in_ready,
  input  logic                     accept_enable,
  input  logic [STAMP_WIDTH-1:0]   stamp,
  output logic                     accepted,

  // INSERTION INTO AN EMPTY CHANNEL
  input  logic                     insert_valid,
  input  logic [LINE_WIDTH-1:0]    insert_line,
  input  logic [PAYLOAD_WIDTH-1:0] insert_payload,
  output logic                     insert_taken,

  // LOCK RANGE COMPARISON OF THE PORT REGISTER
  output logic [LINE_WIDTH-1:0]    port_line,
  input  logic [LOCK_RANGES-1:0]   port_in_range,

  // ENTRIES SEEN BY THE HOLD RULE
  output logic                     port_waiting,
  output logic [2:0]               port_slice,
  output logic [STAMP_WIDTH-1:0]   port_stamp,
  output logic                     skid_valid,
  output logic [2:0]               skid_slice,
  output logic [STAMP_WIDTH-1:0]   skid_stamp,
  output logic                     route_valid,
  output logic [2:0]               route_slice,
  output logic [STAMP_WIDTH-1:0]   route_stamp,
  output logic [LINE_WIDTH-1:0]    route_line,
  output logic [PAYLOAD_WIDTH-1:0] route_payload,
  output logic                     route_lock,
  input  logic                     route_go
);

  // PORT REGISTER
  logic                     port_valid;
  logic                     port_held;
  logic [PAYLOAD_WIDTH-1:0] port_payload;
  logic [2:0]               port_hash;

  // SKID ENTRY
  logic [LINE_WIDTH-1:0]    skid_line;
  logic [PAYLOAD_WIDTH-1:0] skid_payload;
  logic [LOCK_RANGES-1:0]   skid_in_range;
  logic                     skid_clk;

  // ROUTE REGISTER
  logic [LOCK_RANGES-1:0]   route_in_range;
  logic                     port_clk;
  logic                     route_clk;

  // MOVES
  logic       route_free;
  logic       skid_to_route;
  logic       port_to_route;
  logic       port_to_skid;
  logic       port_moves;
  logic       route_valid_next;
  logic       skid_valid_next;
  logic       port_valid_next;
  logic [2:0] insert_hash;

  pbc_hash #(
    .NUM_SLICES (NUM_SLICES)
  ) u_port_hash (
    .line  (port_line),
    .slice (port_hash)
  );

  pbc_hash #(
    .NUM_SLICES (NUM_SLICES)
  ) u_insert_hash (
    .line  (insert_line),
    .slice (insert_hash)
  );

  assign accepted = in_valid && in_ready;
  assign route_free = !route_valid || route_go;
  assign skid_to_route = route_free && skid_valid;
  assign port_to_route = route_free && !skid_valid && port_valid;
  assign port_to_skid = port_valid && (route_free == skid_valid);
  assign port_moves = port_to_route || port_to_skid;
  assign insert_taken = insert_valid && !route_valid && !port_valid;

  assign route_valid_next = (route_valid && !route_go) || skid_to_route || port_to_route || insert_taken;
  assign skid_valid_next = port_to_skid || (skid_valid && !skid_to_route);
  assign port_valid_next = (port_valid && !port_moves) || accepted;

  // CONTROL
  // Ready is registered, so it promises room for one more request: it drops once all three entries would be full.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      port_valid <= 1'b0;
      port_held <= 1'b0;
      skid_valid <= 1'b0;
      route_valid <= 1'b0;
    end else begin
      in_ready <= accept_enable && !(route_valid_next && skid_valid_next && port_valid_next);
      port_valid <= port_valid_next;
      port_held <= port_valid && !port_moves;
      skid_valid <= skid_valid_next;
      route_valid <= route_valid_next;
    end
  end

  // A request that has waited a cycle in the port register can be older than a route register
  // of another channel; by then its registered hash is valid.
  assign port_waiting = port_valid && port_held;

  // PORT DATA
  // Ready promises that the port register is free or emptying, so it loads whenever ready is high.
  pbc_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (in_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_line <= in_line;
    port_payload <= in_payload;
    port_stamp <= stamp;
  end

  always_ff @(posedge clk) begin
    port_slice <= port_hash;
  end

  // SKID DATA
  pbc_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (port_to_skid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= port_line;
    skid_payload <= port_payload;
    skid_slice <= port_hash;
    skid_stamp <= port_stamp;
    skid_in_range <= port_in_range;
  end

  // ROUTE DATA
  pbc_clock_gate u_route_gate (
    .clk     (clk),
    .enable  (route_free),
    .scan_en (scan_en),
    .gclk    (route_clk)
  );

  always_ff @(posedge route_clk) begin
    if (skid_valid) begin
      route_line <= skid_line;
      route_payload <= skid_payload;
      route_slice <= skid_slice;
      route_stamp <= skid_stamp;
      route_in_range <= skid_in_range;
    end else if (port_valid) begin
      route_line <= port_line;
      route_payload <= port_payload;
      route_slice <= port_hash;
      route_stamp <= port_stamp;
      route_in_range <= port_in_range;
    end else begin
      route_line <= insert_line;
      route_payload <= insert_payload;
      route_slice <= insert_hash;
      route_stamp <= stamp;
      route_in_range <= '0;
    end
  end

  assign route_lock = |route_in_range;

endmodule
