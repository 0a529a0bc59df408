// Data wrapper of the first architecture, mapped onto the withdrawn 256x128 shape.
module pbc_sram_data_wide (clk, enable, write, address, write_data, read_data);
  input clk;
  input enable;
  input write;
  input [7:0] address;
  input [127:0] write_data;
  output [127:0] read_data;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
