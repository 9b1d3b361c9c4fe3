Clock tree, routing and GDS of the partition (route1, route2)
=============================================================

The partition of RTL commit 65420a1 was taken from synthesis to GDS with the flow of commit 93f4c3c
(`make part-final NUM_CORES=8`). From the clock tree on, timing repair saw the slow and the fast corner in one
session, with a setup margin of 5 ps and a hold margin of 8 ps.

Clock tree
----------

Two attempts on the placement of run rtl4 came first, in a scratch folder whose logs were lost with the
machine's cache; their figures are from the notes taken then. In the first, the SRAM clock pins sat on the
register leaves and hold repair stopped without buffers at about 12,000::

  [ERROR RSZ-0060] Max buffer count reached.

Its hold misses fell into four groups: port inputs (318 endpoints, worst -74 ps) and outputs (261, -26 ps),
because the minimum port delays took the slow corner's 60 ps window of the cluster tree into a session that
judges hold at the fast corner; SRAM inputs (572, -44 ps), which need 50 ps of hold while the gated data
registers were clocked about 30 ps before the tree reached the SRAMs; flop-to-flop paths between gated and free
branches; and scan hops between distant leaves. The second attempt stitched the chains again after the tree in
the order of the clock leaves and hung each SRAM clock two levels above its nearest leaf. It needed 7,357 hold
buffers, and setup fell to -102 ps where hold buffers landed on the spine input paths.

Route1 then took the fast corner's 40 ps window for the flow's minimum port delays (sign-off reads each corner
with its own), and hung each SRAM clock pin on a BUFx8 of its own that taps the register tree four levels above
its nearest leaf, so that the SRAM clock runs ahead of the registers that feed it.

=====================================  ==================  ==================  ====================
figure                                 first attempt       second attempt      route1
=====================================  ==================  ==================  ====================
SRAM clock tap above the nearest leaf  on the leaf         2 levels            4 levels, own BUFx8
chains stitched again after the tree   no                  yes                 yes
hold endpoints after the tree          not recorded        not recorded        1,203 (worst -94.2 ps)
hold buffers                           about 12,000, then  7,357               2,466
                                       RSZ-0060
setup WNS after hold repair (SS)       not reached         -102 ps             +5.0 ps
=====================================  ==================  ==================  ====================

Global route
------------

The first global route of route1 ended with two gcells over capacity, both on M4 at the spine pin block on the
east edge::

  M4              386590        120318           31.12%             1 /  0 /  2
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
  [ERROR GRT-0116] Global routing finished with congestion.

The pin block fills its gcells on M4 while the layer as a whole is 31% used, so M4 alone is now derated by 0.15
for global routing (``flow/atb_part/grt_pre.tcl``). The second global route had no overflow::

  M4              430866        115199           26.74%             0 /  0 /  0
  Total          2190095        851027           38.86%             0 /  0 /  0

Repair at global route found 330 setup endpoints (worst -28.0 ps) and 260 hold endpoints, and ended at +5.1 ps
setup and +8.1 ps hold in the flow's own timing, with 160 buffers, 694 resized cells and 347 hold buffers.

Detailed route of route1
------------------------

The detailed route of route1 ran 64 iterations in 3 h 57 min at eight threads. It reached 9 violations at
iteration 8, after about 2.5 h, and spent the rest on stubborn tiles without fixing the last 8::

  [INFO DRT-0199]   Number of violations = 8.
  Viol/Layer          M4
  Metal Spacing        8

All 8 lie on M4 at the lower edge of a memory stacked directly on another (for example
``u_acc_rmw.g_bank[2].u_acc`` on ``g_bank[3]``, at y = 96.43 um), between the ``rdata[0]`` pin of the upper
memory and the obstruction of the lower one. The session ended before the router's database was written, so
route1 has no routed database, GDS or views.

Route2
------

Route2 (RTL 32070b3, flow of commits baea4a9 and 8613cc3, ``make part-views NUM_CORES=10``) carries four
changes: 0.54 um between stacked memories, M5 straps every 2.7 um for the partition's IR share, a buffered
``scan_en`` and ``scan_mode`` (29 loads on the port after buffering, against 7,089 pins before), and detailed
routing stopped after 16 iterations.

