module sdm_east (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        tile_valid,
  input  wire [41:0] tile_llr,
  output wire [41:0] east_llr
);

  wire       load;
  wire       llr_clk;
  reg [41:0] llr;

  // a group cut off by the core reset must not replace the held word
  assign load = tile_valid & rst_n;

  sdm_clock_gate u_llr_gate (
    .clk       (core_clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (llr_clk)
  );

  always @(posedge llr_clk) begin
    llr <= tile_llr;
  end

  assign east_llr = llr;

endmodule
