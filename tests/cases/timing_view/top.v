// the block as a cell of the level above, its ports wired straight to the level's ports
module tv_top(clk, din, dout);
  input clk;
  input [2:0] din;
  output dout;
  tv_blk u_blk(.clk(clk), .din(din), .dout(dout));
endmodule
