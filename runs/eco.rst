ECO on the routed levels
========================

The ECO stage (``flow/lib/eco.tcl``, ``make part-eco`` and ``make top-eco``, or ``make eco-run`` for a level's
folder) works on a copy of the level's routed ``6_final`` database in ``LEVEL/eco``. It reads the extracted SPEF
for both corners, locks every placed cell, repairs setup and then hold against the extracted parasitics, places
the new and resized cells, takes the wires off every net that the main route's report still marks, and routes
what is open again with the detailed router ending after iteration 4. The flow's own final report and GDS then
run in the same folder, and the level's ``final.*`` files become the ECO's.

The cluster (run top-route4)
----------------------------

The cluster's ECO read the final views of partition route3 in place of the interim views from route3's tree
that the cluster was laid out with::

  eco: before
  worst slack max 12.55
  worst slack min -78.69
  eco: 12 nets with a marker of the main route
  eco: 772 cells added or resized

The 741 hold misses appear with the final views and the extracted parasitics, against +15.0 ps of hold on the
interim views at global route. Hold repair ended at -31.2 ps
(``u_reduce.g_part[0].u_fifo.g_entry[2].value[99]``, a scan input) with RSZ-0064. The rerouting of the changed
nets went from 1,677 markers after its first iteration to 563 after its second, and the third stopped after about 44
minutes of routing on a pin that had lost its access points::

  [ERROR DRT-1231] Pin u_reduce.g_part\[0\].u_fifo.g_entry\[1\].value\[14\]$_DFF_P_/SE does not have access point

The pin is the scan enable of a FIFO register beside the new hold buffers, on a net that the ECO did not
touch. The ECO wrote no database, so the cluster's ``final.*`` files and its sign-off run are those of
``make top-final``, without the ECO. The next round must take the wires off the nets of such pins too and
route again.

The partition (route3)
----------------------

The partition's ECO did not run to its end. Its timing repair stopped three times in the first passes of the
setup repair, each time in buffer removal:

- with the global route in incremental mode, on a net whose guides no longer reached its pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12752/Y' and net 'net12751'
    at grid (84645, 129675): found route to 1 pins, expected 48

- the same with the guides built again by a full global route before the incremental mode;
- without the incremental mode, in a crash in ``grt::GlobalRouter::getPinGridPositions``.

The partition's ECO therefore repairs without buffer removal (``ECO_SETUP_ARGS``, set in ``mk/eco.mk``). That
version started on route3 and added or resized 101 cells, and the wires of 1,035 nets were taken off for
rerouting, before the run was stopped: route3's netlist was found to be wrong (design review, Findings of the
first full pass, row 9), so its ECO result would not have been used.

The partition (route6)
----------------------

Both rounds below start from route6's routed database (``6_final.odb`` with its SPEF, 73 router markers), in a
folder of their own (``make eco-run ECO_LEVEL=FOLDER ECO_FLOW=part NUM_CORES=8``). Only the second round's result is
the partition's final layout; the first was judged by sign-off and then redone from the same start with two
changes to the stage.

First round (flow of commit b08f9ee). On route6's extracted parasitics the round started at -50.1 ps setup and
-6.9 ps hold (TNS -2.95 ns). Repair added or resized 275 cells, among them 49 hold buffers, and left the hold
miss as it was (RSZ-0064). The wires of 4,935 nets went: those of the 275 cells, of the 3,039 cells beside them
and of the 54 nets with a marker. The route went 18,620, 2,297, 1,527, 393 and 137 markers in iterations 0 to 4
and ended with 42, without a DRT-1231 stop. Sign-off on that layout (``runs/signoff.rst``) passed equiv, gatesim,
power and IR, and found -38.7 ps setup at SS on the operand inputs, -7.9 ps hold at FF on ``scan_in[6]``, 41
pins over the slew limit on one 56-load net at the pin block, and ten clock pins at up to 188 ps of slew, where
the limit is 60.

Second round (commit d5b6645): ``repair_design`` with the flow's slew margin runs ahead of the timing repair, and
the clock nets of the neighbouring cells keep their wires, since the first round might have rerouted the clock
leaves that read the high slew. The second round shows the same ten clock pins at 187 ps, so that was not the
cause; the cause is not found. The round found 67 slew violations and added 37 buffers for them,
and added or resized 245 cells in all; 5,264 nets were rerouted.
The repair's own estimate ended at +5.2 ps setup and -6.9 ps hold, and 53 hold buffers went in. The route went
19,776, 2,142, 1,339, 152 and 19 markers in iterations 0 to 4 and ended with 12, again without a DRT-1231 stop.
The round took about 55 minutes at eight threads beside the cluster's detailed route (started 03:31, done
04:17). Its layout is the partition's ``final.*`` and the views that the cluster's sign-off reads.

Route7, one round, stopped by the check
---------------------------------------

``make eco-run ECO_LEVEL=build/lead/part7eco ECO_FLOW=part`` on a copy of route7's routed database, by the stage
of commit de83d31, which now ends each round by timing the routed result with the flow's extracted parasitics
against the slack that the round started from (``flow/lib/eco_check.tcl``). The round started at -42.3 ps of
setup and -19.0 ps of hold, added or resized 170 cells (5.1 ps of setup and -18.6 ps of hold before rerouting),
took the wires off 3,815 nets (the changed cells and 2,107 cells beside them), and routed them to zero markers
(897, 47, 0). Routed and extracted, the result read -92.4 ps of setup, and the stage stopped::

  eco_check: setup -42.26 -> -92.36, hold -18.98 -> -19.93
  [ERROR FLW-0081] the round made the worst setup slack worse: -42.26 -> -92.36

