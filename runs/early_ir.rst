Power and static IR drop before routing (early IR)
==================================================

The rail budget of 3% is shared between the levels, 1.0% inside a partition and 2.0% in the cluster grid, which
is 7 mV and 14 mV at the typical corner (0.70 V). Both grids were analysed with OpenROAD's ``analyze_power_grid``
on the placed databases, by ``make early-ir`` (``scripts/ir_early``), at TT with the platform's layer resistances
and the value that sign-off takes for M8 and M9 (``set_layer_rc -resistance 0.01``, without which the analysis
stops with PSM-0021). The partition is fed over its M6 pins, as sign-off feeds a block, and the cluster at the
bumps listed under ``[power] sources`` in its sign-off configuration.

Activity of the workload
------------------------

``make workload-activity`` (``scripts/workload_activity``) builds the cluster testbench with Verilator's toggle
counters, runs ``+test=workload`` (90,240 ``clk_core`` cycles, BENCH PASS), and writes the toggles per cycle of
every signal bit of the partition ``u_part_nw`` and of the top. ``scripts/ir_early.tcl`` sets them on the output
of every flop of the same register name and on every input port, and OpenSTA propagates them through the logic
between. 7,045 of the partition's 7,053 flops and 7,362 of the top's 7,368 were matched. The scripts fail when
fewer than 90% match, when the run does not pass, on an unparsed line of the counter file, on a counter file
without ``clk_core``, and on a missing input. Two of these were seen on a bad input, and the others (a run that
does not pass, a counter file without ``clk_core``, a missing input) were not: the top's table given to the
partition matched 3 of 7,053 flops (``FAIL: the workload's activity matches fewer than 90% of the flops``), and a
counter file with one cut line stopped the conversion (``FAIL: unparsed line``).

Three limits of the counters shape the figure:

- Verilator's wave traces stop on the testbench's timed tasks (internal error in V3Localize), so toggle coverage
  stands in for them. It gives toggles and no duty, so every duty is taken as 0.5.
- Verilator keeps one counter for a module's signal however often the module is used, so each instance gets the
  mean of its module's instances. The partition figure is therefore the mean of the four copies.
- Verilator 5.046 counts a toggle of bit b of a signal wider than 64 bits b // 32 + 1 times. The script divides
  by that factor. Without it the random return-bus data read 0.5, 2.0 and 4.5 toggles a cycle at bits 0, 100 and
  256, and with it 0.50 at every bit.

The clock gates are all counted by one module, so no gate has a figure of its own. Every gate is taken as open
in every cycle, which bounds the clock power from above, and the grids are sized for that bound.

Power
-----

The SRAMs draw the specification's assumed power in place of their Liberty figures (10 mW per 256x128, 6 mW per
256x64, 4 mW per 128x64).

=======================================  ==================  ===================================================
consumer                                 power (mW)          source
=======================================  ==================  ===================================================
partition cells                          29.8                placed partition, workload activity (sequential
                                                             7.8, combinational 21.7, clock 0.3)
partition SRAMs                          86.0                specification, 13 macros
partition                                115.8               sum, the load of each copy at the top
top cells                                10.0                placed top, workload activity
cluster                                  473.1               3.8 W/mm2 over 0.126 mm2
=======================================  ==================  ===================================================

The same analysis on the global-route databases, which hold both clock trees and the repairs after them
(partition ``5_1_grt.odb`` of 08:09, top ``5_1_grt.odb`` of 08:00), gave 36.4 mW for the partition's cells (clock
6.0 mW, up from 0.3), 122.4 mW for a partition, 13.8 mW for the top's cells and 503.3 mW for the cluster
(4.0 W/mm2).

The earlier estimate with a toggle rate of 0.2 on every net gave 60.4 mW for the partition's cells and 70.6 mW
for the top's. The workload keeps most of the top idle (the AHB side and the scheduler) and most partition data
toggles far below 0.2, so both fall, and the SRAMs carry three quarters of the partition's power. The placed
databases have no clock tree, so their figures leave out the clock buffers.

Partition grid
--------------

