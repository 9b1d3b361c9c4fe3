module atb_ahb_bridge (
  input  wire        hclk,
  input  wire        bus_rst_n,

  input  wire        ahb_sel,
  input  wire [31:0] ahb_addr,
  input  wire [1:0]  ahb_trans,
  input  wire        ahb_write,
  input  wire [2:0]  ahb_size,
  input  wire [31:0] ahb_wdata,
  input  wire        ahb_ready,
  output wire        ahb_readyout,
  output wire        ahb_resp,
  output wire [31:0] ahb_rdata,

  output reg         req,
  output reg  [9:0]  req_index,
  output reg         req_write,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] core_rdata,
  input  wire        core_up
);

  localparam IDLE  = 3'd0;
  localparam WAIT  = 3'd1;
  localparam DONE  = 3'd2;
  localparam ERROR = 3'd3;
  localparam CLOSE = 3'd4;

  wire ack_sync;
  wire core_up_sync;

  reg        capture_valid;
  reg        capture_word;
  reg        capture_write;
  reg  [9:0] capture_index;
  reg        capture_in_reset;
  reg  [1:0] recent_transfer;
  wire       transfer;

  reg  [2:0] state;
  reg [31:0] rdata;

  // handshake synchronizers
  // both run through reset, so that after hresetn they show the true acknowledge and core state
  atb_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  atb_sync2 u_core_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  assign transfer = ahb_sel & ahb_trans[1];

  // address phase
  // the capture has no reset, so a transfer sampled while the bridge is held in reset is kept and
  // served after it. in reset it is dropped once the master has driven no transfer for three edges,
  // which also clears a random power-up state that would otherwise hold ahb_readyout low
  always @(posedge hclk) begin
    recent_transfer <= {recent_transfer[0], transfer};
  end

  always @(posedge hclk) begin
    if (!bus_rst_n && !transfer && recent_transfer == 2'b00) begin
      capture_valid <= 1'b0;
    end else if (ahb_ready) begin
      capture_valid <= transfer;
    end
  end

  always @(posedge hclk) begin
    if (ahb_ready) begin
      capture_word <= (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'b00);
      capture_write <= ahb_write;
      capture_index <= ahb_addr[11:2];
      capture_in_reset <= ~bus_rst_n;
    end
  end

  // transfer state
  // in reset an open data phase ends with ERROR, at once if it began before the reset and at its drop if
  // it was captured in the reset
  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      req <= 1'b0;
      case (state)
        IDLE: begin
          if (capture_valid && (!capture_in_reset || (!transfer && recent_transfer == 2'b00))) begin
            state <= ERROR;
          end
        end
        WAIT: begin
          state <= ERROR;
        end
        ERROR: begin
          state <= CLOSE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end else begin
      case (state)
        IDLE: begin
          if (capture_valid) begin
            if (!capture_word || !core_up_sync) begin
              state <= ERROR;
            end else if (!ack_sync) begin
              state <= WAIT;
              req <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (!core_up_sync) begin
            state <= ERROR;
            req <= 1'b0;
          end else if (ack_sync) begin
            state <= DONE;
            req <= 1'b0;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        ERROR: begin
          state <= CLOSE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request payload
  // loaded only while request and acknowledge are both low, so that a request caught by the core
  // across an hclk reset still finds its own address and data
  always @(posedge hclk) begin
    if (bus_rst_n && state == IDLE && capture_valid && capture_word && core_up_sync && !ack_sync) begin
      req_index <= capture_index;
      req_write <= capture_write;
      req_wdata <= ahb_wdata;
    end
  end

  // read data
  always @(posedge hclk) begin
    if (state == WAIT && core_up_sync && ack_sync) begin
      rdata <= core_rdata;
    end
  end

  // responses
  assign ahb_readyout = (state == IDLE) ? ~capture_valid : (state == DONE) | (state == CLOSE);

  assign ahb_resp = (state == ERROR) | (state == CLOSE);

  assign ahb_rdata = rdata;

endmodule
