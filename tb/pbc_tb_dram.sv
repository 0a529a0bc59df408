module pbc_tb_dram (
  input  logic         clk,
  input  logic         rst_n,          // port reset, taken with the block's core reset
  input  logic [63:0]  cycle,

  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [4:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import pbc_ref_model_pkg::*;

  // SETTINGS
  int read_latency;       // cycles from AR to the earliest R
  int write_latency;      // cycles from the W beat to the earliest B
  int read_queue_depth;   // reads accepted and not yet answered
  int stall_percent;      // chance that a ready output is held low in a cycle
  int read_jitter;        // extra random latency, which reorders R across IDs
  int write_jitter;       // the same for B
  bit reorder;            // B and R taken at random among those due
  int extra_latency[line_t];   // more read latency for single lines

  // STATISTICS
  int ar_count;
  int aw_count;
  int ar_lines[line_t];
  int aw_lines[line_t];
  int writes_open[line_t];   // AW seen, B not yet taken
  int reads_open[bit [4:0]]; // AR taken, R not yet taken
  int slice_writes[bit [2:0]];
  int aw_taken;
  int w_taken;
  int overlapping_writes;

  typedef struct {
    bit [4:0] id;
    line_t    line;
    longint   due;
    data_t    data;
    bit [1:0] resp;
  } beat_t;

  beat_t    read_queue[$];
  beat_t    write_queue[$];
  beat_t    write_addresses[$];
  data_t    write_data[$];
  bit       r_busy;
  beat_t    r_current;
  bit       b_busy;
  beat_t    b_current;

  // previous cycle's handshake signals, for the stability checks
  logic         aw_waiting;
  logic [57:0]  aw_held;
  logic         w_waiting;
  logic [576:0] w_held;
  logic         ar_waiting;
  logic [57:0]  ar_held;

  initial begin
    read_latency     = 100;
    write_latency    = 100;
    read_queue_depth = 64;
    stall_percent    = 0;
    read_jitter      = 0;
    write_jitter     = 0;
    reorder          = 1'b1;
    clear_statistics();
  end

  function automatic void clear_statistics();
    ar_count = 0;
    aw_count = 0;
    overlapping_writes = 0;
    ar_lines.delete();
    aw_lines.delete();
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && write_addresses.size() == 0 &&
           write_data.size() == 0 && !r_busy && !b_busy;
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  // Index of the queue entry to answer next: due, and oldest of its ID.
  function automatic int pick(ref beat_t queue[$]);
    int  choices[$];
    bit  seen[bit [4:0]];
    for (int i = 0; i < queue.size(); i++) begin
      if (!seen.exists(queue[i].id)) begin
        seen[queue[i].id] = 1'b1;
        if (queue[i].due <= longint'(cycle)) choices.push_back(i);
      end
    end
    if (choices.size() == 0) return -1;
    if (!reorder) return choices[0];
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      read_queue.delete();
      write_queue.delete();
      write_addresses.delete();
      write_data.delete();
      writes_open.delete();
      reads_open.delete();
      slice_writes.delete();
      aw_taken = 0;
      w_taken = 0;
      r_busy = 1'b0;
      b_busy = 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      ar_waiting <= 1'b0;
    end else begin
      beat_t entry;
      int    index;

      // PROTOCOL CHECKS
      if (aw_waiting && !(awvalid && aw_held == {awid, awaddr, awlen, awsize, awburst})) begin
        bench_fail("AW changed or dropped before AWREADY");
      end
      if (w_waiting && !(wvalid && w_held == {wdata, wstrb, wlast})) begin
        bench_fail("W changed or dropped before WREADY");
      end
      if (ar_waiting && !(arvalid && ar_held == {arid, araddr, arlen, arsize, arburst})) begin
        bench_fail("AR changed or dropped before ARREADY");
      end
      aw_waiting <= awvalid && !awready;
      aw_held <= {awid, awaddr, awlen, awsize, awburst};
      w_waiting <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};
      ar_waiting <= arvalid && !arready;
      ar_held <= {arid, araddr, arlen, arsize, arburst};

      // A W beat is offered with its AW, and the next pair only once both are taken.
      if (awvalid && !wvalid && aw_taken == w_taken) bench_fail("AWVALID without WVALID");
      if (awvalid && aw_taken > w_taken) bench_fail("AW offered before the W of the previous AW was taken");
      if (wvalid && w_taken > aw_taken) bench_fail("W offered before the AW of the previous W was taken");

      // READ ADDRESS
      if (arvalid && arready) begin
        entry.id   = arid;
        entry.line = araddr[39:6];
        entry.due  = longint'(cycle) + read_latency + (read_jitter > 0 ? $urandom_range(read_jitter) : 0);
        if (extra_latency.exists(entry.line)) entry.due += extra_latency[entry.line];
        entry.data = model.dram_value(entry.line);
        entry.resp = model.read_error.exists(entry.line) ? RESP_SLVERR : RESP_OKAY;
        if (arlen != 0 || arsize != 3'd6 || arburst != 2'b01 || araddr[5:0] != 0) begin
          bench_fail($sformatf("AR len %0d size %0d burst %0d addr %h is not one aligned 64-byte beat",
                               arlen, arsize, arburst, araddr));
        end
        if (int'(arid[4:2]) != slice_of(entry.line)) begin
          bench_fail($sformatf("ARID %h does not name slice %0d of line %h", arid, slice_of(entry.line), entry.line));
        end
        if (writes_open.exists(entry.line)) begin
          bench_fail($sformatf("AR of line %h while its write-back has no B yet", entry.line));
        end
        if (reads_open.exists(arid)) bench_fail($sformatf("second AR with ID %h before its R", arid));
        reads_open[arid] = 1;
        read_queue.push_back(entry);
        ar_count++;
        ar_lines[entry.line] = ar_lines.exists(entry.line) ? ar_lines[entry.line] + 1 : 1;
      end

      // READ DATA
      if (rvalid && rready) begin
        rvalid <= 1'b0;
        r_busy = 1'b0;
        reads_open.delete(r_current.id);
      end
      if (!r_busy) begin
        index = pick(read_queue);
        if (index >= 0) begin
          r_current = read_queue[index];
          read_queue.delete(index);
          r_busy = 1'b1;
          rvalid <= 1'b1;
          rid <= r_current.id;
          rdata <= r_current.data;
          rresp <= r_current.resp;
          rlast <= 1'b1;
        end
      end

      arready <= (read_queue.size() + (r_busy ? 1 : 0) < read_queue_depth) && !stall();

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        entry.id   = awid;
        entry.line = awaddr[39:6];
        if (awlen != 0 || awsize != 3'd6 || awburst != 2'b01 || awaddr[5:0] != 0 || awid[1:0] != 0) begin
          bench_fail($sformatf("AW id %h len %0d size %0d burst %0d addr %h is not one aligned 64-byte beat",
                               awid, awlen, awsize, awburst, awaddr));
        end
        if (int'(awid[4:2]) != slice_of(entry.line)) begin
          bench_fail($sformatf("AWID %h does not name slice %0d of line %h", awid, slice_of(entry.line), entry.line));
        end
        write_addresses.push_back(entry);
        aw_taken++;
        slice_writes[awid[4:2]] = slice_writes.exists(awid[4:2]) ? slice_writes[awid[4:2]] + 1 : 1;
        if (slice_writes[awid[4:2]] > 8) bench_fail($sformatf("more than 8 writes of slice %0d outstanding", awid[4:2]));
        if (writes_open.exists(entry.line)) overlapping_writes++;
        writes_open[entry.line] = writes_open.exists(entry.line) ? writes_open[entry.line] + 1 : 1;
        aw_count++;
        aw_lines[entry.line] = aw_lines.exists(entry.line) ? aw_lines[entry.line] + 1 : 1;
      end
      if (wvalid && wready) begin
        if (wstrb != '1 || !wlast) bench_fail("W beat without all strobes or without WLAST");
        write_data.push_back(wdata);
        w_taken++;
      end
      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        entry = write_addresses.pop_front();
        entry.data = write_data.pop_front();
        entry.due  = longint'(cycle) + write_latency + (write_jitter > 0 ? $urandom_range(write_jitter) : 0);
        entry.resp = model.write_error.exists(entry.line) ? RESP_SLVERR : RESP_OKAY;
        write_queue.push_back(entry);
      end
      awready <= !stall();
      wready <= !stall();

      // WRITE RESPONSE
      // The line is written at B, the latest point that AXI4 allows, so that a read which
      // does not wait for B sees the old data.
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        b_busy = 1'b0;
        model.dram_write(b_current.line, b_current.data);
        if (writes_open[b_current.line] > 1) writes_open[b_current.line]--;
        else writes_open.delete(b_current.line);
        slice_writes[b_current.id[4:2]]--;
      end
      if (!b_busy) begin
        index = pick(write_queue);
        if (index >= 0) begin
          b_current = write_queue[index];
          write_queue.delete(index);
          b_busy = 1'b1;
          bvalid <= 1'b1;
          bid <= b_current.id;
          bresp <= b_current.resp;
        end
      end
    end
  end

endmodule
