Sign-off runs
=============

Each level is judged by the machine's ``signoff`` command (``signoff run signoff/LEVEL.toml``), every group in
both modes, func and shift. A run writes ``build/signoff/LEVEL/report.json`` and a log for every tool. The lines
below are taken from the command's own output.

Partition, run route6 after its ECO
-----------------------------------

``signoff run signoff/atb_part.toml --record`` on the partition of run route6 after its second ECO round (RTL
32070b3, flow of commit d5b6645, ``runs/eco.rst``), which is the partition that the cluster of run top-route6
holds. Verdict ``SIGNOFF FAIL``: 16 checks passed and 5 failed on the design (routing, lvs, slack, clocks,
electrical, each with its pending row); 7 more failed only because their pending rows from route3 still stood
while the checks themselves passed (equiv, rtl, gatesim, power, ir, drc, record). Those rows were then removed
from ``signoff/pending`` and the others given the new figures; the run was not repeated after that edit, so no
run has printed the verdict that the edited file gives. The figures went to ``runs/signoff.csv``.

===========  ======  ===============================================================================
check        result  figure
===========  ======  ===============================================================================
lock         pass
design       pass
bench        pass    14 of 14 runs, through the cluster testbench
coverage     pass
mutants      pass
size         pass    52,917 cells after synthesis
structure    pass
crossings    pass
placement    pass
macros       pass
grid         pass
parasitics   pass
corners      pass    one set of RC rules serves the slow and the fast corner (note)
sdc          pass
constrained  pass
exceptions   pass
equiv        pass    (failed only on its stale pending row)
rtl          pass    with the registers that synthesis merged listed under [[retimed]] (failed only on
                     its stale pending row)
gatesim      pass    22 of 22 (failed only on its stale pending row)
power        pass    144.6 mW at TT on the workload, 119.2 mW of it in the SRAMs (stale pending row)
ir           pass    0.44% on VDD, 0.43% on VSS, against 1.0% (stale pending row)
drc          pass    0 markers on 56 of the die's 280 windows (stale pending row)
record       pass    15 figures written (stale pending row)
routing      fail    6 rule markers, 4 of them shorts, at x = 115 to 118 um, y = 83 to 88 um
lvs          fail    3 shorts at the same place
slack        fail    setup -116.2 ps at SS, ``opi_data[185]`` into ``beat_data[185]`` (95 endpoints); hold
                     -7.4 ps at FF, ``scan_in[6]`` into ``u_operand.x_word[195]``
clocks       fail    port skew 77.2 ps against 55.6 ps (28 of 875 port registers); 10 clock pins of one gated
                     leaf at up to 187.3 ps of slew at TT, against 60 ps
electrical   fail    4 pins over the 320 ps slew limit at SS (worst 379 ps)
===========  ======  ===============================================================================

The first ECO round of the same run was judged too (``--record``, commit b08f9ee). Against the second it had
-38.7 ps setup (29 endpoints), 41 slew pins, 42 router markers, 8 LVS shorts, and the same clock-pin slew; the
second round's slew repair and reroute cleared most of the layout faults but made the operand-input setup miss
worse. Its worst path runs through three HB delay cells that drive 11 to 16 fF each (0.13 to 0.22 ns a stage at
SS); why the round lengthened those nets was not found.

Cluster, run top-route6
-----------------------

``signoff run signoff/vortex_atb.toml --record`` on the cluster of run top-route6 (flow of commit d5b6645, no ECO),
whose GDS holds partition route6 after its ECO and whose partition views are that partition's
(``build/flow/atb_part``). The whole run ended, drc included (its windows now run in processes of about 0.4 GB
each), in 29 minutes. Verdict ``SIGNOFF FAIL``: 16 checks passed and 7 failed on the design, each with its
pending row (routing, ir, drc, lvs, slack, electrical, levels); 7 more failed only because their pending rows
from top-route4 still stood while the checks passed (equiv, rtl, structure, macros, power, parasitics, record).
Those rows were then removed and the others given the new figures; the run was not repeated after the edit.
The figures went to ``runs/signoff.csv``.

===========  ======  ===============================================================================
check        result  figure
===========  ======  ===============================================================================
lock         pass
design       pass
bench        pass    15 of 15 runs
coverage     pass
mutants      pass
gatesim      pass    22 of 22
size         pass    42,212 cells after synthesis
placement    pass
crossings    pass
grid         pass
corners      pass
clocks       pass    port skew 24.7 ps
sdc          pass
constrained  pass
exceptions   pass
goals        pass
structure    pass    with the 28 ignored AHB inputs listed (stale pending row)
parasitics   pass    (stale pending row)
macros       pass    (stale pending row)
equiv        pass    with the partitions' scan inputs held low (stale pending row)
rtl          pass    (stale pending row)
power        pass    586.9 mW at TT on the workload, 578.4 mW of it in the four partitions (stale pending row)
record       pass    17 figures written (stale pending row)
slack        fail    setup -21.3 ps at SS, ``u_reduce.drain_part[0]`` into the dQ FIFO (25 endpoints); hold
                     -20.9 ps at FF in shift, ``u_bridge.req`` into ``u_regfile.u_req_sync.meta`` (36)
