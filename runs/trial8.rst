First-cut placement at eight lanes (trial8)
===========================================

The partition was placed once on the first-cut outline (134.46 x 172.8 um) with LANES = 8, before the SiLU unit
and the dS multiply were written. Both were replaced by registered stand-ins of the same ports. The flow ran from
synthesis through detailed placement at four threads in about 17 minutes. Timing was read at SS with placement
parasitics and ideal clocks.

=========================================  ===========================
figure                                     value
=========================================  ===========================
placed cells (no taps)                     48,296
standard-cell area with taps               6,257.9 um2
utilization (core less macros)             51.0%
accumulator channel / lane channel         56.5% / 59.1%
global placement overflow                  0.0999
setup WNS / TNS at SS                      -292.1 ps / -47.2 ns (487 endpoints)
hold WNS at SS                             -50.5 ps (6,159 endpoints, before repair)
=========================================  ===========================

The worst path runs from the accumulator's update valid through five buffers to the operand select of the four
read-modify-write adders, then through the first stage of ``atb_fp32_add``::

   0.0  220.0   clock network delay (ideal)
  55.3  275.3 v u_acc_rmw.a_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
 121.5  575.4 ^ place16209/Y (BUFx5_ASAP7_75t_L)
  27.1 1502.1 ^ _48794_/Y (XNOR2x2_ASAP7_75t_SL)
 160.0 1271.0   clock network delay (ideal)
      -292.1   slack (VIOLATED)

Cause
-----

Two causes add up. The constraints gave the cluster tree's window as early (160 ps) and late (220 ps) source
latency. With ideal clocks nothing credits a common path, so every register-to-register path lost the full 60 ps.
The remaining 232 ps are in the RTL: one valid register drives the operand select of all four adders (about
300 ps of fan-out before the first adder gate), and the adder's first stage is about 30 levels deep.

Fix
---

The constraints now give one source latency at the middle of the window, and add the window's width to every
port's maximum delay and take it from every minimum delay. The same placement was timed with both forms:

================================  ==================  ==================
worst slack at SS (ps)            early/late latency  one latency
================================  ==================  ==================
register to register, setup       -292.1              -232.1
register to register, hold        -37.6               22.4
input to register, setup          102.7               102.7
input to register, hold           -50.5               -50.5
register to output, setup         96.2                96.2
register to output, hold          42.0                42.0
================================  ==================  ==================

Internal paths gain exactly the 60 ps, and port paths keep the budget they had. The adder depth and the valid's
fan-out remain, as the placement of the complete RTL shows.

Not checked
-----------

The stand-ins carry no logic, so the SiLU unit's paths and area were not seen. No clock tree was built and no
routing was run.
