Reorder backlog in lanes
========================

These runs mend the reorder engine for two or three channels at the line rate that each bring long fragments among short frames, and lay the top out again with the backlog in an SRAM.

Fault
-----

With ``egress_tready`` high, channels 0 and 1 each sending 12 rounds of one fragment of 2,000 to 2,400 bytes and 60 frames of 1 to 24 bytes of a second context (``+test=carried +carried=pair``), release 1.3's RTL dropped or lost frames on both channels, and so did channels 0 to 2 with the same load (``+carried=channels``):

=========== ====== ==================================== ====================================
case        seed   frames not stored (of 1,464; 2,196)   channel 0: stored, queue full, lost
=========== ====== ==================================== ====================================
pair        1      49                                    702, 12, 18
pair        2      95                                    683, 15, 30
pair        3      143                                   667, 29, 36
channels    1      137                                   674, 3, 38
channels    2      194                                   675, 8, 43
channels    3      181                                   672, 6, 48
=========== ====== ==================================== ====================================

A partition serves its read commands in order, so the short frames written behind a long fragment wait for it to be read, about 56 of them at 0.662 reads a cycle.
Their releases filled their context's run and then the backlog, one flop FIFO of 33 places for every channel, from which only the head could leave.
With the backlog full and both window entries waiting for it, the release window held the bonding pipeline of every channel, and both channels' write queues filled with a descriptor without credit at their heads.
With three channels, runs stayed bound to short contexts whose fragments waited behind a long fragment in their own buffer, so the third channel's long fragment found no run, waited as an orphan at the backlog's head, and every later release of every channel waited behind it.

Mend
----

Commit 642e48b changes the reorder engine in four ways:

* The backlog is a lane of 64 releases for each channel in a two-port 256x32 SRAM, with the two oldest entries of each lane in registers. A context with releases in the backlog holds one of eight slots, which numbers them, and the oldest entry of a lane leaves only when its number is its slot's next, so a context's releases enter its run in release order across the lanes.
* While a run holds a fragment of more than 64 words from a buffer, every release of another context from that buffer waits in the backlog instead of entering a run, and the long fragment takes its command only after every read of its buffer that entered another run before it. No run then waits behind a long fragment.
* A run is free once it holds no fragment and no open beat, also while its context has releases in the backlog.
* The two reads a cycle start from the run after the last one served, instead of from a run index that rotates every cycle.

Two steps of the work showed in the bench before the last form.
Without the read-order lock (the flag was declared and never driven), channels stored 681, 732 and 712 of 732 frames: all four runs belonged to the two contexts of channels 1 and 2, and channel 0's lane held 24 releases with no run while its buffer ran out of pages.
With the lock, channels still dropped 2 frames of channel 2 for want of pages (seed 1): with three runs reading long fragments and the fourth idle, the rotating grant gave the run after the idle one 0.5 reads a cycle and the others 0.75, and channel 2's long fragment took 600 cycles instead of about 450.
With the grant that starts after the last run served, each of the three gets 0.667.

Bench
-----

The bench that CI and sign-off run now holds both cases in ``+test=carried`` (commit c545c62), and both fail on release 1.3's RTL as above.
On commit 642e48b, each case alone with seeds 1 to 5:

=========== ============================================================================
case        result
=========== ============================================================================
one         1,220 of 1,220 frames stored, every fragment whole at the egress
two         1,220 and 1,220 stored
contexts    1,220 stored
pair        732 and 732 stored, every drop and loss counter 0
channels    732, 732 and 732 stored, every drop and loss counter 0
=========== ============================================================================

``make bench`` passes, 16 of 16, with ``carried_gbps`` 9.953, and every other test passes with seed 1.

CI's first run on the mend (commit b4eb9d7, ``.ci/run`` in a clean clone with an empty home, ``CI_THREADS=5``, 26.6 min) passed every check.
Its draw of mutants left one in the reorder engine, ``slot_free`` held at 1 (control mutant 92), since no case took all eight slots.
Case slots (commit 5a1c32d) sends 20 rounds of a fragment of 1,400 to 1,600 bytes and 40 short frames spread over 16 contexts on channel 0.
A copy of the RTL with a monitor (seeds 1 to 3) saw all eight slots taken for 3,597, 3,632 and 3,499 cycles, and every frame stored; the same copy with the mutant fails the case with seeds 1 to 3, on egress packets whose bytes are no stored fragment's.
With seed 1 the monitor saw at most 46 releases in one lane in cases one and pair, 45 in contexts, 57 in channels and 18 in slots.

