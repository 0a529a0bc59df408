package pbc_ref_model_pkg;

  // REGISTER MAP
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONFIG        = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_ERROR         = 12'h00C;
  localparam bit [11:0] REG_MAINT_ADDR_LO = 12'h010;
  localparam bit [11:0] REG_MAINT_ADDR_HI = 12'h014;
  localparam bit [11:0] REG_MAINT_CMD     = 12'h018;
  localparam bit [11:0] REG_COUNTER       = 12'h040;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h060;
  localparam bit [11:0] REG_LOCK          = 12'h100;

  localparam bit [1:0] MAINT_CLEAN      = 2'd1;
  localparam bit [1:0] MAINT_INVALIDATE = 2'd2;
  localparam bit [1:0] MAINT_UNLOCK     = 2'd3;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

`ifdef BENCH_SLICES
  localparam int NUM_SLICES = `BENCH_SLICES;
`else
  localparam int NUM_SLICES = 8;
`endif

  typedef bit [33:0]  line_t;
  typedef bit [511:0] data_t;

  // FAILURE REPORTING
  int    error_count;
  int    error_limit = 8;
  string test_name = "none";

  function automatic void bench_fail(string message);
    error_count++;
    $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $time);
    if (error_count >= error_limit) begin
      $fatal(1, "BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
    end
  endfunction

  // A wait that ran out means the design hangs, so the run stops at once.
  function automatic void bench_stop(string message);
    $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $time);
    $fatal(1, "BENCH FAIL %s: %s", test_name, message);
  endfunction

  // ADDRESS HASH
  function automatic bit [15:0] fold(line_t line);
    /* verilator no_inline_task */
    return line[15:0] ^ line[31:16] ^ {14'b0, line[33:32]};
  endfunction

  function automatic int slice_of(line_t line);
    /* verilator no_inline_task */
    bit [31:0] product;
    product = 32'(fold(line)) * NUM_SLICES;
    return int'(product >> 16);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[5:0]);
  endfunction

  function automatic line_t line_of(bit [39:0] addr);
    return addr[39:6];
  endfunction

  // A line in the given slice and set. Distinct indexes give distinct lines, and the
  // fold bits [15:13] are chosen last to steer the line into the slice.
  function automatic line_t make_line(int slice, int set, bit [24:0] index);
    /* verilator no_inline_task */
    line_t line;
    line[5:0]   = 6'(set);
    line[12:6]  = index[6:0];
    line[33:16] = index[24:7];
    line[15:13] = 3'b000;
    for (int upper = 0; upper < 8; upper++) begin
      line[15:13] = 3'(upper);
      if (slice_of(line) == slice) break;
    end
    return line;
  endfunction

  function automatic bit [39:0] addr_of(line_t line);
    return {line, 6'b0};
  endfunction

  // Contents of a line that DRAM has never been written with.
  function automatic data_t dram_pattern(line_t line);
    /* verilator no_inline_task */
    data_t value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = line[31:0] * 32'h9E37_79B1 + 32'(word) * 32'h0101_0101 + {30'b0, line[33:32]};
    end
    return value;
  endfunction

  function automatic data_t merge_bytes(data_t old_value, data_t new_value, bit [63:0] enables);
    /* verilator no_inline_task */
    data_t value;
    value = old_value;
    for (int i = 0; i < 64; i++) begin
      if (enables[i]) value[8*i +: 8] = new_value[8*i +: 8];
    end
    return value;
  endfunction

  // EXPECTED RESPONSE
  typedef struct {
    bit        descriptor;
    data_t     data;
    bit [1:0]  status;
    bit        bus_error;   // the request waits for a fill that DRAM answers with an error
    longint    accept_cycle;
    line_t     line;
  } expect_t;

  class pbc_ref_model;
    data_t   image[line_t];      // coherent value of every line that was written since reset
    data_t   dram[line_t];       // DRAM contents, written by the DRAM model at B
    bit      read_error[line_t]; // DRAM answers reads of these lines with SLVERR
    bit      write_error[line_t];
    // Lines that are not cached and whose DRAM reads fail. A partial write or descriptor
    // operation to such a line has no effect, and every request to it reads DRAM anew.
    bit      failing[line_t];
    expect_t pending[bit [15:0]];

    // acceptance counts since the last counter clear
    int      reads;
    int      writes;
    int      descriptors;

    // latency and response log
    longint  worst_latency;
    longint  last_latency;
    int      responses;
    longint  response_cycles[$];
    bit [1:0] status_seen[bit [15:0]];
    bit      log_responses;

    function data_t dram_value(line_t line);
      if (dram.exists(line)) return dram[line];
      return dram_pattern(line);
    endfunction

    function data_t value(line_t line);
      if (image.exists(line)) return image[line];
      return dram_value(line);
    endfunction

    function void dram_write(line_t line, data_t data);
      dram[line] = data;
    endfunction

    // ACCEPTANCE AT THE WEST PORTS
    function void accept_write(bit [39:0] addr, data_t data, bit [63:0] enables);
      line_t line;
      line = line_of(addr);
      if (failing.exists(line) && enables != '1) begin
        writes++;
        return;
      end
      failing.delete(line);
      image[line] = merge_bytes(value(line), data, enables);
      writes++;
    endfunction

    function void accept_read(bit [39:0] addr, bit [15:0] tag, longint cycle);
      expect_t entry;
      line_t   line;
      line = line_of(addr);
      if (pending.exists(tag)) bench_fail($sformatf("read tag %h reused while outstanding", tag));
      entry.descriptor   = 1'b0;
      entry.data         = value(line);
      entry.status       = 2'b00;
      entry.bus_error    = failing.exists(line);
      entry.accept_cycle = cycle;
      entry.line         = line;
      pending[tag] = entry;
      reads++;
    endfunction

    function void accept_descriptor(bit op, bit [39:0] addr, bit [63:0] operand, bit [63:0] compare,
                                    bit [15:0] tag, longint cycle);
      expect_t    entry;
      line_t      line;
      data_t      current;
      bit [63:0]  old_word;
      bit [63:0]  new_word;
      int         word;
      line = line_of(addr);
      word = int'(addr[5:3]);
      current = value(line);
      old_word = current[64*word +: 64];
      entry.status = 2'b00;
      if (op == 1'b0) begin
        new_word = old_word + operand;
      end else if (old_word == compare) begin
        new_word = operand;
      end else begin
        new_word = old_word;
        entry.status[1] = 1'b1;
      end
      entry.bus_error = failing.exists(line);
      current[64*word +: 64] = new_word;
      if (!entry.bus_error) image[line] = current;
      if (pending.exists(tag)) bench_fail($sformatf("descriptor tag %h reused while outstanding", tag));
      entry.descriptor   = 1'b1;
      entry.data         = {448'b0, old_word};
      entry.accept_cycle = cycle;
      entry.line         = line;
      pending[tag] = entry;
      descriptors++;
    endfunction

    // RESPONSE AT THE EAST PORT
    // Cycle counts are taken at the clock edge that samples the signals, so a response first
    // sampled at edge B was loaded into the east port register at edge B-1.
    function void check_response(bit [15:0] tag, data_t data, bit [1:0] status, longint cycle);
      expect_t entry;
      if (!pending.exists(tag)) begin
        bench_fail($sformatf("response with tag %h that no request is waiting for", tag));
        return;
      end
      entry = pending[tag];
      pending.delete(tag);
      last_latency = cycle - 1 - entry.accept_cycle;
      if (last_latency > worst_latency) worst_latency = last_latency;
      responses++;
      if (log_responses) begin
        response_cycles.push_back(cycle);
        status_seen[tag] = status;
      end
      // A bus error may mark only a line that DRAM answered with an error, and the data is
      // then the line as DRAM returned it.
      if (status[0] && !read_error.exists(entry.line)) begin
        bench_fail($sformatf("tag %h line %h: bus error status without a DRAM error", tag, entry.line));
      end
      if (entry.bus_error) begin
        if (!status[0]) bench_fail($sformatf("tag %h line %h: no bus error status for a failed fill", tag, entry.line));
        if (entry.descriptor) return;
      end
      if (status[1] != entry.status[1]) begin
        bench_fail($sformatf("tag %h line %h: status %b, expected %b", tag, entry.line, status, entry.status));
      end
      if (data != entry.data) begin
        if (entry.descriptor) begin
          bench_fail($sformatf("tag %h line %h descriptor: old word %h, expected %h (upper bits %s)", tag,
                               entry.line, data[63:0], entry.data[63:0], data[511:64] == 0 ? "zero" : "not zero"));
        end else begin
          bench_fail($sformatf("tag %h line %h read: data %h, expected %h", tag, entry.line, data, entry.data));
        end
      end
    endfunction

    // CORE RESET
    // Dirty lines are lost, so the coherent view falls back to DRAM. Requests that were
    // waiting get no response.
    function void core_reset();
      image.delete();
      failing.delete();
      pending.delete();
    endfunction

    function void clear_counts();
      reads = 0;
      writes = 0;
      descriptors = 0;
    endfunction

  endclass

  pbc_ref_model model;

endpackage
