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

Stricter antenna deck on the first round
----------------------------------------

The kit's antenna deck with a driver's diffusion counted as no protection (the copy in sign-off's notes on closing), run with KLayout on the first round's GDS in 49 min on one core, marks five places, every one within the 220 that may stand:

======================== ============ ==========================================================
place (um)               worst sum    note
======================== ============ ==========================================================
(2114, 2076 to 2078)     204.93       top strip
(2158, 2065 to 2067)     202.21       top strip
(2661 to 2662, 1668)     202.17       top strip
(473 to 474, 1622 to 1624) 200.87     top strip, south of the memories
(308, 348 to 350)        200.46       the partition's own gate, inside ``u_channel0``
======================== ============ ==========================================================

The memory address pin at 223.04 of the previous build is no longer marked.
