=======================
Vortex-ATB verification
=======================

The cluster is verified by one testbench, ``vortex_atb_tb``, which drives
``vortex_atb`` through its ports and compares every result beat bit for bit
with vectors from the reference model. The same bench serves the partition
level, where the sign-off configuration names ``dut.u_part_nw`` as the
partition under test, so the partition's coverage and mutants are those of
partition 0. A separate Icarus run checks the reset state in four-state
logic.

Testbench runs
==============

Every run starts with both resets at their minimum length from a random
state. Throughout a run the bench checks the AHB-Lite and AXI4-Stream rules,
the return bus against a copy of its input, the quiet outputs during and
after a core reset, ``STATUS`` during each pass, and every ``STALLp``
register against the model's count at the end of a pass. At every
``clk_core`` edge of a core reset, the first included, no
beat may move on either stream and neither ``op_tready`` nor ``res_tvalid``
may be high. An ERROR must take its two cycles at every ``hclk`` edge after
power-up, ``hresetn`` low or not, and ``ahb_readyout`` may be low during
``hresetn`` only while a transfer is in its data phase.

================  ============  ==================================================================
run               case          purpose
================  ============  ==================================================================
``workload``      workload      four full tiles without gaps, the figure ``tile_cycles``, its
                                limit of 163,840 / LANES + 128 cycles and the built design's
                                interval of exactly 20,553 cycles
``ragged``        ragged        short sequences, the figure ``acc_stalls``
``revisit``       revisit       sequence starts at the last keys of partition 0 and at rows 2 and 3
                                of a row group
``twoblocks``     twoblocks     two key blocks in turn with partitions 0 to 2 active in both,
                                the tiles on the diagonals of partitions 3 and 2, and a
                                sequence starting at row 13 of each tile
``padding``       padding       rows at or beyond L streamed as infinities and NaNs, and a pass of
                                four valid rows in which partition 0 has a single 4 x 4 block
``extreme``       extreme       special operands, overflow through ``inv_n`` = 2^124, infinite V,
                                and the corner pass described below
``core_reset``    small         core reset during the block load, the dQ output and the drain, and
                                in every cycle of a register access; falls inside a cycle in which
                                an operand beat or a dQ beat moves, with the source holding its
                                beat through the reset
``ahb_reset``     small         ``hresetn`` in every cycle of a register access, idle and in a pass;
                                a manager on its own reset whose transfer is sampled from before
                                the fall of ``hresetn`` to after its synchronizer lets go, with
                                IDLE behind it, and one whose data phase is open when ``hresetn``
                                falls
``both_resets``   small         both resets together, as ``core_reset``
``backpressure``  small         operand gaps of 40% and ``res_tready`` high 35% of the time, with
                                long stalls
``protocol``      small         register widths, read-only and unmapped offsets, ERROR responses,
                                bursts with BUSY, writes during a pass and a misplaced ``op_tlast``
================  ============  ==================================================================

The vectors in ``tests/cases/`` are written by ``model/gen_cases.py``
(``make cases``), each case from its own fixed seed.

The ``workload`` run fails when the interval between full tiles differs from
20,553 cycles in either direction, not only when it exceeds the limit. A
change of the pipeline then shows in the bench, and the throughput figures of
the documents must be updated with it.

The sign-off ``bench`` group (``make verify-bench`` runs it) passed all
eleven runs on the RTL of commit fe9d3f7, with ``tile_cycles`` 20,553,
``lanes`` 8 and ``acc_stalls`` 96.

At power-up the assertions inside the partitions are switched off until the
resets are released. The register that carries the reset to the partitions
has no reset of its own, so in the first ``clk_core`` cycle it can hold a
random high value, and the partition logic it guards is still random.

Corner pass
-----------

The fourth pass of the ``extreme`` case makes every partition see operands
that the random vectors reach only in some lanes and adder instances. All
512 pairs of its tile are valid in every partition, and ``inv_n`` is 2^-7.

