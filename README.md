# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part routed, run route6 after its ECO, with its last router markers at the spine pin block](runs/atb_part_routed.png)

![vortex_atb routed, run top-route6, with the four partitions' abstracts](runs/vortex_atb_routed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The RTL is frozen at commit 32070b3 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route6 after its ECO, at sign-off: -116.2 ps setup at SS (operand inputs, 95 endpoints), -7.4 ps hold at FF (`scan_in[6]`); cluster top-route6 at sign-off: -21.3 ps setup at SS (into the dQ FIFO), -20.9 ps hold at FF in shift (`hclk` request synchronizer); flat timing: -89.2 ps setup at SS from the reset inputs, hold met in func | `runs/signoff.rst`, `runs/flat_timing.rst` |
| throughput (LANES = 8) | at most 163,840 / 8 + 128 = 20,608 cycles a tile | 20,553 cycles (`FIGURE tile_cycles`) | bench run `workload`, RTL cab10f1 |
| accumulator stalls on the ragged workload | 0 after the ECO | 96 cycles in the frozen design; no RTL ECO | bench run `ragged`, RTL cab10f1 |
| testbench | every run passes | 11 of 11 runs pass in Verilator | sign-off `bench`, in CI |
| coverage | 90% of lines and branches | cluster 99.5% lines, 98.5% branches; partition 99.5%, 98.8% | sign-off `coverage`, RTL cab10f1, in CI |
| mutants | 85% of 30, 70% of 20 in control | cluster 26 of 30, 18 of 20; partition 30 of 30, 19 of 20 | sign-off `mutants`, RTL cab10f1, in CI |
| four-state reset | no unknown control output after reset | 1,875 samples, none unknown | `make fourstate`, in CI |
| partition size | 27,000 cells planned (limit file: 54,000) | 52,604 cells after synthesis (7,053 flops) | run route2, `make part-synth` |
| partition utilization | 52% at the start | 51.9% placed (`scripts/check_floorplan.tcl`); route1 at global route 56.0% (channels 59.9% and 64.0%) | run route2 |
| SLVT share | at most 25% of cells | 1.1% (partition) and 0.4% (cluster) of cells after the clock tree | `make slvt-share` on the clock-tree netlists of route1 and the cluster (`runs/figures.rst`) |
| cluster outline | aspect about 1.3, channels at most 10 um | 311.36 x 404.64 um, 1.30, channels 4.9 to 8.1 um | run top-floorplan, frozen |
| partition outline | from 52% utilization | 130.68 x 193.32 um | `runs/outline.rst`, frozen |
| static IR drop | 1.0% partition, 2.0% top | partition at sign-off: 0.44% (VDD) and 0.43% (VSS), route6 after its ECO; cluster top-route6 at sign-off: 2.22% (VDD) and 2.39% (VSS), over the limit; early runs before the grid change: 1.06% and 7.7%, trial grids 0.50% and 1.95% (`runs/early_ir.rst`) | `signoff run`, `make early-ir` |
| sign-off | SIGNOFF PASS at both levels, flat timing | partition route6 after its ECO: SIGNOFF FAIL, with routing, lvs, slack, clocks and electrical failing on the design (6 router markers, 3 shorts) and seven more on stale pending rows; cluster top-route6: SIGNOFF FAIL, with routing (16 markers), ir, drc (29,449 V6 spacing markers in the top grid), lvs (1 short), slack, electrical and levels failing on the design and seven more on stale pending rows | `runs/signoff.rst`, `runs/flat_timing.rst` |

## Status

The RTL of both levels is complete at full size with LANES = 8 and frozen at commit 32070b3. The cluster
testbench passes on it with every result compared bit for bit against the reference model, and coverage,
mutants and the four-state reset check run in CI. Both levels have been taken to GDS and through a whole
sign-off run in both modes, and flat timing has run on their extracted netlists. The partition of run route6
after its ECO, which the cluster of run top-route6 holds, computes as the RTL does (equiv, rtl and gatesim pass)
and meets IR; the design is not signed off. The open items of the sign-off configuration are in
`signoff/pending`, and the faults found by the runs are in `doc/design_review.rst` (Findings of the first full
pass).

Known gaps:

- The partition misses setup by 116.2 ps at SS on its operand inputs, whose hold cells fill the window between
  the minimum and maximum port delays (design review, Findings of the first full pass, row 14).
- The partition's layout keeps 6 rule markers and 3 shorts at the west mouth of its spine pin block, and its
  clocks check fails on port skew (77.2 ps against 55.6 ps) and on one gated leaf at 187 ps of slew (row 15).
- The cluster's detailed route ends with 16 markers (11 M3 spacing in the spine, row 7), and its ECO stage was not
  run on top-route6. The partition's ECO ran two rounds on route6; the second is the final layout.
- The cluster's port buffer of `scan_mode` drives a long wire (587 ps of slew at SS, row 12), and the cluster
  misses setup by 21.3 ps at SS into the dQ FIFO and hold by 20.9 ps at FF in shift at the `hclk` request
  synchronizer (`runs/signoff.rst`).
- The cluster's drc finds 29,449 V6 spacing markers where the top grid joins M2 to M7 without a cut pitch, and
  its IR drop is 2.22% (VDD) and 2.39% (VSS) against 2.0%.
- Flat timing puts the partitions' clock pins outside the window that the partition's constraints assume
  (`runs/flat_timing.rst`).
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
| `make part-eco`, `make top-eco` | timing repair and rerouting of the touched nets on the routed database, in `LEVEL/eco`, whose results become the level's `final.*` |
| `make signoff` | `make`, then `signoff run` at both levels and the project's own scripts; fails unless each level gives SIGNOFF PASS |
| `make flat-timing` | both levels' final netlists and parasitics in one timing run, each mode and corner, with the crossing and boundary tables |
| `make scan-flush-part`, `make scan-flush-top` | scan shift through every chain of a level's netlist in Icarus |
| `make port-budgets`, `make slvt-share`, `make utilization-final`, `make stall-figure`, `make early-ir`, `make corridor` | the figures that sign-off does not measure (`runs/figures.rst`) |
| `make figures-selftest`, `make scan-flush-selftest`, `make fourstate-selftest` | each of the project's checks on bad inputs, which must fail |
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
| `scripts/` | the project's own checks and figures (floorplan, utilization, scan flush, four-state reset, flat timing, port budgets, SLVT share, IR, corridor, bump sources, layout picture) |
| `doc/` | specification, interface, integration notes, port budgets and design review |
| `runs/` | the table of runs and a record of each run that decided something |
