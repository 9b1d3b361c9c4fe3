Figures outside sign-off
========================

Four targets of the specification are not measured by the sign-off command: the utilization of the partition
and of its two channels, the SLVT share of each level, the partition port budgets against the cluster's own
paths, and the accumulator stalls on the ragged workload. Each has a short script and a make target. The SLVT
share, the port budgets and the stall figure were seen to fail on a bad input. The utilization script has no
limit of its own and fails only when it cannot read its database, so it cannot fail on a bad layout.

=====================================  ====================  ===========================  =========================
figure                                 make target           script                       result
=====================================  ====================  ===========================  =========================
utilization, partition and channels    ``utilization``       ``scripts/utilization.tcl``  56.0%, 59.9% and 64.0%
SLVT share, at most 25% per level      ``slvt-share``        ``scripts/slvt_share.tcl``   1.1% and 0.4%, pass
port budgets against the cluster       ``port-budgets``      ``scripts/port_budgets``     place run: scan ports
                                                                                          fail; cts run: also
                                                                                          ``ft_in_valid`` fails
accumulator stalls, ragged workload    ``stall-figure``      ``scripts/stall_figure``     96 (model 96), pass
=====================================  ====================  ===========================  =========================

Every figure here comes from the placed databases (partition ``3_place.odb`` of 06:15, top ``3_place.odb`` of
07:02), the clock-tree databases (``4_cts.odb``, for the SLVT share), the partition's global route
(``5_1_grt.odb`` of 08:09) or the RTL, in the working tree after commit cab10f1. No commit holds those inputs,
and the scripts that made them were the versions before the script revision below. None comes from a routed
database yet.

Utilization
-----------

Utilization is standard-cell area, taps included and fill excluded, over the core less the macros. The channel
figures count the cells whose centre lies between the facing macro columns, over the rows there less the
keep-outs. ``make utilization`` on the placed partition::

  cells 54216, logic_cells 48836 (no buffers or ties), flops 7053, buffers and ties 5380, taps 4284, macros 13
  core_area_um2 24774.3, macro_area_um2 10573.7, utilization_pct 51.2
  accumulator channel x 17.26 to 37.78: 1919.9 um2 of cells on 3540.6 um2 of rows, utilization_pct 54.2
  lane channel x 73.50 to 111.68: 4195.7 um2 of cells on 6954.1 um2 of rows, utilization_pct 60.3

The same script on the partition's global route (``5_1_grt.odb`` of 08:09, after the tree and the repairs at
global route), run directly with ``DB`` set::

  cells 60937, logic_cells 49174 (no buffers or ties), flops 7053, buffers and ties 11763, taps 4284, macros 13
  slvt_pct 1.9
  core_area_um2 24774.3, macro_area_um2 10573.7, utilization_pct 56.0

==============================  ===============  ===================  ==================
region                          placed           after global route   specification
==============================  ===============  ===================  ==================
partition                       51.2%            56.0%                52% at the start
accumulator channel             54.2%            59.9%                near the partition
lane channel                    60.3%            64.0%                near the partition
==============================  ===============  ===================  ==================

The lane channel stays eight to nine points above the partition, as in the earlier placements (59.3% in run
rtl4). The tree, the hold buffers and the repairs added 6,383 buffers (4.8 points). ``make utilization-final``
reads the final database. The script reads one database (``DB``), and a missing database stops
OpenROAD with an error (``ORD-0007``), so the target fails.

SLVT share
----------

The share is counted on a level's netlist over standard cells, by number and by area, and either above 25%
fails. Tap cells, SRAMs and the partitions are left out. On the netlist written from the placed partition::

  cells 54216, slvt 203 (0.4%)
  cell_area_um2 7147.2, slvt 28.8 (0.4%)
  slvt_share atb_part: pass

On the netlists written from the clock-tree databases (partition ``4_cts.odb`` of 06:25, top ``4_cts.odb`` of
07:43, ``build/figures/cts``), after the first timing repair that may choose SLVT cells:

==========  ===============  ===========  =================  ============
level       standard cells   SLVT cells   cell area (um2)    SLVT area
==========  ===============  ===========  =================  ============
atb_part    60,307           664 (1.1%)   7,752.2            79.7 (1.0%)
vortex_atb  46,047           177 (0.4%)   6,554.2            20.4 (0.3%)
==========  ===============  ===========  =================  ============

The same placed netlist with every LVT cell renamed to its SLVT twin (``build/figures/bad/part_all_slvt.v``) failed, and
so did a missing netlist::

  cells 54216, slvt 54216 (100.0%)
  FAIL: slvt share above 25% of the cells or of their area

``make slvt-share`` reads ``final.v`` of both levels by default. The share rises with the repairs after the
tree, so only that run decides the target.

Port budgets against the cluster's paths
----------------------------------------

