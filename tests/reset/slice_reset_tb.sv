// Four-state reset testbench that checks the control outputs of the placed slice netlist once rst_n has been held for the core minimum.
`timescale 1ns/1ps
module slice_reset_tb;

  localparam int RESET_CYCLES  = 8;     // clk cycles, as rst_n at the top's pin
  localparam int SETTLE_CYCLES = 200;   // clk cycles watched after the release
  localparam int PERIOD_PS     = 741;

  logic clk;
  logic rst_n;

  // OUTPUTS UNDER CHECK
  logic       ready;
  logic       wr_credit;
  logic       rd_credit;
  logic       dsc_credit;
  logic       rsp_line_valid;
  logic       rsp_dsc_valid;
  logic       maint_done;
  logic       miss_rd_valid;
  logic       miss_wb_valid;
  logic       fill_credit;
  logic [7:0] events;

  // The data inputs stay unknown and every valid input low; the credit returns are low too.
  pbc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (20'b0),
    .scan_out        (),
    .cfg_lock_limit  (3'd4),
    .ready           (ready),
    .wr_valid        (1'b0),
    .wr_credit       (wr_credit),
    .rd_valid        (1'b0),
    .rd_credit       (rd_credit),
    .dsc_valid       (1'b0),
    .dsc_credit      (dsc_credit),
    .rsp_line_valid  (rsp_line_valid),
    .rsp_line_credit (1'b0),
    .rsp_dsc_valid   (rsp_dsc_valid),
    .rsp_dsc_credit  (1'b0),
    .maint_done      (maint_done),
    .miss_rd_valid   (miss_rd_valid),
    .miss_rd_credit  (1'b0),
    .miss_wb_valid   (miss_wb_valid),
    .miss_wb_credit  (1'b0),
    .fill_valid      (1'b0),
    .fill_credit     (fill_credit),
    .wb_done         (1'b0),
    .wb_error        (1'b0),
    .events          (events)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
      clk = 1'b1;
      #((PERIOD_PS / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // CHECK
  logic [17:0] outputs;
  assign outputs = {ready, wr_credit, rd_credit, dsc_credit, rsp_line_valid, rsp_dsc_valid, maint_done,
                    miss_rd_valid, miss_wb_valid, fill_credit, events};

  string names [18] = '{"ready", "wr_credit", "rd_credit", "dsc_credit", "rsp_line_valid", "rsp_dsc_valid",
                        "maint_done", "miss_rd_valid", "miss_wb_valid", "fill_credit", "events[7]",
                        "events[6]", "events[5]", "events[4]", "events[3]", "events[2]", "events[1]",
                        "events[0]"};

  bit watched;
  bit seen [18];
  int cycle;
  int unknowns;
  int ready_cycle;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (watched) begin
      for (int index = 0; index < 18; index++) begin
        if ($isunknown(outputs[17 - index]) && !seen[index]) begin
          seen[index] = 1'b1;
          unknowns++;
          $error("reset: %s is %b at clk cycle %0d, after the reset", names[index], outputs[17 - index], cycle);
        end
      end
      if (ready_cycle < 0 && ready === 1'b1) ready_cycle = cycle;
    end
  end

  // RESET
  initial begin
    cycle = 0;
    unknowns = 0;
    ready_cycle = -1;
    watched = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watched = 1'b1;
    $display("reset: rst_n low for %0d clk cycles, released at clk cycle %0d", RESET_CYCLES, cycle);

    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (ready_cycle < 0) begin
      $error("reset: ready did not rise within %0d clk cycles of the release", SETTLE_CYCLES);
      unknowns++;
    end else begin
      $display("reset: ready high from clk cycle %0d", ready_cycle);
    end
    if (unknowns != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "reset: %0d unknown control outputs after reset", unknowns);
    end
    $display("reset: no control output of the slice netlist unknown after reset");
    $display("BENCH PASS");
    $finish;
  end

endmodule
