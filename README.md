# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part routed, run route3, with its router markers at the spine pin block](runs/atb_part_routed.png)

![vortex_atb routed, run top-route4, with the four partitions' abstracts](runs/vortex_atb_routed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The RTL is frozen at commit 32070b3 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route3 at sign-off: -107.0 ps setup at SS (operand inputs), -3.4 ps hold at FF; cluster top-route4 at sign-off: -90.2 ps hold at SS (scan inputs into the top's FIFO); flat timing, func at SS: -22.6 ps setup inside the partitions, -25.2 ps hold from the partitions into the top | `runs/signoff.rst`, `runs/flat_timing.rst` |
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
| static IR drop | 1.0% partition, 2.0% top | early runs before the grid change: 1.06% and 7.7%; trial grids 0.50% and 1.95% (`runs/early_ir.rst`); sign-off IR not run at either level (see Status) | `make early-ir` |
| sign-off | SIGNOFF PASS at both levels, flat timing | partition route3: SIGNOFF FAIL; cluster top-route4: no verdict, since both runs ran out of memory in the drc group, after 10 failing groups; flat timing fails | `runs/signoff.rst`, `runs/flat_timing.rst` |

## Status

The RTL of both levels is complete at full size with LANES = 8 and frozen at commit 32070b3. The cluster
testbench passes on it with every result compared bit for bit against the reference model, and coverage,
mutants and the four-state reset check run in CI. Both levels have been taken to GDS and through a
sign-off run in both modes, and flat timing has run on their extracted netlists. The partition's run is whole;
the cluster's ran every group but drc, lvs, levels and record, which this machine's memory could not hold. The design is far from sign-off. The open items of the sign-off configuration are in
`signoff/pending`, and the faults found by the runs are in `doc/design_review.rst` (Findings of the first full
pass).

Known gaps:

- The partition of run route3, which the cluster's GDS holds, computes wrongly. The scan restitching after its
  clock tree moved functional loads on two chains, so sign-off's equiv, rtl and gatesim checks fail and its
  power and IR checks could not run. The flow is fixed (commit 2af3d55), and run route5 carried the fix to global
  route (setup -11.3 ps, hold -2.2 ps, no overflow, no register different from synthesis in a random simulation);
  its detailed route has not run to its end, and the next partition run starts again from placement, since the
  new chain-end buffers now join the supplies there.
- The partition's detailed route leaves about 3,300 markers, every one of them at the spine pin block, which the
  port registers, port buffers and hold cells fill to 82% to 92%. The partition needs more room there before it
  can route clean.
- The cluster's detailed route ends with 14 M3 spacing markers in the spine.
- The ECO stage has not run to its end at either level: the cluster's stopped on a pin without access points
  (DRT-1231), and the partition's was stopped once its netlist was found wrong (`runs/eco.rst`).
- The cluster was laid out on views of the partition's clock tree, and misses hold on the final views by up to
  90 ps at its scan inputs. Flat timing misses hold from the partitions' result registers into the top's dQ FIFO
  (-25.2 ps at SS), and puts the partitions' clock pins at 220 to 269 ps at SS, after the 160 to 220 ps window
  of the partition's constraints.
- The cluster's SPEF names the scan input buffers in a form that OpenSTA does not read back, so sign-off's
  parasitics, power and IR checks fail at the top.
- The sign-off command's drc group grows past this machine's 47 GB on the cluster's GDS, so the cluster has no
  drc, lvs, levels or record result. The item is open in `signoff/pending` with a 'tool:' reason, and the router's
  markers and the partition's own drc run stand in for it.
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
