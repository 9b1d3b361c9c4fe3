`timescale 1ns/1ps

module atb_tb_return_bus (
  input  logic         clk,
  input  logic [31:0]  seed,
  output logic         in_valid,
  output logic [263:0] in_data,
  input  logic         out_valid,
  input  logic [263:0] out_data,
  output int           errors,
  output longint       beats
);

  logic [31:0]  state;
  logic         valid_1;
  logic         valid_2;
  logic [263:0] data_1;
  logic [263:0] data_2;
  int           edges;
  logic [287:0] word;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    valid_1 = 1'b0;
    valid_2 = 1'b0;
    data_1 = '0;
    data_2 = '0;
    edges = 0;
    errors = 0;
    beats = 0;
    state = 32'h0;
  end

  // a beat sampled at the north edge must leave the south edge two edges later
  always @(posedge clk) begin
    if (state == 32'h0)
      state = seed ^ 32'h9e37_79b9;

    if (edges >= 2) begin
      if (out_valid !== valid_2) begin
        errors = errors + 1;
        if (errors <= 4)
          $display("ERROR at %0.3f ns: return bus valid %b, expected %b", $realtime, out_valid, valid_2);
      end else if (valid_2 && out_data !== data_2) begin
        errors = errors + 1;
        if (errors <= 4)
          $display("ERROR at %0.3f ns: return bus data %h, expected %h", $realtime, out_data, data_2);
      end else if (valid_2) begin
        beats = beats + 1;
      end
    end

    valid_2 = valid_1;
    data_2 = data_1;
    valid_1 = in_valid;
    data_1 = in_data;
    edges = edges + 1;

    for (int i = 0; i < 9; i++)
      word[32*i +: 32] = next_random();
    in_valid <= (next_random() % 10) != 0;
    in_data <= word[263:0];
  end

endmodule
