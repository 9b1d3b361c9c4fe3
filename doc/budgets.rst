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
delay, which is 0 in the budgets below, and an input's minimum delay also counts the launching register's clock
to output (see Hold and minimum delays). A partition that meets setup and hold with these delays keeps them in the
cluster as long as the cluster's tree stays inside the window.

The window was first estimated from a trunk of five BUFx12f stages along the 280 um from the spine's south edge to
the north partitions' clock pins (190 ps at SS, 150 ps at TT and 125 ps at FF, less and plus 15%). The cluster's
built tree (run top-route6, flat timing on the extracted netlists of both levels) put the four clock pins later
than that, at 234 to 253 ps at SS and 145 to 172 ps at FF, so the window now holds the measured pins with at least
18 ps to spare at each end. The typical row lies between the two, at the fraction of the way from FF to SS that
the estimate gave.

.. list-table:: Cluster tree window
   :header-rows: 1

   * - corner
     - clock pins measured (ps)
     - early (ps)
     - late (ps)
     - source latency (ps)
     - width (ps)
   * - SS
     - 234 to 253
     - 215
     - 275
     - 245
     - 60
   * - TT
     - not measured
     - 165
     - 225
     - 195
     - 60
   * - FF
     - 145 to 172
     - 130
     - 190
     - 160
     - 60

The constraints choose the row by the corner's role and take the slow row where no role is given. At SS a spine
input is therefore written with a maximum delay of 0.555 + 0.060 = 0.615 ns. Flat timing checks that each copy's
clock pin lies inside the window of its corner, so a cluster tree that moves out of it fails there.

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

An input's earliest change at the partition pin follows the cluster's launching register by at least its clock to
output delay. The fastest of the cluster's flops, DFFHQNx1 and SDFHx1 at FF with the smallest load in their tables,
take 28 ps, or 26.6 ps with the early derate of 0.95, so the constraints count 25 ps. The minimum input delay is
25 ps less the window's width, -35 ps at every corner. An output's launching register is the partition's own, so
its minimum delay is 0 less the width, -60 ps. The partition's hold repair covers these at its pin registers, with
the 8 ps hold uncertainty and the register's hold time on top. The budgets table above keeps a minimum of 0,
which the constraints meet, since they are written at or below it.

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
because the cluster adds its own tree and its own drivers. The views' check arcs take the on-chip-variation derates
that ``write_timing_model`` leaves out (``doc/integration.rst``, Timing views of the partition).