electrical   fail    16 pins over the 320 ps slew limit at SS, worst 591 ps behind ``scan_mode``'s port buffer
ir           fail    2.22% on VDD and 2.39% on VSS, against 2.0%
routing      fail    16 router markers (11 M3 spacing in the spine, 5 on M2)
lvs          fail    1 short, at the M2 marker; the partitions are traced to their pins
drc          fail    29,449 V6.S.1-2-3 markers on 263 of the die's 1,312 windows, from the top grid's M2 to M7
                     via stacks in the spine
levels       fail    the partition's own run fails
===========  ======  ===============================================================================

The drc group, which ran out of memory twice on top-route4 with an earlier version of the command, now runs:
the 'tool:' pending row is replaced by the finding. The V6 spacing markers come from the top grid's
``add_pdn_connect -layers {M2 M7}``, which has no ``-cut_pitch`` (the first marker lies in the spine, at
155.2, 54.3 um); where the rest lie was not sorted.

Partition, run route3
---------------------

``signoff run signoff/atb_part.toml`` on the routed partition of run route3 (RTL 32070b3, flow of commit
3436130), before any ECO. Verdict ``SIGNOFF FAIL``: 16 checks passed, 12 failed, 6 not applicable.

===========  ======  ===============================================================================
check        result  figure
===========  ======  ===============================================================================
lock         pass
design       pass
bench        pass    14 of 14 runs, through the cluster testbench
coverage     pass    99.5% of lines, 98.8% of branches
mutants      pass    30 of 30, 19 of 20 in control
size         pass    52,604 cells after synthesis
structure    pass
crossings    pass
placement    pass    61,085 placed cells
macros       pass
grid         pass
parasitics   pass
corners      pass    one set of RC rules serves the slow and the fast corner (note)
sdc          pass
constrained  pass
exceptions   pass
equiv        fail    141 of 7,053 registers' next states differ from the synthesised netlist
rtl          fail    360 registers and 43 SRAM inputs differ from the RTL
gatesim      fail    every testbench run fails on the final netlist, from every start
power, ir    error   the workload fails on the final netlist, so neither ran
routing      fail    3,298 router markers, all at the spine pin block
drc          fail    331 deck markers (M4, M5 and M6 spacing, V3), all at the spine pin block
lvs          fail    101 shorts, at the same place
slack        fail    setup -107.0 ps at SS (``opi_data[86]`` into ``beat_data[86]``, 53 endpoints);
                     ``scan_out[0]`` -7.3 ps; hold -3.4 ps at FF (``ft_in_data[31]``, 3 endpoints)
clocks       fail    port skew 81.9 ps against 55.6 ps (16 of 883 port registers)
electrical   fail    79 pins over the 320 ps slew limit at SS
record       error   ``runs/signoff.csv`` has no row for the partition
===========  ======  ===============================================================================

The netlist failures have one cause, the scan restitching after the tree, which moved functional loads from
one flop to another on two chains (design review, Findings of the first full pass, row 9). The routing, DRC
and LVS failures lie in the pin block (row 8). The setup miss at the operand inputs is new with extracted
parasitics: at global route the flow's own repair had left -23.4 ps.

Cluster, run top-route4
-----------------------

``signoff run signoff/vortex_atb.toml -D partition=FOLDER`` on the cluster of run top-route4 after
``make top-final`` (no ECO), with the partition's views and GDS taken from a kept copy of route3's final views,
the partition that the cluster's GDS holds. Both attempts at a whole run ended without a verdict: the first
when the machine ran out of memory beside a partition route, and the second in the drc group, whose process
had grown to 40 GB of the machine's 47 GB when it was stopped. The groups that had ended by then:

===========  ======  ===============================================================================
check        result  figure
===========  ======  ===============================================================================
lock         pass
design       pass
bench        pass    15 of 15 runs
coverage     pass
gatesim      pass    22 of 22, on the synthesised and the final netlist
size         pass
crossings    pass
placement    pass
grid         pass
corners      pass    one set of RC rules serves the slow and the fast corner (note)
clocks       pass
constrained  pass
sdc          pass
exceptions   pass
structure    fail    28 unread inputs (the AHB address bits above 11 and the ignored burst and protection)
parasitics   fail    16 of 47,998 loaded nets without parasitics, at the scan input buffers
power, ir    error   the SPEF does not fit the layout (``scan_in\[0\]_buffer:Y`` not found)
electrical   fail    4 pins over the 320 ps slew limit at SS (``scan_mode`` 443.6 ps); the eight ``scan_out``
                     ports have no buffer
slack        fail    hold -90.2 ps at SS in func and -87.4 ps in shift, from ``scan_in[3]`` into the
                     scan input of ``u_reduce.g_part[0].u_fifo.g_entry[2].value[99]``; 22 to 54 endpoints
macros       fail    the partition's LEF differs from the one that the cluster was laid out with
equiv        fail    the partitions' 32 ``scan_in`` pins differ from the synthesised netlist, where the RTL
                     ties them low
