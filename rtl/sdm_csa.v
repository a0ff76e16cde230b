module sdm_csa (
  input  wire [25:0] a,
  input  wire [25:0] b,
  input  wire [25:0] c,
  output wire [25:0] sum,
  output wire [25:0] carry
);

  wire [25:0] majority = (a & b) | (a & c) | (b & c);

  assign sum = a ^ b ^ c;
  assign carry = {majority[24:0], 1'b0};

endmodule