- Q rows 0 to 7 are zero except for one pair of elements (2m, 2m + 1) of a
  chunk, whose products cancel exactly because the K column of the second
  element repeats the first. Row r uses the first-level adder m = r mod 4.
  S is then +0.0 for these rows, and a first-level adder that gets an exact
  cancellation wrong gives a P far from zero. The dO rows 8 to 15 do the same
  for dP against V.
- Every fourth key has two K elements of exponent 0xBF (2^64), one bit away
  from the infinity code, and the eight key quads of each partition put them
  in the eight lanes in turn.
- In each partition the dV words of two columns end with an accumulator add
  at a rounding corner. Element 1 adds an old word of at most eight
  significant bits that lies exactly half an ulp below the update, and
  element 3 adds two words whose sum carries into the next binade just above
  a tie. The generator searches dO for these columns and sets V to zero
  there, so the cancelling dP rows stay zero.

Because the last tile of the ``extreme`` case carries infinite V rows and the
corner pass cancels dP in rows 8 to 15, neither shows an error in the key
range of the last row group of partition 3. The ``twoblocks`` tiles cover
those ranges with finite values.

Four-state run
==============

``scripts/fourstate`` (``make fourstate``) simulates ``vortex_atb`` in
Icarus Verilog with every register and SRAM word unknown at the start. It
compiles the RTL files that ``design.json`` lists, the SRAM and clock-gate
models of ``tb/models`` and the bench ``tb/vortex_atb_fourstate_tb.sv``. The
bench lowers both resets just after time zero and releases ``hresetn`` after
8 ``hclk`` cycles and ``core_rst_n`` after 16 ``clk_core`` cycles, the
minimum lengths. It then idles for 320 ``clk_core`` cycles, past the clear
of dK and dV, makes six register accesses (reads of ID, KB, STATUS and one
``SEQ_END`` entry, and writes of KB and ``SEQ_END``) and idles for 200 more
cycles. The return bus carries random valid beats in every cycle and
``res_tready`` toggles at random. Data inputs are unknown whenever their
valid or phase does not qualify them.

The control outputs are sampled at both edges of both clocks from the third
``hclk`` edge of the reset to the end, and must never be X or Z. The
checking starts at that edge because the bridge's capture flops take no
reset and are cleared by two ``hclk`` edges without a transfer, so
``ahb_readyout`` is unknown before it.

=========================================  ==========================================================
outputs                                    treatment
=========================================  ==========================================================
``op_tready``, ``res_tvalid``,             checked
``res_tlast``, ``res_tuser``,
``ahb_readyout``, ``ahb_resp``,
``emb_w_out_valid``, ``emb_e_out_valid``,
``scan_out``
``res_tdata``                              not checked, qualified by ``res_tvalid`` and held in
                                           buffer registers without reset
``ahb_rdata``                              not checked, valid only in the last cycle of an OKAY read,
                                           where the bench compares it with the expected value
``emb_w_out_data``, ``emb_e_out_data``     not checked, qualified by their valids, and the return bus
                                           has no reset
=========================================  ==========================================================

The script fails on an unknown control output, a register read that does
not return its value, a compile error, a missing simulator, a run without
the ``FOURSTATE PASS`` verdict, and a run longer than 120 s.
``make fourstate-selftest`` shows three of these failures: a copy of the
RTL, made under ``build/verify``, in which ``op_tready`` of the tile
scheduler has lost its reset, a simulator that is not installed, and a run
cut short.

On the RTL of commit cab10f1, ``make fourstate`` passed in 7 s of wall time
with 1,875 samples over 630 ``clk_core`` cycles, and
``make fourstate-selftest`` passed. Its copy without the reset reported
``op_tready`` as X at 5.0 ns, while the resets were still low.

Icarus resolves an unknown condition of an ``if`` to the else branch, so the
run can miss an unknown that such a branch hides. It does not stream a tile,
so the outputs are checked at rest and during register accesses only.

Reset order
===========

A reset synchronizer asserts its output asynchronously, so the output can
fall at any point of its clock's period. Where the output reaches
synchronous logic through gates (a synchronous reset, a D input, a load
enable or a clock-gate enable), two flops can see the assertion at
different edges, and timing analysis does not order the arrivals, because
OpenSTA does not time the clear-to-output arc by default. Synchronous logic
must therefore take a reset from a register of its own on the
synchronizer's clock. Only
output ports may be gated by the synchronizer output itself.