rtl          fail    79 registers of the AHB bridge, ``ahb_readyout`` and ``ahb_resp`` differ from the RTL
routing      fail    14 M3 spacing markers in the spine, against the supply via stacks
===========  ======  ===============================================================================

The shift-mode hold miss of the global-route runs between the ``hclk`` and ``clk_core`` trees (-513 ps) is gone:
the worst shift path is now a scan input. The drc, lvs, mutants, levels and record groups were then run on their
own (``--only``, with nothing else on the machine). Mutants passed (2 of 2 items), and the drc group's process
grew to 45 GB and was ended by the kernel again, so drc, lvs, levels and record have no result for the cluster.
The command cannot run the cluster's drc group within this machine's memory; that item is open with a 'tool:'
reason, and the router's own markers and the partition's drc run stand in for it.

Partition route7
----------------

``signoff run signoff/atb_part.toml -j 6`` on the main route of run route7 (no ECO), 34 minutes, after every
partition row had been taken out of ``signoff/pending``, so each failure below stands as a failure::

  SIGNOFF FAIL atb_part (not signed off): 25 passed; failed: slack, clocks, electrical, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

routing, lvs, drc, equiv, rtl, gatesim, ir and power pass; route6 after its ECO failed routing (6 markers) and lvs
(3 shorts). What fails:

- slack: setup -46.6 ps at SS from ``opi_data[163]`` into ``beat_data[163]`` (61 endpoints, -474 ps in all);
  hold -18.0 ps at FF from ``ft_in_data[51]`` into ``u_ft_station.out_data[51]`` (9 endpoints) and -9.5 ps at TT
  from ``scan_in[1]``;
- clocks: port skew 70.7 ps against 55.6 ps at 9 of 872 port registers (``u_acc_rmw.key_a_go[8]`` arrives late);
  two clock pins of ``u_acc_rmw.g_adder[3]`` at 120.6 ps of slew at TT against 60 (route6: ten pins at 187 ps);
- electrical: 69 pins over the 320 ps slew limit at SS (worst 338 ps);
- record: the figures differ from route6's in ``runs/signoff.csv`` (setup -46.6 ps against -116.2 ps), and the
  file is written only by a whole run with ``--record``, which was not repeated.

Power reads 144.4 mW and IR passes. The rows now stand in ``signoff/pending``.

Cluster top-route8
------------------

``signoff run signoff/vortex_atb.toml -j 8`` on top-route8 (no ECO), merged with route7's final partition,
45 minutes, after every cluster row had been taken out of ``signoff/pending``::

  SIGNOFF FAIL vortex_atb (not signed off): 23 passed; failed: macros, routing, lvs, slack, electrical,
  levels, record

drc now passes (top-route6: 29,449 V6 markers), ir passes at 1.60% (VDD) and 1.68% (VSS) against 2.0%
(top-route6: 2.22% and 2.39%), clocks and setup pass. Open: 14 router markers and 2 LVS shorts at the spine's
supply stacks, hold -7.7 ps at SS into a lockup latch and -16.8 to -24.2 ps in shift at the hclk handshake,
36 slew pins (worst 367 ps), the abstract differing from the final one in its obstructions, the partition's own
failure (levels), and record.

Flat timing on the pair (``make flat-timing FLAT_OUT=build/figures/flat_top8_route7 FLAT_JOBS=2``) had finished
three sessions when this was written: func SS setup -20.6 ps inside the copies, hold +1.5 ps; func FF setup
+218.0 ps, hold -1.9 ps (16 endpoints); shift SS hold -24.2 ps at the hclk handshake. shift FF did not finish.

Partition route8 and cluster top-route9
---------------------------------------

Both runs are whole runs with ``--record`` (commit 3121144), made after the levels' rows were taken out of
``signoff/pending``, and started side by side (``signoff run signoff/atb_part.toml --record`` and the same for
``vortex_atb``). The partition is route8 without an ECO; the cluster is top-route9 after its first ECO round, on
route8's views and with route8's GDS merged.

Partition, 25 checks pass, 1,326 s::

  FAIL  slack        setup/func/SS -0.043161 ns, u_dot_array.mid_sum[59]$_DFF_P_/QN to
                     u_acc_rmw.g_adder[3].u_add.total_q[26]$_DFF_P_/D; 47 of 15339 endpoints miss
                     hold/func/FF -0.025849 ns, scan_in[7] to u_store.block[167]$_DFF_P_/SI; 11 endpoints
  FAIL  clocks       port_skew/func/SS/clk_core 0.063338 ns (at most 0.05555), u_acc_rmw.bank_we[0]; 9 of 872
                     slew/func/TT 64.558 ps (at most 60), u_acc_rmw.bank_wdata[232]$_SDFF_PN0_/CLK; 8 of 7045
  FAIL  electrical   slew/func/SS 6 pins over; worst _71018_/A 0.3717 ns (at most 0.32)
  PASS  lvs, routing, drc, equiv, rtl, gatesim, mutants, power (144.4 mW), ir (0.45% and 0.44%)
  SIGNOFF FAIL atb_part (not signed off): 25 passed; failed: slack, clocks, electrical