=====================================  ==================  ==================
figure                                 route1              route2
=====================================  ==================  ==================
placed setup WNS / TNS (SS)            -3.5 ps / -16 ps    -4.3 ps / -20 ps
hold endpoints after the tree          1,203 (-94.2 ps)    1,546 (-115.3 ps)
hold buffers after the tree            2,466               4,025
first global route overflow            2 (M4 at 0.25)      87 (M4 at 0.15)
global route overflow                  0 (M4 at 0.15)      0 (M4 0.05, M6 0.10)
setup / hold after repair at GRT       +5.1 / +8.1 ps      +5.1 / +8.0 ps
=====================================  ==================  ==================

The worst hold endpoints after the tree are the operand port registers (``beat_data[*]``), whose minimum
input delay is set by the fast corner's cluster tree window. Their hold buffers pack around the spine pin
block, and the first global route overflowed there::

  M4              421380        155072           36.80%             3 /  0 / 41
  Total          2121994        934684           44.05%             6 /  2 / 87

Why the tree left 343 more hold endpoints and 21 ps more at the worst one than in route1 was not found. M4 and
M6 are now derated less (``flow/atb_part/grt_pre.tcl``), and the second global route had no overflow::

  M4              466013        121645           26.10%             0 /  0 /  0
  M5              446394        191508           42.90%             0 /  0 /  0
  Total          2288151        879196           38.42%             0 /  0 /  0

Its repair found 550 setup endpoints (worst -142.5 ps, in the accumulator adders) and 172 hold endpoints, and
ended at +5.1 ps setup and +8.0 ps hold with 215 buffers, 1,011 resized cells and 51 hold buffers.

The detailed route of route2 converged far more slowly than route1's, and most of its work fell in a few
tiles, so ten threads did little more than two::

  iteration          0        1        2        3        4
  markers (route1)   24,255   3,931    3,000    608      295
  markers (route2)   28,764   8,596    7,377    3,371    3,053
  minutes (route2)   21       28       about 25 about 25 30

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short              272     17    197      3    227     14     61      1      9
  eolKeepOut         312      0    312      0    521      0    201      0     21

At 30 minutes an iteration, the 16 iterations of the configuration would have outlasted the session, and the
router writes nothing before its end, so the run was stopped after iteration 4. It was started again from the
same global route with the router ending after iteration 3 (``DETAILED_ROUTE_END_ITERATION=4`` on the command
line of the route step), to reach a routed database, GDS and views with its markers left in, for the ECO stage
and sign-off to see every class of violation. That route had not ended when this record was written.

The global route counted no overflow, but the markers show that its capacity at the spine pin block was too
optimistic once M4 and M6 were derated to 0.05 and 0.10. The next run must remove the cause rather than the
derating: fewer hold buffers at the operand port registers (design review, Findings of the first full pass, row 6)
and less cell density in the Q/dO window.

Route3
------

Route3 is route2's flow on a new machine (RTL 32070b3, commit 3436130, ``make part-views NUM_CORES=8``), with the
detailed route ending after iteration 4 (``DETAILED_ROUTE_END_ITERATION = 5``). It is the partition that the
cluster of run top-route4 holds and that the sign-off run of this record judged.

=====================================  ==================  ==================
figure                                 route2              route3
=====================================  ==================  ==================
placed setup WNS (SS)                  -4.3 ps             -2.5 ps
hold endpoints after the tree          1,546 (-115.3 ps)   1,247 (-82.6 ps)
hold cells after the tree              4,025               4,137
setup / hold after the tree            not recorded        -28.4 / -4.1 ps
global route overflow                  0                   0
setup / hold after repair at GRT       +5.1 / +8.0 ps      -23.4 / -3.5 ps
hold cells after repair at GRT         4,076               4,767
markers after iteration 4              3,053               3,527
markers at the end of the route        not reached         3,300
=====================================  ==================  ==================

The stage times at eight threads were 26 s for the floorplan, 313 s for placement, 221 s for the tree, 774 s
for the global route and 5,557 s for the detailed route. The setup miss left at global route is two scan paths
into ``scan_out[0]``. The global route used 37.3% of the partition's capacity::

  M2              364038        158455           43.53%             0 /  0 /  0
  M3              480874        303310           63.07%             0 /  0 /  0
  M4              466013        114225           24.51%             0 /  0 /  0
  M5              446394        199027           44.59%             0 /  0 /  0
  Total          2288103        853836           37.32%             0 /  0 /  0

The detailed route went 27,553, 8,161, 7,095, 3,933 and 3,527 markers in iterations 0 to 4 and ended with
3,300::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short              391     38    276      4    239      8     53      2     16
  eolKeepOut         324      0    366      0    476      0    195      0     36

