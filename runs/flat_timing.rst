Flat timing across both levels
==============================

Sign-off times each level alone, with the partition as its timing view at the top, so the paths that cross a
partition's edge are only ever timed against budgets there. ``make flat-timing`` times the whole cluster instead.
``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each mode (func, shift) and corner (slow with the SS
libraries, fast with the FF libraries), two sessions at a time, and reads:

- the top's netlist and the partition's netlist, linked through the partition's module, so that the four copies
  ``u_part_ne``, ``u_part_nw``, ``u_part_se`` and ``u_part_sw`` are timed with all their cells;
- the cell and SRAM Liberty of the corner;
- the top's SPEF, then the partition's SPEF once for each copy with ``read_spef -path``;
- the top's constraints of the mode, with every clock propagated once both trees exist.

The top's constraints never see the SRAMs, so the session adds the 10% derate that the partition's constraints
give their typical-only views. A clock gate whose test enable is held at 1 (shift) is timed with that enable
free, because OpenSTA passes no edge through it. A session fails on a missing input, on a driver with loads whose
net has no parasitics or only part of them, on a warning while the constraints are read, on an unconstrained
endpoint, and on any setup or hold miss. It writes the setup and hold reports, the worst paths through the
partitions' pins (``crossing_setup.rpt``, ``crossing_hold.rpt``, and ``crossing.tsv`` with the worst path
between each pair of levels), the clock arrival at each copy's clock pin and registers (``clock.tsv``), the clock
skew report, and the timing at every partition pin (``boundary.tsv``) for the port budgets
(``runs/figures.rst``).

By default the target reads ``final.v`` and ``final.spef`` of both levels, and a level's
``final_slow.spef`` and ``final_fast.spef`` where it writes one a corner. ``make flat-timing-early`` writes
each level's netlist and placement parasitics from its database first (``scripts/flat_timing_estimate.tcl``):
with ``FLAT_STAGE=place`` from ``3_place.odb`` with ideal clocks, with ``FLAT_STAGE=cts`` from ``4_cts.odb``
with both trees propagated, and with ``FLAT_STAGE=grt`` from ``5_1_grt.odb`` with the parasitics of each
level's global route.

Runs
----

==========  ====================================================  ==========  ========================================
run         data                                                  clocks      result
==========  ====================================================  ==========  ========================================
place       partition ``3_place.odb`` of 06:15, top               ideal       fails: func SS setup, FF hold
            ``3_place.odb`` of 07:02, placement parasitics
cts         partition ``4_cts.odb`` of 06:25, top ``4_cts.odb``   propagated  fails: partial parasitics on
            of 07:43, placement parasitics                                    the partitions' clock stubs, setup, hold
grt         partition ``5_1_grt.odb`` of 08:09, top               propagated  fails: the same
            ``5_1_grt.odb`` of 08:00, global-route parasitics
final       routed netlists and SPEF of top-route4 and route3     propagated  fails: hold across the partition edge,
                                                                              setup inside the partitions, clock window
==========  ====================================================  ==========  ========================================

The place, cts and grt runs are of the working tree after commit cab10f1, whose top constraints were changed meanwhile
(the func SS session of the place run read a version with one unmatched scan port, and seven scan inputs of
top flops were then unconstrained; the other sessions read later versions without either).

Figures of the place run
------------------------

=============  ==================  ==================  ==================  ==================
figure         func, slow          func, fast          shift, slow         shift, fast
=============  ==================  ==================  ==================  ==================
setup WNS      -3.5 ps             +171.5 ps           +1,059.3 ps         +1,081.5 ps
setup TNS      -64.1 ps (40)       0                   0                   0
hold WNS       +17.5 ps            -14.9 ps            +17.5 ps            -14.9 ps
hold TNS       0                   -28.60 ns (2,476)   0                   -28.49 ns (2,460)
=============  ==================  ==================  ==================  ==================

The worst setup paths lie inside the partitions, from the tree's second level into the accumulate adders
(``u_dot_array.mid_sum[60]`` to ``u_acc_rmw.g_adder[3].u_add.total_q[22]``, -3.5 ps in both north copies). The
hold misses at FF are the dK/dV write-data paths into the SRAMs inside the partitions
(``u_acc_rmw.bank_wdata`` into ``g_bank[2].u_acc.u_macro``), which the partition's flow repairs after its tree.
Every path across a partition's edge meets setup and hold with ideal clocks; the closest are 116.2 ps of setup
from ``u_part_ne`` into the top and 80.4 ps of hold from the top into ``u_part_nw``.

Figures of the cts run
----------------------

With both trees built, the clock arrival at SS (the mean over each level's registers, and at the partition's
clock pin) is:

=============  ==================  ==================  ==================  ==================
level          clock pin (ps)      registers, mean     earliest            latest
=============  ==================  ==================  ==================  ==================
north copies   117.3               428.8               310.9               575.1
south copies   166.3               477.9               360.0               624.2
top            (port)              542.3               515.4               598.6
=============  ==================  ==================  ==================  ==================

These arrivals are not reliable yet. The partition's estimated SPEF leaves out the stub of its clock net
between the clock pin and the first clock buffer, so drivers of the top's clock trunk that end there fail the annotation check. That script version failed 22 of
the 24 partially annotated drivers in the report. It counted loads only on the driver's own net, so it left out
``partition_clock_row_0/Y`` and ``partition_clock_row_2/Y``, whose loads lie behind the partitions' ``clk_core``
pins, and the stub's wire delay
is missing. The top's own clock report, on the top's database with
the flow's clock-wire estimate, puts the partition pins at about 240 ps and the top's registers at 609 ps at SS
(``runs/vortex_atb_cts.rst``). Taken at face value, this run puts the north copies' pins 43 ps before the window
of 160 to 220 ps that the partition's constraints assume (budget document, Cluster clock tree), and the top's
registers 64 to 114 ps after the partitions' registers. Only the extracted run decides either.

