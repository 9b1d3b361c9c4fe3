module atb_desc_builder (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,
  input  wire [8:0]  key_block,
  input  wire [6:0]  seq_count,
  input  wire [11:0] tile_first,

  output wire [5:0]  table_index,
  input  wire [15:0] table_data,
  input  wire        table_grant,

  output reg  [15:0] length,
  output reg         length_valid,
  output reg  [56:0] desc,
  output reg         desc_valid,
  input  wire        desc_take
);

  localparam IDLE   = 3'd0;
  localparam LENGTH = 3'd1;
  localparam READ   = 3'd2;
  localparam CHECK  = 3'd3;
  localparam RANGE  = 3'd4;
  localparam ACTIVE = 3'd5;
  localparam HOLD   = 3'd6;

  reg  [2:0] state;
  reg  [5:0] pointer;
  reg [17:0] first_row;
  reg [15:0] entry;
  reg [15:0] last_start;
  reg [15:0] first_start;
  reg [15:0] start_mask;
  reg  [4:0] valid_rows;
  reg [15:0] last_row;

  wire [5:0]  boundaries;
  wire [17:0] tile_end;
  wire [17:0] rows_left;
  wire [3:0]  active;

  genvar p;

  // entries 0 .. count-2 are the starts of sequences 1 .. count-1
  assign boundaries = seq_count[5:0] - 6'd1;

  assign table_index = (state == LENGTH) ? boundaries : pointer;

  assign tile_end = first_row + 18'd15;
  assign rows_left = {2'b00, length} - first_row;

  // active set
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_active
      localparam [1:0] INDEX = p;

      wire [15:0] key_low;
      wire [15:0] key_high;

      assign key_low = {key_block, INDEX, 5'b00000};
      assign key_high = {key_block, INDEX, 5'b11111};
      assign active[p] = (valid_rows != 5'd0) & (first_start <= key_high) & (last_row >= key_low);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      length_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else if (start) begin
      state <= LENGTH;
      length_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      case (state)
        LENGTH: begin
          if (table_grant) begin
            length <= table_data;
            length_valid <= 1'b1;
            pointer <= 6'd0;
            first_row <= {2'b00, tile_first, 4'd0};
            last_start <= 16'd0;
            first_start <= 16'd0;
            start_mask <= 16'd0;
            state <= READ;
          end
        end

        // walk the offsets up to the end of the tile
        READ: begin
          if (pointer == boundaries) begin
            state <= RANGE;
          end else if (table_grant) begin
            entry <= table_data;
            state <= CHECK;
          end
        end

        CHECK: begin
          if ({2'b00, entry} < first_row) begin
            last_start <= entry;
            first_start <= entry;
            pointer <= pointer + 6'd1;
            state <= READ;
          end else if ({2'b00, entry} <= tile_end) begin
            if (entry < length) begin
              start_mask[entry[3:0]] <= 1'b1;
            end
            if ({2'b00, entry} == first_row) begin
              first_start <= entry;
            end
            last_start <= entry;
            pointer <= pointer + 6'd1;
            state <= READ;
          end else begin
            state <= RANGE;
          end
        end

        // rows and keys covered by the tile
        RANGE: begin
          if (first_row == 18'd0 && length != 16'd0) begin
            start_mask[0] <= 1'b1;
          end
          if (first_row >= {2'b00, length}) begin
            valid_rows <= 5'd0;
            first_start <= first_row[15:0];
            last_row <= first_row[15:0];
          end else if (rows_left >= 18'd16) begin
            valid_rows <= 5'd16;
            last_row <= tile_end[15:0];
          end else begin
            valid_rows <= rows_left[4:0];
            last_row <= length - 16'd1;
          end
          state <= ACTIVE;
        end

        ACTIVE: begin
          desc <= {active, valid_rows, start_mask, first_start, first_row[15:0]};
          desc_valid <= 1'b1;
          state <= HOLD;
        end

        HOLD: begin
          if (desc_take) begin
            desc_valid <= 1'b0;
            first_row <= first_row + 18'd16;
            first_start <= last_start;
            start_mask <= 16'd0;
            state <= READ;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
