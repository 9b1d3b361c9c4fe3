module atb_dq_reduce (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,

  input  wire         tile_push,
  input  wire [3:0]   tile_active,
  output wire         tile_full,
  output wire         idle,

  input  wire         drain_start,
  input  wire         drain_value,
  output reg          drain_done,

  input  wire [3:0]   rso_valid,
  output wire [3:0]   rso_ready,
  input  wire [3:0]   rso_last,
  input  wire [511:0] rso_data,

  output wire [127:0] res_tdata,
  output wire         res_tvalid,
  input  wire         res_tready,
  output wire         res_tlast,
  output wire [1:0]   res_tuser
);

  localparam RESULT_DEPTH = 4;

  wire [3:0]   part_valid;
  wire [3:0]   part_last;
  wire [511:0] part_data;
  wire [3:0]   part_pop;

  wire         tile_valid;
  wire [3:0]   active;
  wire         tile_pop;

  reg          draining;
  reg  [1:0]   drain_user;
  reg  [1:0]   drain_part;
  reg  [2:0]   reserved;
  reg  [7:0]   word;

  wire         room;
  wire         dq_issue;
  wire         drain_issue;
  wire         drain_final;
  wire         result_pop;

  reg  [6:0]   dq_valid;
  reg  [6:0]   dq_last;
  reg  [511:0] operand;

  reg          drain_word_valid;
  reg          drain_word_last;
  reg  [127:0] drain_word;

  wire [255:0] pair_sum;
  wire [127:0] total_sum;

  genvar p;
  genvar e;

  // partial words from the partitions
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      atb_partial_fifo u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_en   (test_en),
        .in_valid  (rso_valid[p]),
        .in_ready  (rso_ready[p]),
        .in_data   (rso_data[128 * p +: 128]),
        .in_last   (rso_last[p]),
        .out_valid (part_valid[p]),
        .out_data  (part_data[128 * p +: 128]),
        .out_last  (part_last[p]),
        .pop       (part_pop[p])
      );
    end
  endgenerate

  // active sets of the tiles in stream order
  atb_tile_fifo u_tile_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (tile_push),
    .push_active (tile_active),
    .full        (tile_full),
    .head_valid  (tile_valid),
    .head_active (active),
    .pop         (tile_pop)
  );

  // issue
  assign room = (reserved != RESULT_DEPTH);

  assign dq_issue = ~draining & tile_valid & ((part_valid & active) == active) & room;

  assign drain_issue = draining & part_valid[drain_part] & room;

  assign drain_final = drain_issue & part_last[drain_part] & (drain_part == 2'd3);

  assign tile_pop = dq_issue & (word == 8'd255);

  assign part_pop = ({4{dq_issue}} & active) | ({4{drain_issue}} & (4'b0001 << drain_part));

  always @(posedge clk) begin
    if (!rst_n) begin
      word <= 8'd0;
    end else if (dq_issue) begin
      word <= word + 8'd1;
    end
  end

  // words issued and not yet taken at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, dq_issue | drain_issue} - {2'd0, result_pop};
    end
  end

  assign idle = ~tile_valid & (reserved == 3'd0) & ~draining;

  // drain sequence, partitions in index order
  always @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_user <= 2'd0;
      drain_part <= 2'd0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_final;
      if (drain_start) begin
        draining <= 1'b1;
        drain_user <= drain_value ? 2'd2 : 2'd1;
        drain_part <= 2'd0;
      end else if (drain_issue && part_last[drain_part]) begin
        drain_part <= drain_part + 2'd1;
        if (drain_part == 2'd3) begin
          draining <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_word_valid <= 1'b0;
    end else begin
      drain_word_valid <= drain_issue;
    end
  end

  always @(posedge clk) begin
    if (drain_issue) begin
      drain_word <= part_data[128 * drain_part +: 128];
      drain_word_last <= drain_final;
    end
  end

  // reduction (nw + sw) + (ne + se), an inactive partition adds +0.0
  // the masked partials are registered first, because the active set fans out to 512 operand bits
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_mask
      always @(posedge clk) begin
        if (dq_issue) begin
          operand[128 * p +: 128] <= part_data[128 * p +: 128] & {128{active[p]}};
        end
      end
    end

    for (e = 0; e < 4; e = e + 1) begin : g_element
      atb_fp32_add3 u_west (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (dq_valid[0]),
        .a         (operand[32 * e +: 32]),
        .b         (operand[128 + 32 * e +: 32]),
        .out_valid (),
        .sum       (pair_sum[32 * e +: 32])
      );

      atb_fp32_add3 u_east (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (dq_valid[0]),
        .a         (operand[256 + 32 * e +: 32]),
        .b         (operand[384 + 32 * e +: 32]),
        .out_valid (),
        .sum       (pair_sum[128 + 32 * e +: 32])
      );

      atb_fp32_add3 u_total (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (dq_valid[3]),
        .a         (pair_sum[32 * e +: 32]),
        .b         (pair_sum[128 + 32 * e +: 32]),
        .out_valid (),
        .sum       (total_sum[32 * e +: 32])
      );
    end
  endgenerate

  // valid and last beside the operand register and the two adder levels
  always @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 7'd0;
    end else begin
      dq_valid <= {dq_valid[5:0], dq_issue};
    end
  end

  always @(posedge clk) begin
    dq_last <= {dq_last[5:0], tile_pop};
  end

  // result stream
  atb_result_port u_result_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .push       (dq_valid[6] | drain_word_valid),
    .push_data  (dq_valid[6] ? total_sum : drain_word),
    .push_last  (dq_valid[6] ? dq_last[6] : drain_word_last),
    .push_user  (dq_valid[6] ? 2'd0 : drain_user),
    .pop        (result_pop),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser)
  );

endmodule