The run's slack in every mode and corner:

=============  ==================  ==================  ==================  ==================
figure         func, slow          func, fast          shift, slow         shift, fast
=============  ==================  ==================  ==================  ==================
setup WNS      -43.1 ps (325)      +100.0 ps           +1,065.6 ps         +1,083.4 ps
hold WNS       -104.9 ps (1,540)   -110.8 ps (4,994)   -452.3 ps (1,539)   -291.8 ps (4,957)
=============  ==================  ==================  ==================  ==================

The worst hold paths run from a partition's result registers into the top's dQ FIFO
(``u_part_nw/u_result.out_data[15]`` into ``u_reduce.g_part[0].u_fifo.g_entry[1].value[15]``, -104.9 ps at SS),
where the capturing top register is clocked about 0.1 ns after the launching partition register. Setup into the
north copies from the top misses by up to 38.7 ps for the same reason in the other direction. Neither level's
own sign-off sees these paths, since each times the other through views, so they stay open items of the flat
run until the extracted run confirms or clears them.

In shift mode the worst hold paths lie inside the top, from the ``hclk`` side of the AHB bridge into the
``clk_core`` synchronizer of the register file (``u_bridge.req`` into ``u_regfile.u_req_sync.meta``, -452.3 ps
at SS). The shift constraints put one tester clock on both clock ports, and the top's ``hclk`` tree is about
0.45 ns shorter than its ``clk_core`` tree, so every path between the two domains misses hold by about that
much. The top's own sign-off sees these paths as well, since they do not cross a partition.

The crossing search takes the 2,000 worst endpoints through the partitions' pins, and in the cts run those are
all paths out of the partitions. The paths from the top into the partitions then appear only in setup, with
their worst at -38.7 ps (SS) and +189.5 ps (FF).

Figures of the grt run
----------------------

The global route carries both trees, the top's and the partition's repairs at global route, and estimated
wire parasitics from the route guides. The clock arrival at SS barely moves from the cts run (clock pins at
117.7 and 166.7 ps, partition registers at 431.7 and 480.7 ps, top registers at 524.1 ps), and the same 22
clock-stub drivers fail the annotation check.

=============  ==================  ==================  ==================  ==================
figure         func, slow          func, fast          shift, slow         shift, fast
=============  ==================  ==================  ==================  ==================
setup WNS      -17.1 ps (2)        +154.0 ps           +1,073.9 ps         +1,091.4 ps
hold WNS       -65.1 ps (419)      -53.2 ps (1,291)    -435.4 ps (446)     -269.4 ps (1,261)
=============  ==================  ==================  ==================  ==================

The repairs at global route cleared the partitions' internal misses, so every remaining miss in func mode
crosses a partition's edge:

==========================  ==============  ==============  ===============================================
direction                   setup, SS       hold, FF        worst path
==========================  ==============  ==============  ===============================================
top into a north copy       -17.1 ps        not listed      ``scan_lockup_u_part_nw_7`` into
                                                            ``u_part_nw/u_store.block[106]`` (scan input)
top into a south copy       +44.0 ps        not listed
north copy into the top     +73.2 ps        -53.2 ps        ``u_part_nw/u_result.out_data[90]`` into
                                                            ``u_reduce.g_part[0].u_fifo.g_entry[3]``
south copy into the top     +92.5 ps        -20.8 ps
north copy into south copy  not searched    not searched    return bus
==========================  ==============  ==============  ===============================================

The crossing search takes the 2,000 worst endpoints through the partitions' pins, which at FF are all paths out
of the partitions, so the hold slack into the partitions is not listed. This run's search for paths from one
copy into the next (the return bus) used a form that matched no path, and that script version did not fail on
it. The same held for the cts run. A cts run on the earlier top tree of 07:37, with the first form, gave the return bus +505.7 ps of setup and
+115.4 ps of hold at SS.

At SS the worst hold path is also a scan path, from ``u_part_nw/u_operand.y_word[156]`` into the lockup latch
``scan_lockup_u_part_ne_2`` (-65.1 ps). The functional misses are the partitions' result registers into the
top's dQ FIFO, whose capturing registers are clocked 43 to 92 ps after the partitions' registers in this run.
The top's hold repair, which sees the partitions through their timing views, left them, so they can only be
repaired from the flat timing, or by moving the top's tree against the partitions' pins. In shift mode the
misses between the top's ``hclk`` and ``clk_core`` trees remain (-435.4 ps at SS).

Final run
---------

``make flat-timing FLAT_JOBS=1`` on the routed netlists and SPEF of cluster run top-route4 (``make top-final``,
without an ECO) and partition run route3, read with ``FLAT_PART_NETLIST`` and ``FLAT_PART_SPEF`` from a kept
copy of route3's ``final.v`` and ``final.spef`` (output in ``build/figures/flat_top4_route3``). Every driver with
loads was fully annotated.

=============  ==================  ==================  ==================  ==================
figure         func, slow          func, fast          shift, slow         shift, fast
=============  ==================  ==================  ==================  ==================
setup WNS      -22.6 ps (64)       +164.4 ps           +456.4 ps           +713.5 ps
setup TNS      -656.0 ps           0                   0                   0
hold WNS       -25.2 ps (49)       -13.5 ps (39)       -48.5 ps (72)       -19.8 ps (69)
hold TNS       -381.7 ps           -202.1 ps           -588.2 ps           -349.6 ps
=============  ==================  ==================  ==================  ==================

