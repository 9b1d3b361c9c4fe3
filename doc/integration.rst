==============================
Vortex-ATB integration notes
==============================

Vortex-ATB is a hard block that computes the backward pass of pointwise
SiLU attention over jagged batches. One instance holds a block of 128 keys
with their K, V, dK and dV, streams 16-row query tiles past them, and returns
a partial dQ per tile and the block's dK and dV at the end of a pass. It is
delivered as one cell, ``vortex_atb``, which contains four placed copies of
the partition ``atb_part`` about a vertical spine. The chip places 32
instances beside its matrix engines. The function, the arithmetic and the
floorplan are given in the specification (Vortex-ATB specification), and
every port, register and protocol in the interface specification
(Vortex-ATB interface specification).

Instantiation
=============

The block is instantiated as one ``vortex_atb`` without parameters. Its
ports are listed in the interface specification (Ports of vortex_atb).

==============  ===========  ===================================================================
port            frequency    notes
==============  ===========  ===================================================================
``clk_core``    900 MHz      every register except the AHB-Lite bridge
``hclk``        450 MHz      AHB-Lite bridge, asynchronous to ``clk_core``
==============  ===========  ===================================================================

Both resets are asynchronous and active low. Each has its own synchronizer
in the block, so the chip can drive them from any domain. Both clocks must
run while either reset is low.

===============  ================================================  ============================================
reset            minimum time low                                  resets
===============  ================================================  ============================================
``core_rst_n``   16 ``clk_core`` cycles and 8 ``hclk`` cycles      ``clk_core`` registers except the offsets
                                                                   table and the return-bus stations
``hresetn``      8 ``hclk`` cycles                                 the AHB-Lite bridge
===============  ================================================  ============================================

After power-up both resets must be applied. The offsets table
(``SEQ_END``) has no reset and keeps its contents through every reset. A
core reset alone abandons the pass and clears dK and dV in 256 cycles, and
``hresetn`` alone leaves the core running. The return bus is never
disturbed by either reset. The interface specification (Resets) gives the
full behaviour.

Scan
----

The block has eight scan chains between ``scan_in[k]`` and ``scan_out[k]``,
each running through the top and the four partitions. The chains are
inserted by the flow, so the RTL ties ``scan_out`` to 0.

=========  ===========  =============  ===========================================================
mode       ``scan_en``  ``scan_mode``  clocks
=========  ===========  =============  ===========================================================
func       0            0              ``clk_core`` and ``hclk`` as above
shift      1            1              one 100 MHz tester clock on both ``clk_core`` and ``hclk``
=========  ===========  =============  ===========================================================

In ``scan_mode`` the reset synchronizers are held deasserted and the SRAM
enables are held low, so scan patterns never change the SRAM contents.
``scan_en`` is also the test enable of every clock gate. Both resets must
be applied after scan before functional use.

Port budgets
============

The block is timed with the specification's external delays at its ports,
against the clock at the block's own clock port. The chip's logic and wiring
on the other side of each port must fit in that delay.

==================================  ==============  ============  ==================================
interface                           clock           delay         edge
==================================  ==============  ============  ==================================
operand stream ``op_*``             ``clk_core``    0.555 ns      south, at the spine
result stream ``res_*``             ``clk_core``    0.500 ns      south, at the spine
AHB-Lite ``ahb_*``                  ``hclk``        1.1 ns        south, at the spine
return bus ``emb_*_in``             ``clk_core``    0.445 ns      north, in line with the partitions
return bus ``emb_*_out``            ``clk_core``    0.445 ns      south, in line with the partitions
==================================  ==============  ============  ==================================

Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every
output with a 15 fF load. The reset inputs are bounded by a maximum delay of
1.111 ns to their synchronizers, and the scan ports take 40% of the shift
period each way.

Floorplan and abutment
======================

The outline, the partition positions and the pin positions are set by the
flow's floorplan scripts and are given in the specification (Floorplan).
The west partitions are placed R0 and the east partitions MY about the
spine, so the block is symmetric about a vertical axis. The operand,
result, AHB-Lite, clock, reset and scan ports sit on the south edge at the
spine. The return-bus ports sit on the north and south edges in line with
the partitions' own return-bus pins, so the embedding engine's bus segments
abut the block directly above and below each column.

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid,
so the chip routes no signal over it.

Power
=====

The block has one supply pair (VDD and VSS). Its power pins are the M9
straps of the top grid, which the chip feeds from bumps on M9. A bump pitch
of 50 um is assumed until the chip's bump map is known, which puts about 35
bump sites over the block, about half of them VDD.

The static IR drop of the block is held to the specification's 3% per rail,
shared between the levels as 1.0% in a partition grid and 2.0% in the top
grid. The drop from the chip's supply to the bumps is not part of that
budget. The SRAMs are assumed to draw 344 mW per block, the specification's
figures for its 52 macros.

Hand-off views
==============

``make`` builds the views into ``build/flow/`` from a clean checkout and the
installed tools. The flow reaches placement of the partition and the
floorplan of the block, so the partition views that it builds are taken
from the placed partition and serve the block's own flow.

=============================  ============  ================================  ========================
view                           level         make target                       state
=============================  ============  ================================  ========================
synthesized netlist            both          ``part-synth``, ``top-netlist``   in the flow
placed database                ``atb_part``  ``part-place``                    in the flow
LEF abstract                   ``atb_part``  ``part-views``                    in the flow, from placement
Liberty, SS, TT and FF         ``atb_part``  ``part-views``                    in the flow, from placement
SDC, ``func`` and ``shift``    both          none (``constraints/``)           written by hand
LEF abstract and Liberty       cluster                                         not built yet
routed netlist                 both                                            not built yet
GDS                            both                                            not built yet
SPEF, per corner               both                                            not built yet
=============================  ============  ================================  ========================

The views that the chip needs from the block (GDS, the block's LEF and
Liberty, its routed netlist and SPEF) follow once routing of both levels is
in the flow.

The partition's SDC with ``timing_view`` set leaves out the cluster tree's
source latency and the input drivers, for timing inside the cluster (budget
document, Timing views).

Software sequence
=================

A pass runs one key block against a run of query tiles.

1. After both resets, wait until ``STATUS.ready`` is 1.
2. While ``STATUS.busy`` is 0, write ``SEQ_END[0]`` to
   ``SEQ_END[SEQ_COUNT - 1]``, ``SEQ_COUNT``, ``KB``, ``INV_N``,
   ``TILE_FIRST`` and ``TILE_COUNT``.
3. Write 1 to ``CTRL`` (START).
4. Send 1,024 + 128 x ``TILE_COUNT`` beats on the operand stream, the K and
   V rows of the block and then Q and dO of each tile.
5. Take ``TILE_COUNT`` dQ packets and then the dK and dV packets from the
   result stream.
6. Poll ``STATUS`` until busy is 0, then read ``STALL0`` to ``STALL3`` and
   ``STATUS.frame_error``.

The offsets table may stay in place for the next pass, which changes only
the registers that differ. dQ holds the contribution of one key block, and
the contributions of several blocks to a row are summed outside the block.

Known limitations
=================

The block is built with 8 lanes per partition, the low end of the
specification's accepted range. A full tile therefore takes at most 20,608
cycles against 10,368 at 16 lanes, and the testbench's ``workload`` run
measured 20,541 cycles per tile. The operand and result streams run at
about half the rate of a 16-lane block.

The cell counts exceed the plan's estimates. Synthesis of the complete
partition gave 51,045 cells against the plan's 27,000, and unit synthesis
of the top's own logic about 29,400 against 17,000 (estimates, see the
specification, Sizes). The outline given in the specification (Floorplan)
is sized from the partition's synthesis, not from the plan's estimate.

The forwarding change to the accumulator, which removes its stalls on
ragged tiles, is specified but not built yet. Until then a ragged workload
stalls the lanes, 96 cycles in the testbench's ``ragged`` run.

Status
------

The block is not signed off. The table of targets against measured
results in the README gives the state of each check.
