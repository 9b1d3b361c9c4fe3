module atb_result_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,

  input  wire [1:0]   reserve,
  input  wire         push_valid,
  input  wire [127:0] push_data,
  input  wire         push_last,

  input  wire         ready,
  output reg          out_valid,
  output reg  [127:0] out_data,
  output reg          out_last,

  output wire [3:0]   free,
  output wire         idle
);

  // words are reserved at issue, so the buffer never overflows while rso_ready is low
  reg [515:0] entry;
  reg [1:0]   write_ptr;
  reg [1:0]   read_ptr;
  reg [2:0]   count;
  reg [2:0]   reserved;

  wire pop = ready && count != 3'd0;
  wire [128:0] head = entry[129*read_ptr +: 129];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      reserved <= 3'd0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (push_valid)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      count <= count + {2'd0, push_valid} - {2'd0, pop};
      reserved <= reserved + {1'd0, reserve} - {2'd0, pop};
      out_valid <= pop;
      out_last <= pop && head[128];
    end
  end

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire entry_clk;

      atb_icg u_icg (
        .clk     (clk),
        .en      (push_valid && write_ptr == i),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk)
        entry[129*i +: 129] <= {push_last, push_data};
    end
  endgenerate

  wire out_clk;

  atb_icg u_out_icg (
    .clk     (clk),
    .en      (pop),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk)
    out_data <= head[127:0];

  assign free = 4'd4 - {1'b0, reserved};
  assign idle = reserved == 3'd0 && !out_valid;

  always @(posedge clk)
    if (rst_n)
      assert (!(push_valid && count == 3'd4 && !pop))
        else $error("atb_result_out: buffer overflow");

endmodule
