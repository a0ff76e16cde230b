module sdm_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  // asserted at once, released on the second edge
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test_mode hands the reset to the tester
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
