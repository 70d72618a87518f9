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
At the clock tree, the flow's estimate of the registers of both levels was 4.043 to 4.510 ns (skew 0.467 ns) at slow and 1.711 to 1.961 ns (skew 0.251 ns) at fast, against 4.029 to 4.691 ns (0.662 ns) in the 4-row attempt, which had the corrected arrival figures too. The routed tree came out wider than either estimate (below).
The wall times were 16 min for placement, 4 min for the clock tree, 6 min for global route, 52 min for detailed route and 6 min for the final database and GDS.

ECO rounds
----------

Each round starts from sign-off's extraction of the round before (the first from the routed layout).
The middle columns give the ECO's own timing on sign-off's extraction of each row's layout, with the flow's slew limit of 0.75 ns, and the last column gives sign-off's ``electrical`` check on it.

========== ======================================== =============== ============= =============== ===========================================
round      settings                                 setup (ns)      hold (ns)     slew misses     sign-off on the result
========== ======================================== =============== ============= =============== ===========================================
routed     \-                                       +0.384          -0.075        441             \-
first      scan ports, slow nets over 0.6 ns        +0.425          +0.019        122             electrical 11 of 19: 18 memory data pins over 0.595 ns, one memory output at 64.63 fF
second     slow nets, ``flow/ponagg/eco_edits.tcl`` +0.550          +0.026        16              electrical 17 of 19: the test-mode repeater's input at 2.846 ns
third      slow nets, test-mode repeaters           \-              \-            \-              electrical 19 of 19, slack 42 of 42
========== ======================================== =============== ============= =============== ===========================================

The first round rerouted 2,479 nets (194 cells resized, 48 hold buffers, buffers at the memories' pins and beside slow drivers) and took 47 min.
Sign-off's extraction of its result left 18 of the right window memory's data inputs over their 0.595 ns limit, which the flow's 0.75 ns does not see, and one output of the left window memory at 64.63 fF against 64 fF, which the ECO's own timing finds within the limit.
The second round buffered the memory pins that its timing finds over their limits, and ``flow/ponagg/eco_edits.tcl`` puts a buffer on that output.

The test-mode net then drove its western repeater from the east edge, 4,000 um away.
``flow/ponagg/test_mode_repeaters.tcl`` had asked the resizer for each buffer by the name it gave it, but ``insert_buffer`` appends a number to the name, so the script found no input pin after the first buffer (four STA-0363 warnings in the clock tree stage's log, and in the closing build's fourth round) and the other three were never joined.
The script now takes the instance that ``insert_buffer`` returns and stops when it has no input pin.
The third round ran the fixed script on the second round's database and rerouted 103 nets in 16 min.

Whole sign-off run
------------------

Run "top on the final views, ECO 3" is ``signoff run signoff/ponagg.toml --record`` on the third round's database.
``macros`` passes, since the layout was made with the abstract that sign-off compares, and so do ``electrical`` (19 of 19) and ``slack`` (42 of 42).
One check fails:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 528 s
           fail slew/func/typ_1p20V_25C: 209.9 ps (at most 150), u_merger.skid_keep[11]$_DFF_P_/CLK; 9 of 6956 pins over

The merger's 308 skid registers lie from x = 1,960 to 3,020 um, most near 2,000 um and 51 beyond 2,500 um, and their gated clock ``u_merger.skid_clk`` comes from a gate at 2,497 um.
The tree builder hangs some of the far ones on leaf buffers near the gate: ``clkbuf_5_21__f_u_merger.skid_clk`` at x = 2,250 um drives five registers at 2,667 to 3,015 um, and the longest leaf net of the tree reaches 904 um.
The clock tree stage's database already has these nets, so the rounds did not make them.
A trial of the clock tree stage with ``-sink_clustering_max_diameter 100`` built the same leaf nets (43 clock nets with a sink over 200 um from the driver, against 41, and the same 904 um worst), so the limit is not the cure.
The next build needs the skid registers kept together near the egress pins, or the long leaf nets split after the tree, ahead of timing repair.

Flat timing, clock tree, correlation and stage margins
------------------------------------------------------

``scripts/timing_checks.sh`` ran flat timing and the clock tree on both levels' sign-off netlists and extraction (the partition's from its closing build), and ``scripts/correlation.tcl`` and ``scripts/stage_margins.tcl`` ran on this build.

=============================== ======================== ========================
figure                          closing build            this build
=============================== ======================== ========================
flat setup, slow                +0.027 ns                +0.027 ns
flat setup, fast                +2.767 ns                +2.669 ns
flat hold, slow                 +0.018 ns                +0.093 ns
flat hold, fast                 -0.039 ns                -0.008 ns
top registers, slow             4.314 to 4.871 ns        4.227 to 4.955 ns
flat insertion and skew, slow   4.871 ns, 0.697 ns       4.955 ns, 0.728 ns
flat insertion and skew, fast   1.989 ns, 0.300 ns       2.035 ns, 0.326 ns
correlation at global route     90.2% (final alone)      96.6% (final alone)
stage margins measured          0.87, 0.58, 0.34 ns      0.95, 0.65, 0.33 ns
=============================== ======================== ========================

The flat setup endpoints are inside the partitions, so they do not change.
The fast hold misses are the same ingress data inputs into ``u_ingress.held_words`` (8 endpoints, TNS -0.040 ns): the flat budget takes the mean arrival of every register (1.81 ns in the partitions), the top's own sign-off that of its own registers (1.84 ns), and the top holds them by +0.03 ns.
The corrected partition arrival brought the top's registers to the partitions' mean (4.502 against 4.42 to 4.46 ns at slow), but their own spread grew from 0.556 to 0.728 ns, which sets the flat skew.
Correlation counts the 1,000 worst setup endpoints of sign-off's timing of the final layout whose global-route estimate lies within 0.35 ns (median +0.124 ns, 5th to 95th percentile -0.118 to +0.312 ns).
Each stage keeps its measured margin in sign-off's constraints (+1.163, +0.796 and +0.672 ns), while the flow repaired to the table of the closing build (1.27, 0.91 and 0.77 ns) and reached +1.260, +0.862 and +0.666 ns in its own timing.
The measured table was not written over ``flow/ponagg/margins.tcl``, which this build used.

The project's other checks ran on the final layouts with the scripts directly: ``scripts/scan_shift.sh`` flushed a pattern through all 21 chains of the top and 4 of the partition (PASS, 218 s), ``scripts/four_state.sh`` found every control output known 196 cycles after reset in both netlists, and ``scripts/topmetal2_spacing.py`` found no TM2.bR violation (widest line 4 um).