Cluster, 26 checks pass, 1,964 s::

  FAIL  slack        hold/func/SS -0.033275 ns, emb_w_in_data[59] to u_part_nw/ft_in_data[59]; 15 of 16976
                     hold/func/FF -0.032407 ns, the same path; 81 of 16976 endpoints miss
  FAIL  electrical   slew/func/SS 1 pins over; u_reduce.g_part[3].u_fifo.g_entry[0].u_icg.u_cell/SE 0.3219 ns
  FAIL  levels       atb_part: no run of its own has judged this GDS
  PASS  macros, routing (0 markers), lvs, drc, clocks (port skew 26.3 ps), ir (1.21% and 1.01%), setup
        (+15.7 ps at SS)
  SIGNOFF FAIL vortex_atb (not signed off): 26 passed; failed: slack, electrical, levels

=====================================  ==================  ==================
figure                                 before              this run
=====================================  ==================  ==================
partition setup at SS                  -46.6 ps (route7)   -43.2 ps
partition hold at FF                   -18.0 ps            -25.8 ps
partition port skew                    70.7 ps             63.3 ps
partition clock pins over 60 ps (TT)   2                   8
partition slew pins over 320 ps (SS)   69                  6
cluster router markers, LVS shorts     14, 2 (top-route8)  0, 0
cluster macros check                   fail                pass
cluster IR drop VDD / VSS              1.60% / 1.68%       1.21% / 1.01%
cluster setup / hold at SS             met / -7.7 ps       +15.7 / -33.3 ps
cluster slew pins over 320 ps (SS)     36                  1
=====================================  ==================  ==================

The cluster's hold misses all lie at the partitions' ``ft_in_data`` pins, whose hold times come from route8's
views and so carry the partition's own hold misses; they are to be read again once the partition's ECO has
written its views. The hold misses in shift at the hclk handshake (-24.2 ps in top-route8) are gone after the
ECO round in this reading. The levels check fails in any case while the partition's run fails; why it also reads
that no run has judged the GDS, which the partition's run names with the same hash, was not looked into.
Figures of the final databases by the project's scripts: SLVT share 1.8% of cells in the partition and 1.5% in
the cluster (``make slvt-share``), partition utilization 54.7% with the accumulator channel at 59.1%
(``make utilization-final``), and the partition's eight chains shift on its routed netlist
(``make scan-flush-part``, 523 bits compared). The cluster's chains shift too (``make scan-flush-top``, 533 bits
compared); flat timing and the port budgets are in ``runs/flat_timing.rst``.

Partition route8 after its ECO round, cluster top-route9 after its second round
-------------------------------------------------------------------------------

Whole runs with ``--record`` (flow of commit e53baf1), each made after the rows of the checks that it was
expected to pass had been taken out of ``signoff/pending``.

The cluster's run on its second ECO round came first, with route8's views and GDS (``signoff run
signoff/vortex_atb.toml -j 6 --record``, about 60 minutes beside the partition's ECO round). Its func hold at the
partitions' ``ft_in_data`` pins now passes (+26.1 ps at SS, +12.5 ps at FF), and so does setup (+15.6 ps)::

  FAIL  slack        hold/shift/SS -0.033043 ns, u_regfile.ack$_SDFFE_PP0P_/QN to
                     u_bridge.u_ack_sync.meta$_DFF_P_/D; 10 of 16975 endpoints miss
  FAIL  electrical   slew/func/SS 1 pins over; u_reduce.g_part[3].u_fifo.g_entry[0].u_icg.u_cell/SE 0.3221 ns
  PASS  routing (0 markers), lvs, drc, clocks (port skew 26.2 ps, clock slew 30.1 ps), ir (1.60% and 1.68%)
  SIGNOFF FAIL vortex_atb (not signed off): 26 passed; failed: slack, electrical; open: levels

The shift hold at the hclk handshake was there in top-route9's first reading too, hidden behind the worse
``ft_in_data`` paths, which were the only ones that the report named. The partition's ECO result replaced
route8's files in the partition's folder while this run's last checks (drc, mutants, levels) ran; its layout
checks had read route8's.

The partition's run on route8 after its ECO round (``signoff run signoff/atb_part.toml -j 6 --record``,
29 minutes), after the clocks and electrical rows had been taken out::

  FAIL  electrical   slew/func/SS 3 pins over; worst wire2540/A 0.35 ns (at most 0.32)
  OPEN  slack        setup/func/SS -0.036149 ns, beat_kind[1]$_DFF_P_/QN to u_operand.write_data[98]$_SDFF_PP0_/D;
                     42 of 15339 endpoints miss
                     hold/func/FF -0.015016 ns, scan_in[7] to u_store.block[167]$_DFF_P_/SI; 4 of 15339 miss
  PASS  clocks       port_skew/func/SS/clk_core 0.032054 ns (at most 0.05555); 0 of 872 port registers over
                     slew/func/TT 29.366 ps (at most 60); 0 of 7045 pins over
  PASS  routing (0 markers), lvs, drc, equiv, rtl, gatesim, mutants, power (144.5 mW), ir (0.45% and 0.44%)
  SIGNOFF FAIL atb_part (not signed off): 26 passed; failed: electrical; open: slack

