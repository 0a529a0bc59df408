// Sequential cells of the kit for Verilator, which does not read the kit's primitive tables.

// SCAN FLOPS

module SDFHx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_SL (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

// PLAIN FLOPS

module DFFHQNx1_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx1_ASAP7_75t_SL (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_SL (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_SL (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= !D;
endmodule

// FLOPS WITH ASYNCHRONOUS SET AND CLEAR
// With both low the kit's table gives QN low.

module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule
