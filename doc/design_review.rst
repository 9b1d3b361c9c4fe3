=============
Design review
=============

The plan was reviewed against the requirements before design work, and
again later. Each finding was shown with a concrete case worked through the
plan. The specification holds the corrected design. Tests named here are
testbench runs (``+test=NAME``). Every run named passed in the top's
sign-off bench run of the current RTL, except ``workload``, which was then
held to the 16-lane limit of 10,368 cycles and measured 20,541 against the
20,608 allowed at LANES = 8. Flow runs are named as in the run records, and
the checks that do not exist yet are marked "not run yet".

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The late change forwarded into A1 only. A word revisited four slots
       later (two keys shared by consecutive groups, as when a sequence
       starts at a row 2 mod 4 or at key KB + 30) reaches A1 after the
       earlier write, so it adds to a stale word or stalls.
     - serious
     - Forward H into the A1 operand at distance 2 and W into the D register
       at distance 4, the youngest match winning.
     - ``revisit`` and ``ragged`` on the frozen RTL, with the stall counts
       of the reference model (``ragged``: 96 stall cycles). The same runs
       on the changed RTL are not run yet.
   * - 2
     - A read during a core reset raised a request that was never
       acknowledged, so ``ahb_readyout`` stayed low. A write performed but
       not yet acknowledged when a core reset came was performed twice.
       After ``hresetn`` alone a stale acknowledge returned the previous
       read's data.
     - serious
     - Four-phase handshake with return to zero on both sides. The core's
       reset state is synchronized into ``hclk``, and a transfer gets ERROR
       while the core is in reset or when a core reset overtakes it.
     - ``core_reset``, ``ahb_reset`` and ``both_resets``, each reset at its
       minimum length and at a sweep of offsets across a handshake, with an
       access in the first cycle after it ends. ``protocol``.
   * - 3
     - dK and dV were never cleared. The first update of a second block
       added to the first block's drained sums, and the first block after
       power-up read uninitialized SRAM.
     - serious
     - The drain writes +0.0 after reading each word. After a core reset the
       dK/dV banks are cleared in 256 cycles with ``op_tready`` low.
     - ``twoblocks``. ``core_reset``, which cuts a pass in its block load,
       its dQ output and its drain, and runs a pass straight after the
       reset.
   * - 4
     - The return bus did not fit on M5 over one dK/dV column, with about 274
       free tracks for 265 wires and 265 pins on each edge.
     - serious
     - The bus spans both dK/dV columns, with about 550 free tracks.
     - ``scripts/corridor.tcl`` on the global route of run route1: 907 free
       M5 tracks in the corridor, busiest row 45.1% used, no overflow
       (``runs/corridor.rst``). The detailed route of route1 left no marker
       in the corridor (``runs/atb_part_route.rst``).
   * - 5
     - With 2.0% of the IR budget in the partition and 1.0% in the top, a
       top mesh fed from 50 um bumps at 3.4 W/mm2 of SRAM power drops about
       2.8%.
     - serious
     - The split is 1.0% in the partition and 2.0% in the top, with bump
       feeds on M9 and both grids sized from an early IR run.
     - Early IR runs (``runs/early_ir.rst``): as first built 1.06% in the
       partition and 7.7% at the top, so both grids changed (commit
       baea4a9, trial grids 0.50% and 1.95%). The IR check of both sign-off
       runs has not run yet.
   * - 6
     - The lane channel held 81% of the partition's cells in 62% of its free
       area (about 68% locally, 71% with the SRAM hold buffers) while the
       accumulator channel sat at 38%.
     - serious
     - The last two tree levels, the accumulate adders and the SiLU unit
       move to the accumulator channel. Both channel widths are set from the
       first synthesis, with room for hold buffers.
     - ``scripts/utilization`` per channel: 54.2% and 60.3% placed, 59.9%
       and 64.0% at the global route of run route1 (partition 51.2% and
       56.0%, ``runs/figures.rst``).
   * - 7
     - A descriptor with 16 sequence starts needed 292 bits against a
       256-bit beat, and the load took 129 beats, not 128.
     - moderate
     - The descriptor carries about 60 bits (first row, its sequence start,
       start mask, valid rows, active set) and the partitions derive the
       starts. The 129th beat is hidden under the dQ phase.
     - ``workload`` (``tile_cycles`` 20,541 at LANES = 8). ``ragged``
       (several starts in a tile).
   * - 8
     - Padding rows and keys reached products as 0 x padding, so Inf or NaN
       in the padding poisoned dV, dK and dQ.
     - moderate
     - Q and dO rows at or beyond L are stored as zero at load, and K and V
       rows at block load.
     - ``padding``.
   * - 9
     - A core reset cleared the return-bus stations and dropped beats that a
       valid-only bus cannot resend.
     - moderate
     - The station flops take no reset.
     - ``core_reset`` and ``both_resets``, with return-bus traffic checked
       through every reset. The four-state reset simulation
       (``make fourstate``) finds no unknown control output.
   * - 10
     - The Q/dO window was centred at 107 um, not at the pin block at 86 um.
     - moderate
     - Q/dO bank 0 and P/dS sit above the window and banks 1 to 3 below it,
       which centres it at 86.6 um.
     - ``scripts/check_floorplan.tcl`` on the placement run of
       ``atb_part``.
   * - 11
     - Products are not exact at the ends of the exponent range, and dS
       (FP32 times BF16) is not exact in FP32.
     - minor
     - Round to nearest even with overflow to infinity and flush to zero.
       dS is rounded once to BF16.
     - ``extreme``.
   * - 12
     - The summation order at LANES = 8 was undefined.
     - minor
     - ((c0 + c1) + (c2 + c3)) + ((c4 + c5) + (c6 + c7)), which gives the
       same bits as LANES = 16.
     - The reference model forms every dot product at both lane counts and
       checks that they agree, on every generated case. ``workload`` and
       ``extreme`` at LANES = 8.
   * - 13
     - The return-bus ports are not registered at their pins, unlike every
       other partition port.
     - minor
     - None. The station stays at mid-height, and its budgets allow 86 um of
       wire on each side.
     - ``scripts/port_budgets`` on flat timing with ideal clocks: ``ft_in_*``
       +91.5 ps at SS. With both trees (clock-tree databases) ``ft_in_valid``
       misses by 35.8 ps in func and 49.6 ps in shift
       (``runs/figures.rst``), so the budget is open until flat timing of
       the routed levels.
   * - 14
     - ``rso_ready`` is registered at the pin, so words already on their way
       out would be lost when it falls.
     - minor
     - ``rso_ready`` is a grant with two cycles of latency. The partition
       reserves a place in its result buffer for each word at issue, and
       the top grants only while it has room for the words of the last two
       grants.
     - ``backpressure``.
   * - 15
     - Shift constraints that time ``clk_core`` and ``hclk`` apart leave the
       lockup latches between them untimed.
     - minor
     - The shift constraints put one tester clock on both ports.
     - Scan shift simulation of both levels (``runs/scan_flush.rst``).
       Flat timing at global route found shift-mode hold misses of
       -435 ps inside the top between the ``hclk`` and ``clk_core`` trees
       (``runs/flat_timing.rst``), which are open (Findings of the first full pass, row 4).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - disposition and fix
     - covered by
   * - 1
     - The core's reset state asserted into ``hclk`` at once and fed the
       inputs of bridge flops that have no asynchronous reset. A core reset
       just before an ``hclk`` edge could give a one-cycle ERROR, or leave
       the request high with the bridge idle. Simulation, timing analysis
       and the crossing check all miss it.
     - serious
     - Fixed in the specification and the RTL. Both edges of the reset state
       pass two ``hclk`` flops before any bridge logic, and the read-data
       register has no reset. An acknowledge seen together with the reset
       gives ERROR. The ``core_rst_n`` minimum covers that delay and the
       request's return to zero.
     - ``core_reset`` and ``both_resets``, with the reset at a sweep of
       offsets across a handshake. The crossing check of the top's
       sign-off has not run yet.
   * - 2
     - An ``hresetn`` alone cleared the request payload while the core was
       sampling it, so the core could write a corrupted value or the wrong
       register.
     - serious
     - Fixed in the specification and the RTL. The payload registers and
       the handshake synchronizers take no reset, and the payload loads only
       while request and acknowledge are both low. An interrupted write
       completes intact or has no effect, and the ``hresetn`` minimum covers
       the return to zero.
     - ``ahb_reset``, with ``hresetn`` at a sweep of offsets across a
       write's handshake.
   * - 3
     - Tiles with different active partitions could finish out of order. With
       rows 0 to 31 in one sequence and rows 32 to 47 in sixteen one-row
       sequences, tile 1 uses partition 0 alone and tile 2 partition 1 alone,
       and tile 2's dQ is ready about 2,000 cycles earlier. The result stream
       carries no tile number.
     - serious
     - Fixed in the specification and the RTL. The scheduler queues the
       active set of every accepted tile, and the reduction sends dQ
       strictly in tile order, holding later partials back with
       ``rso_ready``.
     - ``ragged``, in which tile 1 uses partition 0 alone, tile 2
       partitions 0 and 1, and tile 3 partition 1 alone, so partition 1's
       partials wait for tile 1. ``backpressure``.
   * - 4
     - A transfer sampled in the first cycle after ``hresetn`` rose, while
       the synchronizer still held the bridge, ended with OKAY and nothing
       was written.
     - moderate
     - Fixed in the specification and the RTL. The address-phase register
       has no reset, and ``ahb_readyout`` stays low until the bridge leaves
       reset and serves the transfer. In reset the capture is dropped only
       after three edges with no transfer on the bus.
     - ``ahb_reset`` and ``both_resets``, with an access in the first cycle
       after the reset ends.
   * - 5
     - The return-bus budgets left out the top's clock latency. A partition
       signed off with them would miss hold in the cluster on up to 530
       inputs by nearly that latency, and lose it in setup at its outputs.
     - serious
     - Fixed in the partition constraints. The top's tree latency is given
       per corner as one clock source latency at the middle of its window,
       and the window's width is added to every port's maximum delay and
       taken from its minimum delay, so the port paths and the hold repair
       include it (budget document, Cluster clock tree).
     - Port slacks of the placement run of ``atb_part``. Flat timing at
       global route missed hold by up to 65.1 ps from the partitions'
       result registers into the top (Findings of the first full pass, row 3).

