`timescale 1ns/1ps

module vortex_atb_fourstate_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.222;
  localparam real HCLK_PHASE = 0.374;
  localparam real SKEW = 0.02;
  localparam [31:0] BLOCK_BASE = 32'h5a03_0000;
  localparam [31:0] ID_VALUE = 32'h4154_4201;
  localparam integer IDLE_CYCLES = 320;
  localparam integer TAIL_CYCLES = 200;
  localparam integer WATCHDOG_NS = 20000;

  reg          clk_core;
  reg          hclk;
  reg          core_rst_n;
  reg          hresetn;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  reg  [255:0] op_tdata;
  reg          op_tvalid;
  wire         op_tready;
  reg          op_tlast;

  wire [127:0] res_tdata;
  wire         res_tvalid;
  reg          res_tready;
  wire         res_tlast;
  wire [1:0]   res_tuser;

  reg          ahb_sel;
  reg  [31:0]  ahb_addr;
  reg  [1:0]   ahb_trans;
  reg          ahb_write;
  reg  [2:0]   ahb_size;
  reg  [2:0]   ahb_burst;
  reg  [3:0]   ahb_prot;
  reg  [31:0]  ahb_wdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire [31:0]  ahb_rdata;

  reg          emb_w_in_valid;
  reg  [263:0] emb_w_in_data;
  reg          emb_e_in_valid;
  reg  [263:0] emb_e_in_data;
  wire         emb_w_out_valid;
  wire [263:0] emb_w_out_data;
  wire         emb_e_out_valid;
  wire [263:0] emb_e_out_data;

  vortex_atb dut (
    .op_tdata        (op_tdata),
    .op_tvalid       (op_tvalid),
    .op_tready       (op_tready),
    .op_tlast        (op_tlast),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tlast       (res_tlast),
    .res_tuser       (res_tuser),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_burst       (ahb_burst),
    .ahb_prot        (ahb_prot),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_readyout),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .emb_w_in_valid  (emb_w_in_valid),
    .emb_w_in_data   (emb_w_in_data),
    .emb_e_in_valid  (emb_e_in_valid),
    .emb_e_in_data   (emb_e_in_data),
    .emb_w_out_valid (emb_w_out_valid),
    .emb_w_out_data  (emb_w_out_data),
    .emb_e_out_valid (emb_e_out_valid),
    .emb_e_out_data  (emb_e_out_data),
    .clk_core        (clk_core),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = 1'b1;
      #(CORE_PERIOD / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // control outputs
  // res_tdata, ahb_rdata and the return-bus data are left out: each is qualified by its valid
  // (res_tvalid, the last cycle of an OKAY read, emb_*_out_valid) and takes no reset

  reg          checking;
  integer      samples;
  integer      errors;
  integer      reported [0:8];
  integer      core_cycles;

  task report_unknown(input integer index, input string name, input string value);
    begin
      errors = errors + 1;
      if (reported[index] < 3)
        $display("FOURSTATE ERROR at %0.3f ns: %0s is %0s", $realtime, name, value);
      reported[index] = reported[index] + 1;
    end
  endtask

  task check_outputs;
    begin
      samples = samples + 1;
      if ($isunknown(scan_out)) report_unknown(0, "scan_out", $sformatf("%b", scan_out));
      if ($isunknown(op_tready)) report_unknown(1, "op_tready", $sformatf("%b", op_tready));
      if ($isunknown(res_tvalid)) report_unknown(2, "res_tvalid", $sformatf("%b", res_tvalid));
      if ($isunknown(res_tlast)) report_unknown(3, "res_tlast", $sformatf("%b", res_tlast));
      if ($isunknown(res_tuser)) report_unknown(4, "res_tuser", $sformatf("%b", res_tuser));
      if ($isunknown(ahb_readyout)) report_unknown(5, "ahb_readyout", $sformatf("%b", ahb_readyout));
      if ($isunknown(ahb_resp)) report_unknown(6, "ahb_resp", $sformatf("%b", ahb_resp));
      if ($isunknown(emb_w_out_valid)) report_unknown(7, "emb_w_out_valid", $sformatf("%b", emb_w_out_valid));
      if ($isunknown(emb_e_out_valid)) report_unknown(8, "emb_e_out_valid", $sformatf("%b", emb_e_out_valid));
    end
  endtask

  always @(posedge clk_core or negedge clk_core or posedge hclk or negedge hclk)
    if (checking)
      check_outputs;

  always @(posedge clk_core)
    core_cycles = core_cycles + 1;

  // return bus and result sink: known valids and ready, data unknown whenever it is not valid
  always @(posedge clk_core) begin
    #(SKEW);
    emb_w_in_valid = $random & 1;
    emb_e_in_valid = $random & 1;
    emb_w_in_data = emb_w_in_valid ? {9{$random}} : {264{1'bx}};
    emb_e_in_data = emb_e_in_valid ? {9{$random}} : {264{1'bx}};
    res_tready = $random & 1;
  end

  // ahb-lite transfers, one at a time, with the address and data buses unknown outside their phases
  task bus_idle;
    begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_addr = 32'bx;
      ahb_write = 1'bx;
      ahb_size = 3'bx;
      ahb_burst = 3'bx;
      ahb_prot = 4'bx;
    end
  endtask

  task transfer(input write, input [11:0] offset, input [31:0] wdata, output [31:0] rdata,
                output resp);
    integer waits;
    begin
      @(posedge hclk);
      #(SKEW);
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr = BLOCK_BASE | offset;
      ahb_write = write;
      ahb_size = 3'd2;
      ahb_burst = 3'd0;
      ahb_prot = 4'b0011;
      @(posedge hclk);
      while (ahb_readyout !== 1'b1)
        @(posedge hclk);
      #(SKEW);
      bus_idle;
      ahb_wdata = write ? wdata : 32'bx;
      waits = 0;
      @(posedge hclk);
      while (ahb_readyout !== 1'b1) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      rdata = ahb_rdata;
      resp = ahb_resp;
      #(SKEW);
      ahb_wdata = 32'bx;
      $display("%0s of offset %03h: resp %b data %h after %0d waits", write ? "write" : "read", offset, resp,
               write ? wdata : rdata, waits);
    end
  endtask

  task expect_read(input [11:0] offset, input [31:0] value);
    reg [31:0] rdata;
    reg        resp;
    begin
      transfer(1'b0, offset, 32'h0, rdata, resp);
      if (resp !== 1'b0 || rdata !== value) begin
        errors = errors + 1;
        $display("FOURSTATE ERROR: read of offset %03h gave resp %b data %h, expected OKAY %h", offset, resp,
                 rdata, value);
      end
    end
  endtask

  task expect_write(input [11:0] offset, input [31:0] value);
    reg [31:0] rdata;
    reg        resp;
    begin
      transfer(1'b1, offset, value, rdata, resp);
      if (resp !== 1'b0) begin
        errors = errors + 1;
        $display("FOURSTATE ERROR: write of offset %03h gave resp %b", offset, resp);
      end
    end
  endtask

  // both resets fall just after time zero and rise after their minimum lengths, hresetn after 8 hclk
  // cycles and core_rst_n after 16 clk_core and 8 hclk cycles, with every edge clear of the clocks
  real core_length;
  real bus_length;

  initial begin : main
    checking = 1'b0;
    samples = 0;
    errors = 0;
    core_cycles = 0;
    for (integer i = 0; i < 9; i = i + 1)
      reported[i] = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    op_tvalid = 1'b0;
    op_tlast = 1'bx;
    op_tdata = {256{1'bx}};
    res_tready = 1'b0;
    emb_w_in_valid = 1'b0;
    emb_e_in_valid = 1'b0;
    emb_w_in_data = {264{1'bx}};
    emb_e_in_data = {264{1'bx}};
    ahb_wdata = 32'bx;
    bus_idle;
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    core_length = 16.0 * CORE_PERIOD;
    if (8.0 * HCLK_PERIOD > core_length)
      core_length = 8.0 * HCLK_PERIOD;
    bus_length = 8.0 * HCLK_PERIOD;
    #(0.1);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(bus_length + 0.1);
        hresetn = 1'b1;
        #(core_length - bus_length);
        core_rst_n = 1'b1;
        $display("resets released at %0.3f ns", $realtime);
      end
      // the bridge's capture flops take no reset and are cleared by two hclk edges without a
      // transfer, so ahb_readyout is known from the third hclk edge of the reset
      begin
        repeat (3) @(posedge hclk);
        #(SKEW);
        checking = 1'b1;
        $display("checks start at %0.3f ns, during the resets", $realtime);
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk_core);
    expect_read(12'h000, ID_VALUE);
    expect_write(12'h00c, 32'h0000_0d80);
    expect_read(12'h00c, 32'h0000_0d80);
    expect_read(12'h008, 32'h0000_0002);
    expect_write(12'h104, 32'h0000_1234);
    expect_read(12'h104, 32'h0000_1234);
    repeat (TAIL_CYCLES) @(posedge clk_core);

    checking = 1'b0;
    $display("checked %0d samples of the control outputs over %0d clk_core cycles", samples, core_cycles);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
