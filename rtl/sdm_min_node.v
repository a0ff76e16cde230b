module sdm_min_node #(
  parameter WIDTH = 11
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] least
);

  assign least = (b < a) ? b : a;

endmodule
