# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part after placement](runs/atb_part_placed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it. The testbench, coverage and mutant
figures come from sign-off runs of commit dca2c8d (`signoff run ... --only lock,design,bench,coverage,mutants`), the
placement figures from the runs listed in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | placed setup WNS -3.5 ps, TNS -0.016 ns (RTL 65420a1, flow 93f4c3c); after the tree and at global route the flow's own repair reached +5.0 ps setup and +8.1 ps hold at SS and FF; detailed route not finished | `runs/atb_part_route.rst`, run route1 |
| throughput (LANES = 8) | at most 163,840 / 8 + 128 = 20,608 cycles a tile | 20,551 cycles (`FIGURE tile_cycles`) | bench run `workload` |
| accumulator stalls on the ragged workload | 0 after the ECO | 96 cycles in the frozen design; ECO not done | bench run `ragged` |
| testbench | every run passes | 11 of 11 runs pass in Verilator | sign-off `bench` |
| coverage | 90% of lines and branches | cluster 99.5% lines, 98.5% branches; partition 99.5%, 98.8% (RTL cab10f1), now in CI | sign-off `coverage`, `doc/verification.rst` |
| mutants | 85% of 30, 70% of 20 in control | cluster 25 of 30, 16 of 20; partition 24 of 30, 16 of 20 | sign-off `mutants` (listed in `signoff/pending`) |
| partition size | 27,000 cells planned (limit file: 54,000) | 52,566 cells after synthesis, 54,189 placed without taps | `runs/rtl_timing.rst`, run rtl4 |
| top size | 17,000 cells planned (limit file: 34,000) | 41,376 cells after synthesis, partitions as black boxes | run top-synth |
| partition utilization | 52% at the start | 51.0% (accumulator channel 54.8%, lane channel 59.3%) placed | run rtl4 |
| SLVT share | at most 25% of cells | 0.0% (placement repair chose no SLVT cell) | run rtl4 |
| cluster aspect | about 1.3, channels at most 10 um | 311.36 x 404.64 um, 1.30, channels 4.9 to 8.1 um | run top-floorplan |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| sign-off | SIGNOFF PASS at both levels, flat timing | not run past placement | |

## Status

The RTL of both levels is complete at full size with LANES = 8, and the cluster testbench passes on it with
every result compared bit for bit against the reference model. The partition is placed on its designed floorplan
(four macro columns, the return-bus corridor over the dK/dV columns, the mid-height spine pin block) and the
cluster floorplan holds the four copies. Clock trees, routing, GDS, the hand-off views of a routed block, flat
timing, power and IR, and the late ECO are not done yet. The open items of the sign-off configuration are in
`signoff/pending`.

Known gaps:

- The placed partition misses setup at SS by 134.6 ps (run rtl4), against a goal of about 55 ps at placement.
  The worst paths run from the tree's second-level output into the first stage of the accumulator adders, and
  the placement repair used no SLVT cell.
- The mutant check misses its bar at both levels by one or two mutants. The survivors and their reasons are in
  `signoff/pending`.
- The partition is about twice its planned size and the top's own logic 2.4 times, because a pipelined FP32 adder
  maps to 1,100 to 1,650 cells in this kit and the SiLU unit to about 5,900. Both stay within the size check of
  the limit files.
- The RTL is not frozen.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with the slang reader, Verilator, Icarus Verilog, KLayout
with its Python module, and Python 3 with NumPy. `.ci/run` installs what the distribution can supply and stops
when a tool is missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` for both levels, the partition flow through global and detailed placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` on both levels, and the floorplan check |
| `make part-place` | synthesis, floorplan and placement of `atb_part` in `build/flow/atb_part` |
| `make top-floorplan` | synthesis and floorplan of `vortex_atb` with the four partitions placed |
| `python3 model/gen_cases.py` | regenerates the testbench vectors in `tests/cases/` from the reference model |

`build/` is a work folder. A stage is redone when the content of its inputs changes.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog: `lib` (wrappers for SRAMs, clock gates, synchronizers), `arith` (Booth multipliers, FP32 adders, SiLU and dS units, dot-product array), `part` (the partition), `top` (the cluster) |
| `tb/` | the cluster testbench and behavioural models of the three SRAM macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors, one folder per testbench case |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow: a small Tcl library and per-block setup, floorplan, pin, power-grid and clock files |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `scripts/` | the project's own checks (floorplan, utilization, layout picture) |
| `doc/` | specification, interface, integration notes, port budgets and design review |
| `runs/` | the table of runs and a record of each run that decided something |
