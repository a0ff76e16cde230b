module sdm_weighted_term (
  input  wire [9:0]  weight,
  input  wire [15:0] square,
  output wire [9:0]  term
);

  wire [25:0] product = weight * square;
  wire        overflow = |product[25:20];

  assign term = overflow ? 10'h3ff : product[19:10];

endmodule
