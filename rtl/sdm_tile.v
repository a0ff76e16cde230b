`include "sdm_config.vh"

module sdm_tile #(
  parameter CANDIDATES = `SDM_CANDIDATES
) (
  input  wire                     core_clk,
  input  wire                     core_rst_n,
  input  wire                     west_valid,
  input  wire [31:0]              west_sym,
  input  wire [16*CANDIDATES-1:0] west_cand,
  input  wire [45:0]              west_noise,
  output wire [41:0]              east_llr,
  output wire                     east_valid,
  input  wire                     scan_en,
  input  wire                     test_mode,
  input  wire [1:0]               scan_in,
  output wire [1:0]               scan_out
);

  localparam GROUPS = (CANDIDATES + 3) / 4;

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // valid pipeline, bit k is the valid of the registers after edge k
  reg  [8:2] valid;
  wire [8:2] valid_next = core_rst_n ? {valid[7:2], west_valid} : 7'd0;

  always @(posedge core_clk) begin
    valid <= valid_next;
  end

  assign east_valid = valid[8];

  // a stage's gate opens exactly when its valid loads a one, so no data
  // register moves during reset and east_llr changes only with east_valid
  wire [8:2] stage_clk;

  genvar k;
  generate
    for (k = 2; k <= 8; k = k + 1) begin : stage_gate
      sdm_clock_gate u_clock_gate (
        .clk       (core_clk),
        .enable    (valid_next[k]),
        .test_mode (test_mode),
        .gated_clk (stage_clk[k])
      );
    end
  endgenerate

  // edge 2 input register
  reg [31:0]              sample_2;
  reg [16*CANDIDATES-1:0] cand_2;

  always @(posedge stage_clk[2]) begin
    sample_2 <= west_sym;
    cand_2 <= west_cand;
  end

  // edge 3 booth digits of the squared errors, and weights
  wire [431:0] digits;

  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : dimension
      sdm_distance u_distance (
        .sample (sample_2[8*d +: 8]),
        .digits (digits[108*d +: 108])
      );
    end
  endgenerate

  reg [431:0]             digits_3;
  reg [45:0]              noise_3;
  reg [16*CANDIDATES-1:0] cand_3;

  always @(posedge stage_clk[3]) begin
    digits_3 <= digits;
    noise_3 <= west_noise;
    cand_3 <= cand_2;
  end

  // edge 4 weighted terms
  wire [159:0] term;

  genvar t;
  generate
    for (t = 0; t < 16; t = t + 1) begin : weighted
      sdm_weighted_term u_weighted_term (
        .weight (noise_3[10*(t/4) +: 10]),
        .digits (digits_3[27*t +: 27]),
        .term   (term[10*t +: 10])
      );
    end
  endgenerate

  // scales of 16 and up clamp to 15, and every scale from 11 rounds to zero
  wire [3:0] scale = (|noise_3[45:44]) ? 4'd15 : noise_3[43:40];

  reg [159:0]             term_4;
  reg [3:0]               scale_4;
  reg [16*CANDIDATES-1:0] cand_4;

  always @(posedge stage_clk[4]) begin
    term_4 <= term;
    scale_4 <= scale;
    cand_4 <= cand_3;
  end

  // edge 5 candidate metrics
  wire [10*CANDIDATES-1:0] metric;
  wire [7*CANDIDATES-1:0]  label;
  wire [CANDIDATES-1:0]    cand_valid;

  genvar c;
  generate
    for (c = 0; c < CANDIDATES; c = c + 1) begin : candidate
      sdm_assembly u_assembly (
        .terms  (term_4),
        .index  (cand_4[16*c +: 8]),
        .metric (metric[10*c +: 10])
      );

      assign label[7*c +: 7] = cand_4[16*c+8 +: 7];
      assign cand_valid[c] = cand_4[16*c+15];
    end
  endgenerate

  reg [10*CANDIDATES-1:0] metric_5;
  reg [7*CANDIDATES-1:0]  label_5;
  reg [CANDIDATES-1:0]    cand_valid_5;
  reg [3:0]               scale_5;

  always @(posedge stage_clk[5]) begin
    metric_5 <= metric;
    label_5 <= label;
    cand_valid_5 <= cand_valid;
    scale_5 <= scale_4;
  end

  // edge 6 group minima
  wire [7*GROUPS*11-1:0] set_group;
  wire [7*GROUPS*11-1:0] clear_group;

  sdm_min_network #(
    .CANDIDATES (CANDIDATES),
    .GROUPS     (GROUPS)
  ) u_min_network (
    .metric      (metric_5),
    .label       (label_5),
    .valid       (cand_valid_5),
    .set_least   (set_group),
    .clear_least (clear_group)
  );

  reg [7*GROUPS*11-1:0] set_group_6;
  reg [7*GROUPS*11-1:0] clear_group_6;
  reg [3:0]             scale_6;

  always @(posedge stage_clk[6]) begin
    set_group_6 <= set_group;
    clear_group_6 <= clear_group;
    scale_6 <= scale_5;
  end

  // edge 7 minima over the groups
  wire [76:0] set_least;
  wire [76:0] clear_least;

  genvar b;
  generate
    for (b = 0; b < 7; b = b + 1) begin : bit_index
      sdm_min_tree #(
        .INPUTS (GROUPS),
        .WIDTH  (11)
      ) u_set_tree (
        .keys  (set_group_6[b*GROUPS*11 +: GROUPS*11]),
        .least (set_least[11*b +: 11])
      );

      sdm_min_tree #(
        .INPUTS (GROUPS),
        .WIDTH  (11)
      ) u_clear_tree (
        .keys  (clear_group_6[b*GROUPS*11 +: GROUPS*11]),
        .least (clear_least[11*b +: 11])
      );
    end
  endgenerate

  reg [76:0] set_least_7;
  reg [76:0] clear_least_7;
  reg [3:0]  scale_7;

  always @(posedge stage_clk[7]) begin
    set_least_7 <= set_least;
    clear_least_7 <= clear_least;
    scale_7 <= scale_6;
  end

  // edge 8 llrs
  wire [41:0] llr;

  generate
    for (b = 0; b < 7; b = b + 1) begin : llr_bit
      sdm_llr u_llr (
        .set_least   (set_least_7[11*b +: 11]),
        .clear_least (clear_least_7[11*b +: 11]),
        .scale       (scale_7),
        .llr         (llr[6*b +: 6])
      );
    end
  endgenerate

  reg [41:0] llr_8;

  always @(posedge stage_clk[8]) begin
    llr_8 <= llr;
  end

  assign east_llr = llr_8;

endmodule
