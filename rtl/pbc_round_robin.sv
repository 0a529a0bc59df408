// Round-robin grant among a few requesters.
module pbc_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,  // the grant is used this cycle
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0]   priority_mask;   // requesters at or above the pointer
  logic [REQUESTERS-1:0]   masked;
  logic [REQUESTERS-1:0]   masked_first;
  logic [REQUESTERS-1:0]   plain_first;
  logic [REQUESTERS-1:0]   next_mask;

  // FIRST REQUESTER, WITH AND WITHOUT THE MASK
  assign masked = request & priority_mask;

  always_comb begin
    masked_first = '0;
    plain_first = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (masked[i]) begin
        masked_first = '0;
        masked_first[i] = 1'b1;
      end
      if (request[i]) begin
        plain_first = '0;
        plain_first[i] = 1'b1;
      end
    end
  end

  assign grant = (masked != '0) ? masked_first : plain_first;

  // POINTER MOVES PAST THE WINNER
  always_comb begin
    next_mask = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int j = 0; j < i; j++) begin
        if (grant[j]) begin
          next_mask[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (advance && (request != '0)) begin
      priority_mask <= (next_mask != '0) ? next_mask : '1;
    end
  end

endmodule