Every one of the 3,300 lies in the spine pin block, between x = 110 and 130 um and y = 80 and 120 um, and 1,670
of them in the 10 um square at x = 120 to 130 um, y = 90 to 100 um. The placement there is 82% to 92% full
(cell area per 10 um square, with the hold cells), against about 60% over the rest of the logic, and the 4,767
hold cells are densest there too (up to 366 in one square). The cause is the cell density at the pins, not the
global route's capacity, which counted no overflow.

Trial route4: the HB delay cells
--------------------------------

The platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` also bars the HB delay cells (HB1xp67 to HB4xp67). A
trial run in a scratch folder (``build/r4``) freed them for the partition's layout only, with the rest of the flow
as in route3, and was taken to global route:

=====================================  ==================  ==================
figure                                 route3              route4 trial
=====================================  ==================  ==================
hold cells after the tree              4,137               1,463
setup / hold after the tree            -28.4 / -4.1 ps     -55.0 / +0.8 ps
hold cells after repair at GRT         4,767               1,730
cells at global route                  61,085              57,989
global route demand                    853,836             799,119
setup / hold after repair at GRT       -23.4 / -3.5 ps     -23.5 / -7.9 ps
cell area at the pin block             82% to 92%          82% to 89%
=====================================  ==================  ==================

The delay cells took 3,000 cells and 6% of the routing demand away, but the pin block stayed almost as full,
because the port registers and port buffers fill it without the hold cells. The trial was stopped before its
detailed route, and its change to the Makefile was not kept. The next partition run needs room at the pin
block itself: a lower placement density there, or the operand and result pins spread over more of the spine
edge, which moves the cluster's pins as well.

Route5: the restitching fault
-----------------------------

Route3's sign-off run found its final netlist wrong (``runs/signoff.rst``). The fault was traced by writing a
netlist from each stage's database and simulating every register's next state against the synthesised netlist
with random inputs (1,536 patterns, scan_en and scan_mode at 0): every stage up to ``3_place`` agreed, and from
``4_1_tree`` on 87 registers differed. Between those two databases only the chain ends had moved. On chains 5
and 6 the buffer whose input the restitching moved also fed functional logic (``wire12760`` and ``wire12769``),
which the repair at placement had hung on the port's net, and a SAT miter of the 141 registers that sign-off
listed proved every one of them different after the tree and equal before it. With the two pins put back on
their old flops, the miter proved all 141 equal.

Route5 (commit 2af3d55, ``make part-route NUM_CORES=8``) ends each chain on a buffer of its own and moves only
that buffer's input. It reached global route without overflow, at -11.3 ps of setup (two ``scan_out`` paths)
and -2.2 ps of hold, and the same random simulation of its global-route netlist found no register that differs
from the synthesised netlist. Its detailed route was ended once by the machine running out of memory beside
the cluster's sign-off run, and stopped a second time to leave that run the memory. The flow checks of its placement found
the new buffers on no supply net, since they were made after the supplies were joined, so the stitching now
joins them, and the next partition run starts again from placement.

Route6: room at the pin block
-----------------------------

Route6 (RTL 32070b3, flow of commit 77c55bd, ``make part-views NUM_CORES=8``) carries three changes against
route5 and one fix:

- every standard cell in the window between the Q/dO banks 0 and 1 and in a 6 um margin west of it is padded by
  two sites wherever the flow legalises (``flow/atb_part/pin_block.tcl``, called after the placement repair,
  after the tree's repair and before the repairs at global route), so that the legaliser moves what does not fit
  into the lane channel;
- the partition's layout takes the HB delay cells (``PART_DONT_USE`` in the Makefile), as in the route4 trial;
- repair_design aims at 80% of the slew limit (``SLEW_MARGIN = 20``), and synthesis keeps the RTL's state
  encodings (``-nofsm``);
- the chain-end buffers of route5 (commits 2af3d55 and 205c9d2).

=====================================  ==================  ==================
figure                                 route3              route6
=====================================  ==================  ==================
placed setup WNS (SS)                  -2.5 ps             -4.9 ps
hold endpoints after the tree          1,247 (-82.6 ps)    1,078 (-93.9 ps)
hold cells after the tree              4,137               491 (HB cells)
global route overflow, usage           0, 37.3%            0, 37.6%
setup / hold after repair at GRT       -23.4 / -3.5 ps     -26.2 / -15.9 ps
cell area per 5 um square in the       51% to 100%, most   54% to 77%
window, at global route                over 80%
markers after iterations 0 to 3        27,553 / 8,161 /    25,535 / 5,261 /
                                       7,095 / 3,933       4,066 / 349
markers at the end of the route        3,300               73
detailed route at eight threads        93 min              50 min (20.7 GB)
=====================================  ==================  ==================

The setup miss at global route lies in the accumulator adders (``u_acc_rmw.g_adder[1].u_add.total_q[26]``), and
the hold miss at the scan input of ``u_operand.y_word[106]``; the flow's hold repair stopped with RSZ-0064 after
10 buffers there. 72 of the 73 markers still lie at the pin block, now at its west mouth (x = 110 to 120 um,
y = 80 to 120 um), where the padded cells meet the Q/dO banks' edge::

  Viol/Layer          M2     M3     V3     M4     M6
  CutSpcTbl            0      0      5      0      0
  EOL                  4      1      0      0      0
  Metal Spacing        3      7      0      3      0
  Short               11      6      1      7      1
  eolKeepOut          12      4      0      8      0

The ECO stage takes route6 on from here (``runs/eco.rst``).

Route7: the wider window
------------------------

Route6 kept 72 of its 73 markers, all 6 left after its ECO and all 3 LVS shorts at the west mouth of the pin
block, and its detailed route was capped because its iterations took 30 to 50 minutes there. The window between
the Q/dO banks 0 and 1 was 39.6 um tall, less than the 40.1 um of the 418 spine pins at one M4 and one M6 pin every
0.192 um, so every spine net, port register and hold cell passed through the slot.

Route7 (RTL 32070b3, flow of commits fc1ec16 to 21c87a0, ``make part-views``, six threads) moves the Q/dO column
toward the core's north and south edges by 8.64 and 10.80 um (whole multiples of 2.16 um, so that the memories'
pins keep their routing grid), which makes the window 59.0 um tall (68.85 to 127.89 um). The spine pins run on M4
every 5 tracks (0.240 um) and on M6 every 4 (0.256 um), each layer centred on the window. The constraints take the
new cluster-tree windows and input minimums (``doc/budgets.rst``), and the detailed route has no iteration cap.

=====================================  ==================  ==================
figure                                 route6              route7
=====================================  ==================  ==================
placed setup WNS (SS)                  -4.9 ps             -11.4 ps
slot east of the Q/dO edge, placed     not measured        50% of its area
setup / hold after the tree's repair   not recorded        -13.7 / -2.9 ps
global route overflow, usage           0, 37.6%            0, 36.3%
setup after repair at GRT              -26.2 ps            -22.6 ps
cell area per 5 um square in the       54% to 77%          17% to 81%, median
window, at global route                                    62%
markers after iterations 0 to 3        25,535 / 5,261 /    24,256 / 4,011 /
                                       4,066 / 349         3,310 / 215
markers at the end of the route        73 (capped at 4)    0 (after 8
                                                           iterations)
detailed route                         50 min, 8 threads   64 min, 6 threads
=====================================  ==================  ==================

The route reached zero markers after iterations 4 to 8 (44, 32, 4, 4, 0). Two attempts at the tree did not stay:
a sink clustering of at most 20 um, meant for the gated leaf of route6, more than tripled the hold buffers after
the tree (1,693 inserted and -50 ps left when the run stopped), and a repair_design after the chains' restitching
crashed the tool (signal 11). Hold repair after the tree then stopped on RSZ-3009 at a scan output whose loads it
had moved; the flow now leaves such a net alone and goes on (FLW-46). The widest register leaf of the tree spans
67.4 um, and four leaves span more than 40 um (FLW-45). A congestion map of the window by layer was not made: the
GUI's routing heatmap, dumped in a headless session, gave the same figures on every layer, so the record gives the
cell density and the global router's layer totals instead.

Its sign-off before any ECO misses setup by 46.6 ps at SS from ``opi_data[163]`` into ``beat_data[163]`` (61
endpoints) and hold by 18.0 ps at FF from ``ft_in_data[51]`` into ``u_ft_station.out_data[51]`` (9 endpoints),
and 69 pins exceed the 320 ps slew limit at SS (worst 338 ps); the ECO stage takes it on from there
(``runs/eco.rst``).

Route8: trunk registers, a fanout limit and hold cells at their registers
--------------------------------------------------------------------------

Route7's sign-off named four faults outside the spine window, each traced to its cause on route7's own
databases before the run:

- The operand inputs missed setup by up to 46.6 ps at SS through chains of three delay cells (``hold12676``,
  ``input347`` resized to HB3, ``hold12677``). Hold repair had put them beside the pins, and each drove 9 to 16 fF
  of wire toward ``beat_data``, so each took 140 to 175 ps at SS where about 115 ps was enough. At FF the same
  path met hold by 127 ps.
- The 69 slew pins were all loads of one net, ``net11280``, 130 loads behind one BUFx10 (338 ps at SS). Neither
  Liberty nor the specification's SDC limits fanout, so repair_design buffered by estimated slew alone.
- The two clock pins at 120.6 ps of slew sat on trunk nets: the tree builder had hung
  ``u_acc_rmw.g_adder[3].u_add.sum[9]`` on ``clknet_5_17__leaf_clk_core_regs``, whose other 11 loads are leaf
  buffers 45 um away.
- Port skew (70.7 ps at 9 port registers) comes from one region of the free tree that arrives 70 ps after the
  mean at SS, both in the flow's estimate after the tree (+75.6 ps) and at sign-off. Its leaves hang at the far
  end of two long trunk nets (``clknet_5_20`` and ``clknet_5_21``, 19 to 21 leaf buffers each), whose wire
  alone adds about 60 ps.

Route8 (folder ``build/r8a`` until it replaced route7, ``make part-orfs ORFS_TARGETS=...`` from route7's
placement, six threads for the route) adds the fanout limit of 32 from the tree step on
(``flow/lib/flow_limits.sdc``, flow only), moves registers off trunk nets onto the nearest leaf of their tree
(``flow/lib/clock_trunks.tcl``), and after timing repair moves every cell of a delay chain between an input
port and a register onto the register, repairs hold again and moves the new cells too
(``flow/lib/hold_chains.tcl``)::

  [INFO FLW-0049] 2 registers moved from trunk nets to leaf nets
  [INFO RSZ-0035] Found 176 fanout violations.
  [INFO RSZ-0038] Inserted 339 buffers in 180 nets.
  [INFO FLW-0057] 663 cells of 300 input port chains with delay cells moved onto their registers

=====================================  ==================  ==================
figure                                 route7              route8
=====================================  ==================  ==================
setup / hold after the tree's repair   -2.8 / -2.9 ps      -44.2 / -5.2 ps
(flow's estimate)
global route overflow, usage           0, 36.3%            0, 36.7%
setup / hold after repair at GRT       +5.1 / -12.8 ps     -6.5 / -13.2 ps
markers after iterations 0 to 4        24,256 / 4,011 /    17,035 / 4,269 /
                                       3,310 / 215 / 44    3,360 / 257 / 13
markers at the end of the route        0                   0 (after 8
                                                           iterations)
detailed route                         64 min, 6 threads   76 min, 6 threads,
                                                           19.9 GB
sign-off, setup at SS (no ECO)         -46.6 ps, operand   -43.2 ps, inside
                                       inputs              (``mid_sum`` into
                                                           ``total_q``)
sign-off, hold at FF (no ECO)          -18.0 ps            -25.8 ps
                                                           (``scan_in[7]``)
port skew                              70.7 ps, 9 regs     63.3 ps, 9 regs
clock pins over 60 ps at TT            2 (120.6 ps)        8 (64.6 ps)
slew pins over 320 ps at SS            69 (338 ps)         6 (372 ps)
=====================================  ==================  ==================

The sign-off figures of route8 come from ``signoff run signoff/atb_part.toml --only timing`` on route8 before
its ECO. No operand input is among the setup misses any more; the worst misses are inside, from the dot array's
sums into the accumulator adders, which route7 also missed by 20.6 ps. ``scan_in[7]`` runs straight to
``u_store.block[167]/SI`` with no buffer, since the chains are stitched after the port buffers, and hold
repair leaves a port's net alone; sign-off also lists it under ``port_buffers``. The ECO stage now buffers such
ports at their register first. The eight clock pins at 64.6 ps lie on a gated leaf of
``u_acc_rmw.g_bank``.

Three attempts at the port skew were tried on route7's tree, in the tree step and in scratch sessions, and none
was kept:

=======================================================  =====================================================
attempt                                                  result
=======================================================  =====================================================
lift each late branch one level (the topmost buffer      latest register +25.7 ps (from +75.6), but the dot
whose registers arrive more than 30 ps late takes its    array's sums lost the 40 ps that the late clock had
input from the net ahead of its driver), before repair   lent them: setup -35.3 ps after repair (run stopped)
the same after repair, only where every register below   91 leaves lifted onto two nets, which slowed those
keeps its setup slack                                    nets: latest register +99.6 ps (scratch session)
each late port register onto a leaf near the mean        no leaf near the mean lies within 40 um of most of
within 20 um, or onto a buffer of its own fed from a     them; the new buffers loaded the trunk nets, latest
net up the tree                                          register +86.3 ps (scratch session)
tree built with ``-sink_clustering_levels 2`` (trial     registers within -31.0 to +35.6 ps of the mean
``build/r8b``, run to global route)                      (scratch tree), but setup -61.9 ps after repair at
                                                         global route (accumulator adders), so not routed
=======================================================  =====================================================

The dot-array and accumulator paths need the late clock that the region gives them, so a fix has to separate the
port registers from it, for example a branch of their own built by the tree builder from a separate clock net,
with a delay at its root matched to the mean. That was not tried.

Route8r: route8 made again from committed files
------------------------------------------------

The machine on which route8 and its ECO rounds were made was replaced, and with it the work folder. Route8r is
``make part-final NUM_CORES=6`` from a clean build folder at commit 760d9e9 (flow unchanged since route8). Up to
the global route it repeats route8 to the printed digit::

  [INFO FLW-0049] 2 registers moved from trunk nets to leaf nets
  [INFO RSZ-0035] Found 176 fanout violations.
  [INFO RSZ-0038] Inserted 339 buffers in 180 nets.
  [INFO FLW-0057] 663 cells of 300 input port chains with delay cells moved onto their registers
  worst slack max -44.21
  worst slack min -5.23
  (repair at global route)   final ... -6.459 ... u_acc_rmw.g_adder\[1\].u_add.total_q\[26\]$_DFF_P_/D
  (hold repair)              final ... -13.243 ... u_store.block[167]$_DFF_P_/SI

Its detailed route, at the same six threads, did not: markers after iterations 0 to 7 were 24,073, 4,507,
3,609, 268, 16, 6, 6 and 0 (route8: 17,035, 4,269, 3,360, 257, 13, ..., 0 after 8 iterations), in 2 h 11 min
with 20.4 GB at the peak (route8: 76 minutes). So the detailed route did not repeat on the replaced machine
from the same global route at the same thread count; the cause was not looked for. Route8r is a layout of its
own, with zero markers. Its ECO round is in ``runs/eco.rst`` (Route8r).

The work folder was replaced once more, and ``make part-final`` (six threads, the partition's files unchanged
since route8r) made the partition again on the new machine. This time the detailed route repeated route8r's
marker for marker (24,073, 4,507, ..., 268, 16, 6, 6, 0, in 1 h 37 min with 20.0 GB at the peak), and the first
ECO round read the same slack before its repair (setup -43.16 ps, hold -25.62 ps) and changed the same 526
cells. ``make part-views`` then ran both ECO rounds at eight threads and repeated route8r-eco-t and
route8r-eco-t2 to the printed digit (markers 9,800, 1,278, ... and 1,587, 196, 162, 0; ``eco_check: setup -0.06
-> 6.45, hold -4.09 -> 6.79``), so the remade final database is taken to be route8r-eco-t2's. No sign-off run
was made on it in this folder.

The machine was replaced a third time, this time with an empty work folder. ``make part-views`` at commit
8130642 (the flow's six threads, the rounds' eight) made the partition from the committed files once more, on an
empty ``build/`` linked to a new folder. Up to the global route the log repeats route8r's figures (2 registers
moved from trunk to leaf nets, 339 buffers in 180 nets, 663 cells of 300 input port chains, worst slack -44.21
and -5.23, repair at global route to -6.459 and -13.243). The detailed route repeated route8r's markers, 24,073,
4,507, 3,609, 268, 16, 6, 6 and 0 (4,837 s for the stage, 20.1 GB at the peak), and both ECO rounds repeated
route8r-eco-t and route8r-eco-t2: 526 cells, markers 9,800, 1,278, ..., 0 and ``eco_check: setup -43.16 ->
-0.06, hold -25.62 -> -4.09``, then 26 cells, markers 1,587, 196, 162, 0 and ``eco_check: setup -0.06 -> 6.45,
hold -4.09 -> 6.79`` (4,966 s for both). Stage times: synthesis 144 s, floorplan 30 s, placement 471 s, tree
414 s, global route 1,126 s, detailed route 4,837 s, finish 194 s. Its views were then written by the corrected
view writer of commit f7ce0c2, which the checkout had reached by then (``runs/flat_timing.rst``, The views'
missing derates), the three corners side by side in 238 s.