The setup misses at SS lie inside the partitions, from the dot array's second tree level into the accumulate
adders (``u_part_nw/u_dot_array.mid_sum[11]`` into ``u_acc_rmw.g_adder[2].u_add.total_q[24]``, -22.6 ps in every
copy). The hold misses in func are the partitions' result registers into the top's dQ FIFO
(``u_part_ne/u_result.out_data[110]`` into ``u_reduce.g_part[2].u_fifo.g_entry[3].value[110]``, -25.2 ps at SS
and -13.5 ps at FF), as in the global-route run. The crossings at SS:

==========================  ==============  ==============
direction                   setup           hold
==========================  ==============  ==============
top into a north copy       +21.4 ps        +64.9 ps
top into a south copy       +12.6 ps        +281.7 ps
north copy into the top     +123.6 ps       -25.2 ps
south copy into the top     +257.4 ps       -20.8 ps
north copy into south copy  +478.5 ps       +189.7 ps
==========================  ==============  ==============

The clock pins now arrive within 16 ps of each other, but after the window of the partition's constraints at
SS (north copies 236.7 to 269.3 ps, south copies 220.4 to 253.6 ps, early to late), and the top's registers at
600.2 ps on average against the partitions' 549.5 to 565.0 ps. At FF the pins lie within their window.

In shift the ``hclk`` delay line has removed the 435 ps miss between the two trees. What is left at SS is
-48.5 ps from ``u_regfile.ack`` (``clk_core``) into ``u_bridge.u_ack_sync.meta`` (``hclk``), because the line's
correction left the ``hclk`` registers 34.5 ps after the core registers. The shift sessions also fail on 227
warnings of ``check_setup`` (Warning 1521) at the register file's clock gates, whose test enable the script
frees while ``scan_mode`` holds it at 1. The script must free that enable in a way that ``check_setup``
accepts.

Run top-route6 with route6
--------------------------

``make flat-timing FLAT_OUT=build/figures/flat_top6_route6 FLAT_JOBS=2`` on the final netlists and SPEF of cluster
run top-route6 (no ECO) and partition run route6 after its second ECO round, by the script of commit b08f9ee,
which counts the ``check_setup`` warnings at the clock gates' test enables that it frees itself (227 in each
shift session) and fails on any other. Every driver with loads was fully annotated, and no partition pin was
left without a timed path (16 tied pins).

=============  ==================  ==================  ==================  ==================
figure         func, slow          func, fast          shift, slow         shift, fast
=============  ==================  ==================  ==================  ==================
setup WNS      -89.2 ps (281)      +96.4 ps            +509.3 ps           +740.0 ps
hold WNS       +19.3 ps            +1.2 ps             +6.2 ps             -20.9 ps (36)
=============  ==================  ==================  ==================  ==================

Hold across the partition edges is met in func at both corners in this reading (the worst crossing at SS is
+69.2 ps, from ``u_part_se`` into the top). The worst setup path at SS lies inside every copy, from
``beat_kind[1]`` into ``u_operand.write_data[24]`` (-89.2 ps), which the partition's own sign-off reports with the
same slack. This record first put that figure on the reset inputs, because the script's setup report listed the
path groups in the timer's order, with the ``set_max_delay`` group of the reset bounds first, and the first path
of the file was taken for the worst; the reset paths meet their bound by more than 500 ps (next section). The
shift miss at FF is the ``hclk`` request synchronizer (``u_bridge.req`` into ``u_regfile.u_req_sync.meta``), as
in sign-off.

At this run the partitions' clock pins lay after the window of the constraints of the time: at SS the north copies
at 236 to 270 ps and the south copies at 217 to 251 ps (window 160 to 220 ps), at FF 161 to 183 ps and 135 to
155 ps (window 105 to 145 ps), early to late. Between the partitions' own registers (528 to 547 ps at SS on
average) and the top's (500 ps) the offset is 28 to 47 ps. The windows have since been moved to the measured
pins (``doc/budgets.rst``).

Reference registers and the reset paths
---------------------------------------

The flat timing of cluster run top-route6 with partition run route6 (``build/figures/flat_top6_route6``)
reported a setup WNS of -89.2 ps at SS in func, and its record put that figure on the reset inputs
``core_rst_n`` and ``hresetn``. The cluster's sign-off run of the same layout (``build/signoff/vortex_atb``)
reports the reset paths as met. Both paths were timed again from the same netlists and SPEF
(``build/flow/vortex_atb/final.v`` and ``final.spef``, ``build/flow/atb_part/final.v`` and ``final.spef``),
once as the flat script reads them and once as the sign-off's own timing script reads them, with the partition by
its Liberty view and the top's SPEF. The top's SPEF from the flow and the one that sign-off extracts again are the
same file apart from their date line.

Neither run misses setup at the reset inputs. The -89.2 ps path lies inside each partition, from
``beat_kind[1]`` into ``u_operand.write_data[24]``, and the partition's own sign-off reports it with the same
slack. The flat script's setup report listed its path groups in the timer's order, which puts the group of
``set_max_delay`` paths (the reset bounds) first, and the record took the first path of the file for the worst
one. The figure of -41.3 ps that the record gives for ``beat_kind[1]`` into ``write_data[24]`` belongs to
``write_data[205]``.

.. code-block:: text

   flat, u_part_sw                                     partition sign-off
   Startpoint: u_part_sw/beat_kind[1]$_DFF_P_          Startpoint: beat_kind[1]$_DFF_P_
   Endpoint: u_part_sw/u_operand.write_data[24]$_...   Endpoint: u_operand.write_data[24]$_SDFF_PP0_
          -89.2   slack (VIOLATED)                            -0.0892   slack (VIOLATED)

