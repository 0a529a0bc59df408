// Scan shift testbench that flushes a known pattern through every chain of a placed netlist.
module scan_tb #(
  parameter int CHAINS = 20,
  parameter int SPARE  = 256    // bits compared beyond the longest chain
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LENGTH = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT CLOCK
  always #2.0 clk = !clk;

  // CHAINS
  logic [16:0] chain_word [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  string       chain_file;
  int          longest;

  // PATTERN
  // Each chain gets its own sequence, so that two chains that are crossed or joined differ.
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][MAX_LENGTH + SPARE];

  function automatic logic [31:0] advance(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // CHECK
  int errors [CHAINS];
  int compared [CHAINS];
  int failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "scan: no +chains=FILE given");
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = int'(chain_word[chain][15:0]);
      inverted[chain] = chain_word[chain][16];
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain]     = 32'h9e37_79b9 ^ (32'(chain) * 32'h0101_0101) ^ 32'h1;
      errors[chain]   = 0;
      compared[chain] = 0;
    end
    if (longest > MAX_LENGTH) $fatal(1, "scan: a chain of %0d flops is longer than the bench allows", longest);

    // Input t is taken by the first flop at rising edge t + 1, and leaves the chain after
    // its length in edges. Each falling edge first checks the outputs and then drives the
    // next input.
    for (int step = 0; step < longest + SPARE; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && step >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][step - length[chain]] ^ inverted[chain])) begin
            if (errors[chain] == 0) begin
              $display("scan: chain %0d differs first after %0d edges: %b, expected %b", chain, step,
                       scan_out[chain], sent[chain][step - length[chain]] ^ inverted[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain][step] = lfsr[chain][0];
        scan_in[chain]    = lfsr[chain][0];
        lfsr[chain]       = advance(lfsr[chain]);
      end
      @(negedge clk);
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("scan: chain %0d FAIL, it has no traced length", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", chain, length[chain],
                 errors[chain], compared[chain]);
        failed++;
      end else begin
        $display("scan: chain %0d ok, %0d flops, %s, %0d bits", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "scan: %0d of %0d chains fail", failed, CHAINS);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
