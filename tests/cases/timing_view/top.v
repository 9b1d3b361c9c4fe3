// the block as a cell of the level above, its ports wired straight to the level's ports
module tv_top(clk, din, rst_n, dout);
  input clk;
  input [2:0] din;
  input rst_n;
  output dout;
  tv_blk u_blk(.clk(clk), .din(din), .rst_n(rst_n), .dout(dout));
endmodule
