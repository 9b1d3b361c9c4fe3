==============================
Vortex-ATB integration notes
==============================

Vortex-ATB is a hard block that computes the backward pass of pointwise SiLU attention over jagged batches. One
instance holds a block of 128 keys with their K, V, dK and dV, streams 16-row query tiles past them, and returns a
partial dQ per tile and the block's dK and dV at the end of a pass. It is delivered as one cell, ``vortex_atb``,
which contains four placed copies of the partition ``atb_part`` about a vertical spine. The chip places 32
instances beside its matrix engines. The function, the arithmetic and the floorplan are given in the specification
(Vortex-ATB specification), and every port, register and protocol in the interface specification (Vortex-ATB
interface specification).

==============  ====================  ==================================  ======================================
cell            outline (um)          instances                           source of the outline
==============  ====================  ==================================  ======================================
``vortex_atb``  311.36 x 404.64       32 on the chip                      GDS of run top-route9
``atb_part``    130.68 x 193.32       ``u_part_nw``, ``u_part_sw`` (R0),  abstract of run route8
                                      ``u_part_ne``, ``u_part_se`` (MY)
==============  ====================  ==================================  ======================================

The block is instantiated as one ``vortex_atb`` without parameters. Its ports are listed in the interface
specification (Ports of vortex_atb).

Clocks and modes
================

=============  =========  ======================================================================
clock port     period     registers
=============  =========  ======================================================================
``clk_core``   1.111 ns   every register outside the AHB-Lite bridge, the partitions' included
``hclk``       2.222 ns   the AHB-Lite bridge, asynchronous to ``clk_core``
=============  =========  ======================================================================

The two clocks are asynchronous. Every path between them ends on a two-flop synchronizer or on a register that the
synchronized handshake loads, and the constraints bound each such path to one core period without clock latency.
Both clocks carry 33 ps of setup and 8 ps of hold uncertainty. The partition has ``clk_core`` only.

=========  ===========  =============  ==================================================================
mode       ``scan_en``  ``scan_mode``  clocks
=========  ===========  =============  ==================================================================
func       0            0              ``clk_core`` and ``hclk`` as above
shift      1            1              one 10 ns tester clock on both ``clk_core`` and ``hclk``
=========  ===========  =============  ==================================================================

Each mode has its own constraints at each level (``func.sdc`` and ``shift.sdc``). In ``shift`` both clock ports
carry the one tester clock, so the lockup latches between the ``clk_core`` and ``hclk`` segments of a chain are
timed. The block has eight scan chains between ``scan_in[k]`` and ``scan_out[k]``, each running through the top and
the four partitions. The chains are inserted by the flow, so the RTL ties ``scan_out`` to 0. In ``scan_mode`` the
reset synchronizers are held deasserted and the SRAM enables are held low, so scan patterns never change the SRAM
contents. ``scan_en`` is also the test enable of every clock gate.

Resets
------

Both resets are asynchronous and active low. Each has its own synchronizer in the block, so the chip can drive
them from any domain. The block's logic takes each reset from a register after its synchronizer, and only
``op_tready`` and ``res_tvalid`` fall with the synchronizer output itself. Both clocks must run while either reset
is low.

===============  ================================================  ============================================
reset            minimum time low                                  resets
===============  ================================================  ============================================
``core_rst_n``   16 ``clk_core`` cycles and 8 ``hclk`` cycles      ``clk_core`` registers except the offsets
                                                                   table and the return-bus stations
``hresetn``      8 ``hclk`` cycles                                 the AHB-Lite bridge
===============  ================================================  ============================================

After power-up both resets must be applied, and again after scan before functional use. The offsets table
(``SEQ_END``) has no reset and keeps its contents through every reset. A core reset alone abandons the pass and
clears dK and dV in 256 cycles, and ``hresetn`` alone leaves the core running. The return bus is never disturbed by
either reset. The interface specification (Resets) gives the full behaviour.

Port budgets
============

The block is timed with the specification's external delays at its ports. Each delay counts from the mean arrival
of the port's clock at the block's registers, not from the clock port, so the chip's logic and wiring on the other
side of a port must fit in that delay measured from the same clock edge at its own registers.