Each partition port has a budget in the partition's sign-off configuration (``[[timing.port]]``), derived in the
budget document (Partition port budgets). ``scripts/flat_timing.tcl`` writes, for every pin of every copy, the
latest arrival at the cell that drives the pin from outside the partition, or the earliest required time at the
cells that the pin drives outside it, with the mean clock arrival at the copy's registers. Outside means in the
top, or in the other copy where the return bus passes from one partition to the next. ``scripts/port_budgets``
turns these into the time that the cluster uses on its side of the pin, counted from the mean clock arrival as
the budgets are: the arrival less the mean for an input, and the period plus the mean, less the setup
uncertainty and the required time, for an output. The cluster keeps the budget when that time is within the
budget plus the tree window of the corner (60 ps at SS, 40 ps at FF), since the partition's constraints add the
window to every port. The wire between those cells and the pin, a few microns in every channel, is left out.

An earlier version took the partition's first cell behind an input pin instead. The return-bus inputs have no
buffer at the pin, so their first cell is a repeater deep in the corridor, and the north copies then showed
``ft_in_*`` 13 ps over its budget at SS (633 ps used) where the cluster's own share was 528 ps. The time inside
the partition is the partition's own and is closed by its sign-off, so the script now stops at the pin.

It ran on the boundary tables of the placed flat run (``runs/flat_timing.rst``, ideal clocks, placement
parasitics), ``make port-budgets FLAT_OUT=build/figures/place``. The worst pin of each group over the four
copies, in func mode:

==============  =========  ==========================  =============  =============  ============  ============
ports           direction  budget (ps)                 used, SS (ps)  used, FF (ps)  margin, SS    margin, FF
==============  =========  ==========================  =============  =============  ============  ============
``ft_in_*``     input      560                         528.5          480.2          +91.5         +119.8
``opi_*``       input      555                         349.9          204.0          +265.1        +391.0
``rso_ready``   input      555                         133.4          66.9           +481.6        +528.1
``core_rst_n``  input      555                         144.9          71.6           +470.1        +523.4
``ft_out_*``    output     560                         519.9          482.5          +100.1        +117.5
``rso_*``       output     555                         309.6          175.6          +305.4        +419.4
``sts_*``       output     555                         274.2          175.4          +340.8        +419.6
``scan_in``     input      40% of the period (444.4)   687.1          612.6          -182.7        -128.2
``scan_out``    output     40% of the period (444.4)   703.7          647.4          -199.3        -163.0
==============  =========  ==========================  =============  =============  ============  ============

Every functional port keeps its budget with at least 91 ps to spare. The return bus is the closest, as the
budget document expects: the north copies' inputs carry the cluster's 445 ps input delay and the top's port
buffer, and the south copies' outputs carry the top's output buffer and the 445 ps output delay. In shift mode
every functional group repeats its func figure, and the scan ports miss by more (``scan_in`` 5,132 ps and
``scan_out`` 5,148 ps of the 10 ns period, against 4,000 ps). The script therefore fails::

  shift  slow   u_part_ne  output    scan_*       scan_out[6]          5148.2    4000.0      60.0   -1088.2
  FAIL: 28 port groups over their budget

The scan ports miss because the cluster joins the partitions' chains through lockup latches that are open
while the clock is low (``scan_lockup_u_part_*``). A latch passes the partition's ``scan_in`` half a period
after the rising edge and must hold ``scan_out`` by the falling edge, so the cluster takes about half the
period on each side, where the budget gives it 40%. The flat place run (ideal clocks) meets setup and hold on the paths through these latches, but the flat grt run
does not: its worst func SS setup path starts at ``scan_lockup_u_part_nw_7`` (-17.1 ps) and its worst func SS hold
path ends at ``scan_lockup_u_part_ne_2`` (-65.1 ps) (``runs/flat_timing.rst``). The budget miss is therefore
not shown to lie in the budget alone. The partition's
scan budgets must allow for the latches (at least 55% of the period on each side), or the chains must be joined
without a latch at the partition edge. Neither file was changed here.

The same script on the boundary tables of the cts run (both trees propagated, ``make port-budgets
FLAT_OUT=build/figures/cts``) puts the north copies' ``ft_in_valid`` 35.8 ps over its budget in func at SS (655.8 ps used) and 49.6 ps
over it in shift at SS (669.6 ps used), and every other functional group within it. The input's external delay counts from the mean arrival at
the top's registers, which that run puts 113 ps after the mean of the north copies' registers, and those
arrivals are not reliable before extraction (``runs/flat_timing.rst``). The miss therefore stands open until
the final run.

A boundary table with one return-bus input 80 ps over its budget failed (``build/figures/bad/budget``), and so
did a missing table::

  func   slow   u_part_nw  input     ft_in_*      ft_in_data[3]         700.0     560.0      60.0     -80.0
  FAIL: 1 port groups over their budget

