`timescale 1ns/1ps

// the kit's flops with 10 ps from clock to output, because in a zero-delay simulation a deeper
// clock tree leaf would otherwise sample data that a shallower one has already launched

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;

  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;

  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire cell_qn;

  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module DFFHQNx1_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire cell_qn;

  DFFHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module DFFHQNx2_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire cell_qn;

  DFFHQNx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module DFFHQNx3_delayed (QN, D, CLK);
  output QN;
  input D, CLK;
  wire cell_qn;

  DFFHQNx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule

module DFFASRHQNx1_delayed (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  wire cell_qn;

  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));

  assign #0.01 QN = cell_qn;
endmodule
