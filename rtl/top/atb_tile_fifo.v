module atb_tile_fifo (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       push,
  input  wire [3:0] push_active,
  output wire       full,

  output wire       head_valid,
  output wire [3:0] head_active,
  input  wire       pop
);

  localparam DEPTH = 8;

  reg [3:0] count;
  reg [4*DEPTH-1:0] entry;

  wire [3:0] fill;

  integer i;

  assign fill = count - {3'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else begin
      count <= fill + {3'd0, push};
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (push && fill == i) begin
        entry[4 * i +: 4] <= push_active;
      end else if (pop && i < DEPTH - 1) begin
        entry[4 * i +: 4] <= entry[4 * (i + 1) +: 4];
      end
    end
  end

  assign full = (count == DEPTH);
  assign head_valid = (count != 4'd0);
  assign head_active = entry[3:0];

endmodule