Findings of the first full pass
===============================

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - disposition and fix
     - covered by
   * - 1
     - Memories abutted in a column left the ``rdata[0]`` pin at the lower
       edge of each upper memory within M4 spacing of the memory below. The
       router could not clear 8 such markers in 56 iterations.
     - moderate
     - Fixed in the floorplan: 0.54 um between stacked memories.
     - Detailed route of run route3 (``runs/atb_part_route.rst``), whose
       markers all lie at the spine pin block and none at a memory.
   * - 2
     - The scan port budgets of 40% of the period cannot hold behind the
       lockup latches at the partition edges, which pass data half a cycle
       late (-199 ps in func, -1,088 ps in shift).
     - moderate
     - Fixed in the partition's constraints and sign-off configuration:
       ``scan_in`` and ``scan_out`` take 65% of the period (budget
       document, Scan ports, drivers and loads). Run route2 was laid out
       with the earlier 40%.
     - ``scripts/port_budgets`` (``runs/figures.rst``) and the partition's
       sign-off run.
   * - 3
     - Hold from the partitions' result registers into the top's dQ FIFO
       missed by up to 65.1 ps at FF in flat timing at global route, because
       the top was balanced to interim partition views.
     - serious
     - Fixed by laying the top out on the final partition views (run
       top-route6): flat timing meets hold across every partition edge in
       func at SS and FF (worst crossing +69.2 ps at SS).
     - Flat timing (``runs/flat_timing.rst``).
   * - 4
     - In shift mode the ``hclk`` and ``clk_core`` trees of the top differ
       by several hundred picoseconds, and hold between them missed by
       435 ps at global route.
     - serious
     - Fixed in the cluster's clock tree (``flow/vortex_atb/cts_post.tcl``):
       a delay line at the ``hclk`` root lands its registers with the top's
       ``clk_core`` registers at SS (30 stages, 34.5 ps apart in run
       top-route4).
     - The cluster's sign-off run in shift, and flat timing
       (``runs/flat_timing.rst``).
   * - 5
     - The partitions' clock pins arrive outside the 160 to 220 ps window
       at SS that the partition constraints assume (north copies 109 to
       126 ps, south 154 to 179 ps at global route).
     - serious
     - Open. The top's tree must be delayed to the window, or the window in
       the partition constraints moved to what the top's tree gives.
     - ``scripts/flat_timing.tcl`` clock-window check.
   * - 6
     - The operand port registers need up to 115 ps of hold at FF after the
       tree, and their hold buffers crowd the spine pin block, where the
       first global route of route2 overflowed 87 cells.
     - moderate
     - Fixed in the flow: the partition's layout takes the HB delay cells
       (run route6: 491 hold cells after the tree, against 4,137 in
       route3), together with the pin block's padding (row 8). The operand
       inputs still carry up to four delay cells, and setup misses there
       after extraction (row 15).
     - Global routes of route2, route3, the route4 trial and route6
       (``runs/atb_part_route.rst``).
   * - 7
     - In the cluster's spine, M3 signal wires break spacing to the VSS via
       stacks that join the M2 rails to the M7 straps; 22 markers stayed
       through the stubborn-tile passes of the detailed route.
     - moderate
     - Open. The ECO stage reroutes the named nets; if they stay, the spine's
       M2 to M7 stacks need a cut pitch or an offset that leaves M3 tracks
       free.
     - Detailed route of the cluster (``runs/vortex_atb_route.rst``).
   * - 8
     - The partition's detailed route leaves 3,300 markers (route3), every
       one of them in the spine pin block, where the port registers, port
       buffers and hold cells fill 82% to 92% of the area against about
       60% elsewhere. The global route counts no overflow there.
     - serious
     - Mostly fixed in the flow (``flow/atb_part/pin_block.tcl``): every
       cell in the window and 6 um west of it is padded by two sites
       wherever the flow legalises. In run route6 the window holds 54% to
       77% of cell area at global route, and the detailed route ended with
       73 markers, 72 of them at the window's west mouth. Open for those.
     - The partition's sign-off run (routing, drc and lvs groups,
       ``runs/signoff.rst``).
   * - 9
     - The scan restitching after the partition's tree walked back from each
       ``scan_out`` through every buffer to the last flop and moved that
       buffer's input to the new last flop. On two chains the buffer also fed
       functional logic, which the repair at placement had hung on the
       port's net, so 141 registers computed from the wrong flop and the
       final netlist failed every testbench run.
     - serious
     - Fixed in ``flow/lib/scan_stitch.tcl`` and
       ``flow/lib/scan_restitch.tcl``: each chain ends on a buffer of its own
       (``scan_out_driver_N``, kept from repair), whose input alone the
       restitching moves. On run route6, sign-off's equiv and gatesim
       checks pass.
     - Sign-off's equiv, rtl and gatesim checks of the partition.
   * - 10
     - The ECO's timing repair on the routed partition stopped on a net
       whose guides no longer reached its pins (RSZ-0074), and crashed in
       the global router without incremental mode, both in buffer removal.
     - moderate
     - Worked round in ``flow/lib/eco.tcl``: the partition's ECO repairs
       without buffer removal, and ran to its end on route6. The cluster's
       ECO is unchanged.
     - The ECO stage (``runs/eco.rst``).
   * - 11
     - The cluster's SPEF refers to the scan input buffers
       (``scan_in[N]_buffer``) by names that OpenSTA does not find again
       (44 warnings, STA-1650), so the parasitics at their pins are not
       read.
     - moderate
     - Fixed in ``flow/vortex_atb/scan.tcl``: the buffers are named
       ``scan_in_N_buffer`` (run top-route6).
     - The cluster's final report and flat timing.

   * - 12
     - The cluster's ``scan_en`` and ``scan_mode`` port buffers, made before
       the repair that builds their trees, kept all 7,451 loads of
       ``scan_en`` on one net through that repair (run top-route5); a replay
       on the placed database built the tree, so the cause inside the flow's
       session is not known.
     - serious
     - Fixed in ``flow/vortex_atb/scan.tcl``: the trees are built from the
       ports first, the port buffers follow by ``insert_buffer``, and the
       flow stops (FLW-60) if a buffered net keeps more than 256 loads. In
       run top-route6 the port buffer of ``scan_mode`` still drives a long
       wire (587 ps of slew at SS), which the second repair left.
     - The cluster's sign-off run (electrical).
   * - 13
     - Sign-off's rtl check found no partner for 307 registers of the
       partition's RTL, which synthesis had merged with equal registers (for
       example ``u_acc_rmw.pre_valid[0]`` to ``[4]``) or moved into the SiLU
       table's read, and so failed on what they feed.
     - moderate
     - Fixed in ``signoff/atb_part.toml``: the registers are listed under
       ``[[retimed]]``, and what they feed rests on the check's random runs.
     - The partition's sign-off run (rtl).
   * - 14
     - The operand inputs need up to four HB delay cells for hold at FF, and
       then miss setup at SS: -38.7 ps after the first ECO round of route6
       and -116.2 ps after the second, where the delay cells drive 11 to
       16 fF each.
     - serious
     - Open. The operand ports' budget leaves too narrow a window between the
       minimum delay at FF and the maximum at SS for the wires through the
       pin block; the budget or the port registers' place must change.
     - The partition's sign-off run (slack).
   * - 15
     - Ten clock pins of one gated leaf of the partition
       (``u_acc_rmw.g_bank[3].data_clk``) read up to 187 ps of slew at TT,
       against 60 ps, and 28 of 875 port registers lie up to 77 ps from the
       mean clock arrival, against 55.6 ps.
     - moderate
     - Open; cause not found. It is the same after an ECO round that kept
       the clock wires.
     - The partition's sign-off run (clocks).
   * - 16
     - The cluster's drc finds 29,449 V6 spacing markers (V6.S.1-2-3) on
       its sampled windows, the first in the spine, where the top grid
       joins the M2 rails to the M7 straps with ``add_pdn_connect`` and no
       ``-cut_pitch``.
     - serious
     - Open. The M2 to M7 connection needs a cut pitch that keeps V6 cuts
       45 nm apart, and the cluster a new run from its floorplan.
     - The cluster's sign-off run (drc).

