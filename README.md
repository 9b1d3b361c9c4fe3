# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part routed, run route8, with the Q/dO column at the core's ends and the spine window between banks 0 and 1](runs/atb_part_routed.png)

![vortex_atb routed, run top-route9 after its ECO round, with the four partitions' abstracts](runs/vortex_atb_routed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The RTL is frozen at commit 32070b3 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route8 at sign-off: -43.2 ps setup at SS inside (dot array into the accumulator adders, 47 endpoints), -25.8 ps hold at FF (`scan_in[7]`, a port net without a buffer); cluster top-route9 after its ECO round at sign-off: setup met, -33.3 ps hold at the partitions' `ft_in_data` pins, whose hold times come from route8's views; flat timing on top-route9 with route8: -43.2 ps setup at SS inside the copies, -56.7 ps hold at SS into the copies' return-bus stations | `runs/signoff.rst`, `runs/flat_timing.rst` |
| throughput (LANES = 8) | at most 163,840 / 8 + 128 = 20,608 cycles a tile | 20,553 cycles (`FIGURE tile_cycles`) | bench run `workload`, RTL cab10f1 |
| accumulator stalls on the ragged workload | 0 after the ECO | 96 cycles in the frozen design; 0 on the forwarding patch's RTL (`eco/forwarding.patch`), whose layout ECO has not been routed | bench run `ragged`, frozen RTL and `make change-check-bench` |
| testbench | every run passes | 11 of 11 runs pass in Verilator | sign-off `bench`, in CI |
| coverage | 90% of lines and branches | cluster 99.5% lines, 98.5% branches; partition 99.5%, 98.8% | sign-off `coverage`, RTL cab10f1, in CI |
| mutants | 85% of 30, 70% of 20 in control | cluster 26 of 30, 18 of 20; partition 30 of 30, 19 of 20 | sign-off `mutants`, RTL cab10f1, in CI |
| four-state reset | no unknown control output after reset | 1,875 samples, none unknown | `make fourstate`, in CI |
| partition size | 27,000 cells planned (limit file: 54,000) | 52,604 cells after synthesis (7,053 flops) | run route2, `make part-synth` |
| partition utilization | 52% at the start | 51.9% placed; 54.7% final (accumulator channel 59.1%) | `make utilization-final` on route8 |
| SLVT share | at most 25% of cells | 1.8% of cells (1.6% of area) in the partition, 1.5% (1.0%) in the cluster | `make slvt-share` on the final netlists of route8 and top-route9 |
| cluster outline | aspect about 1.3, channels at most 10 um | 311.36 x 404.64 um, 1.30, channels 4.9 to 8.1 um | run top-floorplan, frozen |
| partition outline | from 52% utilization | 130.68 x 193.32 um | `runs/outline.rst`, frozen |
| static IR drop | 1.0% partition, 2.0% top | partition route8 at sign-off: 0.45% (VDD) and 0.44% (VSS); cluster top-route9 at sign-off: ir passes (see `runs/signoff.rst`) | `signoff run`, `runs/early_ir.rst` |
| sign-off | SIGNOFF PASS at both levels, flat timing | partition route8: SIGNOFF FAIL (slack, clocks, electrical; 25 checks pass, among them routing, lvs, drc, equiv, gatesim, ir and record); cluster top-route9: SIGNOFF FAIL (see `runs/signoff.rst`; macros, routing, lvs, clocks, ir and setup pass) | `runs/signoff.rst` |

## Status

The RTL of both levels is complete at full size with LANES = 8 and frozen at commit 32070b3. The cluster
testbench passes on it with every result compared bit for bit against the reference model, and coverage,
mutants and the four-state reset check run in CI. Both levels have been taken to GDS and through a whole
sign-off run in both modes (partition route8, cluster top-route9 after one ECO round). The design is not signed
off. The partition routes clean, computes as the RTL does (equiv, rtl, gatesim, lvs and drc pass) and meets IR,
and its scan chains shift on the routed netlist (`make scan-flush-part`: 8 chains, 523 bits compared). The
cluster routes clean after its ECO round and passes macros, lvs, clocks, IR and setup. The open items are in
`signoff/pending`, and the faults found by the runs and their fixes are in `doc/design_review.rst` (Findings of
the closure pass).

Known gaps:

- The partition (route8) misses setup by 43.2 ps at SS inside, from the dot array's sums into the accumulator
  adders, and hold by 25.8 ps at FF at `scan_in[7]`, a port net without a buffer. Its ECO round repaired both in
  its estimate (setup +5.0 ps, hold -17.3 ps left) but did not finish its detailed route in the session, so the
  layout is that of the main route (`runs/eco.rst`).
- The partition's port skew is 63.3 ps against 55.6 ps at 9 port registers, which lie in a region of the free
  tree 70 ps after the mean that lends the dot array and the accumulator their setup. Three attempts at the
  tree did not stay (`runs/atb_part_route.rst`); a branch of their own for the port registers is open. Eight
  clock pins of a gated leaf read 64.6 ps of slew at TT against 60, and 6 pins exceed the 320 ps slew limit.
- The cluster's hold at the partitions' `ft_in_data` pins (-33.3 ps) follows from route8's views, whose hold
  times carry the partition's own unrepaired hold; the cluster's shift round waits for the partition's ECO.
- Flat timing on the final pair (all four sessions) fails: -43.2 ps of setup inside the copies and -56.7 ps of hold
  at SS into the copies' return-bus stations, which sit behind a clock gate 116 ps after the cluster's launching
  registers. The port budgets hold except `scan_out` in func (830.0 ps against 722.1 ps), and both levels' scan
  chains shift on the routed netlists (`make scan-flush-top`: 8 chains, 533 bits compared).
- The forwarding change's layout ECO (`mk/change_eco.mk`) was tried to global route on route6 (2.55% of cells
  changed); its detailed route, final views and layout sign-off have not run. Its partition mutants reach 26 of
  30 with the partition testbench, which the command counts outside a release; by the cluster bench alone, which
  binds at a release, the figure is 25 of 30.
