// Register file in the core clock domain, served one AXI4-Lite request at a time.
module pbc_registers
  import pbc_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // REQUEST FROM THE AXI4-LITE SLAVE (lite_clk registers, timed paths)
  input  logic                  lite_request,     // high for one lite_clk cycle
  input  logic                  lite_write,
  input  logic [9:0]            lite_address,     // byte address [11:2]
  input  logic [31:0]           lite_wdata,
  input  logic [3:0]            lite_strobe,
  output logic                  core_done,        // high for two clk cycles
  output logic [31:0]           core_rdata,
  output logic                  core_error,
  output logic                  core_busy,

  // REGISTER BUS TO THE LOCK-RANGE TABLE
  output logic                  bus_valid,
  output logic [1:0]            bus_kind,
  output logic [5:0]            bus_index,
  output logic [3:0]            bus_strobe,
  output logic [35:0]           bus_data,
  input  logic                  ack_valid,
  input  logic [31:0]           ack_data,

  // CONTROL AND STATUS
  output logic [2:0]            lock_limit,
  input  logic                  slices_ready,
  input  logic                  maint_done,
  input  logic                  read_error,
  input  logic                  write_error,
  input  logic                  parity_error,
  output logic [2:0]            counter_index,
  input  logic [31:0]           counter_value,
  output logic                  counter_clear
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_MAINT = 2'd2;
  localparam logic [31:0] ID_VALUE = {24'h504243, 4'(NUM_SLICES), 4'd1};

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        new_request;
  logic        respond_second;
  logic [31:0] mask;
  logic [31:0] write_bits;
  logic [31:0] local_rdata;
  logic        local_error;
  logic        lock_access;
  logic        maint_start;

  logic [2:0]  error_bits;
  logic        maint_busy;
  logic [25:0] maint_address_low;    // address [31:6]
  logic [7:0]  maint_address_high;   // address [39:32]

  // REQUEST DETECTION
  // The request is held for a whole lite_clk cycle, two clk cycles, so only its rising edge counts.
  always_ff @(posedge clk) begin
    request_seen <= lite_request;
  end

  assign new_request = lite_request && !request_seen && (state == IDLE);
  assign mask = {{8{lite_strobe[3]}}, {8{lite_strobe[2]}}, {8{lite_strobe[1]}}, {8{lite_strobe[0]}}};
  assign write_bits = lite_wdata & mask;
  assign lock_access = (lite_address[9:6] == 4'h1);
  assign counter_index = lite_address[2:0];

  // READ DATA
  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (lite_address)
      10'h000: local_rdata = ID_VALUE;
      10'h001: local_rdata = {29'b0, lock_limit};
      10'h002: local_rdata = {30'b0, slices_ready, maint_busy};
      10'h003: local_rdata = {29'b0, error_bits};
      10'h004: local_rdata = {maint_address_low, 6'b0};
      10'h005: local_rdata = {24'b0, maint_address_high};
      10'h006: local_error = lite_write && maint_busy;
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: local_rdata = counter_value;
      default: local_rdata = '0;
    endcase
    if (lite_write) begin
      local_rdata = '0;
    end
  end

  assign maint_start = new_request && lite_write && (lite_address == 10'h006) && !maint_busy
                       && (write_bits[1:0] != 2'b00);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      core_done <= 1'b0;
      core_busy <= 1'b0;
      respond_second <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (new_request) begin
            core_busy <= 1'b1;
            if (lock_access) begin
              state <= WAIT_ACK;
              bus_valid <= 1'b1;
            end else begin
              state <= RESPOND;
              core_done <= 1'b1;
              bus_valid <= maint_start;
            end
          end
        end
        WAIT_ACK: begin
          if (ack_valid) begin
            state <= RESPOND;
            core_done <= 1'b1;
          end
        end
        default: begin
          respond_second <= !respond_second;
          if (respond_second) begin
            state <= IDLE;
            core_done <= 1'b0;
            core_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE AND BUS FIELDS
  always_ff @(posedge clk) begin
    if (new_request) begin
      core_rdata <= local_rdata;
      core_error <= local_error;
      bus_kind <= lock_access ? (lite_write ? KIND_WRITE : KIND_READ) : KIND_MAINT;
      bus_index <= lite_address[5:0];
      bus_strobe <= lite_strobe;
      bus_data <= lock_access ? {4'b0, lite_wdata} : {write_bits[1:0], maint_address_high, maint_address_low};
    end else if ((state == WAIT_ACK) && ack_valid) begin
      core_rdata <= lite_write ? 32'b0 : ack_data;
      core_error <= 1'b0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_limit <= 3'd4;
      error_bits <= '0;
      maint_busy <= 1'b0;
      maint_address_low <= '0;
      maint_address_high <= '0;
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= new_request && lite_write && (lite_address == 10'h018) && write_bits[0];
      if (new_request && lite_write) begin
        case (lite_address)
          10'h001: lock_limit <= (lock_limit & ~mask[2:0]) | write_bits[2:0];
          10'h004: maint_address_low <= (maint_address_low & ~mask[31:6]) | write_bits[31:6];
          10'h005: maint_address_high <= (maint_address_high & ~mask[7:0]) | write_bits[7:0];
          default: ;
        endcase
      end
      error_bits <= (error_bits & ~((new_request && lite_write && (lite_address == 10'h003)) ? write_bits[2:0] : 3'b0))
                    | {parity_error, write_error, read_error};
      if (maint_start) begin
        maint_busy <= 1'b1;
      end else if (maint_done) begin
        maint_busy <= 1'b0;
      end
    end
  end

endmodule
