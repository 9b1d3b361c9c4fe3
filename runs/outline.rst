Partition outline from the complete RTL
=======================================

The outline of ``atb_part`` was set again from the first synthesis of the complete RTL at LANES = 8 (run
``atb_part`` of ``make part-synth``, slang reader, SS Liberty, LVT only). The first cut (134.46 x 172.8 um) had
been sized from RTL without the SiLU unit, and it gave a cluster of 319 x 364 um, an aspect of 1.14 against the
specification's 1.3.

Synthesis
---------

=========================================  ============
figure                                     value
=========================================  ============
cells                                      51,045
logic cells (no buffers or ties)           47,324
flops                                      5,989
buffers and ties                           3,721
standard-cell area                         6,158.5 um2
macro area (13 macros)                     10,573.7 um2
=========================================  ============

Cell area at placement
----------------------

The placed area is estimated from synthesis with the growth that the first-cut placement showed:

=========================================  ============  =======================================================
item                                       um2           basis
=========================================  ============  =======================================================
synthesis                                  6,158.5
scan flops                                 436.6         5,989 x 0.0729 (SDFHx1 over DFFHQNx1)
placement repair                           683.6         11.1% of synthesis, as in the first-cut placement
taps                                       124.0         114.2 um2 on the first cut, scaled by core area
total                                      7,402.7
=========================================  ============  =======================================================

At 52% this needs 14,236 um2 of free core, so 24,810 um2 of core with the macros.

Outline
-------

The cluster places the partitions 2 x 2 with 5 um channels at the die edges, an 8 um channel between the rows and
a 40 um spine, so its aspect is (2H + 18) / (2W + 50) for a partition of W x H. An aspect of 1.3 gives
H = 1.3 W + 23.5. The core is the die less 0.54 um at the outer and spine edges and 1.08 um at the north and south
edges, so (W - 1.08)(1.3 W + 21.34) = 24,810, and W = 130.8 um. The width is rounded to the 0.54 um grid of the
previous cut and the height to the 0.27 um row:

=========================================  ==================  ==================
figure                                     first cut           this outline
=========================================  ==================  ==================
die (um)                                   134.46 x 172.80     130.68 x 193.32
core (um)                                  133.92 x 170.64     129.60 x 191.16
core area less macros (um2)                12,278.5            14,200.6
estimated utilization                      (51.0% placed)      52.1%
accumulator channel (um)                   21.60               20.52
lane channel (um)                          41.42               38.18
rows above / below the stacks (um)         none                9.66 / 9.18
cluster (um)                               319 x 364           311.36 x 404.64
cluster aspect (height over width)         1.14                1.30
=========================================  ==================  ==================

The memory stacks stay 168 um tall and are centred on the core, so the new height goes into rows above and below
them, 2.16 um clear of the memories. The two channels keep about the first cut's ratio (the accumulator channel
35.0% of the channel width, against 34.3%), because the new rows add room beside both. The outer column stands on
the core's edge, 0.54 um inside the die: a first placement with it on the die's edge had rows reaching the edge in
the new bands, and their rails became M1 and M2 supply pins there (the floorplan check failed on them). The Q/dO window runs from 77.22 to
116.82 um, with its centre 0.36 um above mid-height, where the spine pin block is centred.

Check
-----

The placed utilization and the utilization per channel are in the record of the placement of the complete RTL.
