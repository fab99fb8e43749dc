`timescale 1ps/1ps

// Every output changes 1 ps after its clock edge, so that flops behind a deeper branch of a
// zero-delay clock tree still sample the value from before the edge.

module SDFHx1_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign #1 QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign #1 QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign #1 QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, SE, SI, CLK);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign #1 QN = ~state;
endmodule

module DFFHQNx1_ASAP7_75t_R (output QN, input D, CLK);
  reg state;
  always @(posedge CLK) state <= D;
  assign #1 QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, CLK);
  reg state;
  always @(posedge CLK) state <= D;
  assign #1 QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, CLK);
  reg state;
  always @(posedge CLK) state <= D;
  assign #1 QN = ~state;
endmodule

// SETN wins when both are low, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, RESETN, SETN, CLK);
  reg state;

  always @(posedge CLK)
    if (SETN === 1'b1 && RESETN === 1'b1) state <= D;
    else if (SETN === 1'b0) state <= 1'b1;
    else if (RESETN === 1'b0) state <= 1'b0;
    else state <= 1'bx;

  always @(SETN or RESETN)
    if (SETN === 1'b0) state = 1'b1;
    else if (RESETN === 1'b0) state = 1'b0;
    else if (SETN !== 1'b1 || RESETN !== 1'b1) state = 1'bx;

  assign #1 QN = ~state;
endmodule

// low-transparent latches, used as lockup latches
module DLLx1_ASAP7_75t_R (output Q, input D, CLK);
  reg state;
  always @(CLK or D)
    if (CLK === 1'b0) state = D;
    else if (CLK !== 1'b1 && state !== D) state = 1'bx;
  assign #1 Q = state;
endmodule

module DLLx2_ASAP7_75t_R (output Q, input D, CLK);
  reg state;
  always @(CLK or D)
    if (CLK === 1'b0) state = D;
    else if (CLK !== 1'b1 && state !== D) state = 1'bx;
  assign #1 Q = state;
endmodule

module DLLx3_ASAP7_75t_R (output Q, input D, CLK);
  reg state;
  always @(CLK or D)
    if (CLK === 1'b0) state = D;
    else if (CLK !== 1'b1 && state !== D) state = 1'bx;
  assign #1 Q = state;
endmodule
