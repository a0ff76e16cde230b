module sdm_distance (
  input  wire [7:0]   sample,
  output wire [107:0] digits
);

  // level codes 0 to 3 are -72, -24, +24 and +72
  genvar code;
  genvar k;
  generate
    for (code = 0; code < 4; code = code + 1) begin : level
      localparam signed [8:0] LEVEL = 48 * code - 72;

      wire signed [8:0] extended = {sample[7], sample};
      wire signed [8:0] difference = extended - LEVEL;
      wire [15:0]       square;

      sdm_square u_square (
        .difference (difference),
        .square     (square)
      );

      // radix-4 booth digits of the square, {negative, two, one} each. The top digit is 0 or 1,
      // since the square is below 2^16.
      wire [18:0] padded = {2'b00, square, 1'b0};

      for (k = 0; k < 9; k = k + 1) begin : digit
        wire high = padded[2*k+2];
        wire middle = padded[2*k+1];
        wire low = padded[2*k];

        assign digits[27*code+3*k] = middle ^ low;
        assign digits[27*code+3*k+1] = (high & ~middle & ~low) | (~high & middle & low);
        assign digits[27*code+3*k+2] = high;
      end
    end
  endgenerate

endmodule