The two runs did read the reset constraints differently, and the difference is the reference pin of the input
delay. The port delays count from the register nearest the mean clock arrival (``at_mean_arrival``). Sign-off sees
each partition as a block, so its mean is that of the top's own 7,294 registers (500.1 ps at SS), and its
reference for ``clk_core`` is ``u_reduce.g_element[0].u_total.sum[10]``, clocked at 533.5 ps. The flat session
saw the 28,232 registers of the four copies as well, whose mean is 530.1 ps, and chose
``u_part_sw/u_dot_array.top_sum[8]``, clocked at 566.7 ps. Every ``clk_core`` port of the flat run was therefore
timed 33.2 ps later than in sign-off, inputs and outputs alike. ``hclk`` reaches only the top's registers, so
``hresetn`` was timed alike in both.

.. code-block:: text

   sign-off reading                                  flat reading before the fix
   533.5 ^ u_reduce.g_element[0].u_total.sum[10]     566.7 ^ u_part_sw/u_dot_array.top_sum[8]$_DFF_P_/CLK
           $_SDFF_PP0_/CLK
   533.5 ^ input external delay                      566.7 ^ input external delay
   555.0 ^ core_rst_n (in)                           588.2 ^ core_rst_n (in)
   585.8 ^ u_core_rst_sync.sync$_DFF_PN0_/RESETN     619.0 ^ u_core_rst_sync.sync$_DFF_PN0_/RESETN
  1111.0   max_delay                                1111.0   max_delay
  1132.2   data required time                       1132.2   data required time
   546.5   slack (MET)                               513.2   slack (MET)

All else on these paths is the same in both readings: the driving cell (BUFx4_ASAP7_75t_L, 40.3 ps of slew at
the port), the clocks, the case analysis (``scan_en`` and ``scan_mode`` at 0), the exceptions (1.111 ns of
maximum delay without clock latency, no hold check), the derates of 0.95 and 1.05, the SS corner and the
parasitics. The cells on these paths are LVT and SLVT, whose SS Liberty both runs read. Sign-off's copy of the sequential
Liberty differs only in the clock gates' conditions, and its timing script turns on recovery, removal and clock
gating checks, which OpenSTA already has on by default.

The flat script was at fault, since the cluster's budgets are met against the reference that sign-off uses and
that the cluster's own timing views carry. It now cuts the copies' clock while the constraints are read, so that
it picks sign-off's reference pins, and fails if a reference lies inside a partition. Its reports are sorted by
slack across the path groups, its log names the worst path of each check, and the worst path in each crossing
direction is taken by slack in the same way. The constraints were not changed. The reset bound counts from the
reference register, so it leaves about 0.6 ns from the port to the synchronizer where the interface
specification gives 1.111 ns. That is stricter than the specification, and the paths meet it by 546.5 ps.

.. list-table:: Reset paths at SS, func
   :header-rows: 1

   * - path
     - sign-off reading
     - flat, before
     - flat, after
   * - ``core_rst_n`` into ``u_core_rst_sync.sync``
     - +546.5 ps
     - +513.2 ps
     - +546.5 ps
   * - ``core_rst_n`` into ``u_core_rst_sync.meta``
     - +546.9 ps
     - +513.6 ps
     - +546.9 ps
   * - ``hresetn`` into ``u_bus_rst_sync.meta``
     - +563.5 ps
     - +563.5 ps
     - +563.5 ps
   * - ``op_tvalid`` into ``u_scheduler.beat[4]``
     - +94.2 ps
     - +60.9 ps
     - +94.2 ps

With sign-off's reference the flat run finds a hold miss at FF that the earlier reading hid. The return bus's
inputs ``emb_w_in_data`` and ``emb_e_in_data`` reach the north copies' ``u_ft_station.out_data`` registers 12.0 ps
too early (24 endpoints), where sign-off, which stops at the partition's pin, gives +7.5 ps. Those registers sit
behind the station's clock gate, 404 ps after the clock edge, and the input delay counts from 276 ps.