As in route6's second round, the rerouted neighbours come back longer than the main route left them, so a round
that reroutes every net beside each change loses what its repair gained. The check stopped the stage before the
result reached the level's ``final.*``, so route7's layout stays that of its main route. The same check, run on the
folder of route6's second round, stops at -50.12 -> -113.58 ps. A round that reroutes only the nets whose pins
changed was not tried.

Route8 and top-route9: rounds that reroute only what they change
----------------------------------------------------------------

The stage of commit 3121144 takes the wires off the changed and the marked nets alone, buffers each input port
that runs straight to a register, and carries on past RSZ-3009 in hold repair by leaving that net alone.

The cluster's round on top-route9 (route7's views) is described in ``runs/vortex_atb_route.rst``: 272 cells, 308
nets rerouted, zero markers after 59 minutes, and setup -2.14 to +22.27 ps and hold +5.17 to +9.56 ps when read
with the views that it started from. Its result is the cluster's ``final.*``.

The partition's rounds on route8 started from -43.2 ps of setup and -23.5 ps of hold in the flow's two-corner
reading. None reached the level's ``final.*``:

=====================================  =====================================================================
round                                  result
=====================================  =====================================================================
first                                  stopped in hold repair by RSZ-3009 at ``u_operand.dot_tag[11]/QN``,
                                       before the stage carried on past it
second, with a delay cell inserted     hold repair left -17.3 ps at ``u_ft_station.out_data[206]/SI``. The
at each endpoint that hold repair      added step then put 339 delay cells in three passes, and the estimate
left                                   fell to -77.6 ps of hold and -42.8 ps of setup, so the round was
                                       stopped before its route and the step was taken out of the stage
third                                  1 port buffered (``scan_in[7]``), 39 buffers for 52 slew pins, setup
                                       repaired to +5.0 ps, hold left at -17.3 ps, 161 cells changed and 309
                                       nets rerouted; 6,994 markers after the router's first iteration, and
                                       stopped there for want of time in the session
=====================================  =====================================================================

Route8's layout is therefore that of its main route, and its sign-off run (``runs/signoff.rst``) is that of the
main route. The third round's repair is the one to route next, with a thread count and a session that leave it
an hour.

Route8, the round that routed
------------------------------

The stage gained three steps, each from a report of route8's sign-off run or its own log (``flow/lib/eco.tcl``,
turned on for the partition in ``mk/eco.mk``):

- a clock buffer that drives register clock pins over 65 ps of slew at SS (60 ps at TT read about 65 at SS on
  route8) moves to its registers' centroid: ``clkbuf_4_15__f_u_acc_rmw.g_bank[1].data_clk`` stood 50 um from
  its ten registers, and moved from (18.47, 141.75) to (18.89, 91.74);
- a port register more than 45 ps from the port registers' mean clock arrival (55.6 ps allowed) moves to the
  nearest leaf of its own tree, within 25 um, whose registers lie within 22.5 ps of the mean and that has fewer
  than 16: all nine late registers (``u_acc_rmw.bank_we[0]``, ``quad_go[0..3]``, ``key_a_go[8..11]``, 65 ps
  late) moved 7.6 to 13.3 um to leaves 44, 45 and 54 of ``clk_core_regs``;
- each endpoint that an input port feeds and that hold repair leaves gets one delay cell at its own pin, the
  smallest that gives 4 ps to spare: four HB1xp67 cells, at ``u_ft_station.out_data[206]/SI`` (-17.3 to
  +12.3 ps in the estimate), ``out_data[1]/SI``, ``out_data[59]/D`` and ``u_acc_rmw.bank_wdata[60]/SI``.

A first try of the round in this session stopped twice on DRT-1231 (``u_seq.inv_n[18]/SE`` after iteration 0,
``u_operand.y_word[29]/SE`` in iteration 2); each restart kept the half-made wires, and the third route stayed
at 4,081 markers from its 17th iteration on, with iterations that took no time. It was stopped. Since the
repair and placement repeat exactly at eight threads, the two pins now stand in
``flow/atb_part/eco_access_pins.txt``, whose cells and neighbours lose their wires before the first route
(164 nets). The round then routed without a stop::

  make eco-run ECO_LEVEL=build/r8eco/atb_part ECO_FROM=build/flow/atb_part ECO_FLOW=part NUM_CORES=8

  eco: before
  worst slack max -43.16
  worst slack min -23.48
  eco: 1 input ports buffered at their registers
  eco: 9 port registers moved to another leaf
  eco: 4 hold cells at port-fed endpoints
  eco: 176 cells added, resized or moved
  worst slack max 5.01
  worst slack min 3.59
  eco: wires of 329 nets destroyed, on 176 changed cells and 0 marked nets
  eco: 2 of 2 listed access pins found; wires of 164 more nets destroyed

Markers after iterations 0 to 6: 5,225, 680, 559, 50, 6, 6, 0 (28.9 minutes, 22.4 GB at the peak). Routed and
extracted, the stage's check reads::

  eco_check: setup -43.16 -> -36.15, hold -23.48 -> -12.79

The repair's estimate (+5.0 ps setup, +3.6 ps hold) did not survive routing: the rerouted nets came back longer
than their placement estimate, as in every partition round so far. The check passes, since both sides gained.
A session with one corner loaded and the same extraction as sign-off's reads setup -36.2 ps at SS, hold
-15.0 ps at FF (``scan_in[7]`` into ``u_store.block[167]/SI`` through its new port buffer, 4 endpoints), every
port register within 40 ps of the mean, and that leaf's clock slew under 40 ps at TT. The result is the
partition's ``final.*``, and its sign-off run is in
``runs/signoff.rst``.

Top-route9, second round
------------------------

