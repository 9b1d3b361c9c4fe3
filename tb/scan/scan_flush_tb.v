`timescale 1ns/1ps
module scan_flush_tb;

`include "scan_flush_size.vh"

  reg               clock = 1'b0;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [NOISE-1:0]  noise;
  reg  [CHAINS-1:0] history [0:CYCLES-1];

`include "scan_flush_dut.vh"

  integer seed;
  integer cycle;
  integer chain;
  integer word;
  integer source;
  integer compared;
  integer errors;
  integer unknown;
  integer misses [0:CHAINS-1];
  reg     expected;

  initial begin
    seed = 1;
    compared = 0;
    errors = 0;
    unknown = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      misses[chain] = 0;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      history[cycle] = $random(seed);
      scan_in = history[cycle];
      for (word = 0; word < NOISE; word = word + 32)
        noise[word +: 32] = $random(seed);
      #2 clock = 1'b1;
      #5 clock = 1'b0;

      // a lockup latch ahead of scan_out passes on the low phase, so the port is sampled after the falling edge
      #2;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source = cycle + 1 - LENGTHS[32*chain +: 32];
        if (source >= 0) begin
          expected = history[source][chain] ^ PARITIES[chain];
          compared = compared + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            misses[chain] = misses[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknown = unknown + 1;
            if (errors <= 10)
              $display("scan_flush_tb: cycle %0d chain %0d scan_out %b expected %b",
                       cycle, chain, scan_out[chain], expected);
          end
        end
      end
      #1;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (misses[chain] != 0)
        $display("scan_flush_tb: chain %0d has %0d mismatches", chain, misses[chain]);
    if (errors == 0 && compared > 0)
      $display("scan_flush_tb: PASS %0d cycles, %0d bits compared", CYCLES, compared);
    else
      $display("scan_flush_tb: FAIL %0d of %0d bits differ, %0d of them unknown", errors, compared, unknown);
    $finish;
  end

endmodule