A variant of the channels case with channel 3 added (2,928 frames, a copy of the bench built outside the tree) drops 30 frames with seed 1 and 34 with seed 2, all for want of free pages, and none is lost.
With four runs reading long fragments, the two reads a cycle give each 0.5, a 2,400-byte fragment then takes 600 cycles, and the 74 short frames that arrive meanwhile take a page each.
This is a limit of the two reads a cycle and the 64 pages of a buffer, and the reorder engine cannot change it.

Synthesis
---------

The top's own logic synthesizes to 34,719 cells without buffers and ties (48,758 in all), against 34,054 (48,492) on release 1.3's RTL (``signoff run signoff/ponagg.toml --only size`` on run "reorder lanes"'s synthesis).
Commit 0724f17 restates the rule by which a release enters a run, and the test for a long fragment, as functions (Yosys proves the module equal to the one before, with the SRAM replaced by the same register in both, 3,512 points; a variant without the lock did not prove within 1,700 s), and its synthesis gives 34,826 cells (48,805), since ABC maps the same logic differently.
The flop FIFO of 33 places is gone, and the slots, the lanes' registers and counters and the per-run counts of long fragments and reads without a command take about as many cells.

Layout
------

Run "reorder lanes" is ``make channel-views NUM_CORES=10 JOBS=10`` in a clean clone of commit 7c0e542 with an empty build folder, then ``make top-eco NUM_CORES=10 JOBS=10`` in the same clone brought to commit b4eb9d7.
The partition's stages gave the slacks of release 1.3's build (+1.129, +0.836 and +0.876 ns at placement, tree and global route).
Its sign-off run (``make signoff-channel JOBS=4`` at commit 0bc98d0, beside the top's flow, 4,317 s) gave SIGNOFF PASS, 29 checks, with setup +0.713 ns and hold +0.035 ns, the figures of release 1.3's partition, and its bench passed 15 of 15 (the bench before case slots).
The top's floorplan put the backlog memory at x = 797.28 um in the north row, between the west window half (4.80 to 789.28 um) and the context table's low half (1,508.16 um), and the gap for the AXI pins between 2,210.99 and 2,570.88 um.
The top's placement failed twice.

* At commit b4eb9d7 detailed placement stopped (DPL-0033, placed-in-rows check) on ten merger egress registers, the first of each row in the gap, at x = 2,214.72 um, inside the keep-out of the context low half, which ends at 2,214.99 um. The gap had been worked out from the macros' widths, which are not whole sites, and the low half was placed 0.11 um west of that. Commit a988ade takes the gap from the placed macros.
* At commit a988ade the stage missed its margin. After its own repair, which inserted 816 hold buffers (570 endpoints with hold violations), the worst setup slack was -0.072 ns at ``u_ingress.drop_event``; one call of the margin repair and legalization left -0.202 ns, and the repair stopped since the call had not gained. On the placement before those repairs the path from ``ingress_tkeep`` through the ingress drop logic to that register had +1.986 ns with an ideal clock. Release 1.3's placement, with the gap at the die's centre, met its margin after one call (+0.559 ns).

The stage's repairs were then run outside the flow on its input (``3_place.odb``, the flow's layer RC, placement parasitics, 4 threads):

================================ ============ ================================================================
repairs                          worst setup  worst endpoint
================================ ============ ================================================================
none                             -0.244 ns    ``u_reorder.landing_entry[28]``, from a run's context register
both, as in the flow             +0.384 ns    ``u_ingress.drop_event``, behind 22 ``buf_1`` that the margin
                                              repair put between two gates of its path (about 2 ns)
both, margin repair unbuffered   +0.303 ns    ``u_ingress.ingress_tready``, from ``ingress_tkeep[12]``
================================ ============ ================================================================

Before repair the five worst endpoints are four of the reorder engine's new dispatch paths, from a run's context register through the run and slot compares to the backlog's landing entry, the read order, the long-fragment counts and a partition's command page (-0.244 to -0.205 ns), and ``u_ingress.ingress_tready`` (-0.222 ns).
Without buffering the dispatch paths end at +0.538 to +0.566 ns, just under and over the margin, and the ingress ready at +0.303 ns.
The figures outside the flow differ from the flow's own (-0.072 ns after its repair), whose parasitics were not reproduced exactly.
The next run needs the dispatch paths shortened in the RTL or the ingress ready's path placed closer to its pins, and a margin repair that does not pad a path with buffers; none was tried in a flow run.

No later stage of the top has run.