=====================================  ==================  ==================
partition figure                       route8              route8 after ECO
=====================================  ==================  ==================
setup at SS                            -43.2 ps (47)       -36.1 ps (42)
hold at FF                             -25.8 ps (11)       -15.0 ps (4)
port skew (55.6 ps allowed)            63.3 ps             32.1 ps
clock slew at TT (60 ps allowed)       64.6 ps             29.4 ps
slew pins over 320 ps at SS            6                   3
placed cells                           58,079              58,184
=====================================  ==================  ==================

The cluster was then run again on the final pair (``signoff run signoff/vortex_atb.toml -j 5 --record``, its GDS
merged with the partition's ECO result and its timing on that result's views), beside the partition's run::

  FAIL  slack        hold/shift/SS -0.033043 ns, u_regfile.ack$_SDFFE_PP0P_/QN to u_bridge.u_ack_sync.meta$_DFF_P_/D
  FAIL  electrical   slew/func/SS 1 pins over; u_reduce.g_part[3].u_fifo.g_entry[0].u_icg.u_cell/SE 0.3221 ns
  SIGNOFF FAIL vortex_atb (not signed off): 26 passed; failed: slack, electrical; open: levels

The same two failures as on route8's views: the partition's new views moved no cluster path across zero. Its
figures are the ones in ``runs/signoff.csv``. Figures of the final databases by the project's scripts: SLVT share
1.9% of cells in the partition and 1.5% in the cluster (``make slvt-share``), partition utilization 54.8% with
the accumulator channel at 59.2% (``make utilization-final``).

Route8r after its ECO rounds: the partition signed off
-------------------------------------------------------

Three runs of ``signoff run signoff/atb_part.toml -j 6 --record`` on route8r (``runs/eco.rst``):

- On what was meant to be the first round's result, the run read route8r's main route, because ``part-final``
  copied it over ``final.*`` on every make: setup -43.2 ps at SS (47 endpoints, from ``u_dot_array.mid_sum[59]``
  into ``u_acc_rmw.g_adder[3]``), hold -25.9 ps at FF (``scan_in[7]`` into ``u_store.block[167]/SI``, 11
  endpoints), 6 slew pins over 320 ps at SS (worst 371.7 ps). It was stopped after its slack group.
- On the first round's result (route8r-eco-t), 48 minutes::

    OPEN  electrical   slew/func/SS: 2 pins over; worst eco_hold_cell_014793/A 0.3423 ns, eco_hold_cell_014812/A 0.3351 ns
    OPEN  slack        hold/func/FF -0.00436 ns, ft_in_data[0] to u_ft_station.out_data[0]$_DFF_P_/D; 1 of 15339 endpoints
    SIGNOFF OPEN atb_part (not signed off): 26 passed; open: slack, electrical

  with setup +0.009 ps at SS, IR drop 0.45% (VDD) and 0.44% (VSS) and power 144.5 mW.