==================================  ==============  ============  ==================================
interface                           clock           delay         edge
==================================  ==============  ============  ==================================
operand stream ``op_*``             ``clk_core``    0.555 ns      south, at the spine
result stream ``res_*``             ``clk_core``    0.500 ns      south, at the spine
AHB-Lite ``ahb_*``                  ``hclk``        1.1 ns        south, at the spine
return bus ``emb_*_in``             ``clk_core``    0.445 ns      north, in line with the partitions
return bus ``emb_*_out``            ``clk_core``    0.445 ns      south, in line with the partitions
==================================  ==============  ============  ==================================

Minimum delays are 0. Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every output with a
15 fF load. The reset inputs are bounded by a maximum delay of 1.111 ns to their synchronizers, and the scan ports
take 40% of the clock period each way. The partition's own budgets, and how they follow from these, are derived in
the budget document (Partition port budgets).

Floorplan and abutment
======================

The outline, the partition positions and the pin positions are set by the flow's floorplan scripts and are given in
the specification (Floorplan). The west partitions are placed R0 and the east partitions MY about the spine, so the
block is symmetric about a vertical axis. The operand, result, AHB-Lite, clock, reset and scan ports sit on the
south edge at the spine. The return-bus ports sit on the north and south edges in line with the partitions' own
return-bus pins, so the embedding engine's bus segments abut the block directly above and below each column.

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid, so the chip routes no signal over it.

Power
=====

The block has one supply pair (VDD and VSS). Its power pins are the M9 straps of the top grid, which the chip feeds
from bumps on M9. A bump pitch of 50 um is assumed for each rail until the chip's bump map is known, which gives 48
VDD and 48 VSS bumps over the block (specification, Power and IR drop).

The static IR drop of the block is held to the specification's 3% per rail, shared between the levels as 1.0% in a
partition grid and 2.0% in the top grid. The drop from the chip's supply to the bumps is not part of that budget.
The SRAMs are assumed to draw 344 mW per block, the specification's figures for its 52 macros.

Hand-off views
==============

``make handoff`` collects the views of both levels, before and after the forwarding change, with the budget
document, these notes and the flat timing reports, into ``build/handoff/``, and writes ``manifest.csv`` there with
the path, the size in bytes and the SHA-256 of every file. ``make handoff-frozen`` does the same for the frozen
design alone. Neither target builds anything, because a missing view would otherwise rerun hours of layout. A view
that the flow has not written, or an empty one, fails the target, which names each such file and leaves an earlier
``build/handoff/`` as it was. The views are made by ``make`` (``part-views`` and ``top-views``), by the ECO stage of
the forwarding change, and by ``make flat-timing``. Nothing under ``build/`` is committed.

=========================  =====================================================================
path                       contents
=========================  =====================================================================
``manifest.csv``           ``file,bytes,sha256`` for every other file, sorted by path
``budgets.rst``            the budget document (Partition port budgets)
``integration.rst``        these notes
``frozen/atb_part/``       the partition before the change
``frozen/vortex_atb/``     the cluster before the change
``frozen/flat_timing/``    flat timing of the frozen pair
``eco/atb_part/``          the partition after the change (``make handoff`` only)
``eco/vortex_atb/``        the cluster after the change (``make handoff`` only)
``eco/flat_timing/``       flat timing of the changed pair (``make handoff`` only)
=========================  =====================================================================

The flat timing reports are taken from ``make flat-timing``'s folder, ``build/figures/flat`` for the frozen pair
and ``build/figures/flat_eco`` for the changed one. A run kept in another folder is named with
``HANDOFF_FLAT_FROZEN=FOLDER`` or ``HANDOFF_FLAT_ECO=FOLDER``. Each folder gives ``flat_timing.log`` (the run's
summary and verdict), a log for each mode and corner, and for each of them the setup and hold reports, the paths
across the partition pins, the clock arrival at each copy, the skew report, the timing at every partition pin and
the parasitic annotation report, as described in the run record (Flat timing across both levels). The hand-off
copies the reports as they are, whatever their verdict.