The partition has rails on M1 and M2 (0.018 um, every row), straps on M5 (0.12 um, pairs every 5.4 um, offset
2.7 um) and on M6 (0.288 um, pairs every 5.4 um), and its pins are the M6 straps. The SRAMs' M4 rails join the M5
straps that pass over them. Data: the placed partition ``build/flow/atb_part/3_place.odb`` of 06:15.

=========================  ===============  ===============  =====================  =========================
grid and database          VDD worst        VSS worst        worst VDD macro pin    run
=========================  ===============  ===============  =====================  =========================
as built, placed           7.36 mV 1.05%    5.92 mV 0.85%    5.22 mV 0.75%          ``make early-ir-part``
M5 2.7 um, placed          3.49 mV 0.50%    3.07 mV 0.44%    3.10 mV 0.44%          ``IR_TRIAL=m5``
as built, global route     7.42 mV 1.06%    5.94 mV 0.85%    5.22 mV 0.75%          ``IR_TRIAL=grt``
M5 2.7 um, global route    3.51 mV 0.50%    3.08 mV 0.44%    3.11 mV 0.44%          ``IR_TRIAL=grt_m5``
=========================  ===============  ===============  =====================  =========================

From the run as built::

  VDD: worst drop 7.36 mV (1.05%, limit 1.0%) FAIL
    worst cell pin: _84491_ on M1 at (129.74, 8.37) um, 7.36 mV (1.05%)
    worst macro pin: u_operand.g_bank\[0\].u_qd.u_macro on M1 at (120.04, 127.63) um, 5.22 mV (0.75%)
  VSS: worst drop 5.92 mV (0.85%, limit 1.0%) pass

