Routing of the cluster (top-grt, top-route)
===========================================

The cluster's own signals route on M2 to M7. Over the partitions M1 to M6 are blocked by their abstracts, so only
M7 crosses them, and it runs vertically. These runs read the database of the clock-tree record and the interim
partition views written from the partition's ``4_cts.odb``.

Global route
------------

The global route (``make top-grt``) ended without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              671789        112900           16.81%             0 /  0 /  0
  M3              810489        255146           31.48%             0 /  0 /  0
  M4              669107         49179            7.35%             0 /  0 /  0
  M5              603956        192471           31.87%             0 /  0 /  0
  M6              457615         21977            4.80%             0 /  0 /  0
  M7              402610         34749            8.63%             0 /  0 /  0
  Total          3615566        666422           18.43%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 466668 um

The stage took 932 s, of which pin access took 620 s, the global route 62 s and the repair after it 153 s. The
repair found two setup endpoints (the lockup latches behind ``u_part_se`` and ``u_part_ne``, which borrow time)
and inserted 318 hold buffers. The antenna check found no violation.

Timing at global route, with global-route parasitics, one corner a session
(``make top-timing TOP_TIMING_STAGE=grt``)::

  slow:  worst slack max 0.0   worst slack min 11.9  setup violations: 0  hold violations: 0
  fast:  worst slack max 70.1  worst slack min 0.1   setup violations: 0  hold violations: 0

The only slew violations left are the four buffers that drive the partitions' ``scan_en`` pins (placement record).

Detailed route with the platform's layer adjustment
---------------------------------------------------

The detailed route (``do-5_2_route`` on that global route) ended its first pass after 43 minutes at four threads
with 15,897 violations, most of them on M2 and M3 in the spine::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    211      0    263      0     23      0     85      0
  EOL                  0    658      0    182      0     55      0     10      0      2      0     20
  Metal Spacing       28    344      0    918      0    232      0    157      0    152      0     20
  Recheck             10   2886      0   1779      0    398      0     92      0      3      0      0
  Short                0   1236     61    358     14     72     25    154      6     10      0      3
  eolKeepOut           0   4464      0    626      0    240      0     34      0      6      0     60

Its wire lengths were 56,576 um on M2, 152,059 um on M3, 108,251 um on M5 and 19,764 um on M7. The global route
had kept every guide out of the partitions, so the misses lie in the 40 um spine, which carries every long
vertical wire of the cluster (operand broadcast, partial results) and about 46,000 cells. The global route's
usage figures are taken over the whole die and understate the spine's.

The run was stopped there. The platform derates every layer by 0.25 for the global route.
``flow/vortex_atb/grt_pre.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) now derates M2 by 0.50, M3 by 0.45, M5 by 0.35, M4 and
M6 by 0.25 and M7 by 0.10, to move vertical wires from M3 to M7, which the first route used for 8.6% of its
capacity.

Detailed route with the new adjustment
--------------------------------------

The global route was run again on the same clock-tree database with ``grt_pre.tcl``. It ended without overflow and
moved wire from M3 to M7::

  M2              445274         96412           21.65%             0 /  0 /  0
  M3              548066        185192           33.79%             0 /  0 /  0
  M5              478155        166410           34.80%             0 /  0 /  0
  M7              519746        132024           25.40%             0 /  0 /  0
  Total          3117963        673435           21.60%             0 /  0 /  0

Its repair inserted 400 hold buffers, and timing at global route was clean at both corners (SS hold +17.2 ps, FF
hold +3.0 ps, no setup endpoint but the lockup latches). The first pass of the detailed route then ended after 38
minutes with 13,146 violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    146      0    144      0     30      0     66      0
  EOL                  0    527      0     55      0     31      0      7      0      5      0      9
  Metal Spacing       19    238      0    601      0    223      0    112      0    140      0      9
  Recheck             16   3194      0   1772      0    342      0     65      0      8      0      1
  Short                0    794     35    146      9     69     20     70      1     30      2     17
  eolKeepOut           0   3744      0    234      0    151      0     22      0     12      0     30

=========================================  ======================  ======================
first pass of the detailed route           flat 0.25               grt_pre.tcl
=========================================  ======================  ======================
violations                                 15,897                  13,146
of them on M2 / M3                         9,588 / 3,863           8,497 / 2,808
wire on M3 / M5 / M7                       152,059 / 108,251 /     112,122 / 94,397 /
                                           19,764 um               73,593 um
elapsed                                    43.3 min                37.9 min
=========================================  ======================  ======================

Most of what is left is on M2 (end-of-line keep-out and rechecks), which points at cell density in the spine
rather than at the vertical wires. The later passes converge::

  [INFO DRT-0199]   Number of violations = 13146.
  [INFO DRT-0199]   Number of violations = 1262.
  [INFO DRT-0199]   Number of violations = 781.

The fourth pass was still running when this record was written, so whether the cluster routes clean is not known
yet, and no DRC count of a finished route exists. The flat-adjustment route was not run past its first pass.

Run with the new grid (interim views of partition route1)
---------------------------------------------------------

