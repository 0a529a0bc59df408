// Slice output register: responses, credit returns and event pulses.
module pbc_slice_response (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // UPDATE REGISTER
  input  logic         r6_go,
  input  logic         r6_rsp_line,
  input  logic         r6_rsp_dsc,
  input  logic [15:0]  r6_tag,
  input  logic [1:0]   r6_status,
  input  logic [511:0] r6_data,
  input  logic [63:0]  r6_old,

  // HIT REGISTER
  input  logic         r3_go,
  input  logic         r3_commit,
  input  logic [1:0]   r3_bus,
  input  logic         r3_maint_done,
  input  logic [7:0]   r3_events,
  input  logic         wb_maint_done,

  output logic         rsp_line_valid,
  output logic [511:0] rsp_line_data,
  output logic [15:0]  rsp_line_tag,
  output logic [1:0]   rsp_line_status,
  output logic         rsp_dsc_valid,
  output logic [63:0]  rsp_dsc_data,
  output logic [15:0]  rsp_dsc_tag,
  output logic [1:0]   rsp_dsc_status,
  output logic         wr_credit,
  output logic         rd_credit,
  output logic         dsc_credit,
  output logic         maint_done,
  output logic [7:0]   events
);

  logic line_load;
  logic line_clk;

  // CONTROL PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_line_valid <= 1'b0;
      rsp_dsc_valid  <= 1'b0;
      wr_credit      <= 1'b0;
      rd_credit      <= 1'b0;
      dsc_credit     <= 1'b0;
      maint_done     <= 1'b0;
      events         <= '0;
    end else begin
      rsp_line_valid <= line_load;
      rsp_dsc_valid  <= r6_go && r6_rsp_dsc;
      wr_credit      <= r3_commit && (r3_bus == 2'd0);
      dsc_credit     <= r3_commit && (r3_bus == 2'd1);
      rd_credit      <= r3_commit && (r3_bus == 2'd2);
      maint_done     <= (r3_go && r3_maint_done) || wb_maint_done;
      events         <= r3_go ? r3_events : '0;
    end
  end

  // LINE RESPONSE
  assign line_load = r6_go && r6_rsp_line;

  pbc_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_load),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    rsp_line_data   <= r6_data;
    rsp_line_tag    <= r6_tag;
    rsp_line_status <= r6_status;
  end

  // DESCRIPTOR RESPONSE
  always_ff @(posedge clk) begin
    if (r6_go && r6_rsp_dsc) begin
      rsp_dsc_data   <= r6_old;
      rsp_dsc_tag    <= r6_tag;
      rsp_dsc_status <= r6_status;
    end
  end

endmodule