The worst pin lies in the south-east corner of the core, at the spine edge below the Q/dO column, where the last
M5 strap pair ends short of the core's edge. The grid must change: with M5 straps every 2.7 um
(``::plan(m5_pitch)`` 2.70, ``::plan(m5_offset)`` 1.35 in the partition's setup) both rails stay at or below
0.50%, which leaves half of the partition's share for the clock tree and the repairs still to come. The straps
then take about 12% of the M5 tracks over the dK/dV columns, inside the fifth that the corridor allows for them
(``runs/corridor.rst``). The trial was run with ``make early-ir-part IR_TRIAL=m5 IR_PART_GRID="m5_pitch 2.70
m5_offset 1.35"``, which rebuilds the grid from the partition's own grid script in a scratch session. The grid
script itself is unchanged.

Cluster grid
------------

The top has rails on M1 and M2 in the spine and the channels, M7 stubs (0.544 um, every 10.8 um), M8 and M9
straps (1.6 um, every 10.8 um), and M7 stubs over each partition that join its M6 pins to the M8 straps. It was
fed at the 48 VDD and 48 VSS bumps of the configuration, and each partition drew 115.8 mW (122.4 mW on the
global route). Data: the placed top ``build/flow/vortex_atb/3_place.odb`` of 07:02, and its global route
``5_1_grt.odb`` of 08:00 for the last row.

===========================================================  =============  =============  ============  ============
grid and feed                                                VDD partition  VSS partition  VDD top cell  VSS top cell
===========================================================  =============  =============  ============  ============
as built, 1.6 um source squares                              7.40%          7.69%          4.41%         4.92%
M7, M8, M9 every 5.4 um, M8 and M9 2.0 um wide, 16 um pads   2.32%          2.57%          0.49%         1.06%
M7 every 2.7 um, M8, M9 as above, 16 um pads                 1.72%          1.84%          0.55%         0.90%
the same on the global route, partitions at 122.4 mW         1.82%          1.95%          0.58%         0.95%
===========================================================  =============  =============  ============  ============

From the run as built::

  VDD: worst drop 51.80 mV (7.40%, limit 2.0%) FAIL
    worst cell pin: TAP_TAPCELL_ROW_6_8879 on M1 at (249.53, 2.97) um, 30.88 mV (4.41%)
    worst macro pin: u_part_ne on M1 at (241.02, 302.36) um, 51.80 mV (7.40%)
  VSS: worst drop 53.80 mV (7.69%, limit 2.0%) FAIL

The worst top cells lie in the south edge channel below the first row of bumps. The partition figure is taken
at each partition's supply terminals, which the analysis places on its M6 pin straps and feeds along them from
the nearest M7 stub, so part of the drop along the M6 straps is counted here as well as in the partition's own
run, which feeds the whole strap. The column overstates the top's share by that part (estimate).

The levers were tried in scratch sessions (``make early-ir-top IR_TRIAL=... IR_TOP_GRID=... IR_BUMP=16``). A
bump's pad is modelled as a 16 um square of source on the M9 straps under it, where the configuration's single
point per bump gives a 1.6 um square. From the last trial::

  VDD: worst drop 12.00 mV (1.71%, limit 2.0%) pass
    worst cell pin: TAP_TAPCELL_ROW_1485_9000 on M1 at (249.53, 402.03) um, 3.84 mV (0.55%)
    worst macro pin: u_part_se on M1 at (241.02, 100.96) um, 12.04 mV (1.72%)
  VSS: worst drop 12.90 mV (1.84%, limit 2.0%) pass

The cluster grid must change, and so must its feed points:

- M8 and M9 at a 5.4 um pitch (``::plan(m8_pitch)``, ``m9_pitch`` 5.40, offsets 2.70) at their widest of 2.0 um
  (spacing 0.70), and M7 stubs every 2.7 um (``m7_pitch`` 2.70, offset 1.35). The partition terminals then stay
  under 1.9% and every top cell under 1.0%. A VDD and VSS pair of M7 stubs then covers 1.63 um of every 2.7 um,
  about 60% of M7. Over the partitions M7 carries few top signals, but the spine routes on it, so the denser
  stubs belong over the partitions alone, which needs a pitch of their own in the top's grid script.
- The sources under ``[power]`` of the top's configuration must describe each bump's pad with points on the
  straps under it, not one point, and must be placed again on the new M9 straps.

With the partition's 0.50% the two levels then add to at most 2.45% of the 3% rail budget on the global-route
databases, which carry the clock trees. The top keeps only 0.05% of its share there, so the trial grid is the
least that serves, and the bump map of the chip decides whether it holds.

Not run
-------

The clock trees, the routed databases and the workload on the final netlists were not available, so every figure
here is an estimate. Sign-off's own power and IR checks were not run. The grid changes above were tried in
scratch sessions only (``--grid-plan``); the grid scripts are unchanged.

Script revision
---------------

Every figure above was made by the versions of ``scripts/ir_early`` and ``scripts/ir_early.tcl`` before this
revision. The revised scripts fail when a master of the macro power table matches no instance, when a cell other
than a tap, fill or decap has no power figure, when a placed cell lies over a macro, and when a trial-grid key is
not a plan value of the level's grid script after ``pdngen``. ``summary.txt`` now names the database and the
activity table it came from, the top's run fails unless the partition's ``summary.txt`` names files that exist,
and the figures of an earlier run are deleted from the output folder before a run. The partition summaries of
the runs above name neither, so a top run on them now fails.

Only the macro power check was seen to fail: ``scripts/ir_early.tcl`` on the top's ``5_1_grt.odb`` with the
power of ``fakeram_256x64`` given, which the top does not contain (``FAIL: no instance of fakeram_256x64, whose
power is given``, output in ``build/figures/fix/ir_top.log``). The other new checks were not run on a bad input.

Final databases
---------------

``make workload-activity`` then ``make early-ir`` on 2026-12-27, with the revised scripts, on the final databases:
route8r-remake3 (commit 22e2fe1) and top-route13-eco2 (commit b66bcb1)::

  atb_part    VDD: worst drop 3.13 mV (0.45%, limit 1.0%) pass
              VSS: worst drop 3.07 mV (0.44%, limit 1.0%) pass
  vortex_atb  VDD: worst drop 9.67 mV (1.38%, limit 2.0%) pass
              VSS: worst drop 9.93 mV (1.42%, limit 2.0%) pass

The same run on top-route13 before its ECO rounds read the same figures. Sign-off's own IR check on
top-route13-eco2 reads 1.60% and 1.68% (``runs/signoff.rst``).