.. code-block:: text

   Startpoint: emb_w_in_data[49] (input port clocked by clk_core)
   Endpoint: u_part_nw/u_ft_station.out_data[49]$_DFF_P_
    276.0 ^ u_regfile.g_row[40].row[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    276.0 v input external delay
    400.3 v u_part_nw/u_ft_station.out_data[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    403.9 ^ u_part_nw/u_ft_station.out_data[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    412.3   data required time
    -12.0   slack (VIOLATED)

In shift the flat session read the constraints with the register file's clock gates closed, because their test
enable is held at 1 and OpenSTA passes no edge through such a gate, so its mean arrival missed the registers behind
them. The script now frees those enables before the constraints are read, and picks sign-off's reference pins in
shift too (``u_reduce.g_element[3].u_total.total_q[27]`` at SS, ``u_regfile.g_row[4].row[5]`` at FF).

.. list-table:: Whole flat run of top-route6 with route6, before and after the fix
   :header-rows: 1

   * - figure
     - before
     - after
     - cluster sign-off
   * - func SS setup
     - -89.2 ps (281)
     - -89.2 ps (281)
     - -21.3 ps
   * - func SS setup, top's own paths
     - not searched
     - -21.3 ps
     - -21.3 ps
   * - func SS hold
     - +19.3 ps
     - +19.3 ps
     - +22.7 ps
   * - func FF setup
     - +96.4 ps
     - +96.4 ps
     - +189.4 ps
   * - func FF hold
     - +1.2 ps
     - -12.0 ps (24)
     - +1.2 ps
   * - shift SS setup
     - +509.3 ps
     - +546.7 ps
     - +546.7 ps
   * - shift SS hold
     - +6.2 ps
     - +6.2 ps
     - +6.2 ps
   * - shift FF setup
     - +740.0 ps
     - +777.7 ps
     - +777.7 ps
   * - shift FF hold
     - -20.9 ps (36)
     - -20.9 ps (62)
     - -20.9 ps

Sign-off's figures stop at the partitions' pins, where flat timing goes on to the registers inside, so the two
agree only on paths that stay in the top. The partitions' clock pins lie inside the windows that the partition's
constraints now give (215 to 275 ps at SS, 130 to 190 ps at FF). The closest is the south copies' early arrival
at SS, 217.1 ps, with 2.1 ps to spare. The other ends keep 5.2 to 6.6 ps.

The runs are in ``build/flatdiag``: ``flat_before`` and ``flat_after`` for the reset paths in the flat reading,
``signoff_before`` for the sign-off reading, ``final`` for the whole flat timing with the constraints read the
new way in func, and ``final_v3`` for the shift sessions with the clock gates freed first.

Not run
-------

The cluster's ECO was not run on top-route6, so the run reads the cluster without it.

Script revision
---------------

Every run above was made by a version of ``scripts/flat_timing.tcl`` before this revision, and the committed
version before it was never run on these databases. The revised script fails on every partially annotated
driver, counts a driver's loads across the partitions' pins, fails on warnings while linking and reading SPEF
(black boxes of physical cells aside), runs the full ``check_setup``, fails unless all three SRAM views are
found for the derate, and fails when a copy's clock pin lies outside the window of the partition's constraints,
which it reads from ``constraints/atb_part/cluster_tree.tcl`` itself. It searches every direction across an edge on its own (top into each
copy, each copy into the top, and each copy into the copy it drives) and fails when one finds no path, so no
cap on the number of endpoints drops a direction. The launch column of ``crossing.tsv`` is now the clock
arrival at the launch register's clock pin. A partition pin without a timed path fails unless it is held
constant in the mode (``ctl_index``, ``scan_en`` and ``scan_mode``, and ``core_rst_n`` in shift).
``scripts/flat_timing`` checks ``JOBS`` and its inputs, deletes the logs of an earlier run, and fails when xargs
does not run every session.

One session of the revised script was run on the grt netlists and SPEF (func, SS, output in
``build/figures/fix/grt``). It fails on the annotation of all 24 drivers, on 726 warnings while reading the SPEF
(``pin partition_clock_trunk_0:2 not found`` and others), on two input ports without an input delay (the asynchronous resets ``core_rst_n`` and ``hresetn``, which the
top's constraints bound with ``set_max_delay`` only, and which the full ``check_setup`` now reports), and on
the same setup and hold misses as before (-17.1 ps and -65.1 ps), and on the clock pins of all four copies
outside the window at SS (north copies 109.3 to 126.2 ps, south copies 154.1 to 179.4 ps, early to late). Every
direction found a path. The return bus has +509.8 ps of setup and +125.0 ps of hold at SS, and hold out of every
copy into the top misses (-65.1 ps from ``u_part_nw``, -23.9, -19.3 and -3.9 ps from ne, se and sw). Every
partition pin was timed, except 16 tied pins (four a copy). The other three sessions were not run.

``make figures-selftest`` runs a four-copy cluster of a few cells in ``tests/cases/figures/flat``. It passes as
given, and fails with the partition's clock stub missing from its SPEF, with the return bus cut by a false path
(``no path from u_part_nw into u_part_sw``), and with ``JOBS=x``. The script version before this revision passed
the first two cases.

The flat timing of the routed levels (``make flat-timing``) is still to be run, and only that run decides the
flat timing.

Top-route9 with route8
----------------------

``make flat-timing FLAT_JOBS=4`` on the final netlists and SPEF of top-route9 (after its ECO round) and route8,
all four sessions finished (commit 33d0a74, build/figures/flat), and ``make port-budgets`` on that run:

======  ======  =====================================================  =====================================================
mode    corner  setup                                                  hold
======  ======  =====================================================  =====================================================
func    SS      -43.2 ps, 184 endpoints, inside the copies             -56.7 ps, 130 endpoints, ``emb_w_in_data[59]`` into
                (``mid_sum[59]`` into ``total_q[26]``)                 ``u_part_nw/u_ft_station.out_data[59]``
func    FF      +148.6 ps                                              -46.8 ps, 188 endpoints, the same path
shift   SS      +571.3 ps                                              -56.4 ps, 140 endpoints, the same path
shift   FF      +792.2 ps                                              -46.6 ps, 189 endpoints, the same path
======  ======  =====================================================  =====================================================

The setup miss is the partition's own (route8's sign-off reads the same -43.2 ps). The hold misses are the
crossing from the cluster into the copies' return-bus stations, whose registers sit behind a clock gate about
116 ps after the cluster's launching registers (``crossing hold top to u_part_nw: slack -46.8 ps, skew 115.9 ps``
at FF). The shift-mode misses at the hclk handshake of top-route8 do not appear. The port budgets hold for every
group but one: in func at SS, ``scan_out[1]`` of ``u_part_ne`` uses 830.0 ps against its 722.1 ps (``FAIL: 1
port groups over their budget``), a chain path through the lockup latch that only shift uses.

Top-route9 after its second round, with route8 after its ECO round
------------------------------------------------------------------

``make flat-timing FLAT_OUT=build/figures/flat_final FLAT_JOBS=2`` on the final pair (flow of commit e53baf1),
all four sessions:

==============  ==========================================  ================================================
session         setup                                       hold
==============  ==========================================  ================================================
func, slow      -36.1 ps, 168 endpoints (the partition's    -0.1 ps, 1 endpoint, ``emb_w_in_data[234]`` into
                own, ``beat_kind[1]`` into                  ``u_part_nw/u_ft_station.out_data[234]``
                ``u_operand.write_data[98]``)
func, fast      +148.1 ps                                   -11.2 ps, 43 endpoints, the same path
shift, slow     +570.1 ps                                   -33.0 ps, 13 endpoints, ``u_regfile.ack`` into
                                                            ``u_bridge.u_ack_sync.meta`` (the hclk handshake)
shift, fast     +792.3 ps                                   -11.0 ps, 39 endpoints, as in func
==============  ==========================================  ================================================

The cluster's second ECO round took the hold into the return-bus stations from -56.7 ps at SS (top-route9 with
route8) to -0.1 ps. At FF flat timing reads about 24 ps less there than the cluster's sign-off with the
partition's views (+12.5 ps), which is near the 23 ps that a timing view's clock port gains over the flat
netlist; the views are written without a driving cell, so the remaining cause is not known. ``make port-budgets
FLAT_OUT=build/figures/flat_final`` fails as before on one group, ``scan_out[1]`` of ``u_part_ne`` in func at SS
(829.3 ps used against 722.1 ps).

The final pair of route8r-eco-t2 and top-route10-eco
----------------------------------------------------

``make flat-timing FLAT_JOBS=4`` on the partition after its two ECO rounds and the cluster after its shift round
(about 30 minutes, beside the cluster's limited sign-off run), then ``make port-budgets``::

  func slow:  setup wns 6.4 ps (u_part_ne/u_dot_array.mid_sum[37] into u_part_ne/u_acc_rmw.g_adder[1]), hold wns 9.8 ps
    FAIL: u_part_se: clock pin at 209.9 to 242.0 ps, outside the window of 215 to 275 ps at slow
    FAIL: u_part_sw: clock pin at 209.0 to 241.0 ps, outside the window of 215 to 275 ps at slow
  func fast:  setup wns 161.2 ps, hold wns -6.9 ps, 4 failing endpoints, worst emb_w_in_data[205] to
              u_part_nw/u_ft_station.out_data[205]$_DFF_P_/D
    FAIL: u_part_se: clock pin at 129.3 to 147.8 ps, outside the window of 130 to 190 ps at fast
    FAIL: u_part_sw: clock pin at 128.5 to 146.8 ps, outside the window of 130 to 190 ps at fast
  shift slow: setup wns 563.0 ps, hold wns 9.8 ps; the same two clock-pin failures
  shift fast: hold wns -6.9 ps at the same 4 endpoints; the same two clock-pin failures
  flat_timing: fail
  func slow u_part_ne output scan_out* scan_out[1] used 820.4 ps, budget 722.1 ps, margin -38.2 ps
  FAIL: 1 port groups over their budget
  port_budgets: fail

Setup is met flat (+6.4 ps, the partition's own path) and the shift handshake is met. Three things fail: hold
by 6.9 ps at FF from ``emb_w_in_data`` into the return-bus stations of ``u_part_nw`` (4 endpoints), which the
cluster's sign-off, timed with the partition's views, reads met (+2.7 ps at its worst); the clock pins of the
two southern copies, which arrive up to 6 ps before the window that the partition's constraints assume at SS
and 1.5 ps before it at FF; and the scan output ``scan_out[1]`` of ``u_part_ne`` at SS in func, 38.2 ps over its
budget. None was repaired in this state.

The final pair of route8r-eco-t2 and top-route10-eco2
-----------------------------------------------------

``make flat-timing FLAT_JOBS=4`` on the partition after its two ECO rounds and the cluster after its second
round (top-route10-eco2, ``runs/vortex_atb_route.rst``), about 30 minutes, then ``make port-budgets``::

  func slow:  setup wns 6.4 ps (u_part_ne/u_dot_array.mid_sum[37] into u_part_ne/u_acc_rmw.g_adder[1]), hold wns 9.8 ps
    clock window: u_part_se pin at 226.4 to 260.9 ps, 11.4 and 14.1 ps inside
    clock window: u_part_sw pin at 225.5 to 259.9 ps, 10.5 and 15.1 ps inside
  func fast:  setup wns 209.0 ps, hold wns 2.1 ps (emb_e_in_data[154] into u_part_ne/u_ft_station.out_data[154])
    clock window: u_part_se pin at 138.6 to 158.2 ps, 8.6 and 31.8 ps inside
    clock window: u_part_sw pin at 137.7 to 157.3 ps, 7.7 and 32.7 ps inside
  shift slow: setup wns 563.2 ps, hold wns 9.8 ps
  shift fast: setup wns 786.5 ps, hold wns 1.9 ps (the same path as func fast)
  flat_timing: pass
  func slow u_part_ne output scan_out* scan_out[6] used 803.7 ps, budget 722.1 ps, margin -21.5 ps
  FAIL: 1 port groups over their budget
  port_budgets: fail

Flat timing passes in both modes at both corners, every crossing direction found a path, and every copy's
clock pin lies inside the window of the partition's constraints. The round's extra trunk buffer moved the
southern copies' pins by 16.5 ps at SS and 10 ps at FF (from 209.9 and 129.3 ps at their earliest). Hold into
the northern copies' return-bus stations is met by 1.9 ps at its worst (it was -6.9 ps): at
``u_part_ne/ft_in_data[154]`` the cluster's own timing with the partition's views reads +20.3 ps at FF in func,
so flat timing reads 18 ps less there than the views do (15 ps at ``ft_in_data[205]`` before the round). The
cause of that difference was not isolated; the stations' registers sit behind a clock gate, and the views
reduce the path inside the partition to one hold arc at the pin.

The port budgets still fail, on another port of the same copy. ``scan_out[1]`` of ``u_part_ne``, whose latch
the round moved, now keeps its budget (required time at its first cluster pin 917.8 ps, against 794.4 before);
but every other chain of that copy also crosses the cluster to a lockup latch beside ``u_part_se``, and six of
them were over their budget already, hidden behind ``scan_out[1]`` in the worst-pin report (required times
811.1 to 825.4 ps at their first cluster pin, so 7 to 21.5 ps over). Only ``scan_out[7]`` keeps its budget
(+24 ps). The fix is the same move for the latches of chains 0 and 2 to 6 (``ECO_LOCKUP_SPLIT``); it needs
one more round and was not run. These are chain paths that only shift uses at the tester's period; flat timing meets them in both
modes at both corners (no failing endpoint in any session), so the miss is against the partition's budget, not
against the clock.

The final pair of route8r-eco-t2 and top-route10-eco3
-----------------------------------------------------

``make flat-timing FLAT_JOBS=3`` on the partition after its two ECO rounds and the cluster after its third
round (top-route10-eco3, ``runs/vortex_atb_route.rst``), about 55 minutes beside the cluster's sign-off run and
scan flush, then ``make port-budgets``:

==============  ==========================================  ================================================
session         setup                                       hold
==============  ==========================================  ================================================
func, slow      +6.4 ps (the partition's own,               +9.8 ps (inside ``u_part_se``, from an SRAM's
                ``mid_sum[37]`` into ``total_q[24]``)       ``rd_out[46]`` into ``u_operand.y_word[238]``)
func, fast      +220.1 ps                                   +2.6 ps (inside the cluster,
                                                            ``u_reduce.g_element[0].u_west.aligned_q[3]``
                                                            into a dQ FIFO entry's SI)
shift, slow     +563.9 ps                                   +9.8 ps
shift, fast     +786.4 ps                                   +2.6 ps
==============  ==========================================  ================================================

::

  clock window: u_part_se pin at 226.4 to 260.9 ps, 11.4 and 14.1 ps inside   (slow)
  clock window: u_part_sw pin at 225.5 to 259.9 ps, 10.5 and 15.1 ps inside   (slow)
  clock window: u_part_se pin at 138.6 to 158.3 ps, 8.6 and 31.7 ps inside    (fast)
  clock window: u_part_sw pin at 137.7 to 157.3 ps, 7.7 and 32.7 ps inside    (fast)
  flat_timing: pass
  port_budgets: pass

Flat timing passes in both modes at both corners, with every crossing direction found and every copy's clock
pin inside the partition's window; the return bus's hold into the northern copies is met by 3.4 ps (``u_part_nw``)
and 4.0 ps (``u_part_ne``) at FF. The port budgets pass for every group: the closest is ``scan_out[7]`` of
``u_part_ne`` (766.9 ps used, +15.2 ps), then the northern copies' ``ft_in_data[48]`` (+53.2 ps); the six chains
whose latches the third round moved are within their budgets.

Top-route12-eco: the cluster on RTL fe9d3f7
-------------------------------------------

``make flat-timing`` (four sessions at a time) and ``make port-budgets`` at commit 64af770, on the final netlists
and SPEF of top-route12-eco and route8r-eco-t2 made again:

==============  ==========================================  ================================================
session         setup                                       hold
==============  ==========================================  ================================================
func, slow      +1.2 ps (``u_reduce.drain_part[0]`` into a  +9.9 ps (inside ``u_part_se``, from an SRAM's
                dQ FIFO clock gate's enable)                ``rd_out[46]`` into ``u_operand.y_word[238]``)
func, fast      +228.0 ps                                   -4.4 ps at 28 endpoints (``emb_w_in_valid`` into
                                                            ``u_part_nw/u_ft_station.out_valid``)
shift, slow     +624.2 ps                                   +9.9 ps
shift, fast     +824.7 ps                                   -4.6 ps at 30 endpoints (the same path)
==============  ==========================================  ================================================

::

  clock window: u_part_ne pin at 222.0 to 253.4 ps, 7.0 and 21.6 ps inside    (slow)
  clock window: u_part_se pin at 230.2 to 265.1 ps, 15.2 and 9.9 ps inside    (slow)
  clock window: u_part_ne pin at 148.3 to 168.7 ps, 18.3 and 21.3 ps inside   (fast)
  clock window: u_part_se pin at 140.6 to 160.4 ps, 10.6 and 29.6 ps inside   (fast)
  flat_timing: fail
  port_budgets: pass

Flat timing fails hold at FF in both modes. The misses are the return bus's inputs of the northern copies:
``emb_w_in_valid`` and ``emb_e_in_valid`` (-4.4 and -4.3 ps), then ``emb_w_in_data[215]``, ``emb_e_in_data[215]`` and
``emb_w_in_data[161]`` (-3.3 to -2.5 ps). The cluster's round left these pins without a delay cell, since the
partition's view gave them 25 ps of hold or more: here the discrepancy between the view and flat timing that
closure row 20 of the design review records (15 to 18 ps) exceeds 29 ps. In the worst path the pin's net runs
through ``u_part_nw/wire2486`` (77.3 ps) to its register, whose leaf ``clkbuf_leaf_402`` takes 68.2 ps. Every
other session and the southern copies' clock pins pass: the round's trunk delay cell put them 10.5 ps inside
the window at FF (0.5 ps before it). The port budgets pass for every group; the closest is ``scan_out[7]`` of
``u_part_ne`` (754.2 ps used, +27.9 ps), and ``scan_out[0]``, 29.3 ps over before the round, is within its budget.
This pair is not signed off flat. Flat timing is the project's own check, not one of the command's, so the
misses stand in the README's known gaps rather than in ``signoff/pending``.

The views' missing derates
--------------------------

The partition's views read hold at its inputs better than flat timing does (closure rows 20 and 22 of the design
review). The cause is in ``write_timing_model``: it writes each input's setup and hold constraint from nominal
delays, with neither the constraints' derates (0.95 early, 1.05 late; 0.90 and 1.10 on the SRAMs) applied to the
capture clock's insertion inside the block nor to the input's path. At the level above, OpenSTA derates a view's
delay arcs (clock to output), but not its check arcs. A hold constraint is then short by 5% of the insertion plus
5% of the path, and a setup constraint by about the same. On a small block (``tests/cases/timing_view``) the
written view read the check slacks of two of its three inputs 2.3 and 4.2 ps better than flat timing of the
block; a view written from a session without any derate came out identical to the byte.

The view writer now corrects the check arcs (``flow/lib/view_derate.tcl``, sourced by both levels'
``timing_model.tcl``). In the session that writes the view, it takes every input's worst setup and hold check
slack for each data edge, once with the constraints' derates and once with none, and adds the difference to the
arc's rise or fall constraint. ``make timing-view-selftest`` (in CI) requires the corrected view of the small block
to read each of its 12 check slacks within 0.5 ps of flat timing, with the inputs searched together and each alone,
and requires the uncorrected view to fail the same comparison.

On the remade partition's tree database (``4_cts.odb``, parasitics estimated from placement, FF, func), in run
views-cts at the commit that adds the correction, the offsets were::

  core_rst_n   hold     offsets 37.60 to 38.14
  ctl_index    hold     offsets 26.86 to 28.33
  ft_in_data   hold     offsets 23.96 to 28.04
  ft_in_valid  hold     offsets 27.30 to 27.55
  opi_data     hold     offsets 22.87 to 28.84
  opi_kind     hold     offsets 24.57 to 27.19
  opi_valid    hold     offsets 25.42 to 25.67
  rso_ready    hold     offsets 25.98 to 26.29
  scan_in      hold     offsets 22.35 to 25.99
  ft_in_valid  setup    offsets 21.09 to 21.35     (setup 21 to 31 ps at FF for the other inputs)

These are of the size of the differences that flat timing showed: 15 to 18 ps at the return bus's data inputs on
top-route10-eco and more than 29 ps at ``ft_in_valid`` on top-route12-eco, whose partition was routed and whose
leaves were longer than on the tree database. 58 of the session's 2,148 check slacks, taken from the search of
all inputs together, were compared with a search from each input alone and agreed to 0.01 ps. Writing one view
took 4.5 minutes there (two passes over the inputs, 1,046 of the 2,148 slacks searched alone).

On the remade partition's routed main route (``5_route``, its SPEF), the three views' offsets were, at FF, 21.4 to
27.6 ps of hold at ``ft_in_data`` and 23.7 to 24.0 ps at ``ft_in_valid``; at SS 33.4 to 43.4 ps and 35.8 to 36.1 ps.

A first check at the cluster: the trial layout top-trial-views3 (``runs/vortex_atb_route.rst``, Trials on the
partition's corrected views), at global route, timed flat with the partition's tree database (``make
flat-timing`` on netlists and parasitics estimated from each database, as ``make flat-timing-early
FLAT_STAGE=grt`` writes them, the partition's from ``4_cts.odb`` by placement as its trial views were), against
the cluster's own timing with those views, at FF in func:

==================================================  ===================  ===================
endpoint (first pin in the cluster)                 views                flat timing
==================================================  ===================  ===================
``u_part_nw`` ``ft_in_valid`` (``emb_w_in_valid``)  +8.8 ps              +20.5 ps
``u_part_ne`` ``ft_in_data[122]``                   +8.9 ps              +21.9 ps
==================================================  ===================  ===================

The corrected views now read these pins 12 to 13 ps worse than flat timing, where the uncorrected ones had read
them 15 to 29 ps better: the remaining difference lies on the safe side. Its cause was not isolated. One that
fits is the input's slew: a view's check arc is a single value, written for an ideal edge at the pin, while flat
timing sees the real edge at the pin and a longer path behind it. Flat timing stays the deciding check.

The cluster's own view writer was tried on the trial layout top-trial-views3 at global route (its estimated
parasitics, ``make top-views-write`` in a folder of its own). It first stopped on ``hresetn``, whose only arc
stands for a path delay (``set_max_delay -ignore_clock_latency`` to its synchronizer's clear pin) and has only the
release edge. It now leaves the arcs of ``core_rst_n`` and ``hresetn`` as written and says so (``doc/integration.rst``,
Timing views of the partition). The three views then took 18.6 minutes side by side, with 3,392 of 3,394
constraint tables corrected (at FF: 23.1 to 28.4 ps of hold at ``emb_w_in_data``, 30.9 to 36.3 ps at
``op_tdata``). Most of the 3,394 slacks were searched from their input alone there.

The cluster's databases of top-route12-eco were lost with the replaced machine's work folder. The cluster was laid
out again on the remade partition's corrected views (top-route13, ``runs/vortex_atb_route.rst``), where its own hold
repair and its round see the return bus's inputs as flat timing does; it is routed, but neither its round nor flat
timing has been run on it.
