Global route: the port-ID map out of the west channel's mouth
=============================================================

The first global route of the partition overflowed by 1,382 (run "partition global route, 0.3/0.3").
Binning the congestion report's GCells in 50 um squares put the overflow in two places:

.. code-block:: text

   y (um)   x = 0 ... 250 um (west)          x = 250 ... 850 um
   450      5 16  7 12 18                    24 42 42 27 12 18 18
   400     14 44 39 31 38                    48 84 84 54 24 36 36
   350     25 33 51 29 26
   300     34 41 47 57 31
   250     31 22 20 23 15
   200     28 21  2  7  5

The upper rows lie on the BWmap strip, which blocks Metal2 and Metal4, so every vertical wire there is overflow.
The lower rows lie on the port-ID map, where the report gives no horizontal capacity at all ("capacity:0 usage:1").
The port-ID map stood in the north-west corner of band A, directly under the west side channel of the BWmap strip.
Band A's logic could reach that channel only through the 24 um between the map and the strip, so the router sent the crossing wires over the map and over the strip instead, and the east channel took the rest.

The port-ID map now stands in the south-west corner of band A, mirrored so that its pins face north into band A, and the downstream pins start east of it (at 26% of the width instead of 14%).
Both side channels of the BWmap strip now open onto band A's logic.
The floorplan check holds the map to the south-west corner.

=============================== ======================== ========================
figure                          map under the channel    map in the SW corner
=============================== ======================== ========================
placed WNS (slow)               +0.815 ns                +0.515 ns
clock tree WNS / hold           +0.841 / +0.016 ns       +0.818 / +0.018 ns
register insertion, slow        2.19 to 2.58 ns          2.28 to 2.50 ns
register skew, slow / fast      0.39 / 0.22 ns           0.22 / 0.13 ns
global route overflow           1,382                    0
Metal2 / 3 / 4 / 5 usage        \-                       54% / 50% / 18% / 8%
WNS at global route, repaired   \-                       -0.959 ns, then +0.150 ns
=============================== ======================== ========================

The right-hand column is run "port-ID map in the SW corner" (make channel-grt, 8 threads).
Setup read about 1 ns worse at global route than after the tree, on the staging write and assembler paths that cross band B, and the flow's repair at global route closed it with five resized cells.
Metal4 and Metal5 are still lightly used, so the layer adjustments can be relaxed if detailed routing is slow on Metal2.

That run then spent over 45 minutes in the global router's antenna repair, on one thread, in its check of a single net: ``scan_en``, which drove 7,101 scan inputs from the port unbuffered.
The flow had read ``func.sdc``, whose case analysis holds ``scan_en`` at 0, so repair never buffered it.
The flow now reads ``flow.sdc``, which is ``func.sdc`` with the case analysis on ``scan_en`` and ``test_mode`` lifted; sign-off still reads ``func.sdc`` and ``shift.sdc``.

In run "scan enable free in the flow" global route again had no overflow (Metal2 55%, Metal4 20%), with WNS +0.111 ns and hold +0.030 ns after repair, and register insertion 2.29 to 2.56 ns at the slow corner after the tree (skew 0.27 ns).
The router's antenna repair then found 166 violations, inserted 101 jumpers and 114 diodes, and its incremental route stopped with GRT-0232 (congestion too high).
Antennas are now repaired after detailed routing only (``flow/lib/route.mk``).
