Clock tree of the cluster (top-cts)
===================================

The cluster's tree must clock the top's registers together with the partitions' own registers, so that the spine
ports, which are registered on both sides, see the partitions' port budgets. A partition's registers are clocked
at its pin's arrival plus its internal insertion, which its timing view gives as a range (``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk_core``). All runs below placed the RTL of commit 32070b3 (run place-2 of the
placement record) and read the interim partition views written from the partition's ``4_cts.odb``, whose
insertion runs from 219.4 to 501.0 ps at SS (middle 360.2) and from 140.6 to 372.7 ps at FF (middle 256.6). In
the partition's clock-tree database the mean insertion of all its registers is 370.6 ps at SS, of its spine
input registers 389.6 ps and of its spine output registers 319.4 ps, so the middle of the range stands in for the
registers that face the top.

Arrivals were read with ``scripts/clock_report.tcl`` (``make top-clock-report``), one corner a session, on
placement parasitics with clock wires on M5 as the flow estimates them. "Facing" is the arrival of the top's
registers on paths to and from a partition, less the arrival of that partition's registers.

Cause
-----

The stock tree builder hangs the partitions on its macro tree and balances each to the largest insertion in its
view. A trial of the stock tree (``clock_tree_synthesis`` as the flow calls it, in a scratch session on the placed
database, without timing repair) put the top's registers far behind the partitions at SS::

  clk_core top registers                     7297     798.0     916.5     853.8     118.5
  clk_core u_part_nw pin                        1     325.7     325.7     325.7       0.0
  clk_core top registers facing u_part_nw     800     153.5     209.2     173.5      55.7
  clk_core top registers facing u_part_sw     792     178.3     285.8     256.4     107.5

Its latency balancing added chains of up to 20 BUFx12 on every branch of the register tree. With
``-no_insertion_delay`` the top's registers came 180 to 340 ps ahead of the partitions' instead.

Fix
---

``flow/vortex_atb/cts_pre.tcl`` takes the four partition clock pins off the clock net before the tree is built, so
the tree builder balances the top's own registers and clock gates alone. ``flow/vortex_atb/cts_post.tcl`` then
builds a trunk of BUFx12f every 70 um from the clock port up the spine, with one branch to each row of
partitions, delays the earlier row by BUFx2 stages, and puts a delay line of BUFx2 stages at the root of the top's
tree, sized from the measured arrivals so that the top's registers meet the partitions' pin arrival plus the
middle of their insertion at SS. One correction follows with the stage delay as measured. From the flow log::

  [INFO FLW-0063] partition pins 263.7 ps, their registers 623.9 ps, top registers 394.7 ps before the delay line
  [INFO FLW-0065] delay line top_clock_delay: 11 stages of 23.0 ps, then -1
  [INFO FLW-0064] partition pins 240.3 ps, their registers 600.5 ps, top registers 608.9 ps, offset 8.4 ps

After the tree the top's segments of the scan chains are stitched again in the order of their clock leaves
(``flow/vortex_atb/scan_restitch.tcl``), as the partition does, keeping the hclk segment, the lockup latches and
the partitions' chains in place. Before timing repair this cut the SS hold misses of the scratch trial from 887 to
86, and in the flow the repair found 1,599 hold endpoints and inserted 2,615 hold buffers, against 5,138 endpoints
and 7,789 buffers without the restitch.

=========================================  ======================  ======================
figure                                     stock tree (trial)      trunk and delay line
=========================================  ======================  ======================
top registers at SS, min / max / mean      798.0 / 916.5 / 853.8   580.3 / 637.8 / 608.9
partition pins at SS                       270.5 to 325.7          238.9 to 241.6
top registers facing partitions, SS        +153.5 to +285.8        -15.3 to +38.7
top registers facing partitions, FF                                -66.2 to -27.9
port registers from the mean, SS           -55.7 to +10.6          -23.7 to +22.2
port registers from the mean, FF                                   -14.7 to +23.2
=========================================  ======================  ======================

The trial's figures were read with the platform's clock wire estimate, the flow's with M5. Read the same way as
the trial, the flow's tree gave top registers 613.0 to 700.0 ps and facing offsets of -36.2 to +71.0 ps at SS.

Timing after the tree and repair (``make top-timing TOP_TIMING_STAGE=cts``)::

  slow:  worst slack max 0.0   worst slack min 13.6  setup violations: 0  hold violations: 0
  fast:  worst slack max 28.0  worst slack min 9.1   setup violations: 0  hold violations: 0

The setup worst of 0.0 ps is the lockup latches behind the partitions' ``scan_out`` pins, which borrow time.
Before repair the worst setup paths ran from the reduction's drain pointer (``u_reduce.drain_part``) into the
clock-gate enables of the partial buffers (-92 ps), where the shift-register buffer loads every entry on a pop and
its gates are clocked about 150 ps ahead of the registers behind them. Repair closed them by sizing.

Open
----

At FF the top's registers are 28 to 66 ps ahead of the partitions, outside the 40 ps window of the budget
document, because the BUFx2 delay line and the top's tree speed up more from SS to FF than the partition's tree
(top registers 608.9 to 356.5 ps, partition insertion middle 360.2 to 256.6 ps). The partition pins arrive at
239 to 242 ps at SS against the 160 to 220 ps that the budget document estimates for the trunk. The spine paths
still met setup and hold at both corners. The balance must be read again on the views of the routed partition.
