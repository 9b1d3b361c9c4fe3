# Vortex-ATB

Vortex-ATB is a cluster that computes the backward pass of pointwise SiLU attention over jagged batches, in the
ASAP7 kit at 900 MHz. The cluster `vortex_atb` holds four copies of one hardened partition, `atb_part`, about a
vertical spine that carries the AHB-Lite register block, the tile scheduler, the operand broadcast and the
four-way dQ reduction. Each partition keeps one 32-key block resident with its FP32 dK and dV in 13 SRAMs and
streams 16-row query tiles past it. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the notes for chip integration are in `doc/integration.rst`.

![atb_part routed, run route8r after its two ECO rounds (route8r-eco-t2), with the Q/dO column at the core's ends and the spine window between banks 0 and 1](runs/atb_part_routed.png)

![vortex_atb routed, run top-route10 after its ECO round, with the four partitions' abstracts](runs/vortex_atb_routed.png)

## Targets and measured results

The design is not signed off. Every figure names the run that made it; the flow runs are listed in
`runs/runs.csv` and described in `runs/`. The RTL is frozen at commit 32070b3 (`runs/rtl_freeze.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 1.111 ns at SS with OCV | partition route8r after its two ECO rounds (route8r-eco-t2) at sign-off: setup +6.4 ps at SS (`u_dot_array.mid_sum[37]` into the accumulator adder `g_adder[1]`), hold +6.4 ps at FF (`u_operand.dot_tag[11]` to `scan_out[3]`), in func and shift; cluster top-route10 (made again on route8r's main-route views), scratch STA before its ECO round: func setup +18.8 ps, hold -3.6 ps at `u_part_ne/ft_in_data[21]`, shift hold -29.0 ps at the hclk handshake; after its one ECO round in shift (top-route10-eco), a sign-off run limited to parasitics, slack, electrical, routing, clocks and levels (no verdict): setup +18.8 ps and hold +2.7 ps, met in both modes at every corner, clocks, routing and the levels check pass, and 28 delay-cell outputs are over the slew limit; the last sign-off run of the cluster is top-route9 after its second ECO round (database lost): setup +15.6 ps, shift hold -33.0 ps; flat timing on the final pair (route8r-eco-t2, top-route10-eco): setup +6.4 ps, hold -6.9 ps at FF into `u_part_nw`'s return-bus station (4 endpoints), two copies' clock pins up to 6 ps early | `runs/signoff.rst`, `runs/eco.rst`, `runs/vortex_atb_route.rst`, `runs/flat_timing.rst` |
| throughput (LANES = 8) | at most 163,840 / 8 + 128 = 20,608 cycles a tile | 20,553 cycles (`FIGURE tile_cycles`) | bench run `workload`, RTL cab10f1 |
| accumulator stalls on the ragged workload | 0 after the ECO | 96 cycles in the frozen design; 0 on the forwarding patch's RTL (`eco/forwarding.patch`), whose layout ECO has not been routed | bench run `ragged`, frozen RTL and `make change-check-bench` |
| testbench | every run passes | 11 of 11 runs pass in Verilator | sign-off `bench`, in CI |
| coverage | 90% of lines and branches | cluster 99.5% lines, 98.5% branches; partition 99.5%, 98.8% | sign-off `coverage`, RTL cab10f1, in CI |
| mutants | 85% of 30, 70% of 20 in control | cluster 26 of 30, 18 of 20; partition 30 of 30, 19 of 20 | sign-off `mutants`, RTL cab10f1, in CI |
| four-state reset | no unknown control output after reset | 1,875 samples, none unknown | `make fourstate`, in CI |
| partition size | 27,000 cells planned (limit file: 54,000) | 52,604 cells after synthesis (7,053 flops) | run route2, `make part-synth` |
| partition utilization | 52% at the start | 51.9% placed; 54.9% final (accumulator channel 59.4%, lane channel 64.6%) | `make utilization-final` on route8r-eco-t2 |
| SLVT share | at most 25% of cells | 2.2% of cells (2.3% of area) in the partition, 1.4% (0.9%) in the cluster | `make slvt-share` on the final netlists of route8r-eco-t2 and top-route10 before its ECO round |
| cluster outline | aspect about 1.3, channels at most 10 um | 311.36 x 404.64 um, 1.30, channels 4.9 to 8.1 um | run top-floorplan, frozen |
| partition outline | from 52% utilization | 130.68 x 193.32 um | `runs/outline.rst`, frozen |
| static IR drop | 1.0% partition, 2.0% top | partition route8r-eco-t2 at sign-off: 0.45% (VDD) and 0.44% (VSS); cluster top-route9 after its second ECO round (database lost): 1.60% and 1.68% | `signoff run`, `runs/early_ir.rst` |
| sign-off | SIGNOFF PASS at both levels, flat timing | partition route8r-eco-t2: SIGNOFF PASS (28 checks pass, among them slack, electrical, clocks, routing, lvs, drc, equiv, gatesim and ir); cluster top-route10 after its ECO round: a run limited to six groups (no verdict), slack, clocks, routing and levels pass and electrical fails (28 slew pins, 6 capacitance pins); top-route9 after its second ECO round (database lost): SIGNOFF FAIL (slack in shift, electrical; levels open; 26 checks pass) | `runs/signoff.rst` |

## Status

The RTL of both levels is complete at full size with LANES = 8 and frozen at commit 32070b3. The cluster
testbench passes on it with every result compared bit for bit against the reference model, and coverage,
mutants and the four-state reset check run in CI. The partition is signed off: route8r after its two ECO rounds (route8r-eco-t2) gives SIGNOFF PASS, with setup and hold met by 6.4 ps, and its scan chains shift on its final netlist. The cluster was made again in this state
(top-route10, on route8r's main-route views) with one ECO round in shift, and is not signed off: a sign-off run
limited to six groups found its timing met and 28 slew pins over the limit; its last whole sign-off run
(top-route9 after its second ECO round, database lost) failed on shift hold and one slew pin. The open items are
in `signoff/pending`, and the faults found by the runs and their fixes are in `doc/design_review.rst`
(Findings of the closure pass).

Known gaps:

- The cluster is not signed off. Top-route10's main route stops at iteration 5 with 19 markers, and a scratch
  session read hold -29.0 ps in shift at the hclk handshake (`u_bridge.u_ack_sync.meta`) and -3.6 ps in func
  at `u_part_ne/ft_in_data[21]`. Its one ECO round in shift (top-route10-eco) routed to zero markers, and a sign-off run
  limited to parasitics, slack, electrical, routing, clocks and levels found setup and hold met in both modes
  at every corner, but 28 pins over the 320 ps slew limit (worst 455.3 ps) and 6 over the capacitance limit:
  the outputs of the delay cells that the round put at the partitions' `ft_in_data` pins, placed after its
  slew repair. A whole sign-off run of the cluster has not been made in this state.
- Flat timing on the final pair (route8r-eco-t2 and top-route10-eco) fails: setup is met (+6.4 ps) and the
  shift handshake too, but hold misses by 6.9 ps at FF from `emb_w_in_data` into `u_part_nw`'s return-bus
  station (4 endpoints; the cluster's sign-off with the partition views reads +2.7 ps), the clock pins of
  `u_part_se` and `u_part_sw` arrive up to 6 ps before the partition's window, and `make port-budgets` finds
  `scan_out[1]` of `u_part_ne` 38.2 ps over its budget at SS (`runs/flat_timing.rst`). The cluster's scan
  flush on the final pair had not ended when these records were written. The last flat timing (route8 and top-route9 after their rounds) failed (`runs/flat_timing.rst`).
- The partition's two ECO rounds were made on route8r, the partition made again from committed files on the
  replaced machine; `make part-eco` now runs both (`mk/eco.mk`). The second round ran by hand with the arguments
  that the stage gives it, and its stamp was then written from its unchanged inputs (`runs/eco.rst`).
- The forwarding change's layout ECO, tried on route8r's main route, read -291.4 ps of setup after placing its
  cells (its step repairs no timing) and was stopped in its first route iteration (`runs/eco.rst`); it has not
  run on the signed-off partition, and `signoff/atb_part_eco.toml` and `signoff/vortex_atb_eco.toml` have no run.
- The port registers' skew and the gated leaf's clock slew pass by two steps of the ECO stage (a late port
  register moves to a nearer leaf; a leaf buffer far from its registers moves to them). The tree step itself
  still builds no branch of their own for the port registers and does not move such a buffer.
- The forwarding change's partition mutants reach 26 of 30 with the partition testbench, which the command
  counts outside a release; by the cluster bench alone, which binds at a release, the figure is 25 of 30.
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
| `make part-eco`, `make top-eco` | timing repair and rerouting of the touched nets on the routed database, measured as sign-off measures (the level's constraints read again over the routed tree), in `LEVEL/eco` (and `LEVEL/eco2` for the partition's second round), whose results become the level's `final.*` (`make part-views` copies the partition's there); the partition's rounds also move late port registers and far clock leaf buffers, and both levels put delay cells at port-fed hold endpoints, chosen from a table of each cell's delay at FF and SS (`ECO_HOLD_CELL_DELAYS` in `mk/eco.mk`); the partition's rounds run at eight threads, the cluster's one round is in shift with `scan_en` and `scan_mode` free for the slew repair; a round that makes a worst slack worse and leaves it below its repair margin stops (FLW-81), and `make` with it |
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
