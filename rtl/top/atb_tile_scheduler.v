module atb_tile_scheduler (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,
  input  wire [8:0]  key_block,
  input  wire [31:0] inv_n,
  input  wire [12:0] tile_count,
  input  wire [15:0] length,
  input  wire        length_valid,
  input  wire [56:0] desc,
  input  wire        desc_valid,
  output wire        desc_take,

  input  wire        op_tvalid,
  input  wire        op_tlast,
  output reg         op_tready,

  output wire        beat_inject,
  output wire [63:0] beat_inject_data,
  output wire [3:0]  beat_valid,
  output wire [2:0]  beat_kind,

  input  wire [3:0]  tile_ready,
  input  wire [3:0]  part_busy,

  output wire        tile_push,
  output wire [3:0]  tile_active,
  input  wire        tile_full,
  input  wire        reduce_idle,
  output wire        drain_start,
  output wire        drain_value,
  input  wire        drain_done,

  output wire        busy,
  output wire        ready,
  output wire        frame_error_set
);

  localparam IDLE         = 4'd0;
  localparam SETUP        = 4'd1;
  localparam CONFIG       = 4'd2;
  localparam BLOCK        = 4'd3;
  localparam CREDIT       = 4'd4;
  localparam TILE         = 4'd5;
  localparam FLUSH        = 4'd6;
  localparam DRAIN_KEY    = 4'd7;
  localparam WAIT_KEY     = 4'd8;
  localparam DRAIN_VALUE  = 4'd9;
  localparam WAIT_VALUE   = 4'd10;
  localparam FINISH       = 4'd11;

  localparam [2:0] KIND_CFG   = 3'd0;
  localparam [2:0] KIND_K     = 3'd1;
  localparam [2:0] KIND_V     = 3'd2;
  localparam [2:0] KIND_DESC  = 3'd3;
  localparam [2:0] KIND_Q     = 3'd4;
  localparam [2:0] KIND_DO    = 3'd5;
  localparam [2:0] KIND_DRAIN = 3'd6;

  reg  [3:0]  state;
  reg  [9:0]  beat;
  reg  [12:0] tiles_left;
  reg  [3:0]  credit;
  reg  [3:0]  current_active;
  reg  [3:0]  seen_idle;

  wire        accept;
  wire        final_beat;
  wire [3:0]  desc_active;
  wire        send_desc;
  wire [3:0]  owner;
  wire [3:0]  route_valid;
  wire [2:0]  route_kind;

  assign accept = op_tvalid & op_tready;

  assign final_beat = (state == BLOCK) ? (beat == 10'd1023) : (beat[6:0] == 7'd127);

  assign desc_active = desc[56:53];

  assign send_desc = (state == CREDIT) & desc_valid & ((credit & desc_active) == desc_active) & ~tile_full;

  assign desc_take = send_desc;

  // reset clear of the partitions
  always @(posedge clk) begin
    if (!rst_n) begin
      seen_idle <= 4'b0000;
    end else begin
      seen_idle <= seen_idle | ~part_busy;
    end
  end

  assign ready = &seen_idle;

  // tile credits
  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'b0000;
    end else begin
      credit <= (credit & ~({4{send_desc}} & desc_active)) | tile_ready;
    end
  end

  // pass sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      op_tready <= 1'b0;
      beat <= 10'd0;
      tiles_left <= 13'd0;
      current_active <= 4'b0000;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            tiles_left <= tile_count;
            state <= SETUP;
          end
        end

        SETUP: begin
          if (length_valid && part_busy == 4'b0000) begin
            state <= CONFIG;
          end
        end

        CONFIG: begin
          beat <= 10'd0;
          op_tready <= 1'b1;
          state <= BLOCK;
        end

        BLOCK: begin
          if (accept) begin
            beat <= beat + 10'd1;
            if (final_beat) begin
              op_tready <= 1'b0;
              state <= (tiles_left == 13'd0) ? FLUSH : CREDIT;
            end
          end
        end

        CREDIT: begin
          if (send_desc) begin
            beat <= 10'd0;
            tiles_left <= tiles_left - 13'd1;
            current_active <= desc_active;
            op_tready <= 1'b1;
            state <= TILE;
          end
        end

        TILE: begin
          if (accept) begin
            beat <= beat + 10'd1;
            if (final_beat) begin
              op_tready <= 1'b0;
              state <= (tiles_left == 13'd0) ? FLUSH : CREDIT;
            end
          end
        end

        FLUSH: begin
          if (reduce_idle) begin
            state <= DRAIN_KEY;
          end
        end

        DRAIN_KEY: begin
          state <= WAIT_KEY;
        end

        WAIT_KEY: begin
          if (drain_done) begin
            state <= DRAIN_VALUE;
          end
        end

        DRAIN_VALUE: begin
          state <= WAIT_VALUE;
        end

        WAIT_VALUE: begin
          if (drain_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (reduce_idle && part_busy == 4'b0000) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // routing of the beat entering the port station
  assign owner = 4'b0001 << beat[8:7];

  assign route_valid = (state == BLOCK) ? owner : current_active;

  assign route_kind = (state == BLOCK) ? (beat[9] ? KIND_V : KIND_K) : (beat[6] ? KIND_DO : KIND_Q);

  assign beat_inject = (state == CONFIG) | send_desc | (state == DRAIN_KEY) | (state == DRAIN_VALUE);

  assign beat_inject_data = (state == CONFIG) ? {inv_n, length, key_block, 7'd0} :
                            (state == CREDIT) ? {7'd0, desc} :
                            {63'd0, state == DRAIN_VALUE};

  assign beat_valid = ((state == CONFIG) | (state == DRAIN_KEY) | (state == DRAIN_VALUE)) ? 4'b1111 :
                      send_desc ? desc_active :
                      {4{accept}} & route_valid;

  assign beat_kind = (state == CONFIG) ? KIND_CFG :
                     (state == CREDIT) ? KIND_DESC :
                     ((state == DRAIN_KEY) | (state == DRAIN_VALUE)) ? KIND_DRAIN :
                     route_kind;

  // reduction and result stream
  assign tile_push = send_desc;
  assign tile_active = desc_active;
  assign drain_start = (state == DRAIN_KEY) | (state == DRAIN_VALUE);
  assign drain_value = (state == DRAIN_VALUE);

  assign busy = (state != IDLE);

  assign frame_error_set = accept & (op_tlast ^ final_beat);

endmodule
