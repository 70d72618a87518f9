Top: global route over the top strip
====================================

The top was placed on the partition's routed views, given its clock tree, and globally routed (run "top on the routed partition", 8 threads).
The clock tree is an H-tree from the ``core_clk`` pin to the four partition clock pins, and a second H-tree over the top strip whose taps are delayed to start where the partitions' registers do.
Its own estimate after the tree:

=============================== ==================== ====================
figure                          slow                 fast
=============================== ==================== ====================
partition clock pins            1.838 to 1.849 ns    0.826 to 0.833 ns
top registers (6,674)           4.112 to 4.418 ns    1.806 to 2.028 ns
top memories                    4.318 to 4.370 ns    1.903 to 1.920 ns
insertion and skew, both levels 4.112 to 4.418 ns,   1.806 to 2.043 ns,
                                skew 0.306 ns        skew 0.237 ns
=============================== ==================== ====================

The partition's registers are counted there from the clock pin's arrival plus the partition's own range, not by flat timing.
In ``func`` mode with the sign-off constraints the top then read WNS -0.35 ns and TNS -0.82 ns on placement estimates.

Global route did not converge: after 15 of 30 passes it still had 12,680 horizontal overflow, and each pass took over a minute.

.. code-block:: text

   y (um)   overflow per 200 um column, x = 1,200 ... 3,000 um
   2000       66   63  135   80    .  358  289   79
   1900       16   82  333  132    .  602  535   20
   1600        8   51  277   86    .  571  547   50
   1100        .    .    .    .  192  336  336  324

The overflow lies across the top strip on both sides of the east context memory, and spills onto partition 2, where the top has no horizontal layer at all.
The placer had warned of it (routability: final weighted congestion 1.1995, target not reached).
The nets in it include the egress data, whose drivers stood at x = 3,064 to 3,361 um, about 1,000 um east of their pins at the centre.
Held within 880 um of the centre by a placement region, the merger made the global placer diverge (GPL-0305), because it counts every memory of the strip against the region's free area (run "top with the merger held near").
With its 155 egress registers fixed under their pins, the merger's other 2,963 registers were still placed around x = 3,343 um, and the placer's congestion estimate was unchanged at 1.1995 (run "top with egress anchors").

The merger is not pulled east by its nets.
Counting the pins on the nets of its registers (placed top, fanout up to 40), its strongest ties outside itself are to the ingress serializers (497), the bonding context pipeline (582) and the reorder engine (382), all of them west of it, near the centre.
The placer put it in the east because the strip had little room nearer: the movable cells take 683,764 um2, 55.3% of the 1,236,864 um2 that the partitions and memories leave free (the strip, the 15 um row strip and the gaps), against a placement density of 0.60, so the placer spreads them over nearly all of it, and the centre is taken by the bonding pipeline, the reorder engine and the ingress.
Its routability pass stopped short of its target (weighted congestion 1.1995), and only Metal3 and Metal5 run east to west in the strip.

The next step was more row area and horizontal tracks in the top strip.

A taller strip
--------------

The strip was made 540.54 um tall, 143 rows in place of 107 (run "top strip 540 um", 8 threads, same partition views and scripts).
The die is then 4,161.60 by 2,203.74 um, 1.89:1, and the band of rows below the strip's memories grows from about 255 um to about 390 um, which is where every east-to-west wire of the strip runs on Metal3 and Metal5.
The placed top passes the project's floorplan check (``make top-check-floorplan``: 39,896 cells, 713,299 um2, 34.6% of the free area).

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.1106
   [INFO GRT-0096] Final congestion report:
   Metal2          338554         88814           26.23%             0 /  0 /  0
   Metal3          555099        280611           50.55%             0 /  0 /  0
   Metal5          572856        195561           34.14%             0 /  0 /  0
   worst slack max -0.004
   worst slack min 0.017

============================ ==================== ====================
figure                       404.46 um strip      540.54 um strip
============================ ==================== ====================
placer's weighted congestion 1.1995               1.1106
global-route overflow        12,680 (not done)    0, in 8.4 min
setup at global route        \-                   -0.004 ns
hold at global route         \-                   +0.017 ns
register insertion, slow     4.11 to 4.42 ns      4.30 to 4.68 ns
============================ ==================== ====================

Setup and hold are the flow's figures with the flow's constraints, on global-route parasitics.
The placer still stopped short of its own congestion target, but the router found room for every net.
The egress anchors stay in the flow, since they keep the egress registers under their pins at no cost.
