module sdm_distance (
  input  wire [7:0]  sample,
  output wire [63:0] squares
);

  // level codes 0 to 3 are -72, -24, +24 and +72
  genvar code;
  generate
    for (code = 0; code < 4; code = code + 1) begin : level
      localparam signed [8:0] LEVEL = 48 * code - 72;

      wire signed [8:0] extended = {sample[7], sample};
      wire signed [8:0] difference = extended - LEVEL;

      sdm_square u_square (
        .difference (difference),
        .square     (squares[16*code +: 16])
      );
    end
  endgenerate

endmodule
