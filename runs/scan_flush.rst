Scan shift simulation
=====================

``make scan-flush-part`` and ``make scan-flush-top`` shift a pattern through every scan chain of a level in
simulation. By default they read the level's ``6_final.v``, or else its latest database (``5_route.odb``,
``4_cts.odb``, ``3_place.odb``), and the top reads the partition's in the same way. ``scripts/scan_flush``
writes a database out as Verilog and links the netlists flat in OpenROAD, where ``tb/scan/scan_chains.tcl``
follows each chain from ``scan_in[k]`` through SI and QN, lockup latches, buffers and inverters to
``scan_out[k]``. The trace fails on a chain that stops, forks, loops or ends at another ``scan_out`` bit, on
any other cell in a chain, and on a scan flop or latch that no chain reaches. Otherwise it gives each chain's
length in flops and its inversion parity. Every SDFHx1 has only QN, so a chain of an odd number of flops is
inverted.

The whole netlist is then simulated in Icarus Verilog, four-state, with the kit's cells modelled from its
typical Liberty and the clock gate and SRAMs from ``tb/models``. The testbench ``tb/scan/scan_flush_tb.v`` holds
``scan_en``, ``scan_mode`` and both resets at 1, drives ``clk_core`` and ``hclk`` from one 10 ns clock, and gives
``scan_in`` and every other input new random bits each cycle. After the falling edge of each cycle, each
``scan_out`` bit is compared with its ``scan_in`` bit delayed by the traced length and inverted by the traced
parity. The run lasts until 64 cycles after the longest chain is full. A mismatch, an unknown bit, a cell
without a model, a missing file, a tool error or a time-out (7,200 s) fails it.

Runs
----

=======  ===========================================================  ===========================  ======  ========
run      make target                                                  databases (written, UTC)     result  time
=======  ===========================================================  ===========================  ======  ========
place    ``make scan-flush-part SCAN_PART_NETLIST=build/flow/``       partition ``3_place.odb``    pass    2.2 min
         ``atb_part/3_place.odb SCAN=build/scan/place``               06:15, md5 15c8f07f2aa2
cts      ``make scan-flush-part SCAN_PART_NETLIST=build/flow/``       partition ``4_cts.odb``      pass    2.4 min
         ``atb_part/4_cts.odb``                                       06:25, md5 53b943f32b48
top      ``make scan-flush-top SCAN_TOP_NETLIST=build/flow/``         top ``3_place.odb`` 06:41,   pass    53 min
place    ``vortex_atb/3_place.odb SCAN_PART_NETLIST=build/flow/``     md5 0feaa8ba5a5b, and the
         ``atb_part/4_cts.odb``                                       partition ``4_cts.odb``
top cts  ``make scan-flush-top``                                      top ``4_cts.odb`` 07:43,     fail    2 min
                                                                      md5 99fbab8a577a, and the
                                                                      partition ``4_cts.odb``
=======  ===========================================================  ===========================  ======  ========

The top's ``3_place.odb`` was placed again at 07:02 (md5 925f2458b945), and that database was not run.

The partition's chains were stitched by location after global placement and again by clock leaf (677 leaves)
after the clock tree, so the two partition runs shift through different orders of the same 7,053 flops. Both
give seven chains of 882 flops and one of 879, with no latches. From the report of run cts::

  scan flops 7053, latches 0, non-scan flops 0
  scan_flush_tb: PASS 946 cycles, 523 bits compared
  trace 6 s, build 18 s, simulation 122 s

In the top, each chain runs through the input's port buffer, 921 top flops (917 on chain 7), and then through
the four partitions in the order nw, ne, se, sw, each behind a lockup latch on ``clk_core``. Chain 0 starts
with the 101 ``hclk`` flops, followed by a lockup latch on ``hclk``.

=======  =====  =========  ===============  =======  ========  ======
chain    flops  top flops  partition flops  latches  parity    result
=======  =====  =========  ===============  =======  ========  ======
0        4,449  921        4 x 882          5        inverted  pass
1 to 6   4,449  921        4 x 882          4        inverted  pass
7        4,433  917        4 x 879          4        inverted  pass
=======  =====  =========  ===============  =======  ========  ======

From the report of run top place::

  scan flops 35609, non-scan flops 4, on 8 chains
  scan_flush_tb: PASS 4513 cycles, 536 bits compared
  trace 36 s, build 91 s, simulation 3036 s