The cluster was laid out again with the grid of commit baea4a9 (M8 and M9 pairs every 5.4 um at 2.0 um, M7 every
2.7 um over the partitions) and the clock-tree nets renamed, ``make top-route NUM_CORES=5`` on the RTL of commit
32070b3. It read partition views written from the global route of partition run route1, whose pins and size are
those of the final partition. The tree needed 2,730 hold buffers (1,489 endpoints) and ended at +7.0 ps setup and
+14.5 ps hold in the flow's own timing. The global route had no overflow, and the denser M7 over the partitions
cost 1.3% of the layer's capacity::

  M3              548066        184236           33.62%             0 /  0 /  0
  M5              478155        167585           35.05%             0 /  0 /  0
  M7              512949        132935           25.92%             0 /  0 /  0
  Total          3111046        671332           21.58%             0 /  0 /  0

Repair at global route found 331 hold endpoints and inserted 391 hold buffers, and no setup endpoint.

The detailed route at five threads went 13,744, 1,378, 878, 43 and 22 markers in iterations 0 to 4 (about two
hours). The 22 are M3 spacing between signal wires and the VSS via stacks that join the M2 rails to the M7
straps in the spine, a few shorts on M5 and M6, and one end-of-line keep-out::

  Viol/Layer          M2     M3     M5     M6
  Metal Spacing        0     17      0      0
  Recheck              1      0      0      0
  Short                0      0      1      2
  eolKeepOut           0      1      0      0