``make eco-run ECO_LEVEL=build/top9/vortex_atb ECO_FLOW=top BUILD=build/top9 ECO_DIR=eco2
ECO_FROM=build/top9/vortex_atb/eco PARTITION_DIR=...`` (six threads), on the first round's result and on a copy of
route8's views, so that no view could change while the round ran (design review, closure row 12). The stage of
this commit also gives a delay cell at its own pin to each endpoint that an input port feeds and that hold
repair leaves; none was needed here. Its own reading::

  eco: before
  worst slack max 15.66
  worst slack min -29.88
  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
  [INFO RSZ-0046] Found 163 endpoints with hold violations.
  eco: 170 cells added, resized or moved
  eco: wires of 168 nets destroyed, on 170 changed cells and 0 marked nets

Hold repair worked through the partitions' ``ft_in_data`` pins (-29.9 ps at ``u_part_nw/ft_in_data[59]``) to
+15.0 ps. The router went 339, 284, 284 and 0 markers in iterations 0 to 3 (about 50 minutes, 16.3 GB at its
peak), and the stage's check, with the views that the round started from, reads::

  eco_check: setup 15.66 -> 15.55, hold -29.88 -> 15.00
  eco_check: done

The round's result is the cluster's ``final.*``; its GDS was then merged again with the partition's ECO result
(the flow's ``do-gds`` in the round's folder). ``make top-eco`` now runs the two func rounds and no shift round,
on the partition views of ``PARTITION_DIR``, which in a full ``make`` are those of the partition's ECO round
(``part-views`` and ``top-views`` now follow ``part-eco`` and ``top-eco``); the recorded second round read
route8's.

The cluster's shift round (stopped)
-----------------------------------

A round in shift on the second round's result (``ECO_SDC=constraints/vortex_atb/shift.sdc``), this time with the
slow corner alone (``CORNERS=slow``), read -400.6 ps of hold at ``u_bridge.recent_transfer[1]/SI`` and 618
endpoints, where sign-off reads -33.0 ps at SS and 10 endpoints; it had added 3,681 cells when it was stopped.
The flow's reading of the shift mode is therefore wrong with one corner too; the cause was not found, and the
cluster's shift hold at the hclk handshake stays open.

Constraints read over the routed tree
-------------------------------------

The cause of the shift round's -400.6 ps was found in the flow's own session. The flow's ``load_design`` reads
the level's SDC before the clock tree is marked built, and sign-off's constraint helper counts every port
delay from the registers' mean clock arrival only once the tree is marked built: read that way, every input
of the cluster's shift constraints stood at 0 against a 500 ps ``hclk`` tree, and the worst path was
``scan_in[0]`` into ``u_bridge.recent_transfer[1]/SI``. The partition's rounds read the flow's written SDC
instead (``6_final.sdc``), which freezes the reference clock pins chosen at the tree step
(``u_ds_mul.tag_qq[11]/CLK``, where sign-off measures from ``u_acc_rmw.bank_wdata[324]/CLK``). That is also why
route8's first round read +16.1 ps at a port-fed hold cell and sign-off -11.5 ps.

The stage now reads the level's constraints and the flow's own limits again after the extraction, with the
tree marked built (``ECO_CONSTRAINTS``, set by ``ECO_MEASURED=1`` in ``mk/eco.mk``), and the check after the
route reads them the same way. With them the round's reading before its repair equals sign-off's: route8 after
its first round -36.15 ps of setup and -15.00 ps of hold, the cluster's shift mode after its second round
-33.04 ps of hold. The rounds that made the recorded databases (route8's first, the cluster's first two) keep
reading the flow's SDC (``ECO_MEASURED=0``), so that ``make`` makes them again as they were.

Two more faults in the stage came out of the same readings:

- ``repair_design`` leaves a net that the constraints hold by case analysis, though sign-off judges its slew:
  the cluster's ``scan_en`` tree reached an ICG's SE pin at 322.1 ps at SS. ``ECO_FREE_PORTS`` names such ports;
  their case analysis is lifted for the slew repair and the constraints are read again after it.
- After ``insert_buffer`` the port net that it splits loses its extracted wire (0.6 fF and no wire, where the
  extraction had about 34 ps of it), so the hold estimate of a delay cell at a port-fed endpoint errs on the
  safe side, and a larger cell reads worse than a smaller one (the sharper slew at D raises the hold time from
  0.2 to 4.5 ps). ``est::estimate_parasitic_net`` did not restore it. Open; the cells are chosen to a target
  of 20 ps in the partition's second round.

The check after the route now stops a round only where a slack got worse by more than 0.5 ps and ends below its
repair margin (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``): the cluster's shift round moved the worst shift
setup from +574.41 to +573.35 ps of a 10 ns tester period while it repaired hold. The check was seen to stop a
real round (route8's second round, first try, below).

Route8, second round
--------------------

The logs of the runs in this section and the next were lost with the machine on which they ran; the figures
are those read off the logs during the runs.

First try (run route8-eco-r2a), on the first round's routed result and extraction, measured constraints,
placement estimates, setup repaired to 20 ps, and port-fed delay cells after the general hold repair to 20 ps:
132 cells changed, 46 delay cells, estimate +20.40 ps of setup and -8.94 ps of hold, zero markers after about
25 minutes of routing. The check stopped it::

  eco_check: setup -36.15 -> -39.49, hold -15.00 -> -11.16
  [ERROR FLW-0081] the round made the worst setup slack worse: -36.15 -> -39.49

The worst endpoint was the same as the first round's, ``u_acc_rmw.g_adder[2].total_q[19]`` from
``u_dot_array.mid_sum[12]``, through a long wire behind a BUFx24 (``place11430``, 35 fF, 131 ps to ``_54720_``)
whose extraction the placement estimate had dropped once another cell on the net changed; the total negative
slack went from -564 to -417 ps. Hold at ``u_ft_station.out_data[1]/SI`` came back at -11.16 ps, which the
general repair had read as met. A global-route estimate of the first round's result read -35.73 ps where its
extraction read -36.15 ps, though single paths still differ (the ``beat_kind`` path: +12.6 ps on the global
route, +73.6 ps on placement, -36.1 ps extracted).

Second try (run route8-eco-r2b), the same with the changed nets estimated from the incremental global route
(``ECO_PARASITICS=global_routing``) and the port-fed delay cells first (``ECO_HOLD_CELLS_FIRST=1``): 54 delay
cells (``u_store.block[167]/SI`` -15.0 to +18.6 ps with an HB4, ``u_ft_station.out_data[1]/SI`` -11.5 to
+20.7 ps), 22 buffers from the general hold repair, 267 cells changed, estimate +7.23 ps of setup and +6.69 ps
of hold, zero markers after about 30 minutes of routing. The machine was shut down while its final steps ran,
before its check, so its routed figures are not known.

``make part-eco`` now runs one round from the main route with the second try's settings (measured
constraints, global-route estimates, setup to 20 ps, port-fed delay cells first to 20 ps), in place of the
first round on the flow's written SDC: route8's second round showed that the first round's reading was wrong,
not that two rounds are needed.

