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
