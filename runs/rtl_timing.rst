RTL changes for the slow corner
===============================

The placement of the complete RTL (run rtl1) missed setup at SS by 239.9 ps on 468 endpoints. Every failing
path ended in the first stage of an FP32 adder, in the dot-product tree or in the four accumulator adders, or ran
into the multipliers from the operand rotation. The RTL was changed in two rounds and judged by synthesis with
the flow's settings and OpenSTA at SS with ideal clocks, because each placement takes about 20 minutes.

Cause
-----

The two-stage adder did compare, swap, align and a 28-bit add in its first stage. Its sum was written as a
three-operand add with a carry-in word, which Yosys maps to a ripple of full adders (the MAJx2 chain in the
report below) instead of the flow's prefix adder::

  u_acc_rmw.g_adder[1].u_add.total[25] (net)
  u_acc_rmw.g_adder[1].u_add.total_q[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1502.14   data arrival time
  1210.07   data required time

The accumulator's operand select fanned out from one valid flop to all four adders, and the multipliers took
their operands straight from the rotation muxes.

Fix
---

- The sum and the difference are written as two-operand adds, and stage 1 aligns both operand orders beside the
  magnitude compare. Stage 2 rounds from exponent cases worked out ahead.
- The dot-product tree uses a three-stage adder (``atb_fp32_add3``), so MID_LATENCY is 8 and TOP_LATENCY 11 at
  8 lanes. The accumulator adders stay at two stages, because the read-modify-write timing (R, D, A1, A2, H, W)
  is part of the specification.
- Operands are registered ahead of the multipliers, the group select is registered once per accumulator adder,
  the dS multiply has a register after its Booth compressor and the SiLU unit one before its rounding.

Every change was checked bit for bit by the arithmetic unit tests against the reference model, by the
partition's stall counts against the model, and by the cluster testbench in the sign-off bench run.

=========================================  ===============  ===============  ===============
synthesis STA at SS                        rtl1 RTL         first round      second round
=========================================  ===============  ===============  ===============
setup WNS                                  -210.3 ps        -94.5 ps         +9.7 ps
setup TNS                                  -45.2 ns         -2.8 ns          0
failing endpoints                          460              80               0
cells                                      51,058           53,115           52,566
full tile (testbench workload run)         20,541 cycles    20,545 cycles    20,551 cycles
=========================================  ===============  ===============  ===============

The accumulator's select paths moved by 40 to 60 ps between syntheses of nearly the same RTL, so the +9.7 ps is
no structural margin. Placed at four threads (run rtl4 in the table of runs), the same RTL reads -134.6 ps,
TNS -4.85 ns and 131 failing endpoints at SS, against -214.6 ps for the RTL before the second round (run rtl3).
The worst path now starts at the tree's second-level output (``u_dot_array.add_2[0].u_add.sum``) and ends in the
first stage of an accumulator adder (``u_acc_rmw.g_adder[0].u_add.total_q``), and the placement repair chose no
SLVT cell. Decoding the key and chunk selects a cycle earlier from the array's input tag gave
-20.4 ps on a variant that was neither simulated nor adopted. The placed figure of the final RTL is in the table
of runs.
