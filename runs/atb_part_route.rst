Clock tree, routing and GDS of the partition (route1)
=====================================================

The partition of RTL commit 65420a1 was taken from synthesis to GDS with the flow of commit 93f4c3c
(`make part-final NUM_CORES=8`). From the clock tree on, timing repair saw the slow and the fast corner in one
session, with a setup margin of 5 ps and a hold margin of 8 ps.

Clock tree
----------

Two attempts on the placement of run rtl4 came first, in a scratch folder whose logs were lost with the
machine's cache; their figures are from the notes taken then. In the first, the SRAM clock pins sat on the
register leaves and hold repair stopped without buffers at about 12,000::

  [ERROR RSZ-0060] Max buffer count reached.

Its hold misses fell into four groups: port inputs (318 endpoints, worst -74 ps) and outputs (261, -26 ps),
because the minimum port delays took the slow corner's 60 ps window of the cluster tree into a session that
judges hold at the fast corner; SRAM inputs (572, -44 ps), which need 50 ps of hold while the gated data
registers were clocked about 30 ps before the tree reached the SRAMs; flop-to-flop paths between gated and free
branches; and scan hops between distant leaves. The second attempt stitched the chains again after the tree in
the order of the clock leaves and hung each SRAM clock two levels above its nearest leaf. It needed 7,357 hold
buffers, and setup fell to -102 ps where hold buffers landed on the spine input paths.

Route1 then took the fast corner's 40 ps window for the flow's minimum port delays (sign-off reads each corner
with its own), and hung each SRAM clock pin on a BUFx8 of its own that taps the register tree four levels above
its nearest leaf, so that the SRAM clock runs ahead of the registers that feed it.

=====================================  ==================  ==================  ====================
figure                                 first attempt       second attempt      route1
=====================================  ==================  ==================  ====================
SRAM clock tap above the nearest leaf  on the leaf         2 levels            4 levels, own BUFx8
chains stitched again after the tree   no                  yes                 yes
hold endpoints after the tree          not recorded        not recorded        1,203 (worst -94.2 ps)
hold buffers                           about 12,000, then  7,357               2,466
                                       RSZ-0060
setup WNS after hold repair (SS)       not reached         -102 ps             +5.0 ps
=====================================  ==================  ==================  ====================

Global route
------------

The first global route of route1 ended with two gcells over capacity, both on M4 at the spine pin block on the
east edge::

  M4              386590        120318           31.12%             1 /  0 /  2
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
  [ERROR GRT-0116] Global routing finished with congestion.

The pin block fills its gcells on M4 while the layer as a whole is 31% used, so M4 alone is now derated by 0.15
for global routing (``flow/atb_part/grt_pre.tcl``). The second global route had no overflow::

  M4              430866        115199           26.74%             0 /  0 /  0
  Total          2190095        851027           38.86%             0 /  0 /  0

Repair at global route found 330 setup endpoints (worst -28.0 ps) and 260 hold endpoints, and ended at +5.1 ps
setup and +8.1 ps hold in the flow's own timing, with 160 buffers, 694 resized cells and 347 hold buffers.
