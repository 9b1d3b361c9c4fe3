# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part routed, run route8r after its two ECO rounds (route8r-eco-t2), with the Q/dO column at the core's ends and the spine window between banks 0 and 1](runs/atb_part_routed.png)

![vortex_atb routed, run top-route13 after its two ECO rounds (top-route13-eco2), with the four partitions' abstracts](runs/vortex_atb_routed.png)

## Targets and measured results

The partition is signed off (route8r-eco-t2, made again from committed files and signed off again at commit b09a7d2, and made a third time in an empty work folder, route8r-remake3, marker for marker) The cluster, laid out on the partition's corrected timing views and taken through two ECO rounds (top-route13-eco2), gives SIGNOFF PASS at commit b66bcb1, and passes flat timing of the pair in both modes at both corners, its port budgets and its scan flush. Both pass the command's release bars on these databases (`signoff run --release`, at commit a4333e2). The forwarding change (ECO) is laid out on the signed-off partition and taken through four timing rounds (change-r8c-eco2-r4, 3.35% of the cells changed); the changed partition gives SIGNOFF PASS (`atb_part_eco`, commit 0c0a2d9), the changed cluster passed 29 of its checks and failed the levels check alone, on a configuration that did not name the changed partition's run (`signoff/pending`), and flat timing of the changed pair passes. Release 1.0 is therefore not declared. `make signoff` has not been run in one piece. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The partition's RTL is frozen at commit 32070b3, and the top's RTL changed after the freeze at commit 3dadb86 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route8r after its two ECO rounds (route8r-eco-t2) at sign-off: setup +6.4 ps at SS (`u_dot_array.mid_sum[37]` into the accumulator adder `g_adder[1]`), hold +6.4 ps at FF (`u_operand.dot_tag[11]` to `scan_out[3]`), in func and shift; cluster top-route13 after its two ECO rounds (top-route13-eco2) at sign-off: setup +24.9 ps at SS (`scan_lockup_u_part_se_5` into `u_part_se/scan_in[5]`), hold +9.5 ps at FF (`op_tdata[64]` into `u_spine.port_data[64]`, in shift), met in func and shift at every corner; flat timing on the final pair (route8r-remake3, top-route13-eco2): setup +6.4 ps, hold +8.0 ps at FF, met in both modes at both corners, every copy's clock pin inside the partition's window; after the forwarding change (change-r8c-eco2-r4): setup +3.2 ps, hold +7.0 ps at sign-off, flat +3.2 ps and +9.5 ps | `runs/signoff.rst`, `runs/vortex_atb_route.rst`, `runs/flat_timing.rst` |
| throughput (LANES = 8) | at most 163,840 / 8 + 128 = 20,608 cycles a tile | 20,553 cycles (`FIGURE tile_cycles`) | bench run `workload`, RTL cab10f1 |
| accumulator stalls on the ragged workload | 0 after the ECO | 96 cycles in the frozen design; 0 on the forwarding patch's RTL (`eco/forwarding.patch`), laid out as change-r8c-eco2-r4 | bench run `ragged`, frozen RTL and `make change-check-bench`, both in CI |
| testbench | every run passes | 11 of 11 runs pass in Verilator (12 of 12 with the forwarding change) | sign-off `bench`, RTL fe9d3f7, in CI before and after the forwarding change |
| coverage | 90% of lines and branches | cluster 99.5% lines, 98.6% branches; partition 99.5%, 98.8%; with the forwarding change 99.5%, 98.7% and 99.7%, 99.0% | sign-off `coverage`, cluster levels on RTL fe9d3f7, partition levels by `.ci/run` on RTL 3dadb86 (the partition's RTL unchanged since), in CI before and after the forwarding change |
| mutants | 85% of 30, 70% of 20 in control | cluster 26 of 30, 18 of 20; partition 30 of 30, 19 of 20; with the forwarding change 26 of 30, 18 of 20 and 26 of 30, 19 of 20 | sign-off `mutants`, cluster levels on RTL fe9d3f7, partition levels by `.ci/run` on RTL 3dadb86 (the partition's RTL unchanged since), in CI before and after the forwarding change |
| four-state reset | no unknown control output after reset | 1,875 samples, none unknown | `make fourstate`, in CI |
| partition size | 27,000 cells planned (limit file: 54,000) | 52,604 cells after synthesis (7,053 flops) | run route2, `make part-synth` |
| partition utilization | 52% at the start | 51.9% placed; 54.9% final (accumulator channel 59.4%, lane channel 64.6%) | `make utilization-final` on route8r-eco-t2 |
| SLVT share | at most 25% of cells | 2.2% of cells (2.3% of area) in the partition, 1.4% (0.9%) in the cluster | `make slvt-share` on the final netlists of route8r-remake3 and top-route13-eco2 |
| cluster outline | aspect about 1.3, channels at most 10 um | 311.36 x 404.64 um, 1.30, channels 4.9 to 8.1 um | run top-floorplan, frozen |
| partition outline | from 52% utilization | 130.68 x 193.32 um | `runs/outline.rst`, frozen |
| static IR drop | 1.0% partition, 2.0% top | partition route8r-eco-t2 at sign-off: 0.45% (VDD) and 0.44% (VSS); cluster top-route13-eco2 at sign-off: 1.60% (VDD) and 1.68% (VSS) | `signoff run`, `runs/early_ir.rst` |
| sign-off | SIGNOFF PASS at both levels, flat timing | partition route8r-eco-t2 made again: SIGNOFF PASS (29 checks pass, among them slack, electrical, clocks, routing, lvs, drc, equiv, gatesim and ir; commit b09a7d2); cluster top-route13-eco2: SIGNOFF PASS (29 checks pass, among them slack, electrical, clocks, crossings, routing, lvs, drc, equiv, gatesim, mutants, ir and levels; commit b66bcb1); flat timing: passes in both modes at both corners (`make flat-timing`); port budgets: pass (`make port-budgets`, closest `scan_in[4]` of `u_part_se` at +29.6 ps); scan flush of the cluster: pass (`make scan-flush-top`, 8 chains, 539 bits); release bars: SIGNOFF PASS at both levels on route8r-remake3 and top-route13-eco2 (`signoff run --release`, commit a4333e2); after the forwarding change: partition change-r8c-eco2-r4 SIGNOFF PASS (29 checks, setup +3.2 ps, hold +7.0 ps, 3.28% of cells changed by the command's count; commit 0c0a2d9), cluster with the changed partition (`vortex_atb_eco`): 29 checks pass, levels fails, since the configuration did not name the changed partition's own run; with that entry the check passes alone, and a whole run with it has not finished (`signoff/pending`); flat timing of the changed pair passes in both modes at both corners (setup +3.2 ps, hold +9.5 ps, `make flat-timing-eco`), with its port budgets (closest +31.9 ps) | `runs/signoff.rst`, `runs/flat_timing.rst` |

## Status

The RTL of both levels is complete at full size with LANES = 8. The partition's RTL is frozen at commit
32070b3; the top's reset handling changed at commit 3dadb86, where every register takes a reset from a register
after its synchronizer, the AHB-Lite bridge ends a data phase that a reset interrupts with ERROR, and
`op_tready` and `res_tvalid` fall with the core reset. The cluster testbench passes on this RTL with every
result compared bit for bit against the reference model, and coverage, mutants, the four-state reset check and
the reset-order check run in CI. The partition is signed off: route8r after its two ECO rounds
(route8r-eco-t2) gives SIGNOFF PASS, with setup and hold met by 6.4 ps, and its scan chains shift on its final
netlist; it was made again from committed files on the replaced machine, marker for marker, and signed off
again at commit b09a7d2; in a third, empty work folder `make part-views` repeated it once more, route8r and both
ECO rounds to the printed digit (route8r-remake3, `runs/atb_part_route.rst`). The cluster on the current RTL is signed off: laid out by `make top-final` on the partition's final views, whose check arcs carry the constraints' derates (top-route13), and taken through the two rounds of `make top-eco`, one in shift and one in func (top-route13-eco2, `runs/vortex_atb_route.rst`), it gives SIGNOFF PASS (setup +24.9 ps, hold +9.5 ps, IR 1.60%/1.68%), and flat timing of the pair passes in both modes at both corners (setup +6.4 ps, hold +8.0 ps, `runs/flat_timing.rst`), with its port budgets and its scan flush. Both levels pass the command's release bars. The forwarding change, laid out on the signed-off partition and taken through four timing rounds (change-r8c-eco2-r4, `runs/eco.rst`), gives SIGNOFF PASS as `atb_part_eco` (setup +3.2 ps, hold +7.0 ps); the cluster with the changed partition passed 29 checks and failed the levels check alone, whose configuration entry is now mended without a whole run since, and flat timing of the changed pair passes (setup +3.2 ps, hold +9.5 ps).`make signoff` from a clean checkout has not
been run in one piece (see Known gaps). `signoff/pending` holds a row, under a key without a colon, for each of the project's own
scripts that fails or has not passed on the current databases, with its figure; there is none, since each of
those scripts passed on the current databases. The command's checks have one row, the changed cluster's levels
check. The open items are that row and the known gaps below, and the faults found by the runs and their fixes are in `doc/design_review.rst` (Findings
of the closure pass).

Known gaps:

- `make signoff` has not been run in one piece from a clean checkout. It rebuilds both levels (on this machine about 3.5 hours for the partition, and about 5 for the cluster with its two ECO rounds, of which the first took 2.3), the forwarding change with its four timing rounds (about 2.5 hours more), and the command's four runs. Each of those steps has run on its own (below).
- The signed-off cluster, top-route13-eco2, was `make top-final` at six threads (commit f7ce0c2), then the first
  round of `make top-eco` (shift, at commit 23e4b8f, eight threads), then the second round by hand with the
  arguments that the stage now gives it (`make top-eco-round2`, func, commit c9ce6e3), once the first round's result
  had shown what it left: its detailed route stopped three times on DRT-1231 and stayed at 1,771 markers, and in
  shift it found none of the func port-fed hold misses (design review closure rows 25 and 26). `make top-eco` now
  runs both rounds (`mk/top_eco.mk`), and its stamp was written from the edited files without running them again;
  the later edits of `flow/lib/eco.tcl` (the leaf split and the port moves after it) act only through
  `ECO_CLOCK_SPLIT_SINKS`, which neither level's rounds set, and the partition's stamp was written again the same
  way. So were both stamps after the forwarding change's rounds were added: the stage's new settings
  (`ECO_SIGNAL_WIRE_SCALE`, `ECO_PIN_BUFFERS_FILE`, `ECO_CHECK` and `ECO_CHECK_FROM`) act only where a round sets
  them, which only the change's rounds do (commit 0c0a2d9). The three rounds that made the earlier cluster,
  top-route10-eco3, on the RTL before commit 3dadb86 and on the partition's main-route views, are
  `make top-eco-rounds-route10` in `mk/top_eco.mk`; neither `make` nor CI runs them, and `make top-eco` ran them up
  to commit b09a7d2.
- The cluster's constraints count the ports' delays from the register nearest the registers' mean clock arrival.
  The cluster's own timing, with the partitions as views, picks it among the cluster's registers, and flat timing
  among both levels': on top-route13 before its rounds, `op_tdata[75]` read -9.1 ps of hold at FF in the first and
  +2.7 ps in the second. The rounds met the cluster's
  own reading (+9.5 ps at sign-off).
- The cluster's own timing with the partition's views read hold 15 to 18 ps better at the return bus's inputs than
  flat timing did in top-route10-eco3 (`doc/design_review.rst`, closure row 20), and more than 29 ps better at
  the pins that top-route12-eco misses. The cause: `write_timing_model` writes the views' check arcs from nominal
  delays, without the constraints' derates, and the level above derates only a view's delay arcs. The view writer
  now adds the missing derates to each check arc (`flow/lib/view_derate.tcl`, `make timing-view-selftest`; 24 to
  28 ps of hold at the return bus's inputs at FF on the partition's tree database, `runs/flat_timing.rst`, The
  views' missing derates). top-route12 and top-route12-eco were laid out on the uncorrected views. On the
  corrected ones, a trial cluster at global route read the return bus's inputs 12 to 13 ps worse than flat timing
  did (top-trial-views3), on the safe side; the cause of that remainder was not isolated. Flat timing of the
  signed-off cluster reads those inputs with 21.2 and 22.0 ps of hold at FF (top-route13-eco2).
- The cluster's tree step balances the partitions' trunk rows on placement estimates; once routed, the southern row
  arrives about 18 ps before the northern one (top-route10: 21 ps), and an ECO buffer mends it (closure row 18).
  The tree step itself is unchanged.
- The partition's two ECO rounds were made on route8r, the partition made again from committed files on the
  replaced machine; `make part-eco` now runs both (`mk/eco.mk`). The second round ran by hand with the arguments
  that the stage gives it, and its stamp was then written from its unchanged inputs (`runs/eco.rst`). The stage's
  later steps for the cluster (block-pin buffers, the clock delay cell, the latch moves and their clock leaves) act
  only through variables that the partition's rounds do not set, and the partition's stamp was written again from
  the edited files without running its rounds. In the third work folder `make part-views` ran both rounds from
  the committed files, and they repeated route8r-eco-t2 (route8r-remake3).
- The forwarding change patches forward from a copy of the write word and keeps the frozen read mux (change-t4), and
  the cones step places a new cell or register among the cells on its own nets, leaving out nets with more than
  eight cells (change-t8: 0 markers, no global-route overflow, setup -61.4 ps at SS at the accumulator's sum
  registers, which drive the added forwarding loads directly). On route8r-remake3 the layout repeated it
  (change-r8b), and `make part-change-eco` now takes it through four timing rounds (`mk/change_eco.mk`,
  `runs/eco.rst`): the first splits the overloaded clock leaf under copies of its buffer and repairs setup on
  placement estimates (-14.73 ps routed); the second estimates the nets that it changes with 1.5 times the
  signal wire, since the first round's estimate had read 37 ps too well (+3.21 ps); the third frees `scan_en` for
  the slew repair of one ICG's scan enable; the fourth buffers at the pin three `opi_data` inputs whose pin
  capacitance the change had raised, which took three of the frozen cluster's INVx1 drivers over the slew limit.
  The result, change-r8c-eco2-r4, routes to 0 markers at setup +3.18 ps and hold +7.74 ps, and changes 3.35% of
  the placed cells (1,503 added, 250 removed, 197 resized; limit 4%). The rounds judge the stage as a whole
  against the layout's slack (-61.42/+7.27 ps). The rounds ran by hand (`make part-change-eco-round2` to
  `-round4`) as each was added, and the stage's stamp was written from the files of commit 0c0a2d9 without
  running the first round again. The cluster keeps its signed-off layout, with the changed partition's views and
  GDS (`make top-change`); its sign-off run is open on its levels check (above). Earlier tries: change-t2 and change-t2-all
  (forwarding from `bank_wdata`) did not route; change-t5 to change-t7 routed to about 3,100 markers and were
  stopped.
- The port registers' skew and the gated leaf's clock slew pass by two steps of the ECO stage (a late port
  register moves to a nearer leaf; a leaf buffer far from its registers moves to them). The tree step itself
  still builds no branch of their own for the port registers and does not move such a buffer.
- The forwarding change's partition mutants reach 26 of 30 with the partition testbench, which the command
  counts outside a release; by the cluster bench alone, which binds at a release, the figure is 25 of 30. The
  one survivor that the partition bench catches sets the partition's `rso_last` on every dQ word, which no
  cluster port shows, and the command fails a bench that reads a partition's ports inside the cluster, so
  `atb_part_eco` cannot pass a release with the change's modules as its mutant draw (`doc/plan.rst`, Forwarding
  change).
- The partition is about twice its planned size and the top's own logic 2.4 times, because a pipelined FP32 adder
  maps to 1,100 to 1,650 cells in this kit and the SiLU unit to about 5,900. Both stay within the size check of
  the limit files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, OpenSTA (`sta`), Yosys with the slang reader, Verilator, Icarus Verilog, KLayout
with its Python module, and Python 3 with NumPy. `.ci/run` installs what the distribution can supply and stops
when a tool is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, and at `atb_part_eco` and `vortex_atb_eco` on the copy that the forwarding change's patches make (`make change-copy`, which fails on a hunk that does not apply exactly), the four-state reset check, the reset-order check and its selftest, the timing views' derate check, the partition flow through placement with its checks (constraints in both modes, floorplan, utilization, placed timing), and `signoff run --early` at the four levels; CI lays out no changed partition, so the changed levels' early runs read the netlists of the patched RTL (`make part-change-synth` and `make change-top-netlist`) |
| `make` | both levels from RTL to GDS and their hand-off views (`part-views`, `top-views`) |
| `make part-final`, `make top-final` | one level to GDS; the stages between are `-synth`, `-floorplan`, `-place`, `-cts`, `-grt` and `-route` |
| `make part-eco`, `make top-eco` | timing repair and rerouting of the touched nets on the routed database, measured as sign-off measures (the level's constraints read again over the routed tree), in `LEVEL/eco` (and `LEVEL/eco2` for each level's second round), whose results become the level's `final.*` (`make part-views` copies the partition's there); the partition's rounds also move late port registers and far clock leaf buffers, and both levels put delay cells at port-fed hold endpoints, chosen from a table of each cell's delay at FF and SS (`ECO_HOLD_CELL_DELAYS` in `mk/eco.mk`); the partition's rounds run at eight threads; the cluster's two rounds are one in shift with `scan_en` and `scan_mode` free for the slew repair, which delays the southern copies' trunk row by one buffer and moves the lockup latches of `u_part_ne`'s chains into their repeater chains, each clocked from the nearest leaf, then one in func that routes the first round's marker nets again; both take port-fed endpoints to 10 ps of hold and put a buffer at each partition pin that a delay cell drives (`mk/top_eco.mk`; the three rounds that made top-route10-eco3 are `make top-eco-rounds-route10`, which neither `make` nor CI runs); a leaf over the slew limit moves to its registers' centroid, or, in the forwarding change's round, is split under copies of its buffer, which its own buffer then drives, once it drives more than 22 registers; a round that makes a worst slack worse and leaves it below its repair margin stops (FLW-81), and `make` with it |
| `make top-grid-check` | the cluster's supply grid alone against the cut spacing rules of the flow's KLayout deck, before placement |
| `make change-copy`, `make change-check-bench` | the forwarding change's patches applied to a copy of `rtl/` and `tb/` in `build/change/`, and its bench |
| `make part-change` | the forwarding change as a layout ECO on the partition's signed-off database (`mk/change_layout.mk`): the patched RTL synthesized, the changed registers' fan-in cones copied in, the new cells placed among the locked ones and their timing repaired, the touched nets routed, then four timing rounds of the ECO stage on the routed change (`make part-change-eco`, `mk/change_eco.mk`), judged together against the layout's slack; then the changed cells counted against the frozen database (`scripts/changed_cells`, 4% at most) |
| `make part-change-views`, `make top-change`, `make flat-timing-eco` | the changed partition's views, the cluster's GDS and views with the changed partition, and flat timing of the changed pair with the port budgets |
| `make signoff` | `make`, the forwarding change, then `signoff run` at both levels before and after the change and the project's own scripts; fails unless each level gives SIGNOFF PASS |
| `make release` | `signoff run --release` at the four levels |
| `make flat-timing` | both levels' final netlists and parasitics in one timing run, each mode and corner, with the crossing and boundary tables |
| `make handoff`, `make handoff-frozen` | the hand-off to chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels before and after the forwarding change (`handoff-frozen`: before only), the budgets, the flat timing reports and a manifest of sizes and SHA-256; copies what the flow built and fails on a missing view (`doc/integration.rst`, Hand-off views) |
| `make scan-flush-part`, `make scan-flush-top` | scan shift through every chain of a level's netlist in Icarus |
| `make port-budgets`, `make slvt-share`, `make utilization-final`, `make stall-figure`, `make early-ir`, `make corridor` | the figures that sign-off does not measure (`runs/figures.rst`) |
| `make figures-selftest`, `make scan-flush-selftest`, `make fourstate-selftest`, `make handoff-selftest` | each of the project's checks on bad inputs, which must fail |
| `make bench-selftest` | the cluster bench's hresetn capture check against a bridge that the bench makes refuse a transfer sampled in the first three hclk edges after hresetn rises (`+fault=bridge_refuse_after_reset`, built with `BENCH_FAULTS` only): the run must fail with that check's message alone, and the same build must pass without the fault; in CI |
| `make reset-order` | each reset synchronizer's output traced through the cluster RTL's logic (the partition and SRAMs as black boxes) to the flops, memories, clock-gate enables and black-box inputs that it reaches, which fails unless each is the synchronizer's own flop or a register on its clock that takes the output itself, and lists the output ports that it reaches as gated outputs |
| `make timing-view-selftest` | the timing views' derate correction on the small block in `tests/cases/timing_view/`: the corrected view must read each input's setup and hold slack within 0.5 ps of flat timing, and the view as `write_timing_model` writes it must fail that comparison |
| `make reset-order-selftest` | the reset-order check on `tests/cases/reset_order/`, where a synchronizer output into a synchronous reset, a load enable and a clock-gate enable must fail, a registered copy with a gated output port must pass, and a missing Yosys, synchronizer or module must fail |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` from the reference model |

`build/` is a work folder. A stage is redone when the content of its inputs or its command line changes, the
thread count (`NUM_CORES`) included, since routing results depend on it.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog: `lib` (wrappers for SRAMs, clock gates, synchronizers), `arith` (Booth multipliers, FP32 adders, SiLU and dS units, dot-product array), `part` (the partition), `top` (the cluster) |
| `tb/` | the cluster testbench and behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors, one folder per testbench case, the bad inputs of the figure scripts (`figures/`) and the cases of the reset-order check (`reset_order/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow: a small Tcl library and per-block setup, floorplan, pin, power-grid and clock files |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `scripts/` | the project's own checks and figures (floorplan, utilization, scan flush, four-state reset, reset order, flat timing, port budgets, SLVT share, IR, corridor, bump sources, layout picture, hand-off manifest) |
| `doc/` | specification, interface, integration notes, port budgets and design review |
| `runs/` | the table of runs and a record of each run that decided something |