Top-route9, rounds in shift and in func (runs top-route9-eco3 and -eco4)
------------------------------------------------------------------------

The shift round (``ECO_SDC=constraints/vortex_atb/shift.sdc``, measured, six threads, on the second round's
result and route8-eco4's views) read sign-off's -33.04 ps, repaired 88 hold endpoints with 30 buffers, and routed
369, 258, 259 and 0 markers in iterations 0 to 3::

  eco_check: setup 574.41 -> 573.35, hold -33.04 -> 14.86

The stage's Tcl was edited while this round ran, and its session went on reading the edited file after
``eco: done``; it stopped with an error after it had written ``6_1_fill.odb``, and the final steps and the check
were then run on their own (``make eco-finish``). Files that a running round reads are no longer edited.

The func round after it (``ECO_FREE_PORTS="scan_en scan_mode"``) read +17.35 ps of setup and +14.74 ps of hold,
found 32 slew violations with the two ports free and put 57 buffers in 31 nets (60 cells changed); the machine
was shut down in its detailed route (494 markers after iteration 0). Neither round has a sign-off run, and the
cluster's recorded sign-off stays that of its second round. ``make top-eco`` runs all four rounds; the last two
have not run from committed files.

Forwarding change, first detailed route (run change-r8r, stopped)
-----------------------------------------------------------------

``make part-change-route CHANGE_CORES=4 CHANGE_FROM=build/route8r/final.odb``, a trial of the forwarding change's
layout ECO on route8r's main route (before its ECO round), beside the round. Synthesis of the patched copy took
268 s. The cones step and its check::

  change_cones: 224 endpoints changed, 8 registers added, 13 removed, 1121 cells added, 325 removed
  change_cones: 3112 endpoints of other structure, 3112 of them proved equal
  change_cones: check passed, every endpoint equals the new netlist

The placement step put the new cells among the locked ones, and repair_design added or resized 85 (60 slew
violations, 71 buffers in 51 nets); 2,593 nets had changed pins and 1,407 lost their wires. Its reading was
-291.41 ps of setup and -384.82 ps of hold (TNS -63.5 ns), the same worst setup slack as before the new cells
were placed; the step does not repair timing, and where the miss lies was not read. The detailed route stood
at 18,802 markers at 40% of its first iteration after 15 minutes, with 17.9 GB, when it was stopped to keep the
memory for the partition's ECO round. The change's layout ECO therefore still needs a timing repair of its own,
and its route was not judged.

Forwarding change on the signed-off partition (run change-t2, stopped)
----------------------------------------------------------------------

``make part-change-route`` at commit dad6739 (``CHANGE_CORES=8``), from route8r-eco-t2, the signed-off partition.
The step now reads the partition's constraints again over the routed tree, as the ECO stage does: change-r8r had
read them by ``load_design`` alone, on ideal clocks, which explains its -291.4 ps before any edit. The cones
step gave the same edits as before (1,121 cells added, 325 removed, 8 registers added and 13 removed), and the
equivalence check of the edited database against the new netlist passed. The placement step's readings::

  change: before, on the frozen parasitics              setup +6.45 ps   hold +6.79 ps
  change: after the new cells' placement and repair_design   -123.45        -56.76
  change: after setup repair                                   +26.69        -11.91
  change: after hold repair                                    +19.99         +6.79
  change: 438 cells added or resized by repair_design and repair_timing

The worst setup path after placement ran from ``core_rst_n`` through four placement buffers and an HB4 delay cell
into a new AO22 before ``u_acc_rmw.bank_we[0]``, and the new cones' paths took most of the other misses. After
the repair, 3,206 nets had changed pins and 1,697 lost their wires. The incremental global route of those nets
finished with an overflow of 10,984 (M3 3,021, M5 4,578), where the main route of the same partition had none,
and the detailed route did not converge:

=========  ==========  =========
iteration  markers     time
=========  ==========  =========
0          62,628      30 min
1          26,331      28 min
2          23,827      14 min
3          22,701 at 90%  46 min
=========  ==========  =========

It was stopped in its fourth iteration, with 21.5 GB at the peak. The partition's own main route, from a global
route of every net, had started at 24,073 markers and reached none after eight iterations in 2 h 4 min. Shorts on
every layer from M2 to M6 (9,591 on M3 alone at iteration 0) show wires laid through the overflowed gcells, not
only at the new cells' pins.

Of the 1,514 new cells, 649 stood in one 20 um square after legalization, since each is put at the mean of its
nets' cells. A trial with three sites of placement padding on each new cell (``build/change_pad``, not kept)
spread them (no 10 um bin above 77% of cell area, against 84% in that square without it), but gave an overflow
of 10,627 in the same incremental route.

Routing every signal net again from a fresh global route, with the placement kept (run change-t2-all, commit
3409416), did not help. The level's own global route of the routed partition had removed its overflow in 10
extra iterations (3 min 44 s); on the changed partition, with or without the padding, 30 extra iterations left
overflow, and the router then took the non-default rule off ``u_acc_rmw``'s data clock trunks
(``clknet_0_u_acc_rmw.g_bank[1].data_clk`` first, GRT-0273) and started again. Both were stopped after 65
minutes in global route, and the option was not kept.

The congestion report of the padded trial after 10 extra iterations (``-congestion_report_file``) puts 5,969
of overflow in 3,798 gcells, most of it in a band at y = 90 to 130 um between the west edge and x = 40 um, and
names ``u_acc_rmw.bank_wdata`` nets in 4,271 of the entries. The change gives each of those 512 nets new loads::

                        nets   pins    HPWL
  route8r-eco-t2        512    1,024   1,902 um
  after the change      512    1,280   14,424 um

The 256 new loads are the forwarding muxes that take the write-back word into the D register, 235 of them in the
20 um square above. The write-data registers sit beside their SRAMs' pins, those of banks 1 and 3 at y = 40 to
80 um and those of banks 0 and 2 at y = 140 to 170 um, so the words of banks 1 and 3 run 40 to 80 um north
through the band to reach the muxes. The cones cannot be placed so that this goes away, since
every forwarding mux needs both the write-data register and the D register.

Forwarding from a copy of the write-back word (runs change-t3 and change-t4)
----------------------------------------------------------------------------

The patch now forwards from ``write_word``, a 128-bit register loaded from ``sum_word`` whenever H holds a valid
update, in place of ``bank_wdata`` of the D stage's bank. At the cycle of the forward the write register of that
bank was loaded from the same sum in the same cycle, so the D register takes the same word; the bench's
assertions hold it (``atb_acc_rmw: sum forwarded from W for another word``). ``make change-check-bench`` passed
on it (cluster: design 14 of 14, bench 16 of 16 items; partition: 14 of 14, 15 of 15).

Change-t3, the copy alone: the ``bank_wdata`` nets kept their 1,024 pins and 1,902 um, but the cones step found
a mux before the old next state at only 6 of 73 endpoints (134 of 199 before), since synthesis folded the
forwarding select into the bank read mux, and copied that mux as well: 1,795 cells added and 1,132 removed,
2,301 new cells after repair (6.2% with the 666 that the repair changed, over the 4%), 4,827 nets with changed
pins, and an incremental global route of 400,542 um with an overflow of 37,208. Stopped before detailed route.

Change-t4 keeps the read word as a net of its own (``(* keep *) wire read_word``), so that synthesis leaves the
frozen read mux in place: 983 cells added and 250 removed, 136 registers added (the copy and the 8 of before).
The bench passed on it again (the same items as above), and the check of the edited database against the new
netlist passed (3,059 endpoints proved equal). The placement step::

  change: before, on the frozen parasitics                  setup +6.45 ps    hold +6.79 ps
  change: after the new cells' placement and repair_design   -129.87          -83.23
  change: after setup repair                                   +22.76          -70.14
  change: after hold repair                                     +4.47           +6.79
  change: 585 cells added or resized by repair_design and repair_timing
  change: 2607 nets with changed pins, wires of 1210 destroyed

==================  ==========  ==========  ===========
run                 nets        wire        overflow
==================  ==========  ==========  ===========
change-t2           3,206       221,824 um  10,984
change-t3           4,827       400,542 um  37,208
change-t4           2,607       175,909 um  2,065
==================  ==========  ==========  ===========

The ``bank_wdata`` nets keep their frozen pins and length, and the overflow falls to a fifth, with 765 of it on
M5 and 634 on M3. The changed cells come to about 1,818 of 58,284 (3.1%) before route, counted from the step's
lines and not yet by ``scripts/changed_cells``, which needs the routed result. Setup after the hold repair
(+4.47 ps) is below the step's 30 ps margin. The detailed route was not started: the overflow is not yet zero,
and the session had no time left for a route of about two hours.

Forwarding change: new cells placed by their own nets (run change-t5)
---------------------------------------------------------------------

The global router writes its congestion into the database as markers; read from change-t4's
``change_grt.odb``, 1,168 of them (836 vertical, 332 horizontal) lie in two spots, x 20 to 50 um by y 90 to 110
um and x 20 to 40 um by y 150 to 170 um. The new cells there::

  bin (um)    new cells   of them                                   cell area in the bin
  30, 90      166         105 AO21x1, 48 NOR2x1, buffers            43%
  30, 160     147         97 OA21x2, 36 NAND2x1, buffers            57%
  20, 160      72         48 NAND2x1, 19 OA21x2                     64%

These are the forwarding muxes of the D register, one for each bit, whose loads (``old_word``) lie from y 36 to
122 um and whose ``write_word`` registers lie at x 70 to 90 um. The cones step put each new cell at the mean of
the cells on its nets, and a new net's cells count there as they are placed: the forwarding selects, with 20 to
128 muxes on each, pulled every mux to the selects' common mean in the step's three passes, so that the
placement was dense in cells but not in area, and their nets crossed the routed wires there. A net with more
than eight cells (``CHANGE_PLACE_FANOUT`` in ``flow/lib/change_cones.py``) now gives no position, unless a cell
has no other net; each mux then sits between its own read bit, its ``old_word`` register and its ``write_word``
bit. The incremental route also writes its congestion report (``reports/change_congestion.rpt``), which a route
without overflow leaves out.

Change-t5, the same patch and synthesis as change-t4 (commit 097f6e3): the cones step gave the same 983 cells
added and 250 removed, 136 registers added, and the check of the edited database passed (3,059 endpoints proved
equal). The placement step::

  change: before, on the frozen parasitics                  setup +6.45 ps    hold +6.79 ps
  change: after the new cells' placement and repair_design    -37.32           -92.32
  change: after setup repair                                   +30.01           -70.49
  change: after hold repair                                     +6.36           +6.79
  change: 600 cells added or resized by repair_design and repair_timing
  change: 2703 nets with changed pins, wires of 1213 destroyed

==================  ==========  ==========  ===========
run                 nets        wire        overflow
==================  ==========  ==========  ===========
change-t4           2,607       175,909 um  2,065
change-t5           2,703       80,225 um   0
==================  ==========  ==========  ===========

Setup before repair is 92 ps better than change-t4's. The step's last reading (setup +12.65 ps, hold -89.95 ps)
takes the frozen extraction for nets whose pins changed, which the reader reports as not connected
(STA-1651), so it is not a figure of the layout; the routed result's is.

Its detailed route (``make part-change-route CHANGE_REUSE_PLACE=1``, eight threads) read 18,160 and 3,393
markers after iterations 0 and 1, and stopped in iteration 2 with::

  [ERROR DRT-1231] Pin u_operand.y_word\[29\]$_DFF_P_/SE does not have access point
  change: DRT-1231 at 1 pins, wires of 5 nets destroyed

The route step's second try began with the first one's 2,927 markers and read 21,114, 6,320, 5,538, 3,755,
3,468, 3,353, 3,144, 3,124, 3,116 and 3,037 after iterations 0 to 9, with three to four minutes of each
iteration at two to three threads' load (few worker regions left), mostly on M2 and M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0     79      0     38      0     59      0
  EOL                  0     65      0     89      0     25      0     13      0      1
  Metal Spacing       35    112      0    385      0     40      0     16      0      1
  Short                0    575     20    567      5     65      2     94      0      3
  eolKeepOut           0    366      0    294      0    120      0     69      0      3

It was stopped there, with no marker report (the router writes it at its end), so the markers' places were not
read. The new cells' placement, read in 5 um bins from ``change_grt.odb``: the fullest bin, x 30 to 35 um and y 140 to 145 um, holds 54 new cells
(40 NAND2, 33 OA21, 28 NOR2, 34 HB4 of the hold repair over the 8 by 14 um around it) at 99% of its area, and
the bins beside it in x 30 to 35 um, y 125 to 165 um, stand at 76 to 83%. That is the channel between
accumulator banks 0 and 2 (x 17.3 to 37.8 um), beside bank 2's pin edge, and the likeliest place of the
markers. The detailed placer puts each new
cell in the nearest free sites, so a bin that was nearly full before is filled to the last site. The step now
pads every cell that it places by two sites on each side (``CHANGE_PAD_SITES``), so that the new cells leave
room between them, and the route writes its markers after every iteration (``-drc_report_iter_step 1``).

Forwarding change: padding, and the registers' place (runs change-t6, change-t7 and change-t8)
----------------------------------------------------------------------------------------------

Change-t6 (two sites of padding) and change-t7 (four, in a folder of its own, ``CHANGE_PART=build/t7/atb_part``)
placed the same cells with no overflow (81,472 and 83,875 um of wire). The fullest 5 um bin of the channel fell
from 99% to 92% and 87%, and the other bins there stayed at 76 to 87%. Both were routed side by side (eight
and six threads); after iteration 0 they read 18,422 and 18,331 markers, and change-t6 read 3,227 after
iteration 1, against change-t5's 3,393. Its marker report of that iteration, in 10 um bins::

  bin (um)   markers        bin (um)   markers
  20, 90     278            80, 100    129
  20, 80     250            80, 80     126
  30, 90     177            30, 80      99
  30, 120    167            90, 90      97
  20, 100    165            30, 100     91
  20, 120    146            30, 110     88

  Short M3 613, Short M2 579, EolKeepOut M2 432, Metal Spacing M3 408, EolKeepOut M3 222

Most lie in the channel west of accumulator banks 2 and 3 (x 17.3 to 37.8 um, y 60 to 140 um), and the second
group at x 80 to 100 um, y 80 to 100 um, where the sources name the new ``write_word`` registers. Those 128
registers stood at x 74 to 96 um, 55 um east of the muxes that they load and of the cells that drive them:
the cones step placed a new register by the database's cells on its input nets, and the nets of
``write_word`` hold only new cells, so each went to the middle of the die (inside the K/V banks) and the
detailed placer moved it east of them, onto the clock leaf nearest there. Each then had a D net and a QN
net across accumulator bank 2, 256 nets that came down into the channel. Padding did not change that, and
both routes were stopped in iteration 2.

A register is now placed among the cells on all of its nets, new ones included, leaving out nets with more
than eight cells, and takes the clock leaf nearest to that place. Change-t8 put the ``write_word`` registers
at x 10 to 72 um, most in the channel at y 110 to 150 um. Its placement step::

  change: after the new cells' placement and repair_design   setup -70.34   hold -77.91
  change: after setup repair                                   +30.09        -36.97
  change: after hold repair                                     +6.63         +6.79
  change: 478 cells added or resized by repair_design and repair_timing
  change: 2677 nets with changed pins, wires of 1260 destroyed

==================  ==========  ==========  ===========  =======================
run                 nets        wire        overflow     repair cells
==================  ==========  ==========  ===========  =======================
change-t5           2,703       80,225 um   0            600
change-t6           2,706       81,472 um   0            605
change-t7           2,696       83,875 um   0            597
change-t8           2,677       54,445 um   0            478
==================  ==========  ==========  ===========  =======================

The channel is fuller with the registers in it (five of its 5 um bins at 87 to 95%).


Route8r: the measured round (run route8r-eco-m, stopped by its check)
---------------------------------------------------------------------

``make part-eco NUM_CORES=6`` with the stage of commit 096d818 and its check_placement step (below), on route8r (``runs/atb_part_route.rst``, Route8r): one round
with the measured constraints, global-route estimates, setup repaired to 20 ps and the port-fed delay cells
first, to 20 ps. Its first start died in the first ``insert_buffer``::

  Signal 8 received
   2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
   3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

With global-route estimates the resizer legalizes each new cell at once through the detailed placer's grid, which
nothing had set up before the port buffer (route8's second tries inserted their first cells after
``repair_design``, which sets it up). Two scratch sessions on the round's input, one with ``check_placement``
and one with ``detailed_placement`` ahead of the same ``insert_buffer``, both buffered ``scan_in[7]``; the stage
now runs ``check_placement`` first in that mode. The second start::

  eco: before
  worst slack max -43.16
  worst slack min -25.62
  tns max -619.38
  eco: 1 input ports buffered at their registers
  eco: clock leaf clknet_4_15__leaf_u_acc_rmw.g_bank\[1\].data_clk at 68.1 ps: ... moved ... to its 10 registers' centroid
  eco: 9 port registers moved to another leaf
  [INFO RSZ-0034] Found 52 slew violations.
  [INFO RSZ-0038] Inserted 59 buffers in 43 nets.
  eco: 60 hold cells at port-fed endpoints
  [INFO RSZ-0046] Found 81 endpoints with hold violations.
  eco: 425 cells added, resized or moved
  worst slack max 17.44
  worst slack min 6.65

Markers after iterations 0 to 7: 8,861, 1,302, 906, 92, 33, 17, 17, 0 (about 50 minutes at eight threads, 21.7 GB
at the peak). The check after extraction::

  eco_check: setup -43.16 -> -55.57, hold -25.62 -> 5.05
  [ERROR FLW-0081] the round made the worst setup slack worse: -43.16 -> -55.57

Hold was repaired everywhere and the total negative setup slack fell from -619.4 to -324.9 ps, but the worst
setup path is new (a scratch session on the round's result with the same constraints)::

  ft_in_data[217] (in)                      1225.2
  hold14854/Y (HB4xp67_ASAP7_75t_L)   171.1  1396.3
  wire2620/Y (BUFx5_ASAP7_75t_L)       99.9  1496.1
  eco_hold_cell_014782/Y (HB4xp67)    169.4  1665.5
  u_ft_station.out_data[217]$_DFF_P_/D       1665.6   slack -55.6 (VIOLATED)

The round had logged that cell as ``at u_ft_station.out_data[217]$_DFF_P_/D from ft_in_data[217]: -1.3 to
-1.3 ps``: the estimate did not move with the cell's size, since the net that ``insert_buffer`` splits loses its
extracted wire (design review, closure row 16), so the choice climbed to the largest cell, and the setup check of
each step read the same wireless estimate. Of the 60 delay cells, 27 are HB4. The delay-cell step has to stop
climbing when the hold estimate does not improve, or estimate the split net; neither was run. The level's
``final.*`` stayed route8r's main route, and ``make part-eco`` goes back to the round as route8-eco4 was made
(flow's written SDC, placement estimates), with the measured round's settings kept as
``ECO_PART_TRIAL_ARGS``. That round was started on route8r (``build/flow/atb_part/eco_r1``); its reading before
repair is route8's to the digit (-43.16 ps, -23.48 ps).

Route8r: delay cells from a table (run route8r-eco-t)
-----------------------------------------------------

A scratch session on route8r-eco-m's result, with the level's constraints and the round's SPEF at each corner,
read the 40 worst setup endpoints: eleven are port registers of the return-bus station
(``u_ft_station.out_data``), -55.6 to -2.7 ps, and the rest are the accumulator adders (-7.1 ps at worst). The
same endpoint on route8r's main route and after the round::

  route8r (main route)                            route8r-eco-m
  ft_in_data[161] (in)              1250.3        ft_in_data[161] (in)                 1226.5
  wire2682/Y (BUFx5)         55.3   1305.6        hold14882/Y (HB4xp67)         161.5  1388.1
                                                  wire2682/Y (BUFx5)             91.8  1479.8
                                                  eco_hold_cell_014812/Y (HB4)  162.9  1642.7
  out_data[161]/D                   1338.9        out_data[161]/D                      1642.8
  setup +245.2 ps at SS, hold +7.8 ps at FF       setup -39.4 ps at SS, hold +142.0 ps at FF

Its +7.8 ps of hold lay under the round's 20 ps target for delay cells, and both the general hold repair
(``hold14882``, at the port) and the delay-cell step (the HB4 at the pin) read its hold on an estimate that had
lost the split net's wire, so each put an HB4 there; an HB cell costs about twice at SS what it gains at FF. So
the step now reads the port-fed endpoints under its target once, on the extracted parasitics before any edit,
with their setup slack, and gives each the smallest delay cell whose delay at FF covers the miss while its delay
at SS leaves the setup margin, from a table read by ``report_dcalc`` on two cells of each size in
route8r-eco-m (at a register's D pin, 0.7 fF; least of rise and fall at FF, greatest at SS)::

  cell        FF (ps)   SS (ps)
  HB1xp67      11.7      23.1
  HB2xp67      18.1      40.7
  HB3xp67      35.6      83.6
  HB4xp67      55.4     123.8

The general hold repair then runs with a hold-only false path to those endpoints, taken off after it (the stage
stops if one stays), so that it does not buffer them again on the wireless estimate. The climbing choice
(without a table) now also keeps the smaller cell when the estimate moves by less than 1 ps. Setup is repaired
to 30 ps, since route8r-eco-m's adders, repaired to its 20 ps, read -7.1 ps once routed, and the delay cells aim
at 10 ps of hold. Its first start died on SIGSEGV in ``sta::Properties::getProperty(PathEnd*)``: reading a pin's
setup slack inside the loop over the paths updated the timing and freed them; the paths are now read first.
The second start, ``make part-eco`` (eight threads) on route8r::


  eco: before
  worst slack max -43.16
  worst slack min -25.62
  eco: 55 port-fed endpoints under 10 ps of hold, read on the extracted parasitics
  eco: 1 input ports buffered at their registers
  eco: 9 port registers moved to another leaf
  [INFO RSZ-0034] Found 52 slew violations.
  [INFO RSZ-0038] Inserted 59 buffers in 43 nets.
  [INFO RSZ-0094] Found 207 endpoints with setup violations.
  [INFO RSZ-0051] Resized 397 instances: 96 up, 0 up match, 0 down, 301 VT
  eco: hold cell eco_hold_cell_014789 (HB3xp67_ASAP7_75t_L) at u_ft_station.out_data[17]$_DFF_P_/D from
    ft_in_data[17]: hold -19.2 ps, setup 280.4 ps extracted; +35.6 ps at the fast corner, -83.6 ps at the slow one
  eco: hold cell eco_hold_cell_014796 (HB1xp67_ASAP7_75t_L) at u_ft_station.out_data[217]$_DFF_P_/D from
    ft_in_data[217]: hold -1.3 ps, setup 262.2 ps extracted; +11.7 ps at the fast corner, -23.1 ps at the slow one
  eco: 55 hold cells at port-fed endpoints, chosen from the table
  [INFO RSZ-0046] Found 60 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  eco: 526 cells added, resized or moved
  worst slack max 1.88
  worst slack min 2.11

Of the 55 delay cells, 7 are HB3, 1 HB2 and 47 HB1; none is HB4. Markers after iterations 0 to 10: 9,800,
1,278, 1,043, 163, 18, 3, 3, 1, 1, 1, 0 (58 minutes of detailed route at eight threads, 22.5 GB at the peak;
4,702 s for the stage). The check after extraction::

  eco_check: setup -43.16 -> -0.06, hold -25.62 -> -4.09

The level's ``final.*`` are this round's.

The first sign-off run meant for this round read route8r's main route: ``make part-views`` passed through
``part-final``, whose recipe copied the main route's ``6_final.*`` over ``final.*`` on every make, while the ECO
stage copies its own result only when it runs; the run's setup (-43.16 ps, 47 endpoints) and hold (-25.85 ps
at ``scan_in[7]``) were the main route's to the digit, and it was stopped after its slack group. ``part-views``
now copies the round's result into ``final.*`` before it writes the views. (A first attempt moved the copy
inside the final stage; since the stage's hash covers its command, the stage started again and was stopped in
its report step, and its stamp was written again from the unchanged inputs.)

``signoff run signoff/atb_part.toml -j 6 --record`` on the round's result (48 minutes, started after the
pending file named this round)::

  PASS  slack: setup/func/SS +0.009 ps (setup_slack_ns 9e-06)
  OPEN  slack        hold/func/FF -0.00436 ns, ft_in_data[0] to u_ft_station.out_data[0]$_DFF_P_/D; 1 of 15339 endpoints
  OPEN  electrical   slew/func/SS: 2 pins over; worst eco_hold_cell_014793/A 0.3423 ns, eco_hold_cell_014812/A 0.3351 ns
  SIGNOFF OPEN atb_part (not signed off): 26 passed; open: slack, electrical

Setup went from -43.2 ps (47 endpoints) to +0.009 ps, and hold from -25.9 ps (11 endpoints at FF) to -4.4 ps at
one endpoint; IR drop 0.45% (VDD) and 0.44% (VSS), power 144.5 mW, and lvs, drc, equiv, gatesim, clocks and
routing pass. The miss at ``out_data[0]`` lies on a path that took an HB1 from the table at +1.0 ps extracted before the
round; in the sign-off path the HB1 gives 28.2 ps at FF, more than the table's 11.7 ps, so the endpoint lost its
slack elsewhere (its clock or its port delay, which counts from a register near the port registers' mean clock
arrival; the round moved nine port registers and one gated leaf). Which one was not read. The two slew pins are
the inputs of delay cells from the table at the far end of long port wires (HB3 at ``out_data[59]``, HB1 at
``out_data[71]``); the cells were placed after the round's ``repair_design``, so no slew repair saw their input
nets. Both are left to a second round.

Route8r: the second round (run route8r-eco-t2)
----------------------------------------------

A second round from the first one's result, with the same measured constraints and table. Its first start
stopped in ``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer14448/Y' and net 'net14447' at
  grid (24795, 187245): found route to 1 pins, expected 2

``net14447`` was made by the first round, and the guides that the database keeps for it reach one of its two
pins, so global-route estimates cannot be built for it. The round was started again with placement estimates,
and with no setup margin, so that only the slew pins, the endpoints under the hold target and the one setup
endpoint under 0 change::

  eco: before
  worst slack max -0.06
  worst slack min -4.09
  eco: 6 port-fed endpoints under 10 ps of hold, read on the extracted parasitics
  [INFO RSZ-0034] Found 13 slew violations.
  [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  eco: hold cell eco_hold_cell_014898 (HB2xp67_ASAP7_75t_L) at u_ft_station.out_data[0]$_DFF_P_/D from
    ft_in_data[0]: hold -4.1 ps, setup 255.3 ps extracted; +18.1 ps at the fast corner, -40.7 ps at the slow one
  eco: 6 hold cells at port-fed endpoints, chosen from the table
  [INFO RSZ-0032] Inserted 6 hold buffers.
  eco: 26 cells added, resized or moved

Markers after iterations 0 to 3: 1,587, 196, 162, 0 (34 minutes of detailed route at eight threads, 22.5 GB at
the peak). The check::

  eco_check: setup -0.06 -> 6.45, hold -4.09 -> 6.79

``make part-eco`` now runs both rounds (``mk/eco.mk``). The second was run by hand with the arguments that the
stage now gives it, and the stage's stamp was then written from its unchanged inputs rather than by running the
first round again.
