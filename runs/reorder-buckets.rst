Reorder lock and backlog buckets
================================

These runs mend two faults of the reorder engine of commit 642e48b, which lost frames at the line rate with ``egress_tready`` high, and lay both levels out again on the mended RTL.

Faults
------

A long fragment held its partition from the cycle it entered a run.
With one context bonded over channels 0 and 1 (bench case bonded, a fragment of 2,000 to 2,400 bytes of context 0xC0 on each channel at once, numbers n and n + 1, then 60 short frames of 0xC8 and 0xC9), the run of 0xC0 held channel 0's long fragment and, queued behind it, channel 1's.
The lock of partition 1 then kept every release of 0xC9 out of the runs for about 400 cycles in which partition 1 was not read at all, and its 64 pages ran out.

A context with releases in the backlog needed one of eight slots, which numbered its releases across the lanes.
With 16 contexts of short frames behind a long fragment on channel 0 (case spread), or six contexts on each of channels 0 and 1 (case spread_pair), a ninth context that had to park found no slot, and the release window waited, and with it the descriptors of every channel, while the lanes had room.

Mend
----

Commit 1790993 changes the engine in three ways:

* Another context's short fragment waits in the backlog only while a long fragment of its buffer is first in its run, being read or next to be read. A register of each run (``front_long``) marks this, set when the long fragment enters an empty run or becomes its head; commits 7efbaf6 and 4e6ce0f change how it is found (see Layout). Another context's long fragment still waits while a run holds one anywhere, so one run at a time holds a buffer's long fragments.
* Each item counts, when it enters its run, the reads of its partition that other runs hold without a command (``earlier``), and a long fragment at the head takes its command once those have theirs. Before, it waited for every read of its partition in another run; with short fragments now entering beside a long fragment that is not yet first, that rule could make two runs wait on each other.
* The slots are gone. A release parks in its channel's lane unless releases of its bucket (the context's low six bits, 64 buckets) are parked, and then joins their lane. A context's releases therefore leave one lane in release order, with no numbering. Each bucket holds its lane and the place of its newest entry, and is freed a cycle after that entry leaves. The lane entry holds the release's channel and context instead of the slot and its number, 32 bits as before.

Bench
-----

Commit bc5b179 adds the cases bonded, spread and spread_pair to ``+test=carried``, which CI and sign-off run, and case four, the load of case channels on all four channels, which only ``make bench-misses`` runs.
Frames not stored, with seeds 1 to 3:

============= ================================ ==========================
case          RTL of commit a5cdd34            RTL of commit 1790993
============= ================================ ==========================
bonded        307, 279, 258 of 1,465           0, 0, 0
spread        47, 60, 51 of 732                0, 0, 0
spread_pair   128, 82, 58 of 1,464             0, 0, 0
four          30, 34, 44 of 2,928              30, 34, 44
============= ================================ ==========================

On commit 1790993 every drop and loss counter of the first three cases reads 0 and every fragment leaves whole, and so it does on commits a385843, 7efbaf6 and 4e6ce0f, whose changes follow from the layout below (seeds 2 and 3 alone, and seed 1 in the whole carried test).
Case four drops the same number of frames on each channel as before, all for want of pages: four runs that each read a long fragment get 0.5 reads a cycle, and the short frames that arrive meanwhile take more pages than the buffer has.
``make bench`` passes, 16 of 16, with ``carried_gbps`` 9.953, in 50 s on commit 1790993 (42 s before the new cases), and in 66 s on commit 4e6ce0f with case moved.

