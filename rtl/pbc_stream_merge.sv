// Round-robin merge of upstream streams, each with a skid entry, and local queues.
module pbc_stream_merge #(
  parameter int WIDTH        = 8,
  parameter int UPSTREAMS    = 1,      // 0 to 2
  parameter int LOCALS       = 2,      // 0 to 4
  parameter int TERMS        = 1,      // head terms of each local queue
  parameter bit PACKETS      = 1'b0,   // keep a source until a beat with its last bit
  parameter int LAST_BIT     = 0,
  parameter int OUTPUT       = 0       // 0 register, 1 register and hold entry, 2 none
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  // Without upstreams or locals these inputs are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UPSTREAMS > 0 ? UPSTREAMS-1 : 0:0]                        up_valid,
  input  logic [UPSTREAMS > 0 ? UPSTREAMS-1 : 0:0][WIDTH-1:0]             up_data,
  output logic [UPSTREAMS > 0 ? UPSTREAMS-1 : 0:0]                        up_ready,
  input  logic [LOCALS > 0 ? LOCALS-1 : 0:0]                              local_valid,
  input  logic [LOCALS > 0 ? LOCALS-1 : 0:0][TERMS-1:0]                   local_select,
  input  logic [LOCALS > 0 ? LOCALS-1 : 0:0][TERMS-1:0][WIDTH-1:0]        local_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LOCALS > 0 ? LOCALS-1 : 0:0]                              local_pop,
  output logic                               out_valid,
  output logic [WIDTH-1:0]                   out_data,
  input  logic                               out_ready  // with no output register: this cycle's acceptance
);

  localparam int SOURCES = UPSTREAMS + LOCALS;

  logic [SOURCES-1:0]            request;
  logic [SOURCES-1:0]            eligible;
  logic [SOURCES-1:0]            grant;
  logic [WIDTH-1:0]              selected;
  logic [UPSTREAMS > 0 ? UPSTREAMS-1 : 0:0][1:0][WIDTH-1:0] up_term;   // {skid, wire} of each upstream
  logic                          can_load;
  logic                          fire;
  logic                          locked;
  logic [SOURCES-1:0]            locked_source;

  // UPSTREAM SKID ENTRIES
  for (genvar u = 0; u < UPSTREAMS; u++) begin : g_upstream
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             skid_clk;
    logic             transfer;
    logic             skid_load;

    assign transfer = up_valid[u] && up_ready[u];
    assign request[u] = skid_valid || transfer;
    assign skid_load = transfer && !(fire && grant[u]);
    assign up_term[u][1] = skid_data & {WIDTH{grant[u] && skid_valid}};
    assign up_term[u][0] = up_data[u] & {WIDTH{grant[u] && !skid_valid}};

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_valid <= 1'b0;
        up_ready[u] <= 1'b0;
      end else begin
        if (skid_load) begin
          skid_valid <= 1'b1;
        end else if (fire && grant[u]) begin
          skid_valid <= 1'b0;
        end
        up_ready[u] <= !(skid_load || (skid_valid && !(fire && grant[u])));
      end
    end

    pbc_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= up_data[u];
    end
  end

  if (UPSTREAMS == 0) begin : g_no_upstream
    assign up_ready = '0;
    assign up_term = '0;
  end

  // LOCAL QUEUES
  for (genvar l = 0; l < LOCALS; l++) begin : g_local
    assign request[UPSTREAMS + l] = local_valid[l];
    assign local_pop[l] = fire && grant[UPSTREAMS + l];
  end

  if (LOCALS == 0) begin : g_no_local
    assign local_pop = '0;
  end

  // ARBITRATION
  assign eligible = locked ? (request & locked_source) : request;
  assign fire = (eligible != '0) && can_load;

  pbc_round_robin #(
    .REQUESTERS (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (eligible),
    .advance (fire),
    .grant   (grant)
  );

  // SELECTION
  // One flat AND-OR over every skid entry, input and queue entry, each with its own select.
  always_comb begin
    selected = '0;
    for (int u = 0; u < UPSTREAMS; u++) begin
      selected = selected | up_term[u][1] | up_term[u][0];
    end
    for (int l = 0; l < LOCALS; l++) begin
      for (int t = 0; t < TERMS; t++) begin
        selected = selected | (local_data[l][t] & {WIDTH{grant[UPSTREAMS + l] && local_select[l][t]}});
      end
    end
  end

  // PACKET LOCK
  if (PACKETS) begin : g_packets
    always_ff @(posedge clk) begin
      if (rst) begin
        locked <= 1'b0;
        locked_source <= '0;
      end else if (fire) begin
        locked <= !selected[LAST_BIT];
        locked_source <= grant;
      end
    end
  end else begin : g_no_packets
    assign locked = 1'b0;
    assign locked_source = '0;
  end

  // OUTPUT
  // The hold entry is for a ready that comes from a pin, so that the arbiter sees only registers.
  if (OUTPUT == 2) begin : g_open
    assign can_load = out_ready;
    assign out_valid = fire;
    assign out_data = selected;
  end else if (OUTPUT == 1) begin : g_hold
    pbc_output_stage #(
      .WIDTH (WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (fire),
      .in_data   (selected),
      .in_ready  (can_load),
      .out_valid (out_valid),
      .out_data  (out_data),
      .out_ready (out_ready)
    );
  end else begin : g_register
    logic out_clk;

    assign can_load = !out_valid || out_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else if (can_load) begin
        out_valid <= fire;
      end
    end

    pbc_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (fire),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= selected;
    end
  end

endmodule