- On the second round's result (route8r-eco-t2), first with the two pending rows still in place: slack and
  electrical failed only on ``nothing fails under the pending row ...: remove the row``, and the run was stopped.
  With the rows taken out, the record run (44 minutes, beside the cluster's ECO round)::

    PASS  electrical   ...
    PASS  slack        ...
    figures: ... setup_slack_ns=0.006445 hold_slack_ns=0.00644 timed_endpoints=31464 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS atb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The worst setup path runs from ``u_dot_array.mid_sum[37]`` into ``u_acc_rmw.g_adder[1].u_add.total_q[24]``
  (+6.4 ps at SS), the worst hold path from ``u_operand.dot_tag[11]`` to ``scan_out[3]`` (+6.4 ps at FF, both
  modes). IR drop 0.45% (VDD) and 0.44% (VSS), power 144.5 mW, cell area 7,667.7 um2. Its figures are the
  partition's rows in ``runs/signoff.csv``.

Top-route10 after its ECO round: a limited run
-----------------------------------------------

``signoff run signoff/vortex_atb.toml -j 8 --only parasitics,slack,electrical,routing,clocks,levels`` on the
cluster after its shift round (top-route10-eco; ``runs/vortex_atb_route.rst``), with the partition views and
GDS of route8r-eco-t2. A run limited so gives no verdict; the whole run (with drc, lvs and the rest) was not
made in this state for lack of time::

  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   5 of 13 items passed
          fail slew/func/SS: 28 pins over; worst eco_hold_cell_010875/Y 0.4553 ns (at most 0.32), eco_hold_cell_010868/Y 0.4545 ns
          fail capacitance/func/SS: 6 pins over; worst eco_hold_cell_010875/Y 24.87 fF (at most 23.04), ...
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row vortex_atb:slack: remove the row
  PASS  routing      6 of 6 items passed
  PASS  clocks       13 of 13 items passed
  FAIL  levels       1 of 2 items passed
          fail pending/*: nothing fails under the pending row vortex_atb:levels: remove the row
  figures: wire_length_um=3.8483e+05 period_ns=1.111 setup_slack_ns=0.018814 hold_slack_ns=0.002677

Setup (+18.8 ps) and hold (+2.7 ps) pass in both modes at every corner, and the levels check passes now that
the partition signs off: the shift round mended the hclk handshake (-33.0 ps on
top-route9 after its second round, -29.0 ps on top-route10 before its round). The slack and levels rows were taken out of
``signoff/pending``. Every slew and capacitance pin over its limit is the output of an HB1 or HB2 delay cell
that the round put at a partition's ``ft_in_data`` pin (``eco_hold_cell_010875`` at ``u_part_ne/ft_in_data[68]``,
HB1). The worst of them drive 24.9 fF, so they stand well away from the pins that they feed, though the round
asked for each at its pin's location (their placement was not read), and the round's slew repair ran before
the cells were placed. The next round must repair slew after its delay cells, or give a macro pin's delay
cell a stronger drive or a place at its driver; neither was run.

Top-route10 after its second ECO round: the whole run
------------------------------------------------------

``signoff run signoff/vortex_atb.toml -j 8 --record --out build/signoff/vortex_atb_final`` on the cluster after
its second round (top-route10-eco2, ``runs/vortex_atb_route.rst``), with the partition views and GDS of
route8r-eco-t2 and an empty ``signoff/pending`` (the electrical row taken out before the run, since a scratch
session on the round's database found no slew, capacitance or fanout pin over its limit in func). 73 minutes,
beside the third round's repair and route::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  FAIL  clocks       11 of 13 items passed
          fail slew/func/TT: 118.83 ps (at most 60), scan_lockup_u_part_se_1/CLK; 1 of 7396 pins over
          fail slew/shift/TT: 118.83 ps (at most 60), scan_lockup_u_part_se_1/CLK; 1 of 7396 pins over
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed (1.60% on VDD at u_part_se, 1.68% on VSS at u_part_sw, at most 2)
  figures: ... power_mw=587.06 period_ns=1.111 setup_slack_ns=0.018726 hold_slack_ns=0.002704 ...
  SIGNOFF FAIL vortex_atb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The round's delay-cell buffers mended every slew and capacitance pin, and setup (+18.7 ps) and hold (+2.7 ps)
stay met in both modes at every corner. The one failure is the round's own: the lockup latch that it moved
134 um north into its repeater chain kept its clock leaf (``clknet_leaf_158_clk_core_regs``, beside
``u_part_se``), so its clock pin sits at the end of a long wire. The stage now clocks a moved cell from the
nearest leaf of its own tree (``eco_clock_reconnect`` in ``flow/lib/eco.tcl``), and the third round does so
for this latch and the six that it moves.

Top-route10 after its third ECO round: SIGNOFF PASS
----------------------------------------------------

``signoff run signoff/vortex_atb.toml -j 10 --record --out build/signoff/vortex_atb_eco3`` on the cluster after
its third round (top-route10-eco3, ``runs/vortex_atb_route.rst``), with the partition views and GDS of
route8r-eco-t2 and an empty ``signoff/pending``; 59 minutes, beside flat timing and the cluster's scan flush::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  figures: ... cell_area_um2=6671.2 wire_length_um=3.862e+05 power_mw=587.06 period_ns=1.111
    setup_slack_ns=0.018762 hold_slack_ns=0.002597 timed_endpoints=35373 exceptions=10 ...
  SIGNOFF PASS vortex_atb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.8 ps at SS (``u_reduce.drain_part[0]`` into a dQ FIFO clock gate's enable), hold +2.6 ps at FF
(``u_reduce.g_element[0].u_west.aligned_q[3]`` into a dQ FIFO entry's SI), in func and shift at every corner;
the worst clock slew is 41.2 ps at TT (60 allowed), port skew 29.9 ps on clk_core (55.6 allowed); IR drop 1.60%
(VDD, over ``u_part_se``) and 1.68% (VSS, over ``u_part_sw``), power 587.1 mW. The run's figures are the
cluster's rows in ``runs/signoff.csv``. With the partition's run of route8r-eco-t2, both levels give SIGNOFF PASS
on their final databases.

Release bars on the frozen design
---------------------------------

``signoff run signoff/atb_part.toml --release -j 4`` and ``signoff run signoff/vortex_atb.toml --release -j 4``
at commit dad6739 (the configurations and RTL as at e81b1f1), on route8r-eco-t2 and top-route10-eco3 and the
partition views written from route8r-eco-t2, each with its own ``--out`` under ``build/release/``::

  SIGNOFF PASS atb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vortex_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of the whole runs above (partition setup +6.4 ps, hold +6.4 ps, power 144.5 mW; cluster
setup +18.8 ps, hold +2.6 ps, power 587.1 mW), and the record check passed at both levels. The partition run
took 66 minutes and the cluster run 2 h 1 min (its drc 1 h 58 min, at 4 cores beside the change's runs).
The changed levels, ``atb_part_eco`` and ``vortex_atb_eco``, have no layout and no release run
(``runs/eco.rst``), so release 1.0 is not declared.

The partition made again from committed files (route8r-eco-t2-remake)
----------------------------------------------------------------------

``signoff run signoff/atb_part.toml --out build/signoff/part-remake`` at commit b09a7d2, on the partition that
``make part-final`` and ``make part-views`` made again from committed files on the replaced machine
(route8r-remake and its two rounds, ``runs/atb_part_route.rst``), with an empty ``signoff/pending``; 44 minutes at
the command's default parallelism, beside the cluster's and the change's detailed routes::

  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=144.52 period_ns=1.111 setup_slack_ns=0.006445 hold_slack_ns=0.00644
    timed_endpoints=31464 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS atb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +6.4 ps at SS (``u_dot_array.mid_sum[37]`` into ``u_acc_rmw.g_adder[1].u_add.total_q[24]``) and hold +6.4 ps
at FF (``u_operand.dot_tag[11]`` to ``scan_out[3]``), in func and shift: the figures of route8r-eco-t2's run above,
to the printed digit.

The cluster on RTL fe9d3f7 after its round (top-route12-eco)
------------------------------------------------------------

``signoff run signoff/vortex_atb.toml -j 10 --out build/signoff/vx-r12eco`` at commit 64af770 (RTL of fe9d3f7) on
the cluster after its one ECO round (top-route12-eco, ``runs/vortex_atb_route.rst``), with the partition's views
and GDS of route8r-eco-t2 made again (route8r-eco-t2-remake) and an empty ``signoff/pending``; 59 minutes (drc
55 minutes), beside flat timing and the change's round::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       13 of 13 items passed
  PASS  crossings    6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  figures: ... synth_cells=42142 cell_area_um2=6645.4 wire_length_um=3.8627e+05 power_mw=586.99 period_ns=1.111
    setup_slack_ns=0.001201 hold_slack_ns=5e-05 timed_endpoints=35379 exceptions=10 excepted_endpoints=174
  SIGNOFF PASS vortex_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +1.2 ps at SS (``u_reduce.drain_part[0]`` into the enable of ``u_reduce.g_part[2].u_fifo.g_entry[0]``'s
clock gate), hold +0.05 ps at FF (``u_spine.upper_valid[1]`` into ``u_reduce.g_part[2].u_fifo.g_entry[3].value[61]``),
in func and shift; the worst clock slew is 27.3 ps at TT (60 allowed), port skew 40.9 ps on clk_core at SS (55.6
allowed); IR drop 1.60% (VDD) and 1.68% (VSS), power 587.0 mW. The crossings check passes with the reset entries
that name the synchronizer flops. Both margins are thin: the round repaired hold in shift and did not repair func
setup, which read +2.4 ps before it.

Flat timing of this pair does not pass (``runs/flat_timing.rst``, top-route12-eco), so the cluster is signed off by
the command and not flat.

The partition made a third time (route8r-remake3)
-------------------------------------------------

``signoff run signoff/atb_part.toml -j 6 --record --out build/signoff/part-remake3`` at commit f7ce0c2, on the
partition that ``make part-views`` made in an empty work folder (route8r-remake3, ``runs/atb_part_route.rst``),
with an empty ``signoff/pending``; 44 minutes beside the cluster's layout (top-route13)::

  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... power_mw=144.52 period_ns=1.111 setup_slack_ns=0.006445 hold_slack_ns=0.00644
    timed_endpoints=31464 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS atb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same figures as route8r-eco-t2's runs, to the printed digit; ``--record`` wrote the partition's 15 figures to
``runs/signoff.csv``, which kept its content (the record check is not applicable in a run that writes).

The cluster on the corrected views (top-route13-eco2)
-----------------------------------------------------

``signoff run signoff/vortex_atb.toml -j 8 --record --out build/signoff/vortex_atb-r13``, started at commit c9ce6e3
with the tree of commit b66bcb1 (the leaf-split edit of ``flow/lib/eco.tcl``, which the cluster's rounds do not
use, and ``signoff/pending`` without its ``stall_figure`` row), on top-route13 after its two ECO rounds
(``runs/vortex_atb_route.rst``); 44 minutes beside the forwarding change's round and the flat timing::

  PASS  slack        36 of 36 items passed, 185 s
  PASS  lvs          7 of 7 items passed, 712 s
  PASS  clocks       13 of 13 items passed, 868 s
  PASS  ir           2 of 2 items passed, 1155 s
  PASS  routing      6 of 6 items passed, 1242 s
  PASS  gatesim      22 of 22 items passed, 1368 s
  PASS  mutants      2 of 2 items passed, 2348 s
  PASS  drc          3 of 3 items passed, 2615 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS vortex_atb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.9 ps at SS in func (``scan_lockup_u_part_se_5`` into ``u_part_se/scan_in[5]``), hold +9.5 ps at FF in
shift and +9.9 ps in func (``op_tdata[64]`` into ``u_spine.port_data[64]``, behind its HB1 cell), met in both modes
at every corner. The worst clock slew is 30.6 ps at TT (60 allowed), port skew 22.4 ps on clk_core at SS (55.6
allowed), IR drop 1.60% (VDD) and 1.68% (VSS), power 586.9 mW, 0 router markers and 0 deck markers.
``--record`` wrote the cluster's 17 figures to ``runs/signoff.csv``. Flat timing of this pair passes in both modes
at both corners, and the port budgets and the cluster's scan flush pass (``runs/flat_timing.rst``,
Top-route13-eco2), so the cluster is signed off by the command and flat.

Release bars on the final frozen pair (route8r-remake3 and top-route13-eco2)
----------------------------------------------------------------------------

``signoff run signoff/vortex_atb.toml --release -j 6 --out build/release/vortex_atb`` at commit a4333e2 (the
working tree also held the ECO stage's edits of commit 437d301, which neither frozen level reads, and the bench
fault hook of commit 8ffdf2d, which a build without ``BENCH_FAULTS`` leaves out), on top-route13-eco2 with the partition views of route8r-remake3 (55 minutes, its drc 56 minutes of it, beside the
forwarding change's second round), and ``signoff run signoff/atb_part.toml --release -j 4 --out
build/release/atb_part`` on route8r-remake3 (41 minutes, beside the changed partition's sign-off run)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vortex_atb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS atb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the whole runs (cluster setup +24.9 ps, hold +9.5 ps, power 586.85 mW; partition
setup +6.4 ps, hold +6.4 ps, power 144.52 mW), and the record check compared them with ``runs/signoff.csv``. The
command's version was 1.6d. A first start of the cluster's run with ``--record`` as well was refused, since a
release compares its figures with the record and does not write it.

The forwarding change signed off (change-r8c-eco2-r4)
-----------------------------------------------------

``signoff run signoff/atb_part_eco.toml -j 6 --record`` at commit 0c0a2d9, on the changed partition after its
four timing rounds (``runs/eco.rst``), 35 minutes::

  PASS  frozen       6 of 6 items passed, 199 s
        note: placement: frozen.except allows 287 changes
  PASS  electrical   13 of 13 items passed, 394 s
  PASS  slack        36 of 36 items passed, 397 s
  PASS  ir           2 of 2 items passed, 1939 s
  PASS  rtl          6 of 6 items passed, 1948 s
  PASS  drc          3 of 3 items passed, 1967 s
  PASS  mutants      12 of 12 items passed, 2114 s
  SIGNOFF PASS atb_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +3.2 ps at SS and hold +7.0 ps, power 145.19 mW (144.52 mW frozen), IR drop 0.45%, clock slew 32.2 ps, and
0 accumulator stalls on the ragged workload. The command counts 1,503 cells added, 250 removed and 197 resized, 3.28%
of its 59,537 placed cells (limit 4%; ``make part-change-count`` reads 3.35% of the frozen database's 58,284),
and 37 moved cells, all under ``frozen.except``. Mutants: 26 of 30 (86.7%), 19 of 20 in control (95%).

The runs before it on the way:

- on the second round's result, the first start stopped at once on the missing patched bench (``make
  change-copy`` had not run); the second failed structure on ``sts_stall``, which the change ties low, rtl on
  three retimed registers that the change removes, and frozen on its ``FILLER_*`` entry, which matches no change;
  the third (with an ``[[allow]]`` entry, the shorter retimed list and no fill entry) failed electrical alone, at
  one ICG's scan enable (0.324 ns at SS), which the third round mended;
- on the third round's result: SIGNOFF PASS, 29 checks (setup +3.2 ps, hold +7.5 ps);
- the changed cluster's run on the second round's result was ended by the machine's out-of-memory killer after
  its frozen check, with four other runs beside it; its crossings check had failed on ``sts_stall``, which a
  ``static`` entry now lists. Its run on the third round's result failed electrical at three of the cluster's
  INVx1 cells (0.355 ns at SS) into partition pins whose capacitance the change had raised, and was stopped
  there; the fourth round mended them.

``signoff run signoff/vortex_atb_eco.toml -j 5 --record`` at commit 0c0a2d9, on the signed-off cluster with the
changed partition's views and GDS (``make top-change``), 66 minutes beside the partition's run and flat timing::

  PASS  frozen       6 of 6 items passed, 157 s
  PASS  crossings    7 of 7 items passed, 452 s
        note: listed with a reason, and not verified: other/core_rst_n, static/u_part_ne.sts_stall
  PASS  electrical   13 of 13 items passed, 484 s
  PASS  slack        36 of 36 items passed, 490 s
  PASS  mutants      2 of 2 items passed, 3427 s
  PASS  drc          3 of 3 items passed, 3959 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail atb_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL vortex_atb_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Setup +25.0 ps, hold +9.5 ps. The partition's own run is ``atb_part_eco``, under another name than the block's, and
the configuration's ``[[macro]]`` did not name its report, so the check found no run for the changed GDS. The
power figure of this run, 8.78 mW against 586.9 mW for the frozen cluster, holds none of the copies' power, which
the top takes from that run; its figures were taken out of ``runs/signoff.csv``. With ``report`` set in the
``[[macro]]`` entry, ``signoff run --only levels`` passes; a whole run with it was started and had not finished
when these records were written, so the item stands in ``signoff/pending``.