Review of the forwarding change
===============================

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The forward paths were given in update slots. At LANES = 8 a
       revisit two slots later is four cycles later, so H then holds the
       sum of another word. With every group holding key 31 alone and each
       update adding 1.0, dV(31, 0) ends at 6.0 and dV(31, 1) at 7.0 instead
       of 4.0.
     - serious
     - The paths are chosen by distance in cycles. A match with the update
       two cycles ahead takes H into the A1 operand, a match four cycles
       ahead loads the D register from the bank's write-data register. At
       LANES = 8 a revisit two slots later takes the W path and one four
       slots later reads the written word. The H path is built at
       LANES = 16 only.
     - ``forwarding`` (pass 2, every group of partition 0 holding its last
       key alone) and ``ragged`` on the changed RTL, bit for bit, with
       ``acc_stalls`` 0.
   * - 2
     - A word revisited at every distance up to six cycles. Distances 1, 3
       and 5, and 2 at LANES = 8, cannot occur, and the change did not say
       so or what happens if one does.
     - minor
     - A word comes back after an even number of slots, because the issue
       of a phase has no gaps and the quads alternate. An assertion in the
       accumulator fails on a revisit at a distance that no path serves.
     - ``forwarding`` (pass 1, tile 9: revisits two, four and six slots
       later), with the assertion active in every run.
   * - 3
     - A word read at t, t + 2 and t + 4 at LANES = 16 matches two updates
       in flight. If the older one won, one update would be lost (3.0
       instead of 4.0 with updates of 1.0).
     - minor
     - The update two cycles ahead wins, and A1 takes H whatever the D
       register holds.
     - Not covered by a sign-off run, since the testbench builds
       LANES = 8 only, where the case cannot occur. A 16-lane build of the
       changed RTL passed ``revisit``, ``ragged``, ``twoblocks`` and
       ``forwarding`` outside sign-off.
   * - 4
     - A match on the bank or on the bank address alone forwards the sum of
       another word: two words of one bank two slots apart (three shared
       keys), or keys 31 of quads 0 and 2 at the seam of two quad pairs.
     - minor
     - The comparison takes the bank and the bank address, which together
       are the whole word (selector, key and quad).
     - ``forwarding`` (pass 1, tile 9, three shared keys; pass 2, single-key
       groups across every quad pair).
   * - 5
     - A revisit six slots later (three shared keys) is still in the
       frozen design's window.
     - none
     - Its read follows the earlier write. No path forwards at six cycles
       and no window remains in the sequencer.
     - ``forwarding`` (pass 1, tile 9).
   * - 6
     - The late flag and a write that yields to a read.
     - none
     - Without stalls no read meets a write of its bank, so every update is
       written five cycles after its read slot. The window and its late
       flag are removed. An assertion holds every update to six cycles from
       its read slot to its write at the macro.
     - The assertion, in every run on the changed RTL. Seen to fail on a
       copy whose writes reach the macro two cycles late.
   * - 7
     - A drain that starts while a sum is in flight.
     - none
     - The drain starts only when the partition is quiet, which includes
       the accumulator, so it cannot meet an update.
     - ``forwarding`` (pass 2, whose dK phase ends on forwarded updates
       before its drain).
   * - 8
     - A core reset with updates in flight. If the forward selects kept
       state through the reset, the first update after the clear could
       take a stale sum and bypass the cleared word.
     - minor
     - The selects are decoded from the stage valid bits, which take the
       core reset, and the bank enables are reset, so a pending write is
       dropped and the clear is the first write to every word.
     - ``forwarding`` (pass 2, 17 core resets in its dV and dK phases, eight
       of them in consecutive cycles for each pair of banks, each followed by
       the clear and a drain of the cleared words, then the whole pass).
   * - 9
     - Results must be bit-identical to sequential FP32 accumulation.
     - none
     - Each update adds its own vector to the word it is given, and every
       intermediate sum is written, so the additions keep their order.
     - Every run on the changed RTL compares all results with the frozen
       design's vectors.
   * - 10
     - The six-cycle bound from read to write-back.
     - none
     - No stage is added. The new multiplexers sit on the D register input
       and, at LANES = 16, on the A1 operand, which the ECO's timing run
       must show.
     - The bound assertion. ECO timing not run yet.
   * - 11
     - The stall comes from the sequencer, so a change of the accumulator
       alone leaves ``acc_stalls`` at 96, and a sequencer without stalls
       fails the frozen stall counts of the model.
     - moderate
     - The change also removes the sequencer's hazard window and holds
       ``sts_stall`` low. The testbench compares ``STALL0`` to ``STALL3``
       with the model's forwarding mode.
     - ``ragged`` (``acc_stalls`` 0) and every run's ``STALL`` check on the
       changed RTL.
   * - 12
     - The ECO's size against 4% of the partition's cells.
     - none
     - About 130 multiplexers at the D register, two 10-bit comparisons and
       four select flops at LANES = 8, and the window removed from the
       sequencer.
     - ECO run not made yet.

