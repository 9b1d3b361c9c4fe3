Placement of the cluster's own logic (top-place)
================================================

The cluster was placed with its own logic synthesized flat, the four partitions as fixed abstracts, the scan flops
swapped after the floorplan and the chains stitched after global placement. Timing was read at SS and FF, one
corner a session, with placement parasitics and ideal clocks (``make top-timing TOP_TIMING_STAGE=place``). The flow
ran at four threads.

Two runs are compared. The first (place-1) placed the RTL before commit 32070b3 against views of the placed
partition of run rtl4. The second (place-2) placed the RTL of commit 32070b3, in which the dQ reduction registers
its masked partials and uses three-stage adders, against interim views written from the partition's clock-tree
database (``4_cts.odb``) with ``flow/lib/abstract.tcl`` and ``flow/lib/timing_model.tcl``. The partition's own
arcs in those views include its clock tree, and its clock-to-output reaches 536 ps at SS, so the figures below
for paths into and out of the partitions are estimates until the views of the routed partition are read.

=========================================  ======================  ======================
figure                                     place-1                 place-2
=========================================  ======================  ======================
RTL                                        before 32070b3          32070b3
cells after synthesis                      43,097                  41,885
flops on scan (SDFH)                       6,090                   7,364
lockup latches (DLLx1)                     33                      33
standard-cell area, taps excluded          6,598.0 um2 (with taps) 6,084.9 um2
utilization of the spine (40 x 402.5 um)   39.3%                   37.3%
SLVT share                                 1.1%                    0.0%
global placement overflow                  0.0992                  0.0986
routability congestion (RUDY, weighted)    1.029                   1.028
setup WNS / TNS at SS                      -267.8 ps / -27.24 ns   +31.1 ps / 0
failing setup endpoints at SS              185                     0
setup WNS at FF                                                    +234.6 ps
hold WNS at SS / FF (ideal clocks)         +23.4 ps / +6.6 ps      +27.7 ps / +8.8 ps
=========================================  ======================  ======================

From the timing reports of place-2::

  slow:  worst slack max 31.1   worst slack min 27.7   setup violations: 0   hold violations: 0
  fast:  worst slack max 234.6  worst slack min 8.8    setup violations: 0   hold violations: 0

The worst setup paths now run from the drain pointer of the reduction (``u_reduce.drain_part``) into the partial
buffers, and no longer through the adders. The floorplan step took 104 s instead of 270 s, because its timing
repair found no setup violation.

Scan
----

Each chain runs from ``scan_in[k]`` through the cluster's segment k, a DLLx1 lockup latch, and chain k of
``u_part_nw``, ``u_part_ne``, ``u_part_se`` and ``u_part_sw``, each behind its own lockup latch placed next to its
``scan_in`` pin, to ``scan_out[k]``. The hclk flops lead chain 0 behind a lockup latch clocked by ``hclk``, and
chain 0 takes fewer clk_core flops to match. From the placement log of place-2::

  [INFO FLW-0056] scan chain 0: 921 top flops, 5 lockup latches, 4 partitions
  ...
  [INFO FLW-0056] scan chain 7: 917 top flops, 4 lockup latches, 4 partitions

Because chain 0 starts on an hclk flop, ``scan_in[0]`` is now timed on hclk. On clk_core its path into that flop
was a crossing bounded to one core period from the mean clock arrival of the top's registers, which missed by
134 ps once the tree was built.

Scan enable
-----------

In place-1 the ``scan_en`` port drove 7,451 SE pins unbuffered, at a slew of 399 ns, and ``scan_mode`` was at
569 ps against the 320 ps limit::

  u_reduce.g_part[2].u_fifo.g_entry[1].value[5]$_DFF_P_/SE  320.00 399031.47 -398711.47 (VIOLATED)
  scan_mode                             320.00  569.46 -249.46 (VIOLATED)

The functional constraints hold both ports by case analysis, and the flow's port buffering and design repair pass
such nets by. The scan stitch script now lifts the case analysis for the two ports, runs ``repair_design`` and sets
it again. The repair inserted 324 buffers in 12 nets, and after placement only four slew violations remain::

  wire7009/Y                            320.00 6936.49 -6616.49 (VIOLATED)

Each of the four drives the ``scan_en`` pin of one partition, which the partition's view gives as 8,481 fF (its
``scan_mode`` pin 73 fF), because the partition's own scan enable is unbuffered behind the same case analysis.
The top cannot repair this, and it stays open until the partition buffers its scan enable.

Not checked here: congestion by global route (next stage), and the floorplan check script, which knows only the
partition.
