module sdm_min_network #(
  parameter CANDIDATES = 12,
  parameter GROUPS     = 3
) (
  input  wire [10*CANDIDATES-1:0]   metric,
  input  wire [7*CANDIDATES-1:0]    label,
  input  wire [CANDIDATES-1:0]      valid,
  output wire [7*GROUPS*11-1:0]     set_least,
  output wire [7*GROUPS*11-1:0]     clear_least
);

  // keys are {empty, metric}, so a candidate outside the hypothesis never wins
  // over one inside it and an empty group comes out with its top bit set
  wire [7*CANDIDATES*11-1:0] set_key;
  wire [7*CANDIDATES*11-1:0] clear_key;

  genvar b;
  genvar c;
  genvar g;
  generate
    for (b = 0; b < 7; b = b + 1) begin : bit_index
      for (c = 0; c < CANDIDATES; c = c + 1) begin : candidate
        wire in_set = valid[c] & label[7*c+b];
        wire in_clear = valid[c] & ~label[7*c+b];
        assign set_key[(b*CANDIDATES+c)*11 +: 11] = {~in_set, metric[10*c +: 10]};
        assign clear_key[(b*CANDIDATES+c)*11 +: 11] = {~in_clear, metric[10*c +: 10]};
      end

      // groups of four, the last one takes what is left
      for (g = 0; g < GROUPS; g = g + 1) begin : group
        localparam FIRST = 4 * g;
        localparam SIZE = (CANDIDATES - FIRST < 4) ? CANDIDATES - FIRST : 4;

        sdm_min_tree #(
          .INPUTS (SIZE),
          .WIDTH  (11)
        ) u_set_tree (
          .keys  (set_key[(b*CANDIDATES+FIRST)*11 +: SIZE*11]),
          .least (set_least[(b*GROUPS+g)*11 +: 11])
        );

        sdm_min_tree #(
          .INPUTS (SIZE),
          .WIDTH  (11)
        ) u_clear_tree (
          .keys  (clear_key[(b*CANDIDATES+FIRST)*11 +: SIZE*11]),
          .least (clear_least[(b*GROUPS+g)*11 +: 11])
        );
      end
    end
  endgenerate

endmodule
