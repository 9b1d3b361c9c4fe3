RTL freeze
==========

The RTL of both levels is frozen at commit 32070b3 ("Register the masked dQ partials and use three-stage
adders in the reduction"), the last commit that changed ``rtl/``. From here on an RTL change needs a reason
from a report, a review or a failing test, and names it in its commit message.

What the freeze rests on
------------------------

- The cluster testbench passes 11 of 11 runs on this RTL with every result compared bit for bit against the
  reference model (``tile_cycles`` 20,553 against 20,608 allowed, ``acc_stalls`` 96 on the ragged
  workload); the sign-off ``bench`` group of both levels runs it in CI.
- Coverage: cluster 99.5% of lines and 98.5% of branches, partition 99.5% and 98.8%
  (``doc/verification.rst``), against 90% for both.
- The placed partition missed setup at SS by 3.5 ps (run route1, ``runs/atb_part_route.rst``), which the flow's
  repair after the tree closed; the placed cluster met setup by 31.1 ps with ideal clocks
  (``runs/vortex_atb_place.rst``). No timing report since has pointed at the RTL.
- The mutants that still survive are listed in ``doc/verification.rst`` with the test that each needs. They
  call for better tests, not for RTL changes.

Outlines
--------

The outlines come from 52% utilization of the partition's free core and an aspect of 1.3 for the cluster
(derivation in ``runs/outline.rst``). They are unchanged since that record and are frozen with the RTL:

===========================  ====================  ================================================
level                        die (um)              core and notes
===========================  ====================  ================================================
``atb_part``                 130.68 x 193.32       core 129.60 x 191.16 (0.54, 1.08 to 130.14, 192.24),
                                                   13 memories in four columns
``vortex_atb``               311.36 x 404.64       aspect 1.30, four partitions 2 x 2 (nw and sw R0,
                                                   ne and se MY) about a 40 um spine
===========================  ====================  ================================================

The partition's memory stacks now have 0.54 um between memories (the floorplan of commit baea4a9), which moves
no outline: the columns grow from 168.0 to 169.62 um inside the same core.

Cluster reset handling
----------------------

The top's reset handling changed after the freeze, for four faults that the testbench and the reset-order check
showed. The partition's RTL is unchanged, so the partition stays frozen at commit 32070b3 and the forwarding
patches apply as before.

- The AHB-Lite bridge took ``bus_reset_n``, which its synchronizer asserts between ``hclk`` edges, into its
  request, state and payload registers, so at the edge of an assertion the request could rise while only some
  payload flops loaded. ``make reset-order`` reported 7 registers of the bridge and 60 endpoints of the spine
  reached this way (67 endpoints, 555 bits). Each synchronizer output now feeds only registers that retime it
  (``bridge_reset`` on ``hclk``, ``spine_reset`` on ``clk_core`` for the spine and the partitions), and the check reports none.
- A transfer captured while the bridge was in reset and then dropped ended with OKAY and had no effect, and a
  transfer whose data phase was open when ``hresetn`` fell ended with OKAY, a read with the previous read's
  data and a write sometimes lost. Both now end with a two-cycle ERROR, and the bridge's responses are decoded
  from its state alone.
- ``op_tready`` and ``res_tvalid`` kept their value into the first ``clk_core`` edge of a core reset, so a beat
  could move while the core was in reset. Both are now gated by the core synchronizer's output.

The cluster's layout and sign-off (top-route10-eco3) were made on the RTL before this change and do not stand
for it.
