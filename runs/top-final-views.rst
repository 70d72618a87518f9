Top on the partition's final views
==================================

The closing build placed and routed the top against an abstract that the partition's floorplan gave, so that both levels could be built side by side.
Sign-off holds a top to the LEF that its layout was made with, and the final abstract's obstructions start at x = 0.335 um where the early one's started at 2.88 um, so ``macros`` failed.
This build takes the top through its flow again, from synthesis, against the partition's final views (LEF, Liberty at three corners and GDS from its second ECO round), in the flow's own order.
The partition, its views and the RTL are unchanged.
Every figure is at the slow corner unless it says otherwise, and the flow ran at 12 threads.

Changes before the build
------------------------

* ``CHANNEL_CLOCK_ARRIVAL`` now gives the final partition's register arrivals behind its clock pin (slow 2.15 to 2.45 ns, fast 0.86 to 1.00 ns, from ``make clock-tree`` on the closing build) in place of the early abstract's (2.29 to 2.56 ns). The top's branch is delayed to meet the partitions' registers, so it had started 0.1 ns late, and the top's registers averaged 4.614 ns against 4.35 to 4.45 ns in the partitions.
* The test-mode repeaters are built with the reset feeds, before the clock tree (``flow/ponagg/clock.tcl``), and no longer in an ECO round.

Global route and the south strip
--------------------------------

The first attempt ("top on the final views, 4-row strip") stopped in global route with GRT-0232 after the repair's incremental route.
The first pass had left 74 overflows (Metal2 10, Metal3 47, Metal5 13, Metal4 1), every one in the 4-row strip under the partitions, at x = 800, 1,800 to 1,900, 2,700 to 2,800 and 3,800 um:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:net31334 net:net31451 ... net:net6750 net:net31325
     comment: capacity:8 usage:9 overflow:1
     bbox = (3852.0000, 14.4000) - (3859.2000, 21.6000) on Layer -

The nets are the channel outputs' hold delays and port buffers (``hold31340`` on ``output6758``, ``hold32412`` on ``u_channel3/us_data[2]``), which the strip has to carry along the die.
The early abstract left a 2.88 um band along the partitions' south edge free of obstructions, and the closing build's global route ended with 6 overflows there.
The final abstract blocks that band, and the gcells that overlap the partitions' edge drop to a capacity of 8.
The attempt had first run with a top hold margin of 0.1 ns (71 overflows, with 392 delay cells in the strip after the clock tree), and again with the kit's 0.03 ns (74 overflows), so the margin was not the cause and was dropped.

The strip now has 8 rows (30.24 um), and the TopMetal2 straps moved up with it (offset 25.12 um), so that they still cross each partition where its own sign-off takes its supply feeds (``make feed-points`` finds the partition's table unchanged).
The die is 4,161.60 by 2,090.34 um (1.99:1, 8.70 mm² against the goal of 9.17 mm²).

================================ ==================== ======================
stage (margin in ns)             4-row strip          8-row strip
================================ ==================== ======================
placement (1.27)                 +1.272               +1.260
clock tree (0.91)                +0.800 (0.1 hold)    +0.862
global route, first pass         74 overflows         0 overflows
global route (0.77)              GRT-0232             +0.666
detailed route                   \-                   0 violations, 52 min
================================ ==================== ======================

The slacks are the flow's own, with the fitted layer RC.
At the clock tree, the flow's estimate of the registers of both levels was 4.043 to 4.510 ns (skew 0.467 ns) at slow and 1.711 to 1.961 ns (skew 0.251 ns) at fast, against 4.029 to 4.691 ns (0.662 ns) before the arrival figures were corrected.
The wall times were 16 min for placement, 4 min for the clock tree, 6 min for global route, 52 min for detailed route and 6 min for the final database and GDS.
