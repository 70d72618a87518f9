Top with split clock gates
==========================

The top built on the partition's final views (``runs/top-final-views.rst``) failed sign-off's ``clocks`` check at 9 register clock pins, and flat timing across both levels missed fast hold on the ingress data inputs by 8 ps and slow register skew by 28 ps.
This build takes the same top again from its floorplan with three changes, on the same partition views, RTL and synthesized netlist.
Every figure is at the slow corner unless it says otherwise, and the flow ran at 10 threads.

Cause of the clock slew miss
----------------------------

The merger's skid registers sit behind one clock gate (``u_merger.u_skid_gate``), 129 of them at x = 1,977 to 2,258 um and 25 at x = 2,645 to 3,022 um.
The tree builder clustered the gated net's 154 sinks into 32 leaf nets of five, and put every leaf buffer among the western group, so that five leaf nets drove eastern registers over wires of 451 to 904 um (``clknet_5_23__leaf_u_merger.skid_clk``: buffer at x = 2,259 um, loads to x = 2,996 um).
Those wires gave 209.9 ps of clock slew at the typical corner against 150 ps.
A serializer's shift-register gate (``u_ingress.g_serializer[3]``) had the same shape, 96 registers 1,280 um west of its gate and 32 beside it, with leaf nets of 588 to 659 um; its slew stayed under the limit, but its tap arrived 0.3 ns after the others before balancing.
A clock tree trial with ``-sink_clustering_max_diameter 100`` built the same nets, so the clustering setting is not the cause; the gap between the two groups is.

Changes before the build
------------------------

* ``flow/ponagg/split_gates.tcl``, sourced by ``flow/ponagg/clock.tcl`` before the taps are formed, splits each clock gate's registers at the widest gap in x or y wherever that gap exceeds ``CLOCK_GATE_GAP`` (150 um), repeatedly, and gives every group but the one nearest the gate a clone of the gate, placed at the group's centre, on the same clock and enable nets. The taps then see each clone as a gate of its own, with a tree depth by its register count. On this placement it clones three gates: the skid gate (129 and 25), and the shift gates of serializers 1 (32 and 96) and 3 (96 and 32).
* ``constraints/ponagg/flow.sdc`` repairs hold on the channel, egress and ingress data inputs to 0.05 ns beyond sign-off's budget (``set_input_delay -min -0.05``). Flat timing takes the port budgets from the mean clock arrival of every register of both levels, which at the fast corner lay 0.03 ns earlier than the top's own mean. Sign-off's constraints are unchanged.
* The top's stage margins are the measured ones (``flow/ponagg/margins.tcl``, written by ``make stage-margins`` on the previous build): placement 0.95, clock tree 0.65 and global route 0.33 ns, in place of 1.27, 0.91 and 0.77 ns.

The flow SDC is read by synthesis only as a copy, so the build starts from the floorplan on the previous build's synthesized netlist. A clock tree trial on the previous build's placement, with the split, gave the same clones and a longest leaf net of 338 um.

Stages
------

================ ================ =========================================================================
stage            margin (ns)      result
================ ================ =========================================================================
placement        0.95             +0.960 ns (sign-off's constraints, fitted RC); 18 min
clock tree       0.65             +0.656 ns; hold +0.014 ns; 158 hold buffers; 4.5 min
global route     0.33             +0.317 ns, 0.013 ns short; 0 overflows; 6.6 min
detailed route   \-               0 violations; 64 min
final and GDS    \-               5 min
================ ================ =========================================================================

Global route's repair started at +0.111 ns and stopped at +0.317 ns on ``g_channel[0].u_ports.rd_cmd_page[0]``, a path from ``u_reorder.credits[6]`` to channel 0's port registers at the west end whose launching register is clocked 0.49 ns after the capturing one, through a ``nand3_1`` driving 42 fF at 0.60 ns of slew.
The detailed route was started with that 13 ps shortfall, since the ECO rounds repair against extraction.

The flow's estimate of the clock tree, both levels together (registers of the partitions placed after their clock pins by ``CHANNEL_CLOCK_ARRIVAL``):

====== ============================ ============ ============================== ============
corner this build                   skew (ns)    previous build                 skew (ns)
====== ============================ ============ ============================== ============
slow   4.064 to 4.439 ns            0.374        4.043 to 4.510 ns              0.467
fast   1.711 to 1.856 ns            0.145        1.711 to 1.961 ns              0.251
====== ============================ ============ ============================== ============

The longest leaf net is now 338 um (it was 904 um), and on the routed layout in sign-off's typical extraction the slowest register clock pin sees 96.8 ps (``u_merger.g_entry[2].g_lane[2].u_gate.u_cell/CLK``; an OpenSTA session on ``6_final.odb`` with sign-off's typical SPEF, outside sign-off).

