module atb_part #(
  parameter LANES = 8
) (
  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         ft_in_valid,
  input  wire [263:0] ft_in_data,
  output wire         ft_out_valid,
  output wire [263:0] ft_out_data,

  input  wire         opi_valid,
  input  wire [2:0]   opi_kind,
  input  wire [255:0] opi_data,

  output wire         rso_valid,
  input  wire         rso_ready,
  output wire         rso_last,
  output wire [127:0] rso_data,

  input  wire [1:0]   ctl_index,
  output wire         sts_tile_ready,
  output wire         sts_busy,
  output wire         sts_stall
);

  localparam TAG_W = 16;

  // must match the array's MID_LATENCY
  localparam DOT_MID_LATENCY = 9;
  localparam READ_DELAY = DOT_MID_LATENCY + ((LANES == 8) ? 1 : 0);

  wire clk = clk_core;
  wire rst_n = core_rst_n;

  assign scan_out = 8'd0;

  // return bus station
  atb_ft_station u_ft_station (
    .clk       (clk),
    .test_en   (scan_en),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

  // spine input registers
  reg         beat_valid;
  reg [2:0]   beat_kind;
  reg [255:0] beat_data;
  reg         result_ready;
  reg [1:0]   part_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      beat_valid <= opi_valid;
      result_ready <= rso_ready;
    end
  end

  always @(posedge clk) begin
    beat_kind <= opi_kind;
    beat_data <= opi_data;
    part_index <= ctl_index;
  end

  // sequencer
  wire             quiet;
  wire             result_idle;
  wire [3:0]       result_free;
  wire             load_kv;
  wire             load_qd;
  wire             load_sel;
  wire [4:0]       load_row;
  wire [1:0]       load_beat;
  wire             load_zero;
  wire             issue_valid;
  wire [1:0]       issue_mode;
  wire             issue_x_read;
  wire             issue_x_sel;
  wire [3:0]       issue_x_row;
  wire             issue_y_read;
  wire             issue_y_sel;
  wire [4:0]       issue_y_key;
  wire [1:0]       issue_col;
  wire [3:0]       issue_quad;
  wire             issue_half;
  wire [TAG_W-1:0] issue_tag;
  wire             issue_ps_read;
  wire [7:0]       issue_ps_addr;
  wire             rmw_valid;
  wire             rmw_sel;
  wire [4:0]       rmw_key;
  wire [3:0]       rmw_quad;
  wire             drain_valid;
  wire             drain_sel;
  wire [4:0]       drain_key;
  wire [3:0]       drain_quad;
  wire             drain_last;
  wire             clear_valid;
  wire [7:0]       clear_addr;
  wire [1:0]       result_reserve;
  wire [31:0]      inv_n;

  atb_part_seq #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_index     (part_index),
    .beat_valid     (beat_valid),
    .beat_kind      (beat_kind),
    .beat_head      (beat_data[63:0]),
    .quiet          (quiet),
    .result_idle    (result_idle),
    .result_free    (result_free),
    .load_kv        (load_kv),
    .load_qd        (load_qd),
    .load_sel       (load_sel),
    .load_row       (load_row),
    .load_beat      (load_beat),
    .load_zero      (load_zero),
    .issue_valid    (issue_valid),
    .issue_mode     (issue_mode),
    .issue_x_read   (issue_x_read),
    .issue_x_sel    (issue_x_sel),
    .issue_x_row    (issue_x_row),
    .issue_y_read   (issue_y_read),
    .issue_y_sel    (issue_y_sel),
    .issue_y_key    (issue_y_key),
    .issue_col      (issue_col),
    .issue_quad     (issue_quad),
    .issue_half     (issue_half),
    .issue_tag      (issue_tag),
    .issue_ps_read  (issue_ps_read),
    .issue_ps_addr  (issue_ps_addr),
    .rmw_valid      (rmw_valid),
    .rmw_sel        (rmw_sel),
    .rmw_key        (rmw_key),
    .rmw_quad       (rmw_quad),
    .drain_valid    (drain_valid),
    .drain_sel      (drain_sel),
    .drain_key      (drain_key),
    .drain_quad     (drain_quad),
    .drain_last     (drain_last),
    .clear_valid    (clear_valid),
    .clear_addr     (clear_addr),
    .result_reserve (result_reserve),
    .inv_n          (inv_n),
    .tile_ready     (sts_tile_ready),
    .busy           (sts_busy),
    .stall          (sts_stall)
  );

  // K/V and Q/dO banks
  wire [63:0]          ps_word;
  wire                 dot_in_valid;
  wire [TAG_W-1:0]     dot_in_tag;
  wire [16*LANES-1:0]  dot_in_a;
  wire [16*LANES-1:0]  dot_in_b;
  wire                 operand_busy;

  atb_operand_banks #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_operand (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .test_mode    (scan_mode),
    .load_kv      (load_kv),
    .load_qd      (load_qd),
    .load_sel     (load_sel),
    .load_row     (load_row),
    .load_beat    (load_beat),
    .load_zero    (load_zero),
    .load_data    (beat_data),
    .issue_valid  (issue_valid),
    .issue_mode   (issue_mode),
    .issue_x_read (issue_x_read),
    .issue_x_sel  (issue_x_sel),
    .issue_x_row  (issue_x_row),
    .issue_y_read (issue_y_read),
    .issue_y_sel  (issue_y_sel),
    .issue_y_key  (issue_y_key),
    .issue_col    (issue_col),
    .issue_quad   (issue_quad),
    .issue_half   (issue_half),
    .issue_tag    (issue_tag),
    .ps_word      (ps_word),
    .dot_valid    (dot_in_valid),
    .dot_tag      (dot_in_tag),
    .dot_a        (dot_in_a),
    .dot_b        (dot_in_b),
    .busy         (operand_busy)
  );

  // dot-product array
  wire                     mid_valid;
  wire [TAG_W-1:0]         mid_tag;
  wire [32*(LANES/4)-1:0]  mid_sum;
  wire                     top_valid;
  wire [TAG_W-1:0]         top_tag;
  wire [31:0]              top_sum;
  wire                     mid_next_valid;
  wire [TAG_W-1:0]         mid_next_tag;
  wire                     top_next_valid;
  wire [TAG_W-1:0]         top_next_tag;

  atb_dot_array #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_dot_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dot_in_valid),
    .in_tag    (dot_in_tag),
    .in_a      (dot_in_a),
    .in_b      (dot_in_b),
    .mid_valid (mid_valid),
    .mid_tag   (mid_tag),
    .mid_sum   (mid_sum),
    .top_valid (top_valid),
    .top_tag   (top_tag),
    .top_sum   (top_sum),
    .mid_next_valid (mid_next_valid),
    .mid_next_tag   (mid_next_tag),
    .top_next_valid (top_next_valid),
    .top_next_tag   (top_next_tag)
  );

  reg [5:0] array_count;

  always @(posedge clk) begin
    if (!rst_n)
      array_count <= 6'd0;
    else
      array_count <= array_count + {5'd0, dot_in_valid} - {5'd0, top_valid};
  end

  // accumulators, chunk combine and dQ sums
  wire             value_valid;
  wire [31:0]      value_sum;
  wire [TAG_W-1:0] value_tag;
  wire             dp_read_valid;
  wire [7:0]       dp_read_addr;
  wire             word_valid;
  wire [127:0]     word_data;
  wire             word_last;
  wire             acc_busy;

  atb_acc_rmw #(
    .LANES      (LANES),
    .TAG_W      (TAG_W),
    .READ_DELAY (READ_DELAY)
  ) u_acc_rmw (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .test_mode     (scan_mode),
    .mid_valid     (mid_valid),
    .mid_tag       (mid_tag),
    .mid_sum       (mid_sum),
    .top_valid     (top_valid),
    .top_tag       (top_tag),
    .top_sum       (top_sum),
    .mid_next_valid (mid_next_valid),
    .mid_next_tag   (mid_next_tag),
    .top_next_valid (top_next_valid),
    .top_next_tag   (top_next_tag),
    .rmw_valid     (rmw_valid),
    .rmw_sel       (rmw_sel),
    .rmw_key       (rmw_key),
    .rmw_quad      (rmw_quad),
    .drain_valid   (drain_valid),
    .drain_sel     (drain_sel),
    .drain_key     (drain_key),
    .drain_quad    (drain_quad),
    .drain_last    (drain_last),
    .clear_valid   (clear_valid),
    .clear_addr    (clear_addr),
    .value_valid   (value_valid),
    .value_sum     (value_sum),
    .value_tag     (value_tag),
    .dp_read_valid (dp_read_valid),
    .dp_read_addr  (dp_read_addr),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .busy          (acc_busy)
  );

  // SiLU in the S phase, dS in the dP phase
  wire             value_dp = value_tag[2];
  wire             value_mask = value_tag[15];
  wire             silu_valid;
  wire [TAG_W-1:0] silu_tag;
  wire [15:0]      silu_p;
  wire [15:0]      silu_d;
  wire             ds_valid;
  wire [TAG_W-1:0] ds_tag;
  wire [15:0]      ds_value;

  atb_silu #(
    .TAG_W (TAG_W)
  ) u_silu (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (value_valid && !value_dp),
    .in_mask   (value_mask),
    .in_s      (value_sum),
    .inv_n     (inv_n),
    .in_tag    (value_tag),
    .out_valid (silu_valid),
    .out_tag   (silu_tag),
    .out_p     (silu_p),
    .out_d     (silu_d)
  );

  atb_ds_mul #(
    .TAG_W (TAG_W)
  ) u_ds_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (value_valid && value_dp),
    .in_mask   (value_mask),
    .in_dp     (value_sum),
    .in_d      (ps_word[16*value_tag[9:8] +: 16]),
    .in_tag    (value_tag),
    .out_valid (ds_valid),
    .out_tag   (ds_tag),
    .out_ds    (ds_value)
  );

  reg [4:0] silu_count;
  reg [4:0] ds_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      silu_count <= 5'd0;
      ds_count <= 5'd0;
    end else begin
      silu_count <= silu_count + {4'd0, value_valid && !value_dp} - {4'd0, silu_valid};
      ds_count <= ds_count + {4'd0, value_valid && value_dp} - {4'd0, ds_valid};
    end
  end

  // P/dS store
  wire             store_busy;
  wire [TAG_W-1:0] store_tag = ds_valid ? ds_tag : silu_tag;

  atb_psds_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .test_mode    (scan_mode),
    .read_valid   (issue_ps_read || dp_read_valid),
    .read_addr    (dp_read_valid ? dp_read_addr : issue_ps_addr),
    .value_valid  (silu_valid || ds_valid),
    .value_column (ds_valid ? ds_value : silu_p),
    .value_row    (ds_valid ? ds_value : silu_d),
    .value_r      (store_tag[7:6]),
    .value_k      (store_tag[9:8]),
    .value_g      (store_tag[11:10]),
    .value_kq     (store_tag[14:12]),
    .read_word    (ps_word),
    .busy         (store_busy)
  );

  assign quiet = !operand_busy && array_count == 6'd0 && !acc_busy && silu_count == 5'd0 &&
                 ds_count == 5'd0 && !store_busy;

  // result path with its output registers at the pins
  atb_result_out u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (scan_en),
    .reserve    (result_reserve),
    .push_valid (word_valid),
    .push_data  (word_data),
    .push_last  (word_last),
    .ready      (result_ready),
    .out_valid  (rso_valid),
    .out_data   (rso_data),
    .out_last   (rso_last),
    .free       (result_free),
    .idle       (result_idle)
  );

endmodule