The manifest can be checked in the hand-off folder with
``tail -n +2 manifest.csv | awk -F, '{ print $3 "  " $1 }' | sha256sum --check``.

Partition views
---------------

Each level's folder holds the files below, named after the level. The tables describe the frozen design's views,
and those after the change are made the same way except where the next sections say otherwise.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it was made
     - corner
   * - layout
     - ``atb_part.gds``
     - ``make part-final``: the flow's final stage on the routed database. The SRAMs are empty cells.
     - all
   * - netlist
     - ``atb_part.v``
     - the same stage, without fill and tap cells
     - all
   * - parasitics
     - ``atb_part.spef``
     - the same stage, extracted by OpenRCX with the kit's one set of rules
     - all
   * - abstract
     - ``atb_part.lef``
     - ``make part-views``: ``flow/lib/abstract.tcl`` on the final database (see Abstracts)
     - none
   * - timing
     - ``atb_part_SS.lib``, ``atb_part_TT.lib``, ``atb_part_FF.lib``
     - ``make part-views``: ``flow/lib/timing_model.tcl`` on the final database and SPEF in the func mode, one
       session a corner (see Timing views of the partition)
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``ports.tcl``, ``cluster_tree.tcl``
     - written by hand, as in ``constraints/atb_part/``
     - all

Cluster views
-------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it was made
     - corner
   * - layout
     - ``vortex_atb.gds``
     - ``make top-final``: the flow's final stage on the routed database, with the partition's GDS merged in. The
       SRAMs are empty cells.
     - all
   * - netlist
     - ``vortex_atb.v``
     - the same stage. It holds the top's own cells and the four ``atb_part`` instances, so a flat netlist also
       reads ``atb_part.v``.
     - all
   * - parasitics
     - ``vortex_atb.spef``
     - the same stage, the top's own nets only. Flat timing reads ``atb_part.spef`` once for each copy with
       ``read_spef -path``.
     - all
   * - abstract
     - ``vortex_atb.lef``
     - ``make top-views``: ``flow/lib/abstract.tcl`` on the final database
     - none
   * - timing
     - ``vortex_atb_SS.lib``, ``vortex_atb_TT.lib``, ``vortex_atb_FF.lib``
     - ``make top-views``: ``flow/vortex_atb/timing_model.tcl`` on the final database and SPEF with the
       partition's view of the same corner, in the func mode, one session a corner and without the input drivers
     - SS, TT, FF as for the partition
   * - constraints, written
     - ``vortex_atb_func.sdc``
     - the slow session of ``make top-views``, after its view: ``func.sdc`` read again with the drivers and written
       by ``write_sdc``, the port delays resolved against the built tree as ``-reference_pin`` on register clock pins
     - func
   * - constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``ports.tcl``
     - written by hand, as in ``constraints/vortex_atb/``
     - all

The hand-written ``ports.tcl`` of both levels reads the sign-off command's SDC procedures for the mean clock
arrival, so those files are read where that command is installed. The written ``vortex_atb_func.sdc`` needs
nothing beside it.

Timing views of the partition
-----------------------------

The cluster is laid out and signed off with the partition as its abstract and Liberty views. ``make part-views``
writes one Liberty view for each corner, each in an OpenROAD session of its own, because with several corners
loaded every view would take the slow corner's clock-to-output. Each session reads the corner's cell libraries and
the three SRAM libraries, the final database and its SPEF, and ``constraints/atb_part/func.sdc`` with the Tcl
variable ``timing_view`` set to 1, propagates the clocks and runs ``write_timing_model``. The corner is passed to
the constraints as its role (slow, typical or fast).

With ``timing_view`` set, the constraints leave out what the cluster supplies itself. The cluster's clock tree is
not applied, so the clock has no source latency and the port delays carry no tree window (``cluster_tree.tcl`` is
not read). The ``BUFx4_ASAP7_75t_L`` drivers of the inputs are left out as well, because ``write_timing_model``
would count a driver on the clock port into every arc. Clocks, uncertainty, derates and the 15 fF output loads
stay as in the partition's own timing. No view is written for the shift mode.