ECO rounds
----------

Each round starts from sign-off's extraction of the round before (the first from the routed layout).
The middle columns give the ECO's own timing on that extraction, with the flow's slew limit of 0.75 ns, and the last column the result.

========== ================================================= =============== ============= =============== ==============================================
round      settings                                          setup (ns)      hold (ns)     slew misses     result
========== ================================================= =============== ============= =============== ==============================================
first      scan ports, slow nets, ``memory_antennas.tcl``    +0.082          -0.014        463             187 diodes; 2,435 nets rerouted in 34 min
second     slow nets                                         +0.317          +0.018        116             7 memory input pins buffered; 248 nets, 15 min
third      slow nets                                         +0.327          +0.031        8               ``A_ADDR[7]`` of the right context table buffered; 70 nets, 35 min at 4 threads
========== ================================================= =============== ============= =============== ==============================================

The routed layout's hold figure is against the flow's constraints, whose ingress, egress and channel inputs carry the extra 0.05 ns.
A whole sign-off run on the second round passed ``clocks`` (16 of 16), ``slack`` (42 of 42), ``lvs`` (12 of 12), ``ir`` and every other check it reached, and failed ``electrical`` on one pin: the right context table's ``A_ADDR[7]`` at 0.6274 ns of slew against its 0.5952 ns, a net that the second round's new wires had made slower.
That run was stopped during ``drc`` once the third round's layout existed.
The third round is now part of the flow (``flow/flow.mk``, ``TOP_ECO3``).

Stricter antenna deck
---------------------

