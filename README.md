# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part after placement, run route2](runs/atb_part_placed.png)

![vortex_atb after global route, with the four partitions' abstracts](runs/vortex_atb_placed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The RTL is frozen at commit 32070b3 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route2 after repair at global route: +5.1 ps setup, +8.0 ps hold at SS and FF (flow's own timing, global-route parasitics); no routed or extracted figure yet | `runs/atb_part_route.rst`, run route2 |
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
| static IR drop | 1.0% partition, 2.0% top | early runs before the grid change: 1.06% and 7.7%; trial grids 0.50% and 1.95% (`runs/early_ir.rst`); sign-off IR not run | `make early-ir` |
| sign-off | SIGNOFF PASS at both levels, flat timing | not run past the checks in CI; neither level has a routed database yet |  |

## Status

The RTL of both levels is complete at full size with LANES = 8 and frozen at commit 32070b3. The cluster
testbench passes on it with every result compared bit for bit against the reference model, and coverage,
mutants and the four-state reset check run in CI. Both levels run through scan insertion, their clock trees and
global routing without overflow. Neither level has a finished detailed route, GDS, sign-off run or flat timing of
extracted parasitics yet, so the design is far from sign-off. The open items of the sign-off configuration are in
`signoff/pending`, and the faults found by the runs are in `doc/design_review.rst` (Findings of the first full
pass).

Known gaps:

- The partition's detailed route (run route2) converges slowly at the spine pin block, where the operand port
  registers' hold buffers crowd the pins. It is run with its iterations capped so that a routed database with its
  markers exists for the ECO stage and sign-off; the markers left are unknown until it ends.
- The cluster's detailed route (on interim partition views) ends with 22 markers, most of them between M3 signal
  wires and the spine's VSS via stacks. Its GDS waits for the partition's.
- The ECO stage (`make part-eco`, `make top-eco`, `flow/lib/eco.tcl`) is written but has not run to its end on a
  routed database.
- Flat timing at global route (`runs/flat_timing.rst`) misses hold by up to 65.1 ps from the partitions into
  the top at FF and by 435 ps between the `hclk` and `clk_core` trees in shift mode, and the partitions' clock
  pins arrive outside the window that their constraints assume.
- Static IR drop failed in the early runs (1.06% in the partition, 7.7% at the top). Both grids were changed to
  the trial grids that gave 0.50% and 1.95%; sign-off's IR check has not run on them.
- The partition's `scan_in` and `scan_out` now take 65% of the period outside, for the lockup latches at its
  edge; route2 was laid out with the earlier 40%.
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
