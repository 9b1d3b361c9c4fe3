Placement of the complete RTL (rtl1)
====================================

The partition was placed with the complete RTL at LANES = 8 on the outline of the outline record (die
130.68 x 193.32 um), with the single-latency constraints. The flow ran at four threads: synthesis 263 s,
floorplan 271 s (184 s of it the floorplan's timing repair), placement 728 s. Timing was read at SS with placement
parasitics and ideal clocks.

=========================================  =====================  =====================
figure                                     first cut (trial8)     complete RTL (rtl1)
=========================================  =====================  =====================
RTL                                        SiLU and dS stand-ins  complete
placed cells (no taps)                     48,296                 57,124
flops on scan                              5,556                  5,989
standard-cell area with taps               6,257.9 um2            7,306.9 um2
utilization (core less macros)             51.0%                  51.1%
accumulator channel / lane channel         56.5% / 59.1%          53.1% / 60.2%
SLVT share                                 5.2%                   2.2%
global placement overflow                  0.0999                 0.0997
setup WNS / TNS at SS                      -292.1 ps / -47.2 ns   -239.9 ps / -45.3 ns
failing setup endpoints                    487                    468
hold WNS at SS (before repair)             -50.5 ps               -62.2 ps
=========================================  =====================  =====================

The trial's figures are with its own constraints, which charged 60 ps to every internal path. The placed area
came within 1.3% of the outline's estimate (7,402.7 um2).

From the timing report::

  wns max -239.9
  tns max -45270.1
  worst slack min -62.2
  setup violations: 468

Cause
-----

The worst 400 endpoints fall into a few families, all ending in the first stage of an FP32 adder or in the
multipliers:

==================  =========  ============================================================================
worst slack (ps)    endpoints  start and end
==================  =========  ============================================================================
-239.9              63         accumulator drain select into the four read-modify-write adders
-204.7              13         third level of the dot-product tree
-197.9              22         accumulator update valid into the four read-modify-write adders
-171.8              184        operand rotate into the Booth multipliers
-109.3              16         second level of the dot-product tree
-104.0              5          adder sum into the dS multiply
-67.8               51         adder sum into the SiLU table index
==================  =========  ============================================================================

The adder's first stage is 19 to 28 cells deep, and where its operands pass a select that fans out to four adders,
the placer adds 8 or 9 buffers (about 250 ps) in front of it. The rotate of the operand beat feeds the Booth
recoders in the same cycle. Both need pipeline cuts in the RTL.

The lane channel sits 7 points above the accumulator channel. The accumulator channel could lose about 1 um to
the lane channel at the next outline change, which is left until the RTL has met timing.

Floorplan check
---------------

The flow checks passed in both modes on this placement, and the utilization lay inside the target, but the
floorplan check failed::

  utilization 51.1% (target 52% +- 3)
  FAIL: supply port VSS on M1, planned M6
  FAIL: supply port VDD on M1, planned M6

The new rows above and below the stacks reached the die's outer edge, and the grid made supply pins of their M1 and
M2 rails there (35 a net on each layer). The core now starts 0.54 um inside the outer edge, and the outer column of
memories stands on the core's edge, so the lane channel is 0.54 um narrower (38.18 um).

After the fix
-------------

The partition was placed again with the core moved in and with newer RTL (424 more flops), in which neither the
accumulator's selects nor the operand rotate are among the worst paths any more. A copy of the repository placed in
continuous integration gave the same figures:

=========================================  =====================  =====================
figure                                     rtl1                   rtl3
=========================================  =====================  =====================
core (um)                                  130.14 x 191.16        129.60 x 191.16
placed cells (no taps) / flops             57,124 / 5,989         56,542 / 6,413
standard-cell area with taps               7,306.9 um2            7,333.0 um2
utilization                                51.1%                  51.6%
accumulator channel / lane channel         53.1% / 60.2%          56.6% / 59.6%
setup WNS / TNS at SS                      -239.9 ps / -45.3 ns   -214.6 ps / -15.2 ns
failing setup endpoints                    468                    261
hold WNS at SS (before repair)             -62.2 ps               -51.3 ps
floorplan check                            failed (supply pins)   passed
=========================================  =====================  =====================

The worst family is now the dot-product tree's output feeding the read-modify-write adders' first stage in the
same cycle (-214.6 ps, 57 endpoints), then the tree's third level (-205.3 ps) and the first Booth operand
(-157.0 ps).

Not checked
-----------

No clock tree, hold repair or routing was run. The SRAM views are typical only (10% derate), so their paths are
estimates.