``scripts/reset_order`` (``make reset-order``) checks this on the files of
``TOP_VERILOG``. Yosys reads them with the slang reader, with ``atb_part``
and the SRAM and clock-gate models of ``tb/models`` as black boxes, and
flattens the design into coarse cells (``proc``, ``flatten``,
``opt_clean``, then ``opt_dff`` so that reset and enable pins are named).
From the output of each ``atb_rst_sync`` instance the script follows
combinational cells bit by bit. It lists every flop, latch, memory and
black-box input pin that the output reaches, and every output port. It
accepts the synchronizer's own flops, a flop on the synchronizer's clock
whose D input is the output itself, and output ports, which it lists as
gated outputs. Every other endpoint is reported with its pins and fails the
check. The script also fails when Yosys is missing, fails or runs past
300 s, when no synchronizer instance is found, when a cell has an unknown
type or no pin directions, and when an output reaches nothing.

``make reset-order-selftest`` runs the check on the two cases in
``tests/cases/reset_order``. In ``bad.v`` the synchronizer output is the
synchronous reset of one flop, the load enable of an 8-bit register and
part of a clock-gate enable, and the check must fail and name all three.
In ``good.v`` the flop and the register take a registered copy, the output only
gates an output port, and the check must pass. The selftest also runs the
check without Yosys, with a synchronizer name that has no instance and with
a module missing, each of which must fail.

``make reset-order`` runs in CI. On the RTL of this revision it passes in
3 s with no unordered endpoint. Each synchronizer output reaches only the
register that retimes it (``spine_reset`` on ``clk_core``,
``bridge_reset`` on ``hclk``) and the gated outputs
``op_tready`` and ``res_tvalid``.

Timing views
============

The partition's timing views carry the constraints' on-chip-variation derates in their check arcs, which
``write_timing_model`` leaves out (``flow/lib/view_derate.tcl``). ``make timing-view-selftest`` runs in CI on the
small block in ``tests/cases/timing_view``: its view is written and corrected in OpenROAD, and OpenSTA then times
the level above with the view. The check fails unless each of the 12 setup and hold slacks of its three inputs
reads within 0.5 ps of flat timing of the block, both with the inputs searched together and, with one path listed
an endpoint, each alone. The same comparison on the view as ``write_timing_model`` writes it must fail; it
differs there by up to 4.2 ps. A missing OpenROAD, OpenSTA or Liberty file fails the check.

Coverage
========

Coverage is measured by the sign-off command over all eleven runs
(``make verify-coverage``, which runs
``signoff run signoff/vortex_atb.toml --only coverage`` and the same for
``signoff/atb_part.toml``). Both levels pass the bar of 90% of lines and of
branches without exclusions.

==========  ======================  ==================  =========================================
level       lines                   branches            run
==========  ======================  ==================  =========================================
cluster     99.5% (1,595 of 1,603)  98.6% (819 of 831)  ``--only coverage``, RTL of commit fe9d3f7
partition   99.5% (1,178 of 1,184)  98.8% (590 of 597)  ``--only coverage``, RTL of commit 3dadb86
==========  ======================  ==================  =========================================

The points that no run reaches are listed in ``coverage/uncovered.txt`` of
each run. Those in the partition are the same at both levels:

- A first valid row group other than group 0, and a tile with no valid row
  group in a partition that takes it. Tiles start on multiples of 16 rows and
  partitions on multiples of 32 keys, and the scheduler sends a tile only to
  the partitions that hold a valid pair of it. Group 0 is then always valid.
- An accumulator write that yields to a read of the same bank, with its
  deferred address and the late entry of the hazard window at age 6.
- The default arm of the phase state machine.

The cluster adds a pass with ``TILE_COUNT`` of zero, a descriptor that waits
while a register read holds the offsets table, a sequence end inside the
tile at or beyond L before the last entry of the table, and the default arm
of the scheduler's state machine.

Mutants
=======