Findings of the closure pass
============================

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - disposition and fix
     - covered by
   * - 1
     - The partition's spine window between the Q/dO banks 0 and 1 was
       39.6 um tall, less than the 40.1 um of its 418 spine pins, so every
       spine net, port register and hold cell passed through it; route6
       kept 72 of its 73 markers and its 3 LVS shorts there.
     - serious
     - Fixed in the floorplan: the Q/dO column moves toward the core's ends
       (window 59.0 um), and the pins run on M4 every 5 tracks and on M6
       every 4. Route7 routes to zero markers without a cap, and lvs passes.
     - Run route7, its sign-off run (routing, lvs).
   * - 2
     - The partition's cluster-tree windows (160 to 220 ps at SS, 105 to
       145 ps at FF) lay before the clock pins that the cluster's tree
       gives, and the input minimums left out the launching register's
       clock to output.
     - moderate
     - Fixed in the constraints and the budgets document: windows 215 to
       275, 165 to 225 and 130 to 190 ps, inputs' minimum 25 ps less the
       width. The port registers still share the tree's branches, and nine
       lay 63.3 ps from the mean in route8 (70.7 ps in route7). Three
       attempts at the tree did not stay (``runs/atb_part_route.rst``,
       Route8): the late region lends the dot array and the accumulator the
       setup that they need. The ECO stage now moves a port register more
       than 45 ps from the mean to a nearer leaf of its own tree within
       25 um; route8's round moved all nine, and port skew passes. The tree
       step itself still builds no branch for the port registers.
     - Flat timing's window check; the partition's sign-off run of route8
       after its ECO round (clocks).
   * - 3
     - A gated leaf of route6 (``u_acc_rmw.g_bank[3].data_clk``) ended on a
       BUFx12 whose five sinks lay 65 um apart, and its far pins reached
       187 ps of slew.
     - moderate
     - Partly fixed: the tree step logs the widest leaf (FLW-45), and moves
       registers that the tree builder left on trunk nets onto a leaf
       (``flow/lib/clock_trunks.tcl``), which removed route7's two pins at
       120.6 ps. Route8's eight pins at 64.6 ps hung on a leaf of
       ``u_acc_rmw.g_bank[1]`` whose BUFx12 the tree builder left 50 um
       from its ten registers. The ECO stage moves a buffer whose register
       pins read over 65 ps at SS to their centroid; route8's round moved
       that one, and clock slew passes. The tree step does not yet.
     - The partition's sign-off run of route8 after its ECO round (clocks).
   * - 4
     - An ECO round that reroutes every net beside its changes turned
       -38.7 ps into -116.2 ps (route6) and -42.3 ps into -92.4 ps
       (route7).
     - serious
     - The stage now stops such a round (FLW-81) before it reaches the
       level's final files, and reroutes only the changed and the marked
       nets. The cluster's round on top-route9 gained on both sides (setup
       -2.1 to +22.3 ps, hold +5.2 to +9.6 ps). The partition's round on
       route8 did not finish its route in the session.
     - ``runs/eco.rst``.
   * - 5
     - The cluster grid joined the M2 rails to the M7 stubs without a cut
       pitch: 29,449 V6 spacing markers at sign-off.
     - serious
     - Fixed in ``flow/vortex_atb/pdn.tcl`` (cut pitch 0.34 by 0.08 um),
       and checked on the grid alone before placement by
       ``make top-grid-check``, which fails on the old grid (57,477 markers).
       The spine takes no M5 and M6 straps, since M6 straps would reach the
       partitions' M6 spine pins.
     - Runs top-route7 and top-route8 (grid check), the cluster's sign-off
       run (drc).
   * - 6
     - The cluster's IR drop was 2.22% (VDD) and 2.39% (VSS) at the
       partitions' pins; V6 and the pins' M6 runs to the nearest stub
       carried half of it.
     - serious
     - Fixed in the grid: 4 by 7 V6 cuts a crossing, M7 stubs every
       1.664 um, and each bump fed along its whole pad. 1.60% and 1.68% on
       top-route6's database in a scratch analysis with sign-off's loads.
     - The cluster's sign-off run of top-route8 (ir).
   * - 7
     - Flat timing counted the copies' registers into the mean clock
       arrival and so timed every ``clk_core`` port 33.2 ps later than
       sign-off, and took the first path of its report for the worst,
       which put a partition-internal miss on the reset inputs.
     - moderate
     - Fixed in ``scripts/flat_timing.tcl``. The reset paths meet their
       bound by 546.5 ps. The corrected reading shows a hold miss of
       12.0 ps at FF into the north copies' return-bus station, behind a
       clock gate about 80 ps after the partition's mean.
     - ``runs/flat_timing.rst``.
   * - 8
     - Route7's operand inputs missed setup by 46.6 ps at SS through three
       delay cells placed at the spine pins, each driving 9 to 16 fF of
       wire toward its register, while the same paths met hold by 127 ps
       at FF.
     - serious
     - Fixed in the tree step: after repair the cells of every delay chain
       between an input port and a register are moved onto the register
       (``flow/lib/hold_chains.tcl``, 663 cells of 300 chains in route8).
       No input port is among route8's setup misses.
     - The partition's sign-off run of route8 (slack).
   * - 9
     - Neither Liberty nor the specification's SDC limits fanout, so route7
       kept a net of 130 loads behind one BUFx10 (69 pins at up to 338 ps
       against 320), and top-route8 one of 37 loads (367 ps).
     - moderate
     - Fixed in the flow: a fanout limit of 32 for repair alone
       (``flow/lib/flow_limits.sdc``), 339 buffers in 180 nets of route8.
       Route8 kept 6 pins at up to 372 ps. Its routed ECO round, whose
       ``repair_design`` ran with no slew margin, leaves 3 pins at up to
       350 ps (``wire2540/A``): open.
     - The partition's sign-off runs of route8 and of its ECO round
       (electrical).
   * - 10
     - The cluster laid out on an abstract of the partition's global route
       failed sign-off's macros check once the final abstract was written,
       because ``write_abstract_lef`` bloats its obstructions from what lies
       near the block's edges.
     - moderate
     - Fixed in ``flow/lib/abstract.tcl``: every obstruction covers the
       whole outline, so abstracts of the same pins are equal (route7's two
       and route8's).
     - The cluster's sign-off run of top-route9 (macros).
   * - 11
     - ``scan_in[7]`` runs straight to ``u_store.block[167]/SI`` with no
       buffer, since the chains are stitched after the port buffers, and
       hold repair leaves a port's net alone: -25.8 ps at FF in route8.
     - moderate
     - The ECO stage buffers such ports at their register first, and
       port_buffers passes after route8's round. Hold there is still
       -15.0 ps at FF through the new buffer: open. The tree step does not
       buffer such ports yet.
     - The partition's sign-off run of route8 after its ECO round (slack,
       electrical).
   * - 12
     - A cluster ECO read in the flow's two-corner session saw -449 ps of
       hold in shift where the fast corner alone reads -34.4 ps, and began
       to add thousands of cells; and a cluster round judged against
       partition views written while it ran read a hold loss that was the
       views'.
     - moderate
     - Rounds are judged with the views that they start from, and the
       cluster's second round ran on a copy of route8's views: hold at the
       ``ft_in_data`` pins went from -29.9 to +15.0 ps. The -400.6 ps in
       shift came from the flow's session, which reads the constraints
       before the tree is marked built, so that sign-off's constraint
       helper put every input at 0 against the 500 ps ``hclk`` tree. Fixed
       in the stage: it reads the constraints again over the extracted tree
       (``ECO_CONSTRAINTS``), and its reading then equals sign-off's
       (-33.04 ps). The shift round top-route9-eco3 repaired it to +14.86 ps
       in the stage's check; it has no sign-off run yet, so the cluster's
       shift hold stays open.
     - ``runs/vortex_atb_route.rst`` (Top-route9), ``runs/eco.rst``
       (Constraints read over the routed tree; Top-route9, rounds in shift
       and in func).
   * - 13
     - An ECO route that stops on DRT-1231 and starts again keeps its
       half-made wires: route8's round stopped twice and then stayed at
       4,081 markers from its 17th iteration on.
     - moderate
     - The stage frees the cells and neighbours of the pins listed in
       ``flow/atb_part/eco_access_pins.txt`` before its first route; the
       round, which repeats exactly at eight threads, then routed to zero
       markers in 29 minutes without a stop.
     - ``runs/eco.rst`` (Route8, the round that routed).
   * - 14
     - The partition's ECO repair reads +5.0 ps of setup and +3.6 ps of hold
       on its estimate, and the routed, extracted result -36.2 ps and
       -15.0 ps: the rerouted nets come back longer than their estimate,
       and hold cells at port-fed endpoints gain less than estimated.
     - serious
     - Part of the cause was the round's constraints (closure row 12): the
       flow's written SDC keeps the tree step's reference pins. A second
       round on placement estimates lost setup in its route (-36.15 to
       -39.49 ps); a measured round on global-route estimates on route8r
       repaired hold (-25.62 to +5.05 ps) and lost setup through its
       delay cells (-43.16 to -55.57 ps, closure row 16). Both were stopped
       by the stage's check. The partition's ECO is now two measured
       rounds, setup repaired to 30 ps in the first, delay cells from a
       table: after the first, sign-off read setup +0.009 ps and hold
       -4.4 ps at one endpoint with two slew pins at 342 and 335 ps; the
       second read +6.45/+6.79 ps in its check, and its sign-off run gives
       SIGNOFF PASS (setup +6.4 ps at SS, hold +6.4 ps at FF). Closed
       for the partition.
     - ``runs/eco.rst`` (Route8, second round; Route8r; Route8r: delay
       cells from a table; the second round); the partition's sign-off
       run of route8r-eco-t2 (``runs/signoff.rst``).
   * - 15
     - ``repair_design`` in an ECO round leaves the nets of ports that the
       constraints hold by case analysis, though sign-off judges their
       slew: the cluster's ``scan_en`` tree reached an ICG's SE pin at
       322.1 ps at SS after top-route9's second round.
     - moderate
     - The stage lifts the case analysis of the ports in
       ``ECO_FREE_PORTS`` for its slew repair and reads the constraints
       again after it; the cluster's fourth round found 32 violations and
       put 57 buffers in 31 nets, and was cut off in its route. Open until
       a round with it routes and signs off.
     - ``runs/eco.rst`` (Top-route9, rounds in shift and in func).
   * - 16
     - After ``insert_buffer`` the port net that it splits loses its
       extracted wire, so the estimate of a delay cell at a port-fed
       endpoint leaves out the wire (about 34 ps at one endpoint) and does
       not follow the cell's size.
     - serious
     - The estimate errs on the safe side for hold and misleads the
       choice: on route8r the step climbed to HB4 at
       ``u_ft_station.out_data[217]/D`` while its estimate stayed at
       -1.3 ps, and the routed path missed setup by 55.6 ps; the general
       hold repair, on the same estimate, put a second HB4 on paths with
       +245 ps of setup. The step now reads the port-fed endpoints and
       their setup slack on the extracted parasitics before any edit and
       takes each cell from a table of its delay at FF and SS; those
       endpoints are kept out of the general hold repair, and the
       climbing choice keeps the smaller cell when its estimate moves by
       less than 1 ps. Run route8r-eco-t (47 HB1, 1 HB2, 7 HB3, no HB4)
       read setup -0.06 ps and hold -4.09 ps in the stage's check.
     - ``runs/eco.rst`` (Constraints read over the routed tree; Route8r;
       Route8r: delay cells from a table).
   * - 17
     - The ECO stage places its delay cells after its slew repair, so no
       repair sees their nets: after the partition's first table round
       two delay cells' inputs read 342 and 335 ps of slew at SS, and
       after the cluster's shift round 28 outputs of HB1 and HB2 cells at
       the partitions' ``ft_in_data`` pins read up to 455 ps (6 over the
       capacitance limit).
     - serious
     - In the partition a second round repaired the two pins
       (route8r-eco-t2 signs off). In the cluster the stage now puts a
       buffer at each hardened block pin that a delay cell drives
       (``ECO_MACRO_PIN_BUFFER``), both for the cells that it chooses from
       the table and for those left by an earlier round; the cluster's
       second round (top-route10-eco2) put 163 such buffers, and
       the cluster's electrical check passed in the whole sign-off runs of
       its second and third rounds (top-route10-eco3: SIGNOFF PASS).
       Closed.
     - ``runs/eco.rst`` (Route8r: delay cells from a table; the second
       round); ``runs/vortex_atb_route.rst`` (The cluster's second ECO
       round); ``runs/signoff.rst`` (Top-route10 after its second ECO
       round).
   * - 18
     - The cluster's trunk row of the two southern copies
       (``partition_clock_row_0``, behind six BUFx2 that the tree step
       chose on placement estimates at 20 ps a stage) put their clock pins
       21 ps (SS) and 27 ps (FF) ahead of the northern copies' once routed,
       and up to 6 ps before the window that the partition's constraints
       assume (flat timing of top-route10-eco: 209.0 ps against 215 ps at
       SS, 128.5 against 130 ps at FF).
     - moderate
     - The cluster's second ECO round put one more BUFx2 ahead of the row
       (``ECO_CLOCK_DELAY_PINS``): flat timing then reads the southern pins
       at 225.5 to 260.9 ps at SS and 137.7 to 158.2 ps at FF, inside the
       window. The tree step (``flow/vortex_atb/cts_post.tcl``) still
       balances the rows on placement estimates without the measured
       correction that its top delay line has; not changed, since no run
       of the tree step could be made to check it.
     - ``runs/flat_timing.rst`` (The final pair of route8r-eco-t2 and
       top-route10-eco2).
   * - 19
     - Every scan chain of ``u_part_ne`` crosses the cluster to a lockup
       latch beside ``u_part_se``, through a chain of repeaters, so the
       bit from ``scan_out`` reaches the latch later than the partition's
       budget allows (65% of the period): ``scan_out[1]`` 38.2 ps over at SS
       on top-route10-eco, and once that latch moved, ``scan_out[6]`` 21.5 ps
       over, six chains in all.
     - minor
     - The stage can move a lockup latch into the middle of the repeater
       chain ahead of it (``ECO_LOCKUP_SPLIT``), which in the second round
       took ``scan_out[1]`` within its budget (required time 794.4 to
       917.8 ps at its first cluster pin). That latch kept its old clock
       leaf 134 um away, and its clock pin read 118.8 ps of slew at TT
       (sign-off's clocks check failed); a moved latch now takes the
       nearest leaf of its tree. The third round moved the latches of
       chains 0 and 2 to 6 and clocked all seven from nearby leaves.
       ``make port-budgets`` on flat timing of top-route10-eco3 passes,
       the closest group ``scan_out[7]`` of ``u_part_ne`` at +15.2 ps.
     - ``runs/flat_timing.rst`` (The final pair of route8r-eco-t2 and
       top-route10-eco2); ``make port-budgets``.
   * - 20
     - At the return bus's inputs flat timing reads hold 15 to 18 ps
       worse than the cluster's own timing with the partition's views
       (``u_part_nw/ft_in_data[205]``: -6.9 against +8.0 ps at FF on
       top-route10-eco; ``u_part_ne/ft_in_data[154]``: +2.1 against
       +20.3 ps on top-route10-eco2), so the cluster's sign-off alone
       passed a path that misses.
     - serious
     - The cluster's second round takes the port-fed endpoints to 25 ps of
       hold against the views (``ECO_HOLD_CELL_TARGET_PS``), and flat
       timing then passes (+1.9 ps at worst). The cause, found later:
       ``write_timing_model`` writes each input's setup and hold
       constraint from nominal delays, so the constraints' derates (0.95
       early, 1.05 late) never reach it, and the cluster derates a view's
       delay arcs but not its check arcs. A hold constraint is then short
       by 5% of the capture clock's insertion inside the partition plus 5%
       of the input's path. The view writer now adds to each check arc the
       difference between the input's worst check slack with and without
       the derates (``flow/lib/view_derate.tcl``); on the partition's tree
       database that is 24.0 to 28.0 ps of hold at the return bus's data
       inputs and 27.3 to 27.6 ps at ``ft_in_valid`` at FF. Flat timing
       stays the deciding check.
     - ``runs/flat_timing.rst`` (The final pair of route8r-eco-t2 and
       top-route10-eco2; The views' missing derates),
       ``make timing-view-selftest``.
   * - 21
     - The forwarding change's layout did not route. Its incremental
       global route overflowed by 10,984 and its detailed route stood at
       22,701 markers in the fourth iteration (run change-t2); a global
       route of every net on the changed placement left overflow after
       30 extra iterations and took the non-default rule off
       ``u_acc_rmw``'s clock trunks (change-t2-all). The 256 forwarding
       muxes that read ``u_acc_rmw.bank_wdata`` lengthen those 512 nets
       from 1,902 to 14,424 um in all, through the band between the
       accumulator banks where the overflow lies.
     - serious
     - Open. The change's step now reads the constraints over the routed
       tree and repairs the new cones' timing. The patch forwards from
       ``write_word``, a copy of the write word loaded from the same sum,
       and keeps the read word as a net of its own so that the frozen read
       mux stays (change-t4): the ``bank_wdata`` nets keep their frozen
       length, 2,607 nets change, and the incremental global route's
       overflow falls from 10,984 to 2,065. The bench passes on it at both
       levels. The cones step then placed each new cell and register among
       the cells on its own nets, leaving out nets with more than eight
       cells (the selects had drawn 154 muxes into one bin, and the
       ``write_word`` registers had gone 55 um east of their loads): the
       global route has no overflow, and change-t8 routed to 0 markers
       with 2.93% of the cells changed. Its setup read -61.4 ps with the
       flow's extraction; four timing rounds (rows 27 and 29) took it to
       +3.18 ps of setup and +7.74 ps of hold (change-r8c-eco2-r4), and
       the changed partition gives SIGNOFF PASS. The changed cluster's run
       is open on its levels check.
     - ``runs/eco.rst`` (Forwarding change on the signed-off partition;
       Forwarding from a copy of the write-back word; Forwarding change:
       new cells placed by their own nets; Forwarding change: padding,
       and the registers' place).
   * - 22
     - Flat timing of the cluster on the current RTL (top-route12-eco)
       misses hold by 4.4 ps at FF in func and 4.6 ps in shift at the
       northern copies' return-bus inputs (``emb_w_in_valid``,
       ``emb_e_in_valid`` and a few data bits; 28 and 30 endpoints), while
       the cluster's sign-off, which times the partition by its view,
       passes with +0.05 ps. The view gave those pins 25 ps or more, so
       the round put no delay cell there: the difference of row 20 exceeds
       29 ps at these pins.
     - serious
     - Open. The difference is the views' missing derates of row 20,
       which the view writer now adds to the views' check arcs. The
       cluster was laid out again on the partition's corrected views
       (top-route13): before its rounds, flat timing reads the return
       bus's inputs with 20.3 to 21.1 ps of hold at FF. Its two ECO
       rounds (top-route13-eco2) and their flat timing are in
       ``runs/flat_timing.rst``.
     - ``runs/flat_timing.rst`` (Top-route12-eco; The views' missing
       derates).
   * - 23
     - The forwarding change's timing round on the remade partition routed
       to 0 markers and was stopped by its check at setup -26.1 ps and
       hold -32.5 ps (change-r8-eco). The cones step hangs each new
       register on the clock leaf of the nearest frozen register, and
       ``clknet_leaf_18_clk_core_regs`` went from 7 registers to 53; the
       round moved its buffer for its slew (82.5 ps), and the routed leaf
       then took 78.7 ps at FF against 38.8 ps before.
     - serious
     - Open. The ECO stage splits such a leaf into groups of at most 22
       registers under copies of its buffer (``ECO_CLOCK_SPLIT_SINKS``),
       and sets the parasitics up again after the split (EST-0104 in
       change-r8-eco2). With the copies on the leaf's input net the round
       routed to 0 markers at setup -93.5 ps and hold -43.8 ps
       (change-r8b-eco): that net, routed again among the change's cells,
       took 2.4 times its wire segments and clocked its eleven leaves
       54 ps late. The leaf's own buffer now keeps its input and drives
       only the copies; that round stopped once more on EST-0104 after
       two port registers left a split leaf (change-r8c-eco), and the
       stage now sets the parasitics up again there too. That round
       routed to 0 markers at setup -14.7 ps and hold +5.8 ps
       (change-r8c-eco2), and its check stopped it, since hold stands
       under the layout's +7.3 ps and the margin; a second round on it
       remains.
     - ``runs/eco.rst`` (The change on the remade partition).
   * - 24
     - On the partition's corrected views the cluster's hold repair after
       the tree, with buffers alone, put 3,870 hold buffers (top-route12:
       1,494 on the uncorrected views) by the west and east edges where
       the ``emb_*_in_data`` ports enter, and the global route overflowed
       by 8,553 on those nets (trial run top-trial-views).
     - serious
     - Fixed in the cluster's flow: from the tree step on its hold repair
       also takes the HB delay cells, as the partition's does, and where
       a delay cell cannot drive the pin behind it (the northern copies'
       ``ft_in_valid``, 20.6 fF) a second pass with buffers alone mends
       the endpoint. The trial then routed globally without overflow, at
       setup +12.6 ps and hold +7.0 ps in func (top-trial-views3).
     - ``runs/vortex_atb_route.rst`` (Trials on the partition's corrected
       views).
   * - 25
     - The cluster's first ECO round on top-route13 stopped three times
       on DRT-1231 (a scan-enable pin without an access point) in its
       detailed route; each restart kept the half-made wires of the
       attempt before, and the fourth attempt stayed at 1,771 markers
       from its seventh iteration to its cap of 64 (top-route13-eco).
     - serious
     - Fixed for the cluster's second round: the three pins stand in
       ``flow/vortex_atb/eco_access_pins.txt``, whose cells and
       neighbours lose their wires before the round's first route, and
       the round routes the first round's marker nets again; it routed to
       0 markers with no stop (top-route13-eco2).
     - ``runs/vortex_atb_route.rst`` (The cluster's first and second ECO
       rounds on top-route13).
   * - 26
     - The cluster's ECO round in shift found no port-fed endpoint under
       its 10 ps, while in func the cluster's timing read -9.1 ps at FF at
       ``op_tdata[75]`` into ``u_spine.port_data[75]`` (26 endpoints under
       0): in shift the ports count from the tester clock's mean arrival
       over both trees.
     - serious
     - Fixed: the cluster's ECO takes a second round in func
       (``mk/top_eco.mk``), which put 13 HB1 cells at ``u_spine.port_data``
       and read +10.2 ps of hold and +24.9 ps of setup in func after its
       route (top-route13-eco2).
     - ``runs/vortex_atb_route.rst`` (The cluster's second ECO round on
       top-route13).
   * - 27
     - The forwarding change's first timing round repaired setup to
       +22.67 ps on its estimates and routed to -14.73 ps
       (change-r8c-eco2). Each SLVT swap takes the extracted wire off its
       cell's nets, and the placement estimate that replaces it is short
       on the change's long nets: the ``sum[13]`` register's output net
       read 7.9 fF estimated against 13.9 fF extracted.
     - serious
     - Fixed for the change: a second round estimates the nets that it
       changes with 1.5 times the signal wire (``ECO_SIGNAL_WIRE_SCALE``),
       and the stage is judged as a whole against the layout's slack. It
       routed to +3.21 ps of setup and +7.83 ps of hold
       (change-r8c-eco2-r2). A third round frees ``scan_en`` for the slew
       repair of an ICG's scan enable (0.324 ns at SS), without the flow's
       fanout limit, which would have rebuilt the scan-enable tree.
     - ``runs/eco.rst`` (The second round; The third round; The fourth
       round).
   * - 28
     - The changed partition drives ``sts_stall`` from a tie cell, since the
       forwarding design never stalls. Three checks failed on it: the
       changed partition's structure check (a constant output), the
       changed cluster's crossings search (the view gives the pin no clock
       arc, so the stall counters read it as an asynchronous input), and
       the flat timing's boundary table (a pin without a timed path).
     - minor
     - Fixed in the checks' inputs: an ``[[allow]]`` entry for the constant
       output and a ``static`` crossing, each with its reason, and the flat
       timing counts a pin as tied when every pin outside on its net
       simulates to a constant. The frozen pair has no such pin.
     - ``signoff/atb_part_eco.toml``, ``signoff/vortex_atb_eco.toml``,
       ``make flat-timing-eco``.
   * - 29
     - The changed partition's views read 64 of its 948 pins more than
       1 fF above the frozen views, since the change's layout and rounds
       rerouted nets beside its cells and put a new hold cell 70 um from
       the ``opi_data[185]`` pin (3.25 to 11.44 fF). The frozen cluster's
       INVx1 drivers of three such pins reached 0.355 ns of slew at SS,
       against 0.32 ns.
     - serious
     - Fixed: a fourth round buffers at the pin the three inputs that
       grew by more than 3 fF (``opi_data[185]``, ``[221]`` and ``[206]``),
       and routed to +3.18 ps of setup and +7.74 ps of hold
       (change-r8c-eco2-r4). The change's flow does not compare pin
       capacitance with the frozen views itself; the changed cluster's
       sign-off run is what finds it.
     - ``runs/eco.rst`` (The fourth round), the changed cluster's
       sign-off.