``write_timing_model`` writes each input's setup and hold constraint from nominal delays: the constraints' derates
(0.95 early, 1.05 late, and 0.90 and 1.10 on the SRAMs) do not reach it, and the level above derates a view's
delay arcs (clock to output) but not its check arcs. So each session then takes, for every input and data edge,
the worst setup and hold slack with the derates and again without them, and adds the difference to the view's
constraint (``flow/lib/view_derate.tcl``). At FF on the partition's tree database that adds 24.0 to 28.0 ps to the
return bus's data inputs' hold constraints and 37.6 to 38.1 ps to ``core_rst_n``'s. ``make
timing-view-selftest`` checks the correction on a small block, where the corrected view and flat timing read each
check slack within 0.5 ps and the uncorrected view differs by up to 4.2 ps. The cluster's own views take the same
correction, except at ``core_rst_n`` and ``hresetn``: their paths are timed by ``set_max_delay -ignore_clock_latency``
to the synchronizers' clear pins, which ``write_timing_model`` writes as a plain recovery arc with the clock's
insertion in it, so no offset makes the arc exact. Those two arcs are left as written, the log of each view says
so, and the chip should time the two resets by the path delays of ``constraints/vortex_atb/ports.tcl`` rather
than by the view's arcs. The cluster's views are written the
same way from ``flow/vortex_atb/timing_model.tcl``, whose constraints leave out the input drivers, which the chip
adds itself.

Abstracts
---------

Both levels' abstracts are written by ``flow/lib/abstract.tcl`` from the final database. The script writes the
abstract with ``write_abstract_lef -bloat_occupied_layers`` and then replaces the obstructions of every layer by
one rectangle over the whole outline. The bloated obstructions follow what the block holds near its edges, so two
abstracts of one partition written from global route and from the final database differed though their pins were
equal, and a level laid out on one failed the sign-off comparison with the other. Over the whole outline the
abstract is the same for every database with the same pins. It blocks nothing that the level above would use,
since nothing of that level is placed or routed inside the block below the block's own top layer.

