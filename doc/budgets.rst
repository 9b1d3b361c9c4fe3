Partition port budgets
======================

The partition ``atb_part`` is hardened once and placed four times in the cluster. Its ports face either the spine,
where every input and output is registered next to its pin on both sides, or the return bus, whose station sits at
mid-height. The budgets below are the port delays of the partition's own constraints
(``constraints/atb_part/``). Like the cluster's, they count from the mean clock arrival at the partition's
registers, and ``signoff/atb_part.toml`` holds the constraints to them in both modes.

Cluster clock tree
------------------

The partition's clock port is reached through the cluster's own tree. The partition is timed with one source
latency on its clock, at the middle of the tree's window for the corner, so paths inside the partition see none of
the window. A port path starts or ends at a register of the cluster on another branch of that tree, so it carries
the whole window: the window's width is added to the maximum delay of every port and taken from its minimum
delay, which is 0 in the budgets below. A partition that meets setup and hold with these delays keeps them in the
cluster as long as the cluster's tree stays inside the window.

The clock enters at the south edge of the spine and travels about 280 um to the clock pins of the north
partitions, at mid-height of their spine edge. A trunk of BUFx12f with a stage every 70 um takes five stages.

.. list-table:: Tree latency estimate
   :header-rows: 1

   * - corner
     - BUFx12f stage at 18 fF (ps)
     - 70 um of M5 (ps)
     - five stages (ps)
     - early (ps)
     - late (ps)
     - source latency (ps)
     - width (ps)
   * - SS
     - 29
     - 9
     - 190
     - 160
     - 220
     - 190
     - 60
   * - TT
     - 21
     - 9
     - 150
     - 125
     - 175
     - 150
     - 50
   * - FF
     - 16
     - 9
     - 125
     - 105
     - 145
     - 125
     - 40

Stage delays are read from the LVT Liberty of each corner. The wire delay uses the platform's M5 resistance and
capacitance (19.3 ohm/um and 0.17 fF/um). The window is the estimate less and plus 15%: 5% of on-chip variation
on each of the two branches, and 10% for the cluster's balancing of the partitions against its own registers. All
figures are estimates until the cluster's tree is built, and the measured latency must then lie inside the window.
The constraints choose the row by the corner's role and take the slow row where no role is given. At SS a
spine input is therefore written with a maximum delay of 0.555 + 0.060 = 0.615 ns and a minimum of -0.060 ns.

An earlier form of the constraints gave the early and late ends of the window as early and late source latency.
Before the tree is built no common path removes that difference, so every path inside the partition was charged
the full 60 ps at SS. With one source latency the internal setup and hold slacks of the same placement rose by
exactly 60 ps and the port slacks stayed the same, as the run record of the first-cut placement shows.

Spine ports
-----------

A spine path runs from a register at one pin to a register at the other. At SS the launch takes about 50 ps
(DFFHQNx1 clock to output, derated), up to 60 um of M4 with one BUFx4 about 35 ps, and the capture setup about
15 ps. Either side needs little, so the period is split in half.

.. list-table:: Spine budgets
   :header-rows: 1

   * - ports
     - direction
     - max (ns)
     - min (ns)
   * - ``opi_valid``, ``opi_kind``, ``opi_data``
     - input
     - 0.555
     - 0
   * - ``rso_ready``, ``ctl_index``, ``core_rst_n``
     - input
     - 0.555
     - 0
   * - ``rso_valid``, ``rso_last``, ``rso_data``
     - output
     - 0.555
     - 0
   * - ``sts_tile_ready``, ``sts_busy``, ``sts_stall``
     - output
     - 0.555
     - 0

After 33 ps of setup uncertainty and the 60 ps tree window at SS, the partition keeps about 460 ps for a path of
about 40 ps between pin and register, and the cluster keeps 555 ps for a path of about 85 ps. The tables give the
budgets, and the constraints add the tree window to them as described above.

Return bus
----------

The bus passes one station in each partition, so the path from the north partition's station to the south
partition's station crosses half of each partition (97 um of M5 in a partition 193 um high) and a plain channel of
at most 10 um, within one period. The two halves get equal budgets, and their sum covers the period and the
channel (about 9 ps).

.. list-table:: Return bus budgets
   :header-rows: 1

   * - ports
     - direction
     - max (ns)
     - min (ns)
   * - ``ft_in_valid``, ``ft_in_data``
     - input
     - 0.560
     - 0
   * - ``ft_out_valid``, ``ft_out_data``
     - output
     - 0.560
     - 0

Inside the partition each half keeps about 460 ps at SS. The 97 um of M5 take about 15 ps of wire delay (1.87 kohm
and 16.5 fF), and two buffers about 60 ps.

The budgets also hold at the cluster's edges. Data from ``emb_w_in`` and ``emb_e_in`` arrives at 0.445 ns plus the
channel, inside the 0.560 ns that the partition allows. A south partition's ``ft_out`` is valid at its pin
0.551 ns after the clock, so ``emb_w_out`` and ``emb_e_out`` see it after 0.551 ns plus the channel, before the
0.666 ns that their 0.445 ns output delay leaves.

Hold and minimum delays
-----------------------

Every minimum delay is 0 less the tree window's width. Each input then carries that width (60 ps at SS, 40 ps at
FF), the 8 ps hold uncertainty and the register's hold time, and the partition's hold repair covers this at its pin
registers. In the cluster the earliest arrival is at least the launching register's clock to
output delay, so the minimum of 0 is on the safe side.

Scan ports, drivers and loads
-----------------------------

``scan_in`` and ``scan_out`` get 65% of the period in each direction. Each chain crosses the partition edge
through a lockup latch of the cluster, which is open in the low phase of the clock, so a bit reaches
``scan_in`` half a period after the edge plus the latch and the wire (687 ps of the 1,111 ps at SS in flat timing
with ideal clocks, 62%), and a bit from ``scan_out`` must reach the next latch before the edge that closes it
(704 ps used at SS, 63%). With 40%, the share of the cluster's own scan ports, both missed by about 200 ps at
SS and by about 1 ns in shift. ``scan_en`` and ``scan_mode`` keep 40% and are held by case analysis in both modes (0 in func, 1 in shift). Every input is
driven by BUFx4_ASAP7_75t_L and every output carries 15 fF, which covers up to 60 um of the cluster's wire and one
register pin.

Timing views
------------

The timing views of the partition for the cluster are written with the Tcl variable ``timing_view`` set to 1.
The constraints then leave out the tree's source latency, its window in the port delays and the input drivers,
because the cluster adds its own tree and its own drivers.
