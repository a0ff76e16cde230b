// the memories hold no scan flop, so in shift only their outputs matter and they are tied low

module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 256'd0;
endmodule

module fakeregfile_32x46 (wclk, wen_in, waddr_in, wdata_in, wmask_in, rclk, ren_in, raddr_in, rdata_out);
  input wclk;
  input wen_in;
  input [4:0] waddr_in;
  input [45:0] wdata_in;
  input [45:0] wmask_in;
  input rclk;
  input ren_in;
  input [4:0] raddr_in;
  output [45:0] rdata_out;

  assign rdata_out = 46'd0;
endmodule