The abstract of the partition of run route8 obstructs its 130.68 x 193.32 um outline on ten layers, the four
threshold-voltage layers (LVTN, LVTP, SLVTN and SLVTP) and M1 to M6 (the run's ``abstract.log``). Its 946 signal
pins are 530 on M5 for the return bus on the north and south edges and 416 on M4 and M6 at the spine edge, and
VDD and VSS are its M6 straps. The cluster therefore crosses a partition on M7 only.

Before and after the forwarding change
--------------------------------------

The forwarding change is an ECO on the routed partition, made by ``mk/change_layout.mk`` in a folder of its own.
``make part-change`` writes the changed partition's layout, netlist and SPEF into ``build/change/atb_part/`` and
counts the changed cells against the frozen database. ``make part-change-views`` writes its abstract and Liberty
beside them, as ``part-views`` writes the frozen ones. ``make top-change`` keeps the cluster's layout, writes a new
GDS with the changed partition into ``build/change/vortex_atb/`` and then the cluster's abstract, Liberty and
hand-off SDC from the changed partition's views. The cluster's netlist and SPEF after the change therefore equal
the frozen ones, and the constraints are the same in both stages. ``make flat-timing-eco`` times the changed pair
flat, with all four copies on the changed partition, into ``build/figures/flat_eco/``, and checks the partition's
port budgets against those paths.

Estimates
=========

The three SRAM macros (``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_128x64``) come from the kit with one
Liberty view each, characterized at 0.7 V and 25 C (``tt_1.0_25.0`` in the files), and with an abstract but no
layout. The figures that rest on them are estimates:

- Every timing figure of a path that starts or ends at an SRAM pin, at any corner. The same typical view serves
  SS, TT and FF, so the partition's constraints give the SRAMs a cell derate of 0.90 early and 1.10 late, against
  0.95 and 1.05 on every other cell (``constraints/atb_part/func.sdc`` and ``shift.sdc``). Flat timing adds the same
  derate, since the top's constraints never see the SRAMs. The partition's Liberty views are written from sessions
  that read those constraints.
- The SRAMs' power, taken as the specification's 10 mW per 256x128, 6 mW per 256x64 and 4 mW per 128x64, and every
  power and IR-drop figure that includes it.
- Everything inside the SRAMs' outlines. The SRAMs are empty cells in both GDS files, so the block's DRC and LVS
  cover nothing inside them, and the chip must merge the SRAMs' own layout.

The cluster's own sign-off times each partition by its Liberty view and places it by its abstract, so its slack
leaves out the paths inside the partitions. Only flat timing, which reads both levels' netlists and SPEF, times a
path across a partition pin with all its cells. The cluster tree's window for the typical corner lies between the
measured slow and fast windows and was not measured itself (Partition port budgets, Cluster clock tree).

Software sequence
=================

A pass runs one key block against a run of query tiles.

1. After both resets, wait until ``STATUS.ready`` is 1.
2. While ``STATUS.busy`` is 0, write ``SEQ_END[0]`` to ``SEQ_END[SEQ_COUNT - 1]``, ``SEQ_COUNT``, ``KB``,
   ``INV_N``, ``TILE_FIRST`` and ``TILE_COUNT``.
3. Write 1 to ``CTRL`` (START).
4. Send 1,024 + 128 x ``TILE_COUNT`` beats on the operand stream, the K and V rows of the block and then Q and dO
   of each tile.
5. Take ``TILE_COUNT`` dQ packets and then the dK and dV packets from the result stream.
6. Poll ``STATUS`` until busy is 0, then read ``STALL0`` to ``STALL3`` and ``STATUS.frame_error``.

The offsets table may stay in place for the next pass, which changes only the registers that differ. dQ holds the
contribution of one key block, and the contributions of several blocks to a row are summed outside the block.

Known limitations
=================

The block is built with 8 lanes per partition, the low end of the specification's accepted range. A full tile
therefore takes at most 163,840 / 8 + 128 = 20,608 cycles against 10,368 at 16 lanes, and the testbench's
``workload`` run measured 20,553 cycles per tile (specification, Throughput). The operand and result streams run
at about half the rate of a 16-lane block.

The cell counts exceed the plan's estimates. Synthesis of the complete partition gave 51,045 cells against the
plan's 27,000, and unit synthesis of the top's own logic 29,400 against 17,000 (specification, Levels and
instances). The outline is sized from the partition's synthesis, not from the plan's estimate.

Until the forwarding change is signed off, a ragged workload stalls the lanes, 96 cycles in the testbench's
``ragged`` run of the frozen design.

Status
------

The partition is signed off on its final database (route8r after its two ECO rounds, route8r-eco-t2, made a third
time as route8r-remake3), and its views are written with the derates in their check arcs (Timing views of the
partition). The cluster on the current RTL is signed off (top-route13 after its two ECO rounds, top-route13-eco2, laid
out on the corrected views): SIGNOFF PASS, and flat timing of the pair passes in both modes at both corners, with
its port budgets and its scan flush. Both levels pass the sign-off command's release bars on these databases.
Views are written by ``make part-views-write`` and ``make top-views-write``. The forwarding change keeps the
cluster's layout and changes the partition only (change-r8c-eco2-r4); its views and the cluster's views with the
changed partition are written by ``make part-change-views`` and ``make top-change``, and ``make handoff`` collects
both levels before and after the change into ``build/handoff/``. The changed views differ from the frozen ones in
pin capacitance: 61 of the 948 pins read more than 1 fF above the frozen views at SS, the most ``core_rst_n``
(1.88 to 8.23 fF), ``ft_in_data[76]`` (14.76 to 20.96 fF) and ``ft_in_valid`` (24.20 to 29.42 fF), and the cluster's
own sign-off with the changed views meets its slew limits. The changed partition is signed off; the cluster with it passed every check of its sign-off run but the levels check, whose configuration did not name the changed partition's run, so the views after the change are not yet hand-off views (README, Known gaps).