- The partition is about twice its planned size and the top's own logic 2.4 times, because a pipelined FP32 adder
  maps to 1,100 to 1,650 cells in this kit and the SiLU unit to about 5,900. Both stay within the size check of
  the limit files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with the slang reader, Verilator, Icarus Verilog, KLayout
with its Python module, and Python 3 with NumPy. `.ci/run` installs what the distribution can supply and stops
when a tool is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset check, the partition flow through placement with its checks (constraints in both modes, floorplan, utilization, placed timing), and `signoff run --early` at both levels |
| `make` | both levels from RTL to GDS and their hand-off views (`part-views`, `top-views`) |
| `make part-final`, `make top-final` | one level to GDS; the stages between are `-synth`, `-floorplan`, `-place`, `-cts`, `-grt` and `-route` |
| `make part-eco`, `make top-eco` | timing repair and rerouting of the touched nets on the routed database, in `LEVEL/eco`, whose results become the level's `final.*`; a round that makes the worst slack worse stops (FLW-81), and the cluster's second round repairs hold in shift |
| `make top-grid-check` | the cluster's supply grid alone against the cut spacing rules of the flow's KLayout deck, before placement |
| `make change-copy`, `make change-check-bench` | the forwarding change's patches applied to a copy of `rtl/` and `tb/` in `build/change/`, and its bench |
| `make part-change` | the forwarding change as a layout ECO on the partition's routed database, with `scripts/changed_cells` |
| `make signoff` | `make`, then `signoff run` at both levels and the project's own scripts; fails unless each level gives SIGNOFF PASS |
| `make flat-timing` | both levels' final netlists and parasitics in one timing run, each mode and corner, with the crossing and boundary tables |
| `make handoff`, `make handoff-frozen` | the hand-off to chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels before and after the forwarding change (`handoff-frozen`: before only), the budgets, the flat timing reports and a manifest of sizes and SHA-256; copies what the flow built and fails on a missing view (`doc/integration.rst`, Hand-off views) |
| `make scan-flush-part`, `make scan-flush-top` | scan shift through every chain of a level's netlist in Icarus |
| `make port-budgets`, `make slvt-share`, `make utilization-final`, `make stall-figure`, `make early-ir`, `make corridor` | the figures that sign-off does not measure (`runs/figures.rst`) |
| `make figures-selftest`, `make scan-flush-selftest`, `make fourstate-selftest`, `make handoff-selftest` | each of the project's checks on bad inputs, which must fail |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` from the reference model |

`build/` is a work folder. A stage is redone when the content of its inputs or its command line changes, the
thread count (`NUM_CORES`) included, since routing results depend on it.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog: `lib` (wrappers for SRAMs, clock gates, synchronizers), `arith` (Booth multipliers, FP32 adders, SiLU and dS units, dot-product array), `part` (the partition), `top` (the cluster) |
| `tb/` | the cluster testbench and behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors, one folder per testbench case, and the bad inputs of the figure scripts (`figures/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow: a small Tcl library and per-block setup, floorplan, pin, power-grid and clock files |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `scripts/` | the project's own checks and figures (floorplan, utilization, scan flush, four-state reset, flat timing, port budgets, SLVT share, IR, corridor, bump sources, layout picture, hand-off manifest) |
| `doc/` | specification, interface, integration notes, port budgets and design review |
| `runs/` | the table of runs and a record of each run that decided something |