The stubborn-tile passes after that took 50 minutes and 26 GB each without removing a marker, and with the
partition's route beside it the machine ran short of memory, so the run was stopped in iteration 6 and started
again with detailed routing ending after iteration 4 (``DETAILED_ROUTE_END_ITERATION = 5``). The markers left
go to the ECO stage, which reroutes every net that the route's report names. The second route ran the same five
iterations in 2 h 18 min (8,291 s for the stage, beside the partition's route) and wrote ``5_route.odb`` with the
same 22 markers and 385,893 um of signal wire. The cluster's GDS waits for the partition's.

Run top-route4 (views of partition route3's tree)
-------------------------------------------------

The cluster was laid out again on a new machine (``make top-route NUM_CORES=6``, commit 3436130) with partition
views written from the clock-tree database of partition run route3, in a session a corner. The tree now also
balances ``hclk`` against the top's ``clk_core`` registers (design review, Findings of the first full pass,
row 4). An earlier tree of the same run without that delay line missed hold in shift by 513 ps at global
route, from ``u_bridge.req`` into ``u_regfile.u_req_sync.meta``, where the ``hclk`` registers were clocked at
63 ps and the core registers at 636 ps. The tree's own report::

  [INFO FLW-0064] partition pins 239.4 ps, their registers 612.2 ps, top registers 623.6 ps, offset 11.4 ps
  [INFO FLW-0066] hclk registers 72.0 ps, top clk_core registers 623.6 ps before the hclk delay line
  [INFO FLW-0068] hclk delay line: 28 stages of 18.7 ps, then +2; hclk registers 672.7 ps, top clk_core registers 638.2 ps

The correction stage overshot, since legalization spread the line, so the ``hclk`` registers sit 34.5 ps after
the core registers at SS.

=====================================  ======================
figure                                 top-route4
=====================================  ======================
hold endpoints after the tree          1,293
hold buffers after the tree            2,210
setup / hold after the tree            +13.2 / +15.0 ps
global route overflow                  0 (21.4% of capacity)
hold buffers at global route           378
setup / hold after repair at GRT       +13.6 / +15.0 ps
detailed route markers, iterations     13,496, 1,449, 920, 39, 14
detailed route                         3,862 s at six threads
markers at the end                     14, all M3 metal spacing
=====================================  ======================

The 14 markers are M3 spacing in the spine, of the kind that run top-route3 left (row 7 of the findings).
``make top-final`` then merged partition route3's GDS. The flow's own drop analysis reported 1.87% on VDD and
2.67% on VSS, with its own sources and power; sign-off's IR check is the one that counts.

Run top-route5 (partition route3's final views), stopped
--------------------------------------------------------

Run top-route5 (commit b08f9ee, ``make top-views PARTITION_DIR=FOLDER NUM_CORES=6``, with a kept copy of partition
route3's final views) carried the scan port changes of that commit: ``scan_in`` buffers named without brackets,
a buffer at each ``scan_out`` port, and a port buffer for ``scan_en`` and ``scan_mode``, made in the database
before the repair that builds their trees. Synthesis keeps the state encodings (``-nofsm``).

=====================================  ======================
figure                                 top-route5
=====================================  ======================
hold endpoints after the tree          1,336
hold buffers after the tree            2,459
setup / hold after the tree            +7.2 / +15.0 ps
global route overflow                  0 (21.7% of capacity)
hold buffers at global route           304
setup / hold after repair at GRT       +15.4 / +15.0 ps
detailed route markers, iterations     15,360, 1,441, 995, 90, 50, 36
=====================================  ======================

The global router then warned of ``scan_en_port_buffered`` with 7,451 terminals: the repair had not built the
scan enable's tree behind the new port buffer. The run was stopped in its detailed route, and the scan script now
builds the trees from the ports first, adds the port buffers after them with ``insert_buffer``, repairs again,
and stops the flow (FLW-60) if a port buffer's net keeps more than 256 loads (commit b336b0e and the next). A
replay on the run's placement, with the buffer made before the repair, had built the tree (105 buffers), so the
cause inside the flow's session was not found.

Run top-route6 (partition route6's views)
-----------------------------------------

Run top-route6 (``make top-views PARTITION_DIR=FOLDER NUM_CORES=6``) lays the cluster out on a kept copy of partition
route6's views before its ECO; the ECO changes no pin and no LEF, and the views that the ECO writes are the ones
that sign-off reads. The scan trees were built in placement (315 buffers in 15 nets, then 7 in 4 nets after the
port buffers). The partition's registers now sit 40 ps earlier on its views than on route3's::

  [INFO FLW-0064] partition pins 239.4 ps, their registers 520.3 ps, top registers 522.7 ps, offset 2.4 ps
  [INFO FLW-0068] hclk delay line: 23 stages of 18.7 ps, then +1; hclk registers 543.8 ps, top clk_core registers 526.8 ps

=====================================  ======================  ======================
figure                                 top-route5              top-route6
=====================================  ======================  ======================
hold endpoints after the tree          1,336                   1,168
hold buffers after the tree            2,459                   1,769
setup / hold after the tree            +7.2 / +15.0 ps         +10.7 / +14.9 ps
global route overflow                  0 (21.7%)               0 (21.9%)
hold buffers at global route           304                     282
setup / hold after repair at GRT       +15.4 / +15.0 ps        no setup miss / +15.0 ps
detailed route markers, iterations     15,360, 1,441, 995,     13,246, 1,377, 1,030,
                                       90, 50, 36 (stopped)    44, 16
markers at the end                     not reached             16 (11 M3 spacing, 5 on M2)
detailed route                         stopped                 73 min at six threads, 14.1 GB,
                                                               beside the partition's ECO
=====================================  ======================  ======================

``make top-final-write`` and ``make top-views-write`` then ran again with ``PARTITION_DIR`` at the partition's own
build, so that the cluster's GDS holds the partition after its ECO and the cluster's Liberty views use that
partition's. The flow's own drop analysis reported 1.37%. The cluster's ECO stage was not run on top-route6, for
want of time in the session; its 16 markers stand.

Top-route7 and top-route8: the grid and the wider partition window
------------------------------------------------------------------

Both runs take the partition of run route7, whose spine pins now run over a 59 um window, through abstracts
and timing views written from route7's global-route database (pins final, parasitics estimated from placement),
so that the cluster could start while the partition was still in detailed route. Top-route7 (commit 2f06dc7)
carries the grid whose rail-to-M7 stacks have a cut pitch and the ``scan_mode`` tree built by wire length. Its
floorplan passed the new grid check (``make top-grid-check``: 0 cut spacing markers, where the grid of top-route6
gives 57,477 V6.S.1-2-3 markers) and it reached global route without overflow, with hold met after repair
(+15.0 ps within the flow's margin). It was stopped in its first detailed-route iteration once the IR diagnosis
had found a better grid, which needs a new floorplan.

Top-route8 (commit ac0a7fc) adds that grid: 4 by 7 V6 cuts between the partitions' M6 pins and the M7 stubs,
M7 stub pairs every 1.664 um over the partitions, and bump feeds every 2 um along each pad. Its floorplan also
passes the grid check (627,942 V6 cuts, 0 markers). The cluster's tree puts the partitions' clock pins at
238.4 ps and their registers at 556.4 ps at SS in the flow's estimate, inside the partition's new window.

=====================================  ==================  ==================
figure                                 top-route6          top-route8
=====================================  ==================  ==================
grid cut spacing markers (grid check)  57,477              0
global route overflow                  0                   0
M7 usage at global route               not recorded        22.9%
hold after repair at GRT               +15.0 ps            +15.0 ps
markers after iterations 0 to 5        not recorded        14,099 / 1,920 /
                                                           1,545 / 69 / 16 / 16
markers at the end (cap: iteration 5)  16                  16
detailed route                         73 min              75 min (14.5 GB)
=====================================  ==================  ==================

The 16 markers are 13 M3 spacing and 3 M3 shorts in the spine, most between signal nets and VSS at the M2 to M7
stacks (x = 153.9 to 163.0 um), as in top-route6. The cluster's ECO stage, whose router has no cap, has not run on
top-route8.

Top-route9: the outline abstract and the cluster's ECO
------------------------------------------------------

Top-route8 failed sign-off's ``macros`` check because it was laid out on an abstract written from route7's global
route, whose bloated obstructions began at x = 0.54 um, while the final abstract's began at 0.229 um. The abstract
(``flow/lib/abstract.tcl``) now gives every obstruction layer the block's whole outline, which is as strict as
before, since nothing of the cluster is placed or routed inside a partition below M7. The abstracts of route7's
global route and of its final database are then byte for byte equal, and route8's too, so the cluster no longer
depends on the partition's latest route as long as the pins stay.

Top-route9 (``make top-final BUILD=build/top9 PARTITION_DIR=...``, six threads, on route7's final views with the
new abstract) also carries the flow's fanout limit of 32 (``flow/lib/flow_limits.sdc``) from synthesis on. Its
tree puts the partitions' clock pins at 237.6 ps at SS, inside the window of 215 to 275 ps::

  [INFO FLW-0064] partition pins 237.6 ps, their registers 476.8 ps, top registers 489.0 ps, offset 12.2 ps

=====================================  ==================  ==================
figure                                 top-route8          top-route9
=====================================  ==================  ==================
setup / hold after repair at GRT       no miss / +15.0 ps  +10.0 / +14.8 ps
markers after iterations 0 to 5        14,099 / 1,920 /    8,263 / 1,506 /
                                       1,545 / 69 / 16 /   1,327 / 65 / 16 /
                                       16                  16
detailed route (cap: iteration 5)      75 min (14.5 GB)    76 min (14.8 GB)
=====================================  ==================  ==================

The 16 markers are the same kind as before: 12 M3 spacing and 4 shorts, 13 of them between signal wires and VSS
or VDD at the spine's supply stacks (x = 143.0, 153.8 and 164.7 um), each about 0.018 by 0.014 um.

The cluster's first ECO round (``make eco-run ECO_LEVEL=build/top9/vortex_atb ECO_FLOW=top``) took the 15 marked
nets and 272 repaired cells, destroyed the wires of 308 nets, and routed them to zero markers in 59 minutes
(998, then 538, then 4 markers in its first iterations). The stage's check first stopped the round (FLW-81,
hold +5.2 to -29.9 ps), but only because the partition views had changed under it: route8's views, written
while the round ran, ask up to 127 ps of hold at ``ft_in_data`` against route7's. Read again with the views that
the round started from, the round gains on both sides::

  eco_check: setup -2.14 -> 22.27, hold 5.17 -> 9.56
  eco_check: done

A second round in shift, started on route8's views before the partition's own ECO, was stopped during its
repair: the flow's two-corner session read -449 ps of hold in shift, where a session with the fast corner alone
reads -34.4 ps, all of it at the partitions' ``ft_in_data`` pins, and the round had added 4,815 cells. Those pins
wait for the partition's ECO, whose views set their hold times.

Top-route10: the cluster made again on route8r's views
-------------------------------------------------------

The databases of top-route9 and its rounds were lost with the machine. ``make top-final NUM_CORES=6`` from the
committed files (commit d0a0497 for every file that the cluster's flow reads), on route8r's main-route views
(``make part-views-write`` on route8r before its ECO), beside the partition's ECO rounds:

=====================================  ============================================
figure                                 top-route10
=====================================  ============================================
global placement                       4 min 54 s
tree step                              4 min 2 s: 960 hold endpoints, 1,529 hold
                                       buffers; worst setup +31.2 ps, hold +14.9 ps
global route                           8 min 31 s, no overflow (21.7% of the
                                       resources), 471,550 um; 146 hold buffers
detailed route (cap: iteration 5)      131 min at six threads (beside the
                                       partition's rounds), 14.8 GB; markers
                                       13,678 / 1,804 / 1,527 / 79 / 19 / 19
final report                           8 min 27 s
=====================================  ============================================

The 19 markers are 12 M3 spacing, 4 shorts and 3 rechecks. A scratch session on the final database with the
level's constraints read over the routed tree and the SPEF at each corner read, in func, setup +18.8 ps
(``u_reduce.g_part[3].u_fifo.g_entry[0].u_icg.u_cell/ENA``) and hold -3.6 ps at ``u_part_ne/ft_in_data[21]``,
whose hold time comes from the partition's view; in shift, hold -29.0 ps at ``u_bridge.u_ack_sync.meta`` from
``u_regfile.ack`` (the hclk handshake, as on top-route9) and -15.1 to -11.3 ps at ``u_bridge.ahb_rdata``. Its
``report_check_types -max_slew -violators`` listed no pin in func; it does not judge nets held by case
analysis, where top-route9's slew miss lay (``scan_en`` at a clock gate's SE pin).

The cluster's ECO round on top-route10 (run top-route10-eco)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One round in shift, measured as sign-off measures, on the partition views of route8r-eco-t (the partition's
first round; its second round's views were written while this round ran), with the delay cells from the
table and ``scan_en`` and ``scan_mode`` free for the slew repair (``make eco-run ECO_LEVEL=build/flow/vortex_atb
ECO_FLOW=top NUM_CORES=6 ECO_SDC=constraints/vortex_atb/shift.sdc ECO_HOLD_TABLE=1 ECO_FREE_PORTS="scan_en
scan_mode" ECO_ROUND_ARGS="ECO_HOLD_CELL_TARGET_PS=10"``, which ``make top-eco`` now runs)::

  eco: before
  worst slack max 572.81
  worst slack min -29.03
  eco: 156 port-fed endpoints under 10 ps of hold, read on the extracted parasitics
  eco: 14 nets with a marker of the main route
  [INFO RSZ-0034] Found 29 slew violations.
  [INFO RSZ-0038] Inserted 52 buffers in 27 nets.
  eco: slew repaired with 2 ports free of case analysis, constraints read again
  eco: 156 hold cells at port-fed endpoints, chosen from the table
  [INFO RSZ-0046] Found 113 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 113 hold buffers.
  eco: 323 cells added, resized or moved

The 156 port-fed endpoints are the partitions' ``ft_in_data`` and ``ft_in_valid`` pins fed by ``emb_e_in_*``
and ``emb_w_in_*`` (139 HB1, 16 HB2, 1 HB3, at ``u_part_ne/ft_in_data[21]``); the table's setup check read the
shift mode's setup slack there, so their cost to func setup was not checked in the round. Markers after
iterations 0 to 7: 1,274, 599, 592, 7, 4, 3, 3, 0 (92 minutes of detailed route at six threads beside the
partition's runs, 16.4 GB). The check, in shift, with the partition's second-round views::

  eco_check: setup 572.81 -> 572.90, hold -29.03 -> 3.39

The cluster's second ECO round (run top-route10-eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second round in shift from the first one's result, on the partition views of route8r-eco-t2, run at eight
threads with the arguments that ``make top-eco`` gives it (``mk/eco.mk``, ``TOP_ECO_ROUND2_ARGS``). It mends
what the first round left for sign-off and flat timing:

- a ``BUFx2`` at each partition pin that a delay cell drives, since the first round's HB1 and HB2 cells at the
  ``ft_in_data`` pins drove the pin's 24 fF at up to 455 ps of slew (``ECO_MACRO_PIN_BUFFER``);
- delay cells to 25 ps of hold at the port-fed endpoints, since flat timing read 15 ps less than the cluster's
  own timing at ``u_part_nw/ft_in_data[205]`` (-6.9 ps against +8.0 ps at FF in func);
- one more ``BUFx2`` ahead of ``partition_clock_row_0``, the trunk row of the two southern copies, whose clock
  pins arrived 21 ps (SS) and 27 ps (FF) before the northern copies' and up to 6 ps before the partition's
  window (``ECO_CLOCK_DELAY_PINS``);
- the lockup latch ``scan_lockup_u_part_se_1`` moved into the middle of the chain of four buffers that carries
  ``u_part_ne``'s ``scan_out[1]`` across the cluster to it, since that port used 38.2 ps more than its budget
  (``ECO_LOCKUP_SPLIT``).

From its log::

  eco: before
  worst slack max 572.90
  worst slack min 3.39
  eco: 143 port-fed endpoints under 25 ps of hold, read on the extracted parasitics
  eco: clock delay cell eco_clock_delay_011035 (BUFx2_ASAP7_75t_L) ahead of partition_clock_row_0/A, clock arrival there now 210.4 ps (latest)
  eco: lockup latch scan_lockup_u_part_se_1 moved from 171.83 95.58 to 172.37 229.23, after wire7140 (2 of 4 buffers), wire8668 now drives its old load
  [INFO RSZ-0034] Found 45 slew violations.
  [INFO RSZ-0039] Resized 42 instances.
  [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
  eco: slew repaired with 2 ports free of case analysis, constraints read again
  eco: 143 hold cells at port-fed endpoints, chosen from the table
  [INFO RSZ-0046] Found 27 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 27 hold buffers.
  eco: 31 more block pins driven by a delay cell buffered; 163 block pin buffers in all
  eco: 381 cells added, resized or moved

The 143 delay cells are 126 HB1, 15 HB2 and 2 HB3 (the HB3 at ``ft_in_data[205]`` of both northern copies, at
+3.4 and +4.0 ps in shift); 132 stand at partition pins and take a buffer each, and 11 at the cluster's own
registers (``ahb_wdata`` and ``scan_in`` into the bridge). The table's setup check read the shift mode's slack;
in func the ``ft_in_data`` pins keep at least 277 ps of setup at SS before the round (top-route10-eco), more
than the 124 ps that an HB3 and its buffer take there. Markers after iterations 0 to 5: 474, 314, 303, 1, 1, 0
(64 minutes of detailed route at eight threads, 16.8 GB at the peak). The check, in shift::

  eco_check: setup 572.90 -> 572.75, hold 3.39 -> 14.85

Flat timing on this round's result passed in both modes at both corners, with the southern copies' clock pins
inside the partition's window; the port budgets then found ``scan_out[6]`` of ``u_part_ne`` 21.5 ps over, since
its other chains also cross to latches beside ``u_part_se`` (``runs/flat_timing.rst``). The cluster's scan
flush on this round's netlist passed (``make scan-flush-top``: ``PASS vortex_atb, 8 chains``, 2,599 s of
simulation). Its whole sign-off run failed on one clock pin, the moved latch's, which had kept its old leaf
(``runs/signoff.rst``).

The cluster's third ECO round (run top-route10-eco3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third round in shift from the second, with ``make top-eco``'s arguments (``TOP_ECO_ROUND3_ARGS``): the lockup
latches of ``u_part_ne``'s chains 0 and 2 to 6 move into the middle of their repeater chains as chain 1's did,
each moved latch and chain 1's take the nearest leaf of their tree, and the port-fed endpoints are taken to
25 ps of hold again. Its first start stopped in ``repair_design``::

  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 524 EST-0104

after the clock pins had moved to other nets. The stage now sets the parasitics up again after such edits, as
at its start (estimates, then the extracted SPEF at each corner); the second start ran through. (The stage's
text was then tidied, with the same steps: the parasitics' setup became one procedure, and a copy of the tree
root search was dropped.) From its log::

  eco: before
  worst slack max 572.75
  worst slack min 14.85
  eco: 29 port-fed endpoints under 25 ps of hold, read on the extracted parasitics
  eco: scan_lockup_u_part_se_1 clocked from clknet_leaf_123_clk_core_regs, 3.6 um away, in place of clknet_leaf_158_clk_core_regs
  eco: scan_lockup_u_part_se_0 clocked from clknet_leaf_123_clk_core_regs, 3.3 um away, in place of clknet_leaf_158_clk_core_regs
  eco: lockup latch scan_lockup_u_part_se_0 moved from 172.75 97.20 to 172.37 229.77, after wire7141 (2 of 4 buffers), wire8666 now drives its old load
  ... (the same for chains 2 to 6; chains 4 to 6 take clknet_leaf_132_clk_core_regs, 7.7 to 8.5 um away)
  eco: parasitics set up again after 7 moved or reclocked cells
  eco: 29 hold cells at port-fed endpoints, chosen from the table
  eco: 0 more block pins driven by a delay cell buffered; 25 block pin buffers in all
  eco: 61 cells added, resized or moved

The 29 delay cells are HB1, 25 of them at partition pins with a buffer each, at endpoints that the second
round's delay cells had left under 25 ps once routed.

Markers after iterations 0 to 3: 383, 252, 250, 0 (70 minutes of detailed route at eight threads, the first
half beside the second round's sign-off run; 16.9 GB at the peak). The check, in shift::

  eco_check: setup 572.75 -> 572.87, hold 14.85 -> 15.03

``make slvt-share`` on its netlist: 47,910 cells, 669 SLVT (1.4%), pass.

Top-route11: the cluster on the reset change
--------------------------------------------

The machine's work folder was replaced again, and the cluster's RTL changed at commit 3dadb86 (the resets are
retimed after their synchronizers, ``runs/rtl_freeze.rst``), so the cluster was laid out anew, as top-route10
was: ``make top-final`` at six threads on the main-route views of the partition made again from committed files
(``make part-views-write`` on its ``final.*`` before the ECO rounds, in a folder of its own named by
``PARTITION_DIR``), beside the partition's ECO rounds. The flow's files are those of commit 3dadb86. The RTL of
that commit retimed the core reset twice, for the spine and for the partitions, and synthesis merged the two
registers into one (``part_reset``); the RTL has since kept only the one, ``spine_reset``.

=====================================  ============================================  ============================================
figure                                 top-route10                                   top-route11
=====================================  ============================================  ============================================
global placement                       4 min 54 s                                    5 min 46 s
tree step                              4 min 2 s: 960 hold endpoints, 1,529 hold     4 min 45 s: 1,115 hold endpoints, 1,726 hold
                                       buffers; worst setup +31.2 ps, hold +14.9 ps  buffers; worst setup +5.4 ps, hold +14.9 ps
global route                           8 min 31 s, no overflow (21.7% of the         11 min 55 s, no overflow (21.9% of the
                                       resources), 471,550 um; 146 hold buffers      resources), 473,538 um; 369 hold buffers
=====================================  ============================================  ============================================

``make top-timing TOP_TIMING_STAGE=grt`` on the global route, one corner a session: setup +5.8 ps at SS and hold
+10.7 ps at FF, no violation at either corner. The worst setup paths run from ``u_reduce.u_tile_fifo.entry[0]``
and ``u_reduce.drain_part[0]`` into the first partial FIFO's entries, in the dQ reduction, which the reset change
does not touch; top-route10's worst path at sign-off ended there too.

Its detailed route, capped at iteration 5 as top-route10's, left 11 markers after 1 h 38 min at six threads (15.4 GB
at the peak), and the final report took 8 minutes:

=========  ========================================  ========================================
iteration  top-route10                               top-route11
=========  ========================================  ========================================
0 to 5     13,678 / 1,804 / 1,527 / 79 / 19 / 19     14,070 / 2,006 / 1,549 / 95 / 11 / 11
=========  ========================================  ========================================

``make top-timing TOP_TIMING_STAGE=final`` on its database and SPEF, in func with the main-route views, one
corner a session::

  slow: worst slack max -15.1, 122 setup endpoints, tns -734.7
        u_reduce.drain_part[0] -> u_reduce.g_part[0].u_fifo.g_entry[0].value[119]
  fast: worst slack min -2.5, 47 hold endpoints
        emb_e_in_data[37] -> u_part_ne (the partition's input hold from its view)

Top-route10, at the same stage, read setup +18.8 ps and hold -3.6 ps in func, with its hold misses at the same
partition's return-bus inputs. The setup misses lie in the dQ reduction's first partial FIFO, which the reset
change does not touch, and are for the ECO rounds, which this database has not had yet.

``signoff run signoff/vortex_atb.toml --only crossings`` on this database (the partition's views of the remade
route8r-eco-t2): pass, 6 of 6. The raw resets reach only the flops of their synchronizers, which the narrowed
reset entry names (``crossings.tsv``: ``core_rst_n`` into ``u_core_rst_sync.meta`` and ``.sync``, ``hresetn``
into ``u_bus_rst_sync.meta`` and ``.sync``). No other sign-off check was run on it.

``runs/vortex_atb_route11.png`` is this database, drawn by ``make top-picture PICTURE_DB=final.odb``.

Top-route12: the cluster on RTL fe9d3f7 and the partition's final views
-----------------------------------------------------------------------

``make top-final`` at six threads at commit b09a7d2 (RTL of fe9d3f7, one core-reset register after the
synchronizer, ``spine_reset``), on the partition's final views (``PARTITION_DIR`` at its default, the views of
route8r-eco-t2 as ``make part-views`` wrote them), as ``make`` lays the cluster out from a clean checkout.
Top-route10 and top-route11 were laid out on the main-route views instead. The partition, the floorplan, the
tree and the flow's files are those of top-route11.

=====================================  ============================================  ============================================
figure                                 top-route11                                   top-route12
=====================================  ============================================  ============================================
global placement                       5 min 46 s                                    5 min 18 s
tree step                              4 min 45 s: 1,115 hold endpoints, 1,726 hold  4 min 1 s: 1,122 hold endpoints, 1,494 hold
                                       buffers; worst setup +5.4 ps, hold +14.9 ps   buffers; worst setup +5.2 ps, hold +14.8 ps
global route                           11 min 55 s, no overflow (21.9% of the        7 min 17 s, no overflow (21.8% of the
                                       resources), 473,538 um; 369 hold buffers      resources), 473,271 um; 96 hold buffers
detailed route, iterations 0 to 5      14,070 / 2,006 / 1,549 / 95 / 11 / 11         13,552 / 1,904 / 1,682 / 69 / 20 / 15
                                       (1 h 38 min)                                  (1 h 42 min, 15.1 GB at the peak)
=====================================  ============================================  ============================================

``make top-timing TOP_TIMING_STAGE=final`` on its database and SPEF, in func, one corner a session::

  slow: worst slack max 2.4, 0 setup violations
  fast: worst slack min -0.1, 1 hold violation

Top-route11's setup misses in the dQ reduction's first partial FIFO (-15.1 ps, 122 endpoints) are gone: the
path from ``u_reduce.drain_part[0]`` now ends at a FIFO clock gate's enable with +2.4 ps.

``make flat-timing FLAT_OUT=build/figures/flat_r12`` on its final netlist and SPEF with route8r-eco-t2's, before
any ECO round:

=========  ==================================================================  ==================================================================
session    setup                                                               hold
=========  ==================================================================  ==================================================================
func SS    +2.4 ps (``u_reduce.drain_part[0]`` to a FIFO clock gate's ENA)     +8.6 ps
func FF    +159.2 ps                                                           -9.8 ps at 179 endpoints (``emb_w_in_data[157]`` into ``u_part_nw``)
shift SS   +622.9 ps                                                           -26.1 ps at 2 endpoints (``u_regfile.core_up`` into
                                                                               ``u_bridge.u_core_up_sync.meta``)
shift FF   +825.0 ps                                                           -10.9 ps at 185 endpoints (``u_bridge.req`` into
                                                                               ``u_regfile.u_req_sync.meta``)
=========  ==================================================================  ==================================================================

The partitions' clock pins at FF: the northern copies at 148.3 to 168.7 ps, the southern at 130.5 to 149.1 ps,
0.5 ps inside the window of 130 to 190 ps that the partition's constraints assume and 18 ps ahead of the northern
ones, as in top-route10. Each lockup latch of ``u_part_ne``'s chains 0 to 6 stands beside ``u_part_se`` behind
four buffers from its ``scan_out`` port, as in top-route10, whose scan_out ports were then 7 to 38.2 ps over the
partition's budget.

``make port-budgets FLAT_OUT=build/figures/flat_r12`` on that flat timing: fail, one port group over its budget,
``u_part_ne``'s ``scan_out[0]`` in func at SS (811.4 ps against 722.1 ps allowed, 29.3 ps over); every other group
within its budget.

The cluster's ECO round on top-route12 (run top-route12-eco)
------------------------------------------------------------

``make top-eco`` at commit f12703e: one round at eight threads, in shift, measured over the routed tree, with the
arguments of ``mk/eco.mk`` (``TOP_ECO_ROUND_ARGS``). Before it, in shift: setup +616.58 ps, hold -26.06 ps. What
it did, from its log::

  eco: 153 port-fed endpoints under 25 ps of hold, read on the extracted parasitics
  eco: 12 nets with a marker of the main route
  eco: clock delay cell eco_clock_delay_010701 (BUFx2_ASAP7_75t_L) ahead of partition_clock_row_0/A, clock
    arrival there now 212.8 ps (latest)
  eco: lockup latch scan_lockup_u_part_se_0 moved from 172.75 96.93 to 172.37 231.39, after wire7162 (2 of 4
    buffers), wire8728 now drives its old load
  ... (chains 1 to 6 alike, each latch clocked from a leaf 1.5 to 7.1 um away)
  [INFO RSZ-0034] Found 26 slew violations.
  [INFO RSZ-0038] Inserted 47 buffers in 24 nets.
  eco: 153 hold cells at port-fed endpoints, chosen from the table
  eco: 0 more block pins driven by a delay cell buffered; 147 block pin buffers in all
  [INFO RSZ-0046] Found 73 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 75 hold buffers.
  eco: 433 cells added, resized or moved

Markers after iterations 0 to 6: 1,427, 652, 624, 12, 6, 6, 0 (67 minutes of detailed route at eight threads,
23.3 GB at the peak, beside the change's round; 84 minutes for the whole round). The check, in shift::

  eco_check: setup 616.58 -> 616.37, hold -26.06 -> 12.72

Trials on the partition's corrected views (top-trial-views)
-----------------------------------------------------------

The timing views now carry the on-chip-variation derates in their check arcs (``flow/lib/view_derate.tcl``;
``runs/flat_timing.rst``, The views' missing derates). At FF they add 24.0 to 28.0 ps to the hold constraints of the
return bus's data inputs and 27.3 to 27.6 ps to ``ft_in_valid``. At SS the setup constraints grow by 35.7 to 41.7 ps
there. To see what that does to the cluster's own repair before the partition's final database was ready, the
cluster was laid out to global route in a folder of its own (``make BUILD=build/trial top-grt
PARTITION_DIR=build/trial/part``, six threads). It used views written by the corrected writer from the remade
partition's tree database (``4_cts.odb``, parasitics estimated from placement). These views are not the final
ones, so the figures show the repair's behaviour, not the final layout's timing.

========================  ===========================  ===========================  ===========================
figure                    top-trial-views              top-trial-views2             top-trial-views3
========================  ===========================  ===========================  ===========================
hold cells after the      buffers only (the flow as    HB delay cells allowed from  as views2, then a second
tree                      before)                      the tree step on             pass with buffers alone
tree step's hold repair   1,519 endpoints, 3,870       1,521 endpoints, 1,748       1,748 cells, then 10
                          buffers; hold +14.9 ps       cells; hold -33.7 ps         buffers; hold +13.8 ps
                                                       (``u_part_nw/ft_in_valid``
                                                       left, RSZ-0064)
global route              overflow 8,553 (M2 4,343,    no overflow (22.0% of the    no overflow (22.0%); 181
                          M3 1,905, M4 1,655) on the   resources); 181 hold         hold buffers
                          ``emb_w_in_data`` and        buffers, hold -31.6 ps at
                          ``emb_e_in_data`` nets by    both northern
                          the west and east edges      ``ft_in_valid`` pins
                          (GRT-0116)
timing at global route    not reached                  -39.9 ps hold at FF          setup +12.6 ps at SS, hold
(``make top-timing``,                                  (``emb_w_in_valid`` into     +7.0 ps at FF, +8.8 ps at
func)                                                  ``u_part_nw/ft_in_valid``)   SS
========================  ===========================  ===========================  ===========================

Top-route12 had taken 1,494 hold buffers after the tree on the uncorrected views. With the true hold at the return
bus's inputs, buffers alone needed 2.6 times as many, packed by the edges where the ``emb_*_in_data`` ports enter.
The HB delay cells do the same work with about half the cells, as they did in the partition (route4). Where an HB
cell cannot drive the pin behind it, the repair leaves the endpoint: the northern copies' ``ft_in_valid`` pin
(20.6 fF) stayed at -35 ps. So from the tree step on, the cluster's flow now takes the partition's list of barred
cells, which allows the HB cells (``TOP_HOLD_DONT_USE`` in ``mk/top.mk``). Its tree step then runs a second hold
pass with the delay cells barred (``flow/vortex_atb/cts_post.tcl``).

Top-route13: the cluster on the partition's corrected views
-----------------------------------------------------------

``make top-final`` at six threads, on the views that ``make part-views`` wrote for route8r-remake3 with the corrected
writer, with the cluster's flow of commit f7ce0c2 (HB delay cells from the tree step on, and the tree step's
second hold pass with buffers). It was started once the partition's views were written (09:27 to 11:10):

=====================================  ============================================
figure                                 top-route13
=====================================  ============================================
placement                              339 s
tree step                              217 s: 1,192 hold endpoints, 1,232 hold cells, then 2 endpoints and
                                       6 buffers in the second pass; worst setup +10.9 ps, hold +15.0 ps
global route                           365 s, no overflow (21.9% of the resources); 178 hold buffers, hold
                                       +15.0 ps after its repair
detailed route, iterations 0 to 5      14,169 / 1,873 / 1,549 / 86 / 21 / 21 (4,758 s for the stage; top-route12:
                                       13,552 / 1,904 / 1,682 / 69 / 20 / 15)
finish                                 340 s
=====================================  ============================================

``make top-timing TOP_TIMING_STAGE=final`` on its database and SPEF, in func, one corner a session, with the
corrected views::

  slow: worst slack max 26.0, 0 setup violations; worst slack min -6.2, 1 hold violation
  fast: worst slack max 226.3; worst slack min -9.1, 26 hold violations

Setup is met with 26.0 ps at SS (top-route12: +2.4 ps). The hold misses, -9.1 ps at FF and -6.2 ps at SS, are
the cluster's own port-fed registers (``op_tdata[75]`` into ``u_spine.port_data[75]``), the endpoints that the
cluster's ECO round takes to its target with delay cells. The 21 markers that the capped main route leaves also
go to that round. Neither the round, nor a sign-off run, nor flat timing has been made on top-route13 yet.

Its routed database, as ``make top-picture PICTURE_DB=final.odb`` draws it (partitions as their abstracts; the
spine's cells in blue): ``runs/vortex_atb_route13.png``.