That report counted the 33 lockup latches among the scan flops. The script now counts them apart, and a trace
of the same two netlist files with it (``build/scan/place/vortex_atb_retrace``, trace only) gives::

  scan flops 35576, latches 33, non-scan flops 4
  chain 0 lockup latches, each after a count of flops: scan_lockup_hclk_0 after 101, scan_lockup_u_part_nw_0
    after 921, scan_lockup_u_part_ne_0 after 1803, scan_lockup_u_part_se_0 after 2685, scan_lockup_u_part_sw_0
    after 3567

The four non-scan flops are the two stages of each reset synchronizer (DFFASRHQNx1), because the kit has no
scan flop with an asynchronous reset. Their output is overridden by ``scan_mode``.

Run top cts traced the same chains but stopped in iverilog, since the netlist that OpenROAD writes from the
top's clock-tree database is not legal Verilog::

  vortex_atb_4_cts.v:179846: error: 'partition_clock_row_0' has already been declared in this scope.
  vortex_atb_4_cts.v:43924:      : It was declared here as a net.

``clock_buffer`` in ``flow/vortex_atb/cts_post.tcl`` gives every buffer it places (the partition clock trunk
and rows, and the delay lines of both clocks, such as ``top_clock_delay_0``) the same name as its output net,
so each of these names is declared twice. The fix is a net name of its own, for example the buffer's name with
``_clock`` appended. The run stays a fail until the top's flow writes a legal netlist, and the top's clock tree
has not been simulated in shift.

Self-test
---------

``make scan-flush-selftest`` runs the flush on the partition and on faulty copies of it made in
``build/scan/selftest``, and expects each outcome below. It was run on the partition's ``4_cts.odb`` (md5
53b943f32b48) and passed every case (``scan_flush_selftest: PASS``, 38 min, of which the hierarchy case
took 1,959 s).

===========  ======================================================================  ===================================
case         input                                                                   outcome
===========  ======================================================================  ===================================
good         the partition                                                           passes
missing      a netlist that does not exist                                           fails, missing file
chain_count  the partition with 7 chains expected                                    fails, ``scan_in[7]`` exists
si_break     the first flop of chain 3 from stage 101 whose D comes from logic       fails in the trace
             takes that net on SI as well
se_low       flop 200 of chain 5 has SE tied low, so the trace is clean              fails in simulation, chain 5 only
unknown      a spare ICGx2 cell, which has no model                                  fails in iverilog
crossed      four partitions behind a generated top, with chains 1 and 2 swapped     fails in the trace
             into the second partition
hierarchy    four partitions behind a generated top segment of one flop, an          passes, with 4 L + 1 flops, four
             inverter on even chains and a lockup latch ahead of each partition      latches and the expected parities
===========  ======================================================================  ===================================

From the si_break and se_low cases::

  scan_flush: FAIL chain 3 stops after 102 flops at u_dot_array.add_1\[1\].u_add.sign_q$_DFF_P_/QN, which feeds
    no scan input
  scan_flush: FAIL flop u_operand.y_word\[69\]$_DFF_P_ is on no chain, fed by
    u_operand.g_bank\[1\].u_kv.u_macro/rd_out[5]
  scan_flush: FAIL 780 scan stages are on no chain

  scan_flush_tb: chain 5 has 65 mismatches
  scan_flush_tb: FAIL 65 of 523 bits differ, 65 of them unknown

Final netlists
--------------

On 2026-12-27, on the final netlists (``final.v``) that the other checks of this date read:

- ``make scan-flush-part`` at commit 22e2fe1 on route8r-remake3: ``scan_flush: PASS atb_part, 8 chains``, 59 s of
  simulation.
- ``make scan-flush-top`` at commit c9ce6e3 on top-route13-eco2 with route8r-remake3:
  ``scan_flush_tb: PASS 4509 cycles, 539 bits compared`` and ``scan_flush: PASS vortex_atb, 8 chains``, 1,635 s of
  simulation.

Not checked
-----------

The simulation has no delays, so it shows the order of the chains and that they shift, not that shift meets
hold or that the lockup latches are timed. Those are left to the timing of the shift mode. Only the shift is
simulated, not capture. The top runs link the partition's netlist to the top's by port name only.
