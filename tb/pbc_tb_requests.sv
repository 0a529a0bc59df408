module pbc_tb_requests (
  input  logic         clk,
  input  logic [63:0]  cycle,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [39:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_be,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [39:0]  rd_addr,
  output logic [15:0]  rd_tag,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic         dsc_op,
  output logic [39:0]  dsc_addr,
  output logic [63:0]  dsc_operand,
  output logic [63:0]  dsc_compare,
  output logic [15:0]  dsc_tag
);

  import pbc_ref_model_pkg::*;

  typedef struct {
    bit [39:0]  addr;
    bit [511:0] data;
    bit [63:0]  be;
    bit         op;
    bit [63:0]  operand;
    bit [63:0]  compare;
    bit [15:0]  tag;
  } request_t;

  // SETTINGS
  int offer_percent[3];   // chance of raising valid in a cycle, per bus (write, descriptor, read)

  // QUEUES AND STATISTICS
  request_t write_queue[$];
  request_t descriptor_queue[$];
  request_t read_queue[$];
  int       accepted[3];
  longint   last_accept_cycle;
  longint   last_descriptor_offer;
  int       same_edge_line;     // edges that took a write, a descriptor and a read of one line
  int       same_edge_write_read;

  initial begin
    for (int bus = 0; bus < 3; bus++) begin
      offer_percent[bus] = 100;
      accepted[bus] = 0;
    end
    same_edge_line = 0;
    same_edge_write_read = 0;
    last_accept_cycle = 0;
    last_descriptor_offer = 0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    dsc_valid = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_be = '0;
    rd_addr = '0;
    rd_tag = '0;
    dsc_op = 1'b0;
    dsc_addr = '0;
    dsc_operand = '0;
    dsc_compare = '0;
    dsc_tag = '0;
  end

  function automatic void push_write(bit [39:0] addr, bit [511:0] data, bit [63:0] be);
    request_t item;
    item.addr = addr;
    item.data = data;
    item.be = be;
    write_queue.push_back(item);
  endfunction

  function automatic void push_read(bit [39:0] addr, bit [15:0] tag);
    request_t item;
    item.addr = addr;
    item.tag = tag;
    read_queue.push_back(item);
  endfunction

  function automatic void push_descriptor(bit op, bit [39:0] addr, bit [63:0] operand, bit [63:0] compare, bit [15:0] tag);
    request_t item;
    item.op = op;
    item.addr = addr;
    item.operand = operand;
    item.compare = compare;
    item.tag = tag;
    descriptor_queue.push_back(item);
  endfunction

  function automatic int queued();
    return write_queue.size() + descriptor_queue.size() + read_queue.size();
  endfunction

  // Drops every request that was not taken. Called between clock edges.
  function automatic void flush();
    write_queue.delete();
    descriptor_queue.delete();
    read_queue.delete();
    wr_valid = 1'b0;
    dsc_valid = 1'b0;
    rd_valid = 1'b0;
  endfunction

  function automatic bit offer(int bus);
    return offer_percent[bus] >= 100 || $urandom_range(99) < offer_percent[bus];
  endfunction

  always @(posedge clk) begin
    bit took_write;
    bit took_descriptor;
    bit took_read;

    // ACCEPTANCE, IN THE ORDER WRITE, DESCRIPTOR, READ
    took_write = wr_valid && wr_ready;
    took_descriptor = dsc_valid && dsc_ready;
    took_read = rd_valid && rd_ready;
    if (took_write) begin
      model.accept_write(wr_addr, wr_data, wr_be);
      void'(write_queue.pop_front());
      accepted[0]++;
    end
    if (took_descriptor) begin
      model.accept_descriptor(dsc_op, dsc_addr, dsc_operand, dsc_compare, dsc_tag, longint'(cycle));
      void'(descriptor_queue.pop_front());
      accepted[1]++;
    end
    if (took_read) begin
      model.accept_read(rd_addr, rd_tag, longint'(cycle));
      void'(read_queue.pop_front());
      accepted[2]++;
    end
    if (took_write || took_descriptor || took_read) last_accept_cycle = longint'(cycle);
    if (dsc_valid) last_descriptor_offer = longint'(cycle);
    if (took_write && took_descriptor && took_read && wr_addr[39:6] == dsc_addr[39:6] && wr_addr[39:6] == rd_addr[39:6]) begin
      same_edge_line++;
    end
    if (took_write && took_read && wr_addr[39:6] == rd_addr[39:6]) same_edge_write_read++;

    // NEXT OFFER
    // A valid that is up stays up until it is taken.
    if (!(wr_valid && !took_write)) begin
      if (write_queue.size() > 0 && offer(0)) begin
        wr_valid <= 1'b1;
        wr_addr <= write_queue[0].addr;
        wr_data <= write_queue[0].data;
        wr_be <= write_queue[0].be;
      end else begin
        wr_valid <= 1'b0;
      end
    end
    if (!(dsc_valid && !took_descriptor)) begin
      if (descriptor_queue.size() > 0 && offer(1)) begin
        dsc_valid <= 1'b1;
        dsc_op <= descriptor_queue[0].op;
        dsc_addr <= descriptor_queue[0].addr;
        dsc_operand <= descriptor_queue[0].operand;
        dsc_compare <= descriptor_queue[0].compare;
        dsc_tag <= descriptor_queue[0].tag;
      end else begin
        dsc_valid <= 1'b0;
      end
    end
    if (!(rd_valid && !took_read)) begin
      if (read_queue.size() > 0 && offer(2)) begin
        rd_valid <= 1'b1;
        rd_addr <= read_queue[0].addr;
        rd_tag <= read_queue[0].tag;
      end else begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
