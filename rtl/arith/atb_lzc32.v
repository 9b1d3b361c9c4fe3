module atb_lzc32 (
  input  wire [31:0] value,
  output wire [4:0]  count,
  output wire        zero
);

// level 0: pairs of bits
wire [15:0] valid_1;
wire [15:0] count_1;

// level 1 to 4: merge neighbours, the upper half wins
wire [7:0]  valid_2;
wire [15:0] count_2;
wire [3:0]  valid_3;
wire [11:0] count_3;
wire [1:0]  valid_4;
wire [7:0]  count_4;

genvar i;
generate
  for (i = 0; i < 16; i = i + 1) begin : pair
    assign valid_1[i] = value[2*i+1] | value[2*i];
    assign count_1[i] = ~value[2*i+1];
  end

  for (i = 0; i < 8; i = i + 1) begin : quad
    wire high = valid_1[2*i+1];
    assign valid_2[i] = high | valid_1[2*i];
    assign count_2[2*i+1:2*i] = high ? {1'b0, count_1[2*i+1]} : {1'b1, count_1[2*i]};
  end

  for (i = 0; i < 4; i = i + 1) begin : octet
    wire high = valid_2[2*i+1];
    assign valid_3[i] = high | valid_2[2*i];
    assign count_3[3*i+2:3*i] = high ? {1'b0, count_2[4*i+3:4*i+2]} : {1'b1, count_2[4*i+1:4*i]};
  end

  for (i = 0; i < 2; i = i + 1) begin : half
    wire high = valid_3[2*i+1];
    assign valid_4[i] = high | valid_3[2*i];
    assign count_4[4*i+3:4*i] = high ? {1'b0, count_3[6*i+5:6*i+3]} : {1'b1, count_3[6*i+2:6*i]};
  end
endgenerate

assign zero = ~(valid_4[1] | valid_4[0]);
assign count = valid_4[1] ? {1'b0, count_4[7:4]} : {1'b1, count_4[3:0]};

endmodule
