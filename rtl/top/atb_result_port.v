module atb_result_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,

  input  wire         push,
  input  wire [127:0] push_data,
  input  wire         push_last,
  input  wire [1:0]   push_user,
  output wire         pop,

  output wire [127:0] res_tdata,
  output wire         res_tvalid,
  input  wire         res_tready,
  output wire         res_tlast,
  output wire [1:0]   res_tuser
);

  localparam DEPTH = 4;

  reg  [2:0]   count;
  reg          ready_seen;
  reg          shown;
  wire [131*DEPTH-1:0] entry;

  wire [2:0]   fill;
  wire         advance;
  wire [130:0] word;

  genvar i;

  // res_tready is registered, so a word shown in one cycle is known to be taken only in the next;
  // the port then shows the word behind it, and the taken word leaves the buffer at that edge
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      shown <= 1'b0;
    end else begin
      ready_seen <= res_tready;
      shown <= res_tvalid;
    end
  end

  assign advance = shown & ready_seen;
  assign pop = advance;
  assign fill = count - {2'd0, advance};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= fill + {2'd0, push};
    end
  end

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire         entry_load;
      wire         entry_clk;
      reg  [130:0] value;

      assign entry_load = (advance & (count > i + 1)) | (push & (fill == i));

      atb_icg u_icg (
        .clk     (clk),
        .en      (entry_load),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      if (i < DEPTH - 1) begin : g_shift
        always @(posedge entry_clk) begin
          value <= (push && fill == i) ? {push_user, push_last, push_data} : entry[131 * (i + 1) +: 131];
        end
      end else begin : g_tail
        always @(posedge entry_clk) begin
          value <= {push_user, push_last, push_data};
        end
      end

      assign entry[131 * i +: 131] = value;
    end
  endgenerate

  assign word = advance ? entry[261:131] : entry[130:0];

  assign res_tvalid = advance ? (count > 3'd1) : (count != 3'd0);
  assign res_tdata = word[127:0];
  assign res_tlast = word[128] & res_tvalid;
  assign res_tuser = word[130:129] & {2{res_tvalid}};

endmodule
