module atb_partial_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,

  input  wire         in_valid,
  output reg          in_ready,
  input  wire [127:0] in_data,
  input  wire         in_last,

  output wire         out_valid,
  output wire [127:0] out_data,
  output wire         out_last,
  input  wire         pop
);

  localparam DEPTH = 4;

  reg  [2:0]           count;
  reg                  granted;
  wire [2:0]           fill;
  wire [2:0]           count_next;
  wire [3:0]           claimed;
  wire [129*DEPTH-1:0] entry;

  genvar i;

  // a word arrives two cycles after the cycle in which in_ready granted it, and is always taken,
  // so in_ready is raised only while the words of the last two grants still fit
  assign fill = count - {2'd0, pop};
  assign count_next = fill + {2'd0, in_valid};
  assign claimed = {1'b0, count_next} + {3'd0, in_ready} + {3'd0, granted} + 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      in_ready <= 1'b0;
      granted <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (claimed <= DEPTH);
      granted <= in_ready;
    end
  end

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire         entry_load;
      wire         entry_clk;
      reg  [128:0] value;

      assign entry_load = (pop & (count > i + 1)) | (in_valid & (fill == i));

      atb_icg u_icg (
        .clk     (clk),
        .en      (entry_load),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      if (i < DEPTH - 1) begin : g_shift
        always @(posedge entry_clk) begin
          value <= (in_valid && fill == i) ? {in_last, in_data} : entry[129 * (i + 1) +: 129];
        end
      end else begin : g_tail
        always @(posedge entry_clk) begin
          value <= {in_last, in_data};
        end
      end

      assign entry[129 * i +: 129] = value;
    end
  endgenerate

  assign out_valid = (count != 3'd0);
  assign out_data = entry[127:0];
  assign out_last = entry[128];

endmodule
