module vortex_atb (
  input  wire         clk_core,
  input  wire         hclk,
  input  wire         core_rst_n,
  input  wire         hresetn,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire [255:0] op_tdata,
  input  wire         op_tvalid,
  output wire         op_tready,
  input  wire         op_tlast,

  output wire [127:0] res_tdata,
  output wire         res_tvalid,
  input  wire         res_tready,
  output wire         res_tlast,
  output wire [1:0]   res_tuser,

  input  wire         ahb_sel,
  input  wire [31:0]  ahb_addr,
  input  wire [1:0]   ahb_trans,
  input  wire         ahb_write,
  input  wire [2:0]   ahb_size,
  input  wire [2:0]   ahb_burst,
  input  wire [3:0]   ahb_prot,
  input  wire [31:0]  ahb_wdata,
  input  wire         ahb_ready,
  output wire         ahb_readyout,
  output wire         ahb_resp,
  output wire [31:0]  ahb_rdata,

  input  wire         emb_w_in_valid,
  input  wire [263:0] emb_w_in_data,
  input  wire         emb_e_in_valid,
  input  wire [263:0] emb_e_in_data,
  output wire         emb_w_out_valid,
  output wire [263:0] emb_w_out_data,
  output wire         emb_e_out_valid,
  output wire [263:0] emb_e_out_data
);

  wire         core_reset_n;
  wire         bus_reset_n;

  reg          spine_reset;
  wire         spine_rst_n;
  reg          bridge_reset;
  wire         bridge_rst_n;

  // bridge and register file
  wire         req;
  wire [9:0]   req_index;
  wire         req_write;
  wire [31:0]  req_wdata;
  wire         ack;
  wire [31:0]  core_rdata;
  wire         core_up;

  wire         start;
  wire [8:0]   key_block;
  wire [6:0]   seq_count;
  wire [31:0]  inv_n;
  wire [11:0]  tile_first;
  wire [12:0]  tile_count;
  wire [5:0]   table_index;
  wire [15:0]  table_data;
  wire         table_grant;

  // scheduler
  wire [15:0]  length;
  wire         length_valid;
  wire [56:0]  desc;
  wire         desc_valid;
  wire         desc_take;
  wire         beat_inject;
  wire [63:0]  beat_inject_data;
  wire [3:0]   beat_valid;
  wire [2:0]   beat_kind;
  wire         tile_push;
  wire [3:0]   tile_active;
  wire         tile_full;
  wire         reduce_idle;
  wire         drain_start;
  wire         drain_value;
  wire         drain_done;
  wire         busy;
  wire         ready;
  wire         frame_error_set;
  wire         operand_ready;
  wire         result_valid;

  // partition status
  wire [3:0]   sts_tile_ready;
  wire [3:0]   sts_busy;
  wire [3:0]   sts_stall;
  reg  [3:0]   tile_ready;
  reg  [3:0]   part_busy;
  reg  [3:0]   stall;

  // spine
  wire [3:0]   opi_valid;
  wire [2:0]   upper_kind;
  wire [255:0] upper_data;
  wire [2:0]   lower_kind;
  wire [255:0] lower_data;

  wire [3:0]   rso_valid;
  wire [3:0]   rso_ready;
  wire [3:0]   rso_last;
  wire [511:0] rso_data;

  // return bus
  wire         west_valid;
  wire [263:0] west_data;
  wire         east_valid;
  wire [263:0] east_data;

  wire [7:0]   scan_out_nw;
  wire [7:0]   scan_out_sw;
  wire [7:0]   scan_out_ne;
  wire [7:0]   scan_out_se;

  // reset synchronizers
  atb_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  atb_rst_sync u_bus_rst_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (scan_mode),
    .rst_out_n (bus_reset_n)
  );

  // registered resets
  // each synchronizer asserts its output between edges, so the synchronous logic of the spine, the
  // partitions and the bridge takes only these copies, and every register sees the assertion at the
  // same edge
  always @(posedge clk_core) begin
    spine_reset <= core_reset_n;
  end

  always @(posedge hclk) begin
    bridge_reset <= bus_reset_n;
  end

  assign spine_rst_n = spine_reset | scan_mode;
  assign bridge_rst_n = bridge_reset | scan_mode;

  // stream handshakes
  // both fall with the synchronizer output, so that no beat moves at the first edge of a core reset
  assign op_tready = operand_ready & core_reset_n;
  assign res_tvalid = result_valid & core_reset_n;

  atb_ahb_bridge u_bridge (
    .hclk         (hclk),
    .bus_rst_n    (bridge_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .req          (req),
    .req_index    (req_index),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .core_rdata   (core_rdata),
    .core_up      (core_up)
  );

  atb_regfile u_regfile (
    .clk             (clk_core),
    .rst_n           (spine_rst_n),
    .test_en         (scan_en),
    .req             (req),
    .req_index       (req_index),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .rdata           (core_rdata),
    .core_up         (core_up),
    .start           (start),
    .key_block       (key_block),
    .seq_count       (seq_count),
    .inv_n           (inv_n),
    .tile_first      (tile_first),
    .tile_count      (tile_count),
    .table_index     (table_index),
    .table_data      (table_data),
    .table_grant     (table_grant),
    .busy            (busy),
    .ready           (ready),
    .frame_error_set (frame_error_set),
    .stall           (stall)
  );

  atb_desc_builder u_desc_builder (
    .clk          (clk_core),
    .rst_n        (spine_rst_n),
    .start        (start),
    .key_block    (key_block),
    .seq_count    (seq_count),
    .tile_first   (tile_first),
    .table_index  (table_index),
    .table_data   (table_data),
    .table_grant  (table_grant),
    .length       (length),
    .length_valid (length_valid),
    .desc         (desc),
    .desc_valid   (desc_valid),
    .desc_take    (desc_take)
  );

  atb_tile_scheduler u_scheduler (
    .clk              (clk_core),
    .rst_n            (spine_rst_n),
    .start            (start),
    .key_block        (key_block),
    .inv_n            (inv_n),
    .tile_count       (tile_count),
    .length           (length),
    .length_valid     (length_valid),
    .desc             (desc),
    .desc_valid       (desc_valid),
    .desc_take        (desc_take),
    .op_tvalid        (op_tvalid),
    .op_tlast         (op_tlast),
    .op_tready        (operand_ready),
    .beat_inject      (beat_inject),
    .beat_inject_data (beat_inject_data),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .tile_ready       (tile_ready),
    .part_busy        (part_busy),
    .tile_push        (tile_push),
    .tile_active      (tile_active),
    .tile_full        (tile_full),
    .reduce_idle      (reduce_idle),
    .drain_start      (drain_start),
    .drain_value      (drain_value),
    .drain_done       (drain_done),
    .busy             (busy),
    .ready            (ready),
    .frame_error_set  (frame_error_set)
  );

  atb_operand_spine u_spine (
    .clk              (clk_core),
    .rst_n            (spine_rst_n),
    .test_en          (scan_en),
    .op_tdata         (op_tdata),
    .op_tready        (operand_ready),
    .beat_inject      (beat_inject),
    .beat_inject_data (beat_inject_data),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .opi_valid        (opi_valid),
    .upper_kind       (upper_kind),
    .upper_data       (upper_data),
    .lower_kind       (lower_kind),
    .lower_data       (lower_data)
  );

  atb_dq_reduce u_reduce (
    .clk         (clk_core),
    .rst_n       (spine_rst_n),
    .test_en     (scan_en),
    .tile_push   (tile_push),
    .tile_active (tile_active),
    .tile_full   (tile_full),
    .idle        (reduce_idle),
    .drain_start (drain_start),
    .drain_value (drain_value),
    .drain_done  (drain_done),
    .rso_valid   (rso_valid),
    .rso_ready   (rso_ready),
    .rso_last    (rso_last),
    .rso_data    (rso_data),
    .res_tdata   (res_tdata),
    .res_tvalid  (result_valid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser)
  );

  // partition status, one register stage on the spine
  always @(posedge clk_core) begin
    if (!spine_rst_n) begin
      tile_ready <= 4'b0000;
      part_busy <= 4'b1111;
      stall <= 4'b0000;
    end else begin
      tile_ready <= sts_tile_ready;
      part_busy <= sts_busy;
      stall <= sts_stall;
    end
  end

  // partitions
  atb_part u_part_nw (
    .clk_core       (clk_core),
    .core_rst_n     (spine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out_nw),
    .ft_in_valid    (emb_w_in_valid),
    .ft_in_data     (emb_w_in_data),
    .ft_out_valid   (west_valid),
    .ft_out_data    (west_data),
    .opi_valid      (opi_valid[0]),
    .opi_kind       (upper_kind),
    .opi_data       (upper_data),
    .rso_valid      (rso_valid[0]),
    .rso_ready      (rso_ready[0]),
    .rso_last       (rso_last[0]),
    .rso_data       (rso_data[127:0]),
    .ctl_index      (2'd0),
    .sts_tile_ready (sts_tile_ready[0]),
    .sts_busy       (sts_busy[0]),
    .sts_stall      (sts_stall[0])
  );

  atb_part u_part_sw (
    .clk_core       (clk_core),
    .core_rst_n     (spine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out_sw),
    .ft_in_valid    (west_valid),
    .ft_in_data     (west_data),
    .ft_out_valid   (emb_w_out_valid),
    .ft_out_data    (emb_w_out_data),
    .opi_valid      (opi_valid[1]),
    .opi_kind       (lower_kind),
    .opi_data       (lower_data),
    .rso_valid      (rso_valid[1]),
    .rso_ready      (rso_ready[1]),
    .rso_last       (rso_last[1]),
    .rso_data       (rso_data[255:128]),
    .ctl_index      (2'd1),
    .sts_tile_ready (sts_tile_ready[1]),
    .sts_busy       (sts_busy[1]),
    .sts_stall      (sts_stall[1])
  );

  atb_part u_part_ne (
    .clk_core       (clk_core),
    .core_rst_n     (spine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out_ne),
    .ft_in_valid    (emb_e_in_valid),
    .ft_in_data     (emb_e_in_data),
    .ft_out_valid   (east_valid),
    .ft_out_data    (east_data),
    .opi_valid      (opi_valid[2]),
    .opi_kind       (upper_kind),
    .opi_data       (upper_data),
    .rso_valid      (rso_valid[2]),
    .rso_ready      (rso_ready[2]),
    .rso_last       (rso_last[2]),
    .rso_data       (rso_data[383:256]),
    .ctl_index      (2'd2),
    .sts_tile_ready (sts_tile_ready[2]),
    .sts_busy       (sts_busy[2]),
    .sts_stall      (sts_stall[2])
  );

  atb_part u_part_se (
    .clk_core       (clk_core),
    .core_rst_n     (spine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out_se),
    .ft_in_valid    (east_valid),
    .ft_in_data     (east_data),
    .ft_out_valid   (emb_e_out_valid),
    .ft_out_data    (emb_e_out_data),
    .opi_valid      (opi_valid[3]),
    .opi_kind       (lower_kind),
    .opi_data       (lower_data),
    .rso_valid      (rso_valid[3]),
    .rso_ready      (rso_ready[3]),
    .rso_last       (rso_last[3]),
    .rso_data       (rso_data[511:384]),
    .ctl_index      (2'd3),
    .sts_tile_ready (sts_tile_ready[3]),
    .sts_busy       (sts_busy[3]),
    .sts_stall      (sts_stall[3])
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
