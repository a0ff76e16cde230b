module sdm_llr (
  input  wire [10:0] set_least,
  input  wire [10:0] clear_least,
  input  wire [3:0]  scale,
  output wire [5:0]  llr
);

  wire set_empty = set_least[10];
  wire clear_empty = clear_least[10];

  wire signed [10:0] difference = {1'b0, set_least[9:0]} - {1'b0, clear_least[9:0]};

  // one extra bit below the point keeps the rounding bit d[s-1] after the shift
  wire signed [11:0] doubled = {difference, 1'b0};
  wire signed [11:0] shifted = doubled >>> scale;
  wire signed [11:0] quotient = shifted >>> 1;
  wire signed [11:0] round_up = {11'd0, shifted[0]};
  wire signed [11:0] value = quotient + round_up;

  // saturation and empty hypotheses
  wire too_high = value > 12'sd31;
  wire too_low = value < -12'sd31;

  assign llr = set_empty   ? 6'd31 :
               clear_empty ? 6'b100001 :
               too_high    ? 6'd31 :
               too_low     ? 6'b100001 :
               value[5:0];

endmodule
