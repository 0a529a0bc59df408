module pbc_tb_responses (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         armed,        // outputs are judged once the first core reset has acted
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [511:0] rsp_data,
  input  logic [15:0]  rsp_tag,
  input  logic [1:0]   rsp_status
);

  import pbc_ref_model_pkg::*;

  // SETTINGS
  int stall_percent;

  // STATE
  bit           waiting;
  logic [529:0] held;
  longint       last_response_cycle;

  initial begin
    stall_percent = 0;
    waiting = 1'b0;
    last_response_cycle = 0;
    rsp_ready = 1'b1;
  end

  always @(posedge clk) begin
    if (armed) begin
      if (waiting && !(rsp_valid && held == {rsp_data, rsp_tag, rsp_status})) begin
        bench_fail("response changed or dropped before RSP_READY");
      end
      if (rsp_valid && rsp_ready) begin
        model.check_response(rsp_tag, rsp_data, rsp_status, longint'(cycle));
        last_response_cycle = longint'(cycle);
      end
      waiting = rsp_valid && !rsp_ready;
      held = {rsp_data, rsp_tag, rsp_status};
    end else begin
      waiting = 1'b0;
    end
    rsp_ready <= stall_percent == 0 || $urandom_range(99) >= stall_percent;
  end

endmodule