Mutants are drawn and judged by the sign-off command
(``make verify-mutants``, which runs
``signoff run signoff/vortex_atb.toml --only mutants`` and the same for
``signoff/atb_part.toml``), with the default seed.

==========  ================  =================  ========================================
level       all (bar 85%)     control (bar 70%)  run
==========  ================  =================  ========================================
cluster     26 of 30 (86.7%)  18 of 20 (90%)     ``--only mutants``, RTL of commit fe9d3f7
partition   30 of 30 (100%)   19 of 20 (95%)     ``--only mutants``, RTL of commit 3dadb86
==========  ================  =================  ========================================

The command replaced two control mutants of the cluster that its proof found
equivalent, and set aside one mutant of the cluster and two of the partition
that change only an SRAM's enables in scan mode or a clock gate's test pin.
The survivors below have no test that catches them. As far as the reasons
show, none changes a result, a handshake or the cycle of an output under
inputs that the interface allows. None is proved equivalent.

==========  ============================================  ===========================================================
level       mutant                                        why no input reaches it
==========  ============================================  ===========================================================
cluster     ``raw_zero & inf_n`` stuck at 0 in the SiLU   D is NaN only for a zero SiLU'(s) times an infinite
            unit's D NaN flag                             ``inv_n``. No BF16 s in [-8, 8) gives a zero SiLU' from
                                                          the table (all 65,536 codes were checked against the
                                                          model's ``silu_slope``), and outside that range SiLU' is
                                                          1.0 or the pair is forced to +0.
cluster     inverted clock of the gate of ``SEQ_END``     The row loads at the falling edge with the data that the
            row 18                                        rising edge would take. The table is written only while
                                                          no pass runs, and a read reaches it through the bridge
                                                          handshake many cycles later.
cluster     reset value 1 of the P/dS store's read        After a core reset the read register loads once and the
            stage                                         store is busy for two more cycles, both inside the
                                                          256-cycle clear. Every use of the read register follows
                                                          a read that reloads it.
cluster     ``array_count == 0`` stuck at 1 in the        The array takes values in runs of consecutive issues, and
            partition's quiet term                        the operand stages or the accumulator hold the earlier
                                                          values of a run until its last one leaves the array.
                                                          With the mutant every run passes and the workload's
                                                          interval stays at 20,553 cycles.
cluster     ``!fill_busy`` stuck at 1 in                  The 64 Q and 64 dO beats of a tile follow its descriptor,
            ``tile_loaded``                               so ``qd_full`` rises at least 128 cycles after the
                                                          16-cycle fill of the row table began.
cluster     K/V bank 0 chip enable stuck at 1             The enable adds reads in cycles that read nothing, and no
                                                          stage takes their data. The SRAM model returns unknown
                                                          data in such cycles, which the bench passes with.
partition   ``!tile_loaded`` stuck at 1 in                A drain request follows the last tile's beats on the
            ``drain_start``                               operand stream, and a tile that is loaded in the idle
                                                          phase starts in the same cycle, so no drain request
                                                          waits beside a loaded tile in that phase.
==========  ============================================  ===========================================================

Three mutants of the draws are caught only by directed checks. The
row-table mutant of partition 3 (``fill_row == entry`` stuck at 1 for row
11, cluster) is caught by the ``twoblocks`` tiles. In the partition, the
SiLU in-flight count with bit 3 inverted delays a phase change by one cycle,
and the P/dS store's busy stuck at 0 lets the partition leave its wait
phases 12 cycles a tile earlier. Both leave every result as it is and change only the workload's
interval (20,554 and 20,541 cycles), which its exact check catches.

The partition's coverage and mutant figures come from a CI run (``.ci/run``) on the RTL of commit 3dadb86,
and the cluster's from sign-off runs on the RTL of commit fe9d3f7, each
with the testbench and vectors of this revision.

Not run
=======

The following were not run for the figures above: the testbench on the
synthesized and final netlists (``gatesim``), the ``bench`` check of the
partition's own configuration, mutants with any seed but the default, the
four-state run on a netlist or in shift mode, and coverage and mutants of an
ECO revision of the RTL.
