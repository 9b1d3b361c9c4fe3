# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part routed, run route8 before its ECO round (the round moved 176 cells), with the Q/dO column at the core's ends and the spine window between banks 0 and 1](runs/atb_part_routed.png)

![vortex_atb routed, run top-route9 after its first ECO round, with the four partitions' abstracts](runs/vortex_atb_routed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The RTL is frozen at commit 32070b3 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route8 after its ECO round at sign-off: -36.1 ps setup at SS inside (`beat_kind` into the operand write data, 42 endpoints), -15.0 ps hold at FF (`scan_in[7]` through its new port buffer, 4 endpoints); cluster top-route9 after its second ECO round at sign-off: setup +15.6 ps, func hold +26.1 ps (SS) and +12.5 ps (FF), shift hold -33.0 ps at SS at the hclk handshake; flat timing on that pair: setup -36.1 ps (the partition's), hold -0.1 ps at SS and -11.2 ps at FF into the copies' return-bus stations, -33.0 ps in shift | `runs/signoff.rst`, `runs/flat_timing.rst` |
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
| static IR drop | 1.0% partition, 2.0% top | partition route8 after its ECO round at sign-off: 0.45% (VDD) and 0.44% (VSS); cluster top-route9 after its second ECO round: 1.60% and 1.68% | `signoff run`, `runs/early_ir.rst` |
| sign-off | SIGNOFF PASS at both levels, flat timing | partition route8 after its ECO round: SIGNOFF FAIL (electrical failed, slack open; 26 checks pass, among them clocks, routing, lvs, drc, equiv, gatesim and ir); cluster top-route9 after its second ECO round: SIGNOFF FAIL (slack in shift, electrical; levels open; 26 checks pass) | `runs/signoff.rst` |

## Status

The RTL of both levels is complete at full size with LANES = 8 and frozen at commit 32070b3. The cluster
testbench passes on it with every result compared bit for bit against the reference model, and coverage,
mutants and the four-state reset check run in CI. Both levels have been taken to GDS and through whole sign-off
runs in both modes (partition route8 after its ECO round, cluster top-route9 after its second ECO round). The
design is not signed off. The partition routes clean, computes as the RTL does (equiv, rtl, gatesim, lvs and drc
pass), meets IR and now its clock checks (port skew 32.1 ps against 55.6 ps, clock slew 29.4 ps against 60 ps),
and its scan chains shift on the routed netlist. The cluster routes clean and passes macros, lvs, drc, clocks,
IR, setup and hold in func. The open items are in `signoff/pending`, and the faults found by the runs and their
fixes are in `doc/design_review.rst` (Findings of the closure pass).

Known gaps:

- The partition (route8 after its ECO round) misses setup by 36.1 ps at SS inside (42 endpoints) and hold by
  15.0 ps at FF at `scan_in[7]` through its new port buffer (4 endpoints), and 3 pins exceed the 320 ps slew
  limit (350 ps). Its ECO repair read +5.0 ps of setup and +3.6 ps of hold before routing: it read the flow's
  written SDC, whose port delays count from the tree step's reference pins, and its placement estimates
  dropped long wires (`runs/eco.rst`). The stage can now read the constraints over the routed tree as sign-off
  does, and estimate from the global route; a measured round on route8r repaired hold (-25.62 to +5.05 ps)
  but its port-fed delay cells, chosen on an estimate that loses the split port net's wire, cost 55.6 ps of
  setup, and the stage's check stopped it (`runs/eco.rst`, Route8r).
- The databases of route8, top-route9 and their ECO rounds were lost with the machine on which they were made.
  `make part-final` made the partition again (route8r): identical up to the global route, but its detailed route
  differs (24,073 markers after iteration 0 against 17,035; zero at the end). The sign-off figures above are
  those of the lost databases; the cluster has not been made again, and `make top-eco`'s shift and last func
  rounds (`eco3`, `eco4`) have run only on the lost top-route9, the last one cut off in its route.
- The forwarding change's layout ECO, tried on route8r's main route, read -291.4 ps of setup after placing its
  cells (its step repairs no timing) and was stopped in its first route iteration (`runs/eco.rst`).
- The port registers' skew and the gated leaf's clock slew now pass by two steps of the ECO stage (a late port
  register moves to a nearer leaf; a leaf buffer far from its registers moves to them). The tree step itself
  still builds no branch of their own for the port registers and does not move such a buffer.
- The cluster misses hold in shift by 33.0 ps at SS at the hclk handshake (`u_bridge.u_ack_sync.meta`,
  10 endpoints), and one scan-enable pin of a clock gate reads 322.1 ps of slew against 320. The flow's shift
  round read -400.6 ps there because its session read the constraints before the tree was marked built; read
  again over the routed tree it reads -33.04 ps, and the shift round top-route9-eco3 repaired it to +14.86 ps in
  the stage's check. That round has no sign-off run, and its database was lost. The levels check stays open
  while the partition fails.
- Flat timing on the final pair (all four sessions) fails: -36.1 ps of setup inside the copies, hold -0.1 ps at
  SS and -11.2 ps at FF into the copies' return-bus stations (top-route8's pair: -56.7 ps), and -33.0 ps in shift
  at the hclk handshake.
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
| `make part-eco`, `make top-eco` | timing repair and rerouting of the touched nets on the routed database, in `LEVEL/eco` (and `LEVEL/eco2` to `eco4` for the cluster's later rounds: func, shift, func), whose results become the level's `final.*`; the partition's round also moves late port registers and far clock leaf buffers and puts delay cells at port-fed hold endpoints, at eight threads; `ECO_MEASURED=1` reads the level's constraints again over the routed tree as sign-off does (the cluster's shift and last rounds), and `make part-eco ECO_PART_MEASURED=1 ECO_PART_ROUND_ARGS="..."` runs the partition's measured trial (`ECO_PART_TRIAL_ARGS` in `mk/eco.mk`); a round that makes a worst slack worse and leaves it below its repair margin stops (FLW-81), and `make` with it |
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
