Return-bus corridor after global routing
========================================

The return bus crosses the partition on M5 over both dK/dV columns and the accumulator channel between them,
from its north pins to the station at mid-height and from the station to its south pins (the specification,
Floorplan, Return-bus corridor). The plan gives the corridor about 550 free M5 tracks over the two macro columns
and 265 bus wires at any horizontal cut. ``scripts/corridor.tcl`` measures this on the partition's global route.

The script reads the router's final congestion table from the stage log, counts the overflowing routing cells
that the congestion report places in the corridor (x = 0.5 to 47.5 um, the extent of the bus pins), and then
walks the corridor one row of routing cells at a time. For each row it counts the M5 tracks in the corridor, the
tracks that the partition's M5 straps cover (strap width plus spacing on each side), and the M5 route guides
that cross the row's centre line, one for each net and cell column. Return-bus nets are the nets of the ``ft_*``
pins and of the station's data pins, followed through any buffers and inverters between them. The script fails
on a missing database or log, on a log without the final congestion table or without an M5 row, on a database
without M5 routes in the corridor, and when the routes of a row exceed its free tracks. The revised script
also fails on any overflowing routing cell in the corridor, and unless the database has the 530 ``ft_*`` ports
and the station's flops.

Runs
----

``make corridor`` runs it on ``build/flow/atb_part/5_1_grt.odb`` with ``logs/5_1_grt.log`` and
``reports/congestion.rpt``. The first global route of the partition (06:25 to 06:51, working tree after commit
cab10f1) stopped with congestion (GRT-0116, two overflowing cells on M4) and wrote ``5_1_grt-failed.odb``, which
still holds every net's guides. The second (5_1_grt.odb of 08:09) routed without overflow. From the second::

  router M4: 115199 of 430866 (26.74%), overflow 0
  router M5: 180417 of 484929 (37.20%), overflow 0
  congestion report: 0 cells, in the corridor 0
  return-bus nets: 2307
  corridor x 0.50 to 47.50 um on M5: 979 tracks, 72 under straps, 907 free
  busiest row at y 85.78 um: 409 routes (156 of the return bus) on 907 free tracks, usage_pct 45.1
  corridor: pass

=====================================  ========================  =========================  =========================
figure                                 plan                      first global route         second global route
=====================================  ========================  =========================  =========================
free M5 tracks, x 0.5 to 47.5 um       about 550 over the        907 (979 less 72 under     907
                                       dK/dV columns alone       the straps)
busiest row                            265 bus wires, 48%        364 routes, 40.1%          409 routes, 45.1%
                                                                 (149 of the bus)           (156 of the bus)
M5 usage, whole partition              not planned               38.5%, no overflow         37.2%, no overflow
overflowing cells in the corridor      none                      not checked                not checked
=====================================  ========================  =========================  =========================

The plan's 550 counts only the two macro columns, and the corridor measured here also holds the accumulator
channel between them, so the free tracks are about 1.6 times as many. The busiest rows lie around mid-height
(y = 81 to 95 um, 42 to 45%), where the bus turns into the station and the accumulator channel's own nets join
it, and near y = 136 um (39%). Rows near the north and south edges carry 12 to 20%. Fewer than 265 bus routes
cross a row on M5, because the router runs part of the bus on M3 inside the accumulator channel, where M3 is
free. With M5 straps every 2.7 um, which the partition's IR drop needs (``runs/early_ir.rst``), another 72
tracks are covered and the busiest row would reach 409 of 835, 49% (estimate).

The two overflowing cells of the first route lay on M4 at the spine edge (x = 122 um, y = 112 to 113 um), where
the operand inputs enter, and not in the corridor. The congestion report beside the second route is the first
route's, since the router writes none without overflow, and the script then does not read it.

The script stops on its inputs: a stage log without the router's table (``FAIL: no final congestion report in
.../3_3_place_gp.log``), a missing database, and a placed database without a global route (``FAIL: no M5 routes
in the corridor of .../3_place.odb, or no global route in it``) were each seen to fail.

Not run
-------

The corridor's detailed routing is judged only by the routing check of the partition's sign-off, which has not
run.

Script revision
---------------

The figures above were made by the version of ``scripts/corridor.tcl`` before this revision, which counted
overflowing cells in the corridor but never failed on them, and passed with no return-bus net found. The
revised script on the top's ``5_1_grt.odb``, which has no ``ft_*`` port, fails with ``FAIL: return bus not found
in build/flow/vortex_atb/5_1_grt.odb: 0 ft_* ports (530 expected), 0 station flops`` (log
``tests/cases/figures/corridor/5_1_grt.log``, output in ``build/figures/fix/corridor_5_1_grt.log``). The table is now read from the last
congestion report of the log up to its ``Total`` row, and the layer rows must add up to it. The same run with
that row removed (``tests/cases/figures/corridor/no_total.log``) fails with ``FAIL: the layer rows of the
congestion table do not add up to its Total row``. Both cases are part of ``make figures-selftest``. The
overflow check was not seen to fail, since no congestion report with a corridor cell was at hand. The first-route column may
pair the guides of ``5_1_grt-failed.odb`` with the log of a later route, because the target read the log and
report of the partition's folder whatever database it was given. ``CORRIDOR_LOG`` and ``CORRIDOR_REPORT`` now
name them, and that column was not remade.
