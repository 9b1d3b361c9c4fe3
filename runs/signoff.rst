Sign-off runs
=============

Each level is judged by the machine's ``signoff`` command (``signoff run signoff/LEVEL.toml``), every group in
both modes, func and shift. A run writes ``build/signoff/LEVEL/report.json`` and a log for every tool. The lines
below are taken from the command's own output.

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