The kit's antenna deck with a driver's diffusion counted as no protection (the copy in sign-off's notes on closing), run with KLayout on one core, marks the same five places on the first round's GDS (49 min) and on the third round's (61 min, beside the whole sign-off run), every one within the 220 that may stand:

=========================== ============ ==========================================================
place (um)                  worst sum    note
=========================== ============ ==========================================================
(2114, 2076 to 2078)        204.93       top strip
(2158, 2065 to 2067)        202.21       top strip
(2661 to 2662, 1668)        202.17       top strip
(473 to 474, 1622 to 1624)  200.87       top strip, south of the memories
(308, 348 to 350)           200.46       the partition's own gate, inside ``u_channel0``
=========================== ============ ==========================================================

The memory address pin at 223.04 of the previous build is no longer marked.

Whole sign-off run
------------------

Run "top with split clock gates, ECO 3" is ``signoff run signoff/ponagg.toml -j 10 --record`` on the third round's database (51 min): SIGNOFF PASS, 30 checks pass, and ``frozen``, ``rebuilt``, ``faults`` and ``record`` have nothing to judge.
``levels`` reads the partition's release run, and ``drc`` and ``lvs`` take the partitions as black boxes that passed there.

========================= ============================= ============================= =============================
figure                    slow                          typical                       fast
========================= ============================= ============================= =============================
setup                     +0.326 ns                     +2.052 ns                     +2.715 ns
hold                      +0.152 ns                     +0.085 ns                     +0.032 ns
clock slew, worst pin     \-                            74.5 ps (was 209.9 ps)        \-
core port skew            0.228 ns                      0.133 ns                      0.075 ns
========================= ============================= ============================= =============================

The worst setup path runs from ``u_merger.word_channel[0]`` to a merger lane register, the worst fast hold from a serializer register into a lane register's scan input.
``electrical`` passes 19 of 19, ``clocks`` 16 of 16, ``slack`` 42 of 42, ``ir`` 0.53% (6.41 mV at ``u_channel2``), ``power`` 239.9 mW, ``drc`` 0 (the kit's main rules), ``lvs`` 12 of 12, ``gatesim`` 20 of 20, ``rtl`` 7 of 7, ``macros`` 15 of 15.

Flat timing, clock tree, correlation and stage margins
------------------------------------------------------

``scripts/timing_checks.sh flat-timing`` and ``clock-tree`` ran on both levels' sign-off netlists and extraction (the partition's from its closing build, this top's from the run above), and ``scripts/correlation.tcl`` and ``scripts/stage_margins.tcl`` on this build, with the refitted layer RC and the measured margins written beside the committed tables (``LAYER_RC_OUT``, ``MARGINS_OUT``).

=============================== ======================== ========================
figure                          top on the final views   this build
=============================== ======================== ========================
flat setup, slow                +0.027 ns                +0.027 ns
flat setup, fast                +2.669 ns                +2.761 ns
flat hold, slow                 +0.093 ns                +0.137 ns
flat hold, fast                 -0.008 ns                +0.032 ns
top registers, slow             4.227 to 4.955 ns        4.243 to 4.703 ns
flat insertion and skew, slow   4.955 ns, 0.728 ns       4.715 ns, 0.475 ns
flat insertion and skew, fast   2.035 ns, 0.326 ns       1.932 ns, 0.208 ns
correlation at global route     96.6% (final alone)      94.6% (final alone)
stage margins measured          0.95, 0.65, 0.33 ns      0.94, 0.67, 0.38 ns
=============================== ======================== ========================

Flat timing passes at both corners, and the flat register skew is within 0.7 ns.
The flat setup endpoints are inside the partitions, unchanged.

Correlation fell under 95%: 94.6% of the 1,000 worst endpoints against the final layout alone (median +0.101 ns), 92.5% where the ECO changed the path.
Of the 75 endpoints outside 0.35 ns, 51 are the merger's lane registers.
On ``u_merger.g_entry[4].g_lane[9].lane_data[1]`` the estimate at global route is +1.359 ns and sign-off's +0.365 ns, and the final path holds ``fanout33435``, an ``sg13g2_dlygate4sd3_1`` of 0.93 ns that the first ECO round's slew repair put in as a fanout buffer.
``flow/lib/eco.tcl`` bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from that repair, and the resizer then takes the delay cell, a buffer by function, as the smallest; the top's final netlist has 14 of them as ``fanout`` cells, the partition's none.
``flow/lib/eco.tcl`` now keeps the delay cells out of every repair of a round but hold repair. A first round with that bar, run on this build's routed layout at 4 threads, made the same slew repair (94 buffers on 202 nets, 195 cells resized, 2,408 nets to route again against 2,435) with no delay cell among its fanout buffers (29 in the recorded first round), and closed at +0.181 ns setup and +0.034 ns hold in its own timing (+0.204 and +0.034 ns in the recorded round); it was not carried to sign-off, so its correlation was not measured. The change reaches the partition's ECO rounds too, so both levels need a new build to show it.

The stage check with this build's own drift table (0.94, 0.67 and 0.38 ns) passes at placement and misses at the clock tree by 0.014 ns and at global route by 0.063 ns; against the table the build used, placement and the clock tree keep their margins and global route is 0.013 ns short.
The measured table was not written over ``flow/ponagg/margins.tcl``.

The project's other checks ran on the final layouts with the scripts directly: ``scripts/scan_shift.sh`` flushed a pattern through all 21 chains of the top and 4 of the partition (PASS, 197 s), ``scripts/four_state.sh`` found every control output known 196 cycles after reset in both netlists, and ``scripts/topmetal2_spacing.py`` found no TM2.bR violation (105 TopMetal2 shapes, widest line 4 um).