Accumulator stalls on the ragged workload
-----------------------------------------

The cluster testbench prints ``FIGURE acc_stalls N`` at the end of its ragged run, the sum of the four partitions'
stall registers, after checking each register against the count of the reference model. ``scripts/stall_figure``
reads that line from the run's log, runs the reference model on the same case, and compares the two: the frozen
design by default, the forwarding design with ``--eco``, whose target is 0. ``make stall-figure`` ran the
sign-off bench (``signoff run signoff/vortex_atb.toml --only design,bench -j 2 --out build/figures/bench``, 11 of
11 runs passed, ``bench_acc_stalls=96``)::

  bench: 96 stall cycles (build/figures/bench/bench/run.test=ragged.log)
  model: 96 in the frozen design, 0 with forwarding
  target after the ECO: 0, not shown by the frozen design (96)
  stall_figure: pass

A copy of the log with 95 in place of 96 failed (``FAIL: the bench counts 95 stall cycles, the model's frozen
design 96``), so did a missing log, and so did the real log held to the forwarding design (``--eco``), since the
ECO is not done.

Not run
-------

No figure here comes from a routed database. The utilization, the SLVT share and the port budgets must be taken
again on the final databases, netlists and parasitics of both levels, and the stall figure with ``--eco`` once
the ECO's bench run exists. The top's own utilization has no script yet.

Script revision
---------------

Every figure above was made by the versions of the scripts before this revision. The revised
``scripts/port_budgets`` takes the output folder of ``scripts/flat_timing``, and fails unless all four mode
and corner tables are there, every copy is in each, each port group of ``signoff/atb_part.toml`` has a pin, and
every copy has the same pins. ``scripts/flat_timing.tcl`` now writes a row for every partition pin, marked
``tied`` where the pin is held constant in the mode. The tables of the place, cts and grt runs lack those rows,
so the revised script fails on them (``FAIL: no ctl_* pin of u_part_ne in the func slow table`` on
``build/figures/grt``). ``scripts/slvt_share.tcl`` now fails when no SLVT cell is loaded and when a netlist cell
other than a macro, the partition or a physical cell has no Liberty cell.

``make figures-selftest`` runs the bad inputs in ``tests/cases/figures/`` (a boundary table of one row, and a
netlist with a cell of no library, on LVT and SLVT libraries) and each is seen to fail with its own message.
The SLVT "missing netlist" case of the section above has no output quoted and was not repeated.

Final partition after its ECO rounds (route8r-eco-t2)
-----------------------------------------------------

On the partition's final database after its two ECO rounds (route8r-eco-t2, the stage of commit 448f3a1), in
the working tree of that commit. ``make utilization-final``::

  cells 58284, logic_cells 49482 (no buffers or ties), flops 7045, buffers and ties 8802, taps 4278, macros 13
  core_area_um2 24774.3, macro_area_um2 10573.7, utilization_pct 54.9
  accumulator channel x 17.26 to 37.78: 2100.7 um2 of cells on 3537.0 um2 of rows, utilization_pct 59.4
  lane channel x 73.50 to 111.68: 4494.6 um2 of cells on 6953.1 um2 of rows, utilization_pct 64.6

``make slvt-share`` (the partition's final netlist; the cluster's is top-route10's main route, before its
ECO)::

  cells 58284, slvt 1305 (2.2%)
  cell_area_um2 7667.7, slvt 174.7 (2.3%)
  slvt_share atb_part: pass
  cells 47197, slvt 669 (1.4%)
  cell_area_um2 6615.5, slvt 60.8 (0.9%)
  slvt_share vortex_atb: pass

The first ECO round's setup repair swapped the threshold of 301 cells, part of the partition's 1,305 SLVT
cells. ``make scan-flush-part`` on the same netlist: ``PASS
atb_part, 8 chains`` (945 cycles, 523 bits compared). The port budgets against the cluster's paths were not
taken again: they need flat timing on the cluster's final database, whose ECO round had not ended.

Final cluster after its ECO rounds (top-route10-eco3)
-----------------------------------------------------

With the partition's final database (route8r-eco-t2) and the cluster's after its third round (top-route10-eco3,
commit 25a9a05): ``make slvt-share`` gives the cluster 47,910 cells, 669 SLVT (1.4%; 60.8 of 6,671.2 um2,
0.9%), pass; ``make scan-flush-top`` gives ``PASS vortex_atb, 8 chains`` (2,659 s of simulation); ``make
port-budgets`` on the flat timing of that pair passes for every port group, the closest ``scan_out[7]`` of
``u_part_ne`` (766.9 ps used, +15.2 ps) (``runs/flat_timing.rst``). On the second round's result
(top-route10-eco2) the same budgets had failed at ``scan_out[6]`` of ``u_part_ne`` (-21.5 ps), and the scan
flush had passed.