CI on commit a385843 (``.ci/run`` in a clean clone with an empty home, ``CI_THREADS=5``, beside the top's flow, 21.7 min) passed every check, but its control draw left mutant 92 alive: the mutant check unrolls the bucket loop and held the landing compare of bucket 0x27 at 0, so that bucket never took its newest place and stayed busy once its releases had left.
The RTL's assertion on the buckets catches it, but the mutant runs leave assertions out, and no case moved a context between channels.
Commit c845a50 adds case moved: four contexts (0xE4 to 0xE7, buckets 0x24 to 0x27) park in lane 0 behind a long fragment on channel 0, and then, one in each later round, send frames of 1 to 8 bytes on channel 1 while lane 0 waits behind the next long fragment.
The case passes on the RTL with seeds 1 to 3 and fails on the mutant with seeds 1 to 3 (channel 1 drops 4, 2 and 10 frames for want of pages, with packets out of order in seeds 2 and 3), and also on a variant that writes no bucket's newest place.
A mutant of a bucket outside 0x24 to 0x27 is not covered by it.

Layout
------

Run "reorder buckets" is ``make channel-views NUM_CORES=10 JOBS=10`` in a clean clone of commit a5cdd34 with an empty build folder, then ``make top-eco NUM_CORES=10 JOBS=10`` in the same clone brought to later commits.
The partition's RTL is unchanged, and its stages gave the slacks of release 1.3's build again: +1.129, +0.836 and +0.876 ns at placement, tree and global route, and after its two ECO rounds setup +0.801 ns and hold +0.032 ns in the flow's own timing.
Its sign-off (``make signoff-channel JOBS=4``, started at commit 280603b beside the top's flow, 1,991 s) gave SIGNOFF PASS, 29 checks, with setup +0.713 ns and hold +0.035 ns, bench 15 of 15 and gate-level 24 of 24. The clone was brought to commit a385843 during the run. Its bench step ran before that, on the reorder engine of commit 1790993, and which commit's top RTL the later gate-level step read was not checked.

The top's first placement (commit 280603b, with setup repair after placement that adds no buffers) was stopped in its repair.
Read outside the flow on its detailed placement with placement parasitics, before repair, its worst paths all started at a window entry's context register:

================================================ ============ ======================================================
endpoint                                         slack (ns)   through
================================================ ============ ======================================================
``u_reorder.bucket_newest``                      -0.923       64-way bucket lookup, pick, lane count adder
``u_reorder.earlier``                            -0.857       pick, the entering item's partition, reads without a command
``u_reorder.read_ready``                         -0.737       pick, a discard's claim on the command port, run grant
``g_channel[3].u_ports.rd_cmd_length``           -0.497       as read_ready, to the port register
================================================ ============ ======================================================

The context register fed the bucket lookup and the run compares through six buffers (2.45 ns).
Commit a385843 keeps a copy of each window entry's bucket flag and lane in registers beside the entry, lets a discard take its partition's command port only in a cycle in which no run wants it, writes a bucket's newest place as its entry lands, and works out the other runs' reads without a command for every partition ahead of the dispatch.
The bench passes on it, and assertions check the copies against the buckets and that a discard and a run's command never meet.

At commit a385843 the top's placement kept its margin (+0.541 ns against 0.54 ns; -0.143 ns before repair) and its tree stage too (+0.277 ns against 0.27 ns after two margin calls).
Its global route then ended the first pass with 1,742 overflows (Metal3 958, Metal5 595, Metal2 141), and the incremental route after the slew repair had not ended after 20 minutes, when it was stopped.
The north row leaves a slot of about 90 um between the context high half (east edge 3,273.7 um) and the east window (3,372.0 um), and placement had put some 330 cells in it.
Their nets ran to the gap at 2,211 to 2,571 um across the context high half, which blocks the horizontal layers, and the three worst (an AXI input buffer and two repair buffers of the egress path) each held 141 of the overflowed gcells.
Commit 27c1c8e blocks every slot of the row wider than two keep-outs.

At commit 27c1c8e the placement kept its margin (+0.542 ns at ``u_ingress.ingress_tready``; -0.463 ns before repair at a partition port's command length), and the tree stage failed: after the tree the stage's repair put in 1,381 hold buffers, and after one margin call the worst setup slack was -0.947 ns at ``u_reorder.front_long``.
That register's input joined the read grant's pop and the dispatch's push, both deep, and hold buffers had gone onto it.
Commit 7efbaf6 read the first item from the head copies and the item in flight instead of keeping it in a register, and its placement missed its margin, +0.090 ns at ``u_reorder.pending_item`` after three calls, since the head-valid compare now stood in front of the dispatch decision (-0.874 ns before repair, from ``pending_run`` to ``bucket_lane``).
Commit 4e6ce0f keeps the first item in a register again, fed from the head copies and the item in flight alone, so the lock follows a cycle late, and writes the item in flight in every cycle.

At commit 4e6ce0f the placement kept its margin (+0.543 ns at ``u_reorder.earlier``; -0.138 ns before repair at ``bucket_lane``, with 921 hold buffers) and so did the tree stage (+0.271 ns against 0.27 ns).
Its global route ended the first pass with 5,286 overflows (Metal3 3,099, Metal5 1,326, Metal2 704, Metal4 144, TopMetal1 13) and 8.52 m of wire, against 1,742 and 7.75 m at commit a385843, and it was stopped before the incremental route.
Most of the overflowed gcells have no capacity on their layer, and the nets with the most of them are AXI ingress inputs and the repair buffers of the ingress path.
The input buffers of ``ingress_tdest[6]`` and ``ingress_tdata[55]`` stand at x = 3,249 and 3,422 um, and ``u_ingress.held_words[43]`` at 3,300 um, 700 to 900 um east of the pins in the gap at 2,211 to 2,571 um, so their nets run along the strip under the context high half.
In the run at commit a385843 an AXI input's repair buffer had gone into the slot west of the east window; with the slot blocked, the ingress's held beat register stands just south of it.
Why the ingress is drawn east was not found. The next run needs its input buffers and held beat register placed beside their pins, as the merger's egress registers are, before the global route is tried again.

The top's detailed route, ECO rounds and sign-off did not run, so the last finished layout of both levels is still release 1.3's.
