# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**The present RTL mends faults of release 1.3's reorder engine at the line rate with the egress always ready: two or three channels that each bring long fragments among short frames of other contexts, one context bonded over two such channels, and short frames spread over many contexts behind long fragments all lost frames, and now every frame is carried whole (section Present RTL). Four such channels at once still lose frames, a listed miss. Its layout has not finished. In run "reorder buckets" the partition was built again and signs off, and the top's placement and clock tree keep their margins at commit 4e6ce0f, but its global route ends its first pass with 5,286 overflows, with the ingress's input buffers and registers placed 700 to 900 um east of their pins (section Present RTL). The last finished layout of both levels is release 1.3's, built by the flow at commit aa7c360 and signed at commit 0e9f764: the partition signs off (SIGNOFF PASS, 29 checks), and the top passes every check of its sign-off but its size (SIGNOFF OPEN). The top's own logic misses the specification's size on the present RTL too (36,401 cells against at most 22,500), which `signoff/pending` lists, so the block is not signed off.**


![Channel partition, routed, release 1.3](doc/images/ponagg_channel.png)

![Top level, release 1.3, final layout after its fourth ECO round (eleventh invocation)](doc/images/ponagg.png)

![Top level on the present RTL, detailed placement of run "reorder buckets" at commit 4e6ce0f before the stage's timing repair, with the backlog memory second from the west in the north row and the slot west of the east window empty (scripts/layout_picture.py on the stage's 3_place.odb)](doc/images/ponagg_placed.png)

## Present RTL

| fault | mend | commits | test |
|---|---|---|---|
| Two or three channels that each brought fragments of 2,000 to 2,400 bytes among short frames of a second context dropped and lost frames: the short frames' releases filled the reorder engine's one backlog of 33 places and held the release window for every channel, and runs bound to contexts that waited behind a long fragment left a third buffer without a reader | the backlog is four lanes of 64 releases in a two-port 256x32 SRAM; a long fragment keeps other contexts' releases from its buffer in the backlog (in the form of the next row) and takes its command after the reads that entered other runs before it; the two reads a cycle start from the run after the last one served | 642e48b, b4eb9d7 | `+test=carried`, cases pair (channels 0 and 1) and channels (channels 0 to 2). On release 1.3's RTL pair lost 49 to 143 of 1,464 frames and channels 137 to 194 of 2,196 (seeds 1 to 3) |
| One context bonded over channels 0 and 1, with a long fragment on each at once and short frames of a second context behind each, lost 258 to 307 of channel 1's 732 frames for want of pages: its run held both long fragments, and channel 1's held that buffer for some 400 cycles before its turn, so the buffer went unread | a long fragment holds its buffer against other contexts' short fragments only while it is first in its run, being read or next, which the engine sees a cycle late; each item counts, as it enters, the reads of its buffer that other runs hold without a command, and a long fragment waits for those alone | 1790993, 4e6ce0f | case bonded, 1,465 frames |
| Short frames spread over more contexts than the backlog's eight slots lost frames: a ninth context that had to wait found no slot, and the release window held every channel's descriptors while the lanes had room. Channel 0 alone with 16 contexts lost 47 to 60 of 732 frames, channels 0 and 1 with six each 58 to 128 of 1,464 | the slots are gone; a release joins the lane of its bucket (the context's low six bits) while that bucket has releases waiting, so each context's releases leave one lane in release order, and only a full lane holds the window | 1790993, a385843 | cases spread and spread_pair |

Commit bc5b179 adds the cases bonded, spread and spread_pair to the bench that CI and sign-off run, and each fails on the RTL before the mend with seeds 1 to 3. Commit c845a50 adds case moved, in which contexts that waited in channel 0's lane then send on channel 1, so that a bucket left busy after its releases have gone loses frames. On the present RTL (commit 4e6ce0f) every carried case stores every frame, reads 0 on every drop and loss counter, and every fragment leaves whole: one, two and contexts with seed 1, and pair, channels, slots, bonded, spread, spread_pair and moved with seeds 1 to 3.
Case four, the load of case channels on all four channels at once, still drops 30, 34 and 44 of 2,928 frames for want of pages (seeds 1 to 3), the same counts as before; `make bench-misses` runs it outside CI, and the known weaknesses below give the cause.

The backlog memory is the top's fifth SRAM and the block's 21st. It stands in the north row between the west window half and the context table's low half, and the gap for the AXI pins lies 310 um east of the die's centre (specification, section Top strip).
The top's own logic synthesizes to 36,401 cells without buffers and ties (51,534 in all; `signoff run --only size` on run "reorder buckets"'s synthesis of commit a385843), against 34,054 (48,492) on release 1.3's RTL.
`make bench` passes, 16 of 16, in 66 s, with `carried_gbps` 9.953 (commit 4e6ce0f).

Run "reorder buckets" is `make channel-views NUM_CORES=10 JOBS=10` in a clean clone of commit a5cdd34 with an empty build folder, then `make top-eco NUM_CORES=10 JOBS=10` in the same clone, brought to each later commit below (run record "Reorder lock and backlog buckets"):

| step | seconds | result |
|---|---|---|
| channel-synth, channel-floorplan, channel-place | 19, 18, 256 | placement +1.129 ns against its margin of 0.81 ns, as in release 1.3 |
| channel-cts, channel-grt, channel-route, channel-final | 85, 151, 1,385, 118 | +0.836 ns against 0.74, +0.876 ns against 0.21; 0 violations |
| channel-eco1, channel-eco2, channel-views | 468, 289, 86 | setup +0.801 ns, hold +0.032 ns; the partition's views for the top |
| signoff-channel (started at commit 280603b, 4 threads, beside the top's flow) | 1,991 | SIGNOFF PASS, 29 checks, setup +0.713 ns, hold +0.035 ns; bench 15 of 15 (before the new cases), gate-level 24 of 24 |
| top-place (commit 280603b, setup repair after placement without buffers) | stopped | repair at +0.329 ns after 480 moves and stopped; before repair -0.923 ns at `u_reorder.bucket_newest`, -0.857 ns at `earlier` and -0.737 ns at `read_ready`, all from a window entry's context through the bucket lookup and the dispatch decision; mended in commit a385843 |
| top-place, top-cts (commit a385843) | 1,321, 342 | +0.541 ns against 0.54 (before repair -0.143 ns); +0.277 ns against 0.27 after two margin calls |
| top-grt (commit a385843) | stopped | 1,742 overflows after the first pass (Metal3 958, Metal5 595, Metal2 141); some 330 cells in the 90 um slot between the context high half and the east window, whose nets crossed the memory; the incremental route had not ended after 20 min. Commit 27c1c8e blocks the slot |
| top-place, top-cts (commit 27c1c8e) | 1,214, 274 | +0.542 ns against 0.54 at `u_ingress.ingress_tready`; the tree stage **failed**: -0.947 ns at `u_reorder.front_long` after 1,381 hold buffers and one margin call. Commit 7efbaf6 takes that register away |
| top-place (commit 7efbaf6) | 1,603 | **failed its margin**: +0.090 ns at `u_reorder.pending_item` after three calls (before repair -0.874 ns at `bucket_lane`, from `pending_run` through the head and the lock, which the register had cut). Commit 4e6ce0f brings the register back, a cycle late, fed from registers |
| top-place, top-cts (commit 4e6ce0f) | 1,218, 380 | +0.543 ns against 0.54 at `u_reorder.earlier` (before repair -0.138 ns at `bucket_lane`, 921 hold buffers); +0.271 ns against 0.27 |
| top-grt (commit 4e6ce0f) | stopped | **5,286 overflows** after the first pass (Metal3 3,099, Metal5 1,326, Metal2 704, Metal4 144, TopMetal1 13), 8.52 m of wire against 7.75 m at commit a385843; stopped before the incremental route. The nets with the most overflowed gcells are AXI ingress inputs and repair buffers of the ingress path: the input buffers of `ingress_tdest` and `ingress_tdata` and the ingress's held beat register stand at x = 3,230 to 3,420 um, 700 to 900 um east of their pins in the gap, and the ingress nets that were read run from the gap under the context high half |

The top's detailed route, ECO rounds and sign-off have not run on the present RTL. The next run needs the ingress's input buffers and held beat register placed beside their pins in the gap, as the merger's egress registers are, before the global route is tried again.

## Release 1.3

Release 1.3 mends six faults of release 1.2 in the RTL and the constraints, and the specification's planned sizes enter sign-off's limits:

| fault | mend | commits | test |
|---|---|---|---|
| A channel's downstream path stopped for good once its write queue filled: a descriptor waiting for a credit held the queue above 24 entries, `rd_urgent` held the top's reads of that buffer, and the credit waited on those reads | the partition drops `rd_urgent` while a descriptor waits for a credit at the queue's head | 2df8c68, 62c3810 | `+test=overload`: 80 short frames with the egress held, then 20 long fragments among 1,200 short frames with the egress ready. Release 1.2's RTL stops in both (DS_STATUS 0x0000201a, and 0x00002000 to 0x00002007 with 1,179 to 1,188 of 1,220 frames lost); release 1.3's passes with seeds 1 to 5 |
| One channel at the line rate, with the egress always ready, dropped and lost frames: a context whose fragments waited behind another context's long fragment in the partition's read order filled its run, both entries of the release window then held its releases, and the bonding pipeline stopped for every channel | the reorder engine parks a release whose run is full, and every later one of that context, in a backlog of 33 releases, so that the release window never waits on a full run | 91ce460, e80261e, fbf001b | `+test=carried`: 20 fragments of 2,000 to 2,400 bytes among 1,200 short frames on channel 0, alone and beside 1,220 short frames on channel 1. Before the mend, channel 0 stored 975 to 991 of its 1,220 frames alone (seeds 1 to 4) and channel 1 dropped and lost frames beside it; after it, every frame is stored and leaves whole (seeds 1 to 6, both cases). A trial build with a backlog of 17 places dropped or lost 32 to 41 frames |
| A discard whose context had a full run or parked releases was parked as well, its run then held a head that no run pops, and every later fragment of the context stayed in its buffer | a discard never parks, and the backlog takes a release only while it holds at most 32 | 2fd1690 | the late-duplicate case of `+test=bonding` (`+test=discard` runs it alone): six frames with the egress held, a duplicate, then four more. Before the mend, 6 of 10 SDUs left and DS_STATUS stayed at 0x00080032; after it, the case passes (seeds 1 to 5 alone, seeds 1 to 3 in `+test=bonding`) |
| A release that found no run and no free run held the release window, and after 15 cycles the bonding pipeline of every channel | such a release parks in the backlog as an orphan, and every later release parks behind it until none is left | 2fd1690 | `+carried=contexts`: the carried test's first case with the short frames spread over four contexts. Before the mend, 1,075 of 1,220 frames were stored and 128 lost (seed 1); after it, every frame is stored and leaves whole (seeds 1 to 5). Three such channels at once still lost 181 to 288 of 2,196 frames, mended since (section Present RTL) |
| The top did not pass `TCONT_COUNT` to its partitions | the top passes it, except where the partitions stand as their hardened netlists, which have no parameter (`PONAGG_HARD_PARTITIONS`, defined by the partition's sign-off bench) | 7c73ef7, b120d00 | `make bench-tcont32` (in CI): the bench with the top at 32. On release 1.2's RTL, US_INFO read 0x00000c08 and word offset 0x220 ended with PSLVERR; on release 1.3's, `tconts`, `upstream`, `ingress` and `apb` pass |
| No sign-off mode timed the scan-enable tree, since both modes held `scan_en` by case analysis | mode `shift` leaves `scan_en` free against its 10 ns budget at both levels, the partition's views carry its arcs, and the top's flow keeps its setup false path to the APB registers alone, with three core periods for setup elsewhere | bb8db7a, 57d68f2, d1566ca | sign-off's `exceptions`, `constrained` and `sdc` on both levels (early runs: partition 3, 19 and 20 items, top 2, 12 and 21, all passed) |

The specification's planned sizes, 16,000 cells for a partition and 15,000 for the top's own logic, allow at most 24,000 and 22,500 cells without buffers and ties. The partition meets this with 23,679 (26,106 synthesized cells in all); the top misses it with 34,054 (48,492), of which the reorder engine's backlog takes about 5,800, and `signoff/pending` lists the miss.

Run "make signoff, release 1.3" is `make signoff NUM_CORES=10 JOBS=10 SIGNOFF_SIDE_JOBS=4` (or `make top-eco` with the same settings) in a clean clone with an empty build folder, started at commit bb8db7a and brought to later commits between invocations. A commit that changed a stage's stamped input restarted that stage and the ones after it, and the rows name the commit at which each stage ran. The last invocation was stopped once the partition's sign-off had passed, and its remaining steps ran in `make signoff`'s order through a shell loop over the same make targets, since the top's shift constraints had changed meanwhile (run record, section "Eleventh invocation and sign-off"):

| step | seconds | result |
|---|---|---|
| channel-synth, channel-floorplan, channel-place | 43, 36, 589 | placement +1.129 ns against its margin of 0.81 ns |
| channel-cts, channel-grt | 192, 427 | +0.836 ns against 0.74, +0.876 ns against 0.21 |
| channel-route, channel-final | 4,068, 262 | 0 violations |
| channel-eco1, channel-eco2, channel-views | 1,364, 714, 185 | routed before each round: setup +0.804, +0.801 ns in sign-off's extraction |
| top-synth, top-floorplan, top-place (first invocation) | 52, 50, 1,488 | placement +0.543 ns against 0.54 |
| top-cts (first invocation) | 345 | failed its margin: -0.126 ns at `u_channel0/scan_en` against 0.27 ns, with the flow timing `scan_en` at the functional period |
| top-synth, top-floorplan, top-place (second invocation, commit d1566ca) | 49, 50, 1,666 | placement +0.547 ns against 0.54 |
| top-cts | 311 | +0.274 ns against 0.27 |
| top-grt | about 2,400, stopped | the incremental global route after the stage's slew repair still had 34 overflows (Metal3 12, Metal5 22) after some 30 minutes of extra iterations; the run was stopped there |
| signoff-channel (beside the top's flow, 4 threads) | 4,647 | SIGNOFF PASS, 29 checks, after the partition's rows of `runs/signoff.csv` were written again |
| top-floorplan, top-place (third invocation, commit 1f16e57) | 52, 1,947 | the same slacks as the second invocation; the top's Metal3 and Metal5 global-route adjustment is now 0.05, since every overflow at 0.10 lay in the two gcell columns of a pair of TopMetal1 straps over `u_channel2` |
| top-cts, top-grt | 328, 626 | +0.274 ns against 0.27; no overflow, +0.357 ns against 0.35 |
| top-route, top-final | 10,354, 296 | 0 violations; the detailed router spent about an hour on 70 violations between the same straps before it cleared them |
| signoff-channel (beside the top's flow, 4 threads, commit 1f16e57) | 4,233 | SIGNOFF PASS, 29 checks |
| top-eco1 (third invocation) | 11,959 | passed; its detailed route took most of the time, in long passes on 70 to 160 violations whose place was not read. The second round was stopped before it ended |
| top-synth, top-floorplan (fourth invocation, commit 91ce460, `make top-eco` alone) | 55, 58 | the reorder engine's backlog; the partition's stages were kept by their stamps |
| top-place | 1,636 | failed in detailed placement (DPL-0036) on 63 cells that global placement had left over the partitions, up to 780 um from a row, against the default limit of 100 rows |
| top-synth, top-floorplan, top-place (fifth invocation, commit 1ef77af, vertical moves up to 800 um) | 63, 67, 2,009 | legal, but failed its margin: -0.335 ns at `u_bonding.u_context.s0_fragment[33]` against +0.54 ns, on a path through channel 2's descriptor FIFO multiplexer, which global placement had put 590 to 800 um below the strip |
| signoff-channel (4 threads, beside the top's flow, commit 1ef77af) | 3,791 | SIGNOFF PASS, 29 checks, with the carried test in its bench (15 of 15) |
| top-synth, top-floorplan, top-place (sixth invocation, commit 266adc5, top placement density 0.66) | 53, 54, 1,987 | +0.545 ns against 0.54 after two margin repair calls |
| top-cts, top-grt | 381, 978 | +0.270 ns against 0.27; global route failed in detailed placement (DPL-0036) on 36 buffers that its slew repair put on the partitions |
| top-cts, top-grt (seventh invocation, commit aafea7e) | 397, 936 | global route failed on a variable that the stage drops |
| top-cts, top-grt (eighth invocation, commit 1f17956, repair buffers legalized at 800 um) | 463, 1,511 | no overflow, +0.351 ns against 0.35 |
| top-route, top-final | 6,076, 398 | 0 violations; sign-off's extraction read setup -0.240 ns, hold -0.600 ns, 163 slew and 3 capacitance misses |
| top-eco1 | 301, then 7,615 | failed in detailed placement (DPL-0036) on 7 of its buffers; at commit fdb1160, in its incremental global route (GRT-0232) after 2,702 nets were stripped |
| signoff-channel (commit b6852e0, 4 threads) | 3,815 | SIGNOFF PASS, 29 checks, bench 15 of 15, gate-level 24 of 24 |
| top-synth, top-floorplan, top-place (ninth invocation, commit 69f1378, the present RTL) | 44, 45, 2,273 | failed its margin: +0.074 ns at `u_ingress.ingress_tready` against 0.54 ns after three repair calls. Before repair the worst path (-0.70 ns) ran from channel 3's descriptor FIFO at x = 3,871 um to the arbiter at x = 778 um, back to that FIFO's head at x = 3,969 um and on to the context pipeline at x = 840 um |
| placement trial, issue registers fixed (5 threads, the steps of top-synth to top-place outside make) | 2,006 | -0.020 ns before repair, +0.559 ns against 0.54 after one margin repair call |
| top-check, top-cts (tenth invocation, commit 7acaada, on that trial's placement) | 64, 322 | checks pass; +0.282 ns against 0.27 |
| top-grt, top-route, top-final | 675, 6,297, 294 | no overflow, +0.363 ns against 0.35 after one call; 0 violations, antenna repair clean; sign-off's extraction read setup +0.081 ns, hold -0.051 ns, 28 slew and 2 capacitance misses |
| top-eco1 | 555 | failed in its detailed route (DRT-1231): `u_bonding.u_release.u_window_low.g_256x64.u_macro/A_BIST_BM[62]`, a pin on a tie net whose wire the round kept, had no access point |
| top-eco1, top-eco2, top-eco3, top-eco4 (eleventh invocation, commit aa7c360, the same clone) | 1,876, 1,689, 1,266, 1,433 | passed; routed before each round: setup +0.081, +0.207, +0.216, +0.211 ns and hold -0.051, -0.041, +0.010, +0.032 ns in sign-off's extraction |
| signoff-channel (twelfth invocation, `make signoff` at commit 4d24c42, whose stamped inputs equal aa7c360's; 4 threads) | 3,986 | SIGNOFF PASS, 29 checks |
| signoff run of the top outside make (10 threads, commit 4d24c42) | stopped after about 2,700 | the checks that had ended passed, but for `size`, open, and `exceptions`, which failed on the top's scan-enable bound to the APB registers: written from the core clock through `scan_en`, it matched no path in sign-off's audit, while OpenSTA times 96 paths under it. Commit 0e9f764 names the port as its start, and `exceptions` then passed alone (877 s) |
| signoff run --record of the top's figures' checks (5 threads, commit 0e9f764, beside signoff-top) | 877 | setup +0.221 ns, hold +0.016 ns, 251.6 mW, in `runs/signoff.csv` at commit 46e55a0 |
| signoff-top (commit 0e9f764, 5 threads) | 3,290 | SIGNOFF OPEN, 29 passed, `size` open; its `record` check, last, read the figures that the run above had written |
| handoff, channel-check, check-floorplan, top-check, top-check-floorplan, feed-points (commit 46e55a0, which adds only the recorded figures, 10 threads) | 225, 43, 5, 62, 8, 2 | pass |
| four-state-final, scan-shift | 70, 135 | every control output known 196 cycles after reset; 4 partition chains and 21 top chains flushed |
| flat-timing, clock-tree, correlation | 259, 403, 328 | pass (figures below) |
| stage-margins | 412 | **failed** at the top: its drift asks 0.57 ns at placement and 0.29 ns after the tree, which +0.559 and +0.282 ns miss by 0.011 and 0.008 ns; the partition passes |
| topmetal2, spare-distance | 7, 23 | pass |
| partition release run (`signoff run signoff/ponagg_channel.toml --release -j 4`, commit 46e55a0) | 1,943 | SIGNOFF PASS, 29 checks |
| ECO round trial on the eighth invocation's routed top (4 threads, commit 7acaada's edit script) | 6,528 | ran through: 1,074 nets routed again, 0 violations; one antenna net left after three repair rounds; setup +0.026 ns, hold +0.030 ns, 2 slew and 3 capacitance misses before extraction |

The metal-only ECO trial below ran on release 1.2's layouts at commit fc2bacd; its change lists name release 1.2's spare clusters and were not run on release 1.3's partition.

## Release 1.2

Release 1.2 is commit 01da9b1's flow, built by run "make signoff with spare cells" (run record "Spare cells and the metal-only ECO"): `make signoff NUM_CORES=12 JOBS=12` in a clean clone of commit c93c264 with an empty build folder.
The clone was brought to later commits as the work went on (47ea5db before the top's synthesis, then 73066ba, 068dcda and 48e1a9c), none of which changed the content of a stage's stamped inputs, as the stamps confirmed.
During the partition's routing, a check run through make with a flow setting on its command line placed the partition again in the build folder; the placement was built again in a scratch clone at the same commit and thread count, equal in content, and put back with its stamps before any later stage read it (run record, section "Checks on the placed levels").
The first invocation built both levels, and the partition's sign-off run beside the top's flow passed.
The top's sign-off run failed one item: a context window memory output on a 390 um net at 64.17 fF against its 64 fF limit at the slow corner, which the third ECO round's new routes of neighbouring nets had put there and which the round's limit repair, reading `report_check_types -violators`, does not list.
That invocation was stopped, and a fourth round of the top (commit 01da9b1, `flow/lib/memory_loads.tcl`) buffers every memory output within 3% of its limit.
The second invocation, at commit 01da9b1 with `SIGNOFF_SIDE_JOBS=8`, kept every stage by its stamps, the fourth round included, which had been built in the same folder from a clone at that commit (850 s, 10 threads), and ran the sign-off runs and the project's steps, which all passed and printed `signoff: every step passed`:

| step | seconds | threads | result |
|---|---|---|---|
| channel-synth, channel-floorplan, channel-place | 29, 24, 379 | 12 | placement +0.903 ns against its margin of 0.81 ns |
| channel-cts, channel-grt | 138, 246 | 12 | +0.782 ns against 0.74, +0.388 ns against 0.21 |
| channel-route, channel-final | 1,772, 181 | 12 | 0 violations |
| channel-eco1, channel-eco2, channel-views | 533, 496, 126 | 12 | routed before each round: setup +0.042, +0.352 ns in sign-off's extraction |
| top-synth, top-floorplan, top-place | 33, 32, 1,213 | 12 | placement +0.565 ns against its margin of 0.54 ns |
| top-cts, top-grt | 205, 350 | 12 | +0.351 ns against 0.27, +0.397 ns against 0.35 |
| top-route, top-final | 2,111, 283 | 12 | 0 violations |
| top-eco1, top-eco2, top-eco3 | 978, 987, 789 | 12 | routed before each round: setup +0.336, +0.346, +0.416 ns in sign-off's extraction |
| signoff-channel (first invocation) | 2,632 | 4 | SIGNOFF PASS, 29 checks, beside the top's flow; `record` within its bars |
| signoff-top (first invocation) | 2,472 | 12 | SIGNOFF FAIL, electrical: one memory output at 64.17 fF against 64 fF |
| top-eco4 | 850 | 10 | 2 memory outputs buffered; routed before it: +0.416 ns, hold +0.031 ns |
| signoff-channel, signoff-top (second invocation) | 2,390, 2,300 | 8, 12 | SIGNOFF PASS, 29 and 30 checks; `record` within its bars at both levels |
| handoff, channel-check, check-floorplan, top-check, top-check-floorplan, feed-points | 149, 35, 4, 49, 4, 1 | 12 | pass |
| four-state-final, scan-shift | 49, 139 | 12 | every control output known 196 cycles after reset; 4 partition chains and 21 top chains flushed |
| flat-timing, clock-tree | 216, 294 | 12 | pass (figures below) |
| correlation, stage-margins, topmetal2, spare-distance | 205, 258, 4, 18 | 12 | pass (figures below) |

Release runs (`signoff run --release`, runs "partition, spare cells, release" and "top, spare cells, release", 3 and 5 threads beside other runs, 29 and 44 min) on the final layouts: SIGNOFF PASS at both levels, 29 and 30 checks.
The stricter antenna deck from sign-off's notes on closing marks no place on the partition's GDS and three on the top's at 200.87 to 204.85, within the 220 that may stand.

The top's placement kept its margin: it read +0.501 ns after detailed placement and the placement's timing repair, and one more call of the stage's margin repair brought it to +0.565 ns against 0.54 ns, so the merger's lane-select logic needed no fix.

### Spare cells

Each level holds clusters of 14 spare cells (two scan flip-flops with reset, two each of NAND2, NOR2 and inverters, one each of AOI21, OAI21, AOI22, XNOR2, 2:1 mux and buffer) and five tie-low cells that hold their 36 inputs; the specification's section "Spare cells" gives the plan.
`make spare-distance` measures, on the final layouts, the largest distance from any register to its nearest free spare of each kind:

| kind | partition (24 clusters) | top (32 clusters) |
|---|---|---|
| scan flip-flop (`sdfrbpq`) | 169.0 um | 192.4 um |
| NAND2, NOR2, inverter | 176.9, 180.6, 181.9 um | 193.8, 195.0, 206.4 um |
| AOI21, OAI21, AOI22 | 179.7, 177.9, 178.6 um | 198.0, 204.4, 197.4 um |
| XNOR2, mux, buffer | 180.4, 186.4, 183.0 um | 205.4, 205.0, 194.8 um |

Their cost, against release 1.1:

| level | cells | cell area | power | setup, hold at slow, fast |
|---|---|---|---|---|
| partition | 336 spares and 120 tie cells | 722,240 um² against 715,325 (+6,915, of which the clusters are 6,792) | 47.25 mW against 47.30 | +0.351 ns against +0.181; +0.025 ns against +0.014 |
| top | 448 spares and 160 tie cells | 865,853 um² against 856,600 (+9,253, of which the clusters are 9,056) | 240.52 mW against 240.32, with the partitions | +0.416 ns against +0.262; +0.031 ns against +0.033 |

The spares never switch, so they add leakage only (the whole partition leaks 0.010 mW at the typical corner); the power and slack differences come from the placement, which the clusters and the detailed placer's legalization around them change.

### Metal-only ECO trial

`tests/cases/metal_eco_trial` holds a test change: each level gets one register and two gates (in the partition a burst starts only on the first cycle of `us_start`, in the top a run of dropped ingress beats counts once), as an RTL patch and a change list for each level.
`make metal-eco-trial-channel` and `make metal-eco-trial-top` applied it to release 1.2's layouts in `build/metal_eco/trial` (run "metal-only ECO trial"):

| level | spares taken | stage | checks of the stage | sign-off on the result (`--only logic,timing,frozen`) |
|---|---|---|---|---|
| partition | cluster 1: `sdfrbpq`, `inv`, `nor2`, 38 to 91 um from their places | 900 s, 3 threads, 8 nets routed | instances equal, base layers equal (195 cells) | SIGNOFF PARTIAL, 14 passed: equiv and rtl against the patched RTL, frozen (0 cells added, removed, resized or moved; 9 nets rerouted), setup +0.351 ns, hold +0.025 ns |
| top | cluster 10: `sdfrbpq`, `inv`, `nor2`, 38 to 49 um from their places | 1,175 s, 3 threads, 9 nets routed | instances equal, base layers equal (217 cells, the partitions' GDS from the partition's trial) | SIGNOFF PARTIAL, 14 passed: equiv and rtl against the patched RTL, frozen (0 cells added, removed, resized or moved; 9 nets rerouted), setup +0.417 ns, hold +0.031 ns |

The trial's registers stay off the scan chains, since their scan inputs stay tied low, and the trial is not released: main's RTL is release 1.2's.

## Release 1.1

Release 1.1 is the build of run "make signoff from an empty folder" (run record "Top on the partition with memory diodes"): `make signoff` in a clean clone of commit 00f1858 with an empty build folder, in three invocations resumed by the content stamps, which printed `signoff: every step passed`.
Its flow inputs are those of commit 18b0935.
Both levels signed off (29 and 30 checks) and passed sign-off's release bars (runs "partition, empty folder, release" and "top, empty folder, release"), with no item open.
It had no spare cells. The run record gives its steps and times, and the targets table below gives its figures beside release 1.2's.

## Release 1.0

Release 1.0 is commit 950a5e3, built by run "make signoff, second pass" (`runs/make-signoff.rst`), resumed at three commits, with release runs in `runs/release-checks.rst`. It signed off both levels (29 and 30 checks) with two items open, which release 1.1 closes: the stricter antenna deck marked the partition at 266.40, and the top's correlation at global route against its final layout alone was 91.0%.

## Targets and results

The release 1.3 column gives run "make signoff, release 1.3": the partition after its second ECO round and the top after its fourth, each in its `signoff run` (`signoff-channel` at commit 4d24c42, `signoff-top` at 0e9f764), with the project's steps on the final layouts. The release 1.2 column gives run "make signoff with spare cells", built on the RTL before release 1.3's mends; release 1.1 is in `runs/`.

| target | specification | release 1.3 | release 1.2 |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup +0.713 ns (slow), +2.278 ns (typical), +3.147 ns (fast). Top: +0.221 ns (slow), +1.965 ns (typical), +2.699 ns (fast). Flat across both levels: +0.221 ns slow, +2.690 ns fast | partition: setup +0.351 ns (slow), +2.341 ns (typical), +3.171 ns (fast). Top: +0.416 ns (slow), +1.971 ns (typical), +2.752 ns (fast). Flat across both levels: +0.351 ns slow, +2.726 ns fast |
| hold | met at slow and fast | partition +0.183 ns slow, +0.035 ns fast; top +0.149 ns slow, +0.016 ns fast; flat +0.153 ns slow, +0.024 ns fast | partition +0.119 ns slow, +0.025 ns fast; top +0.180 ns slow, +0.031 ns fast; flat +0.160 ns slow, +0.031 ns fast |
| slew, capacitance, fanout | Liberty's limits | both levels 19 of 19 | both levels 19 of 19; the worst slew a memory data input at each level: partition 0.573 ns, top 0.583 ns (an address input), against 0.595 ns |
| clock slew | at most 150 ps at the typical corner | partition 74.2 ps, top 90.1 ps | partition 71.2 ps, top 68.7 ps |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | flat, extracted: insertion 4.852 ns, register skew 0.598 ns (slow); 1.965 ns, skew 0.245 ns (fast) (scripts/timing_checks.sh clock-tree) | flat, extracted: registers of both levels 4.283 to 4.741 ns, insertion 4.741 ns, skew 0.458 ns (slow); 1.918 ns, skew 0.176 ns (fast) (scripts/timing_checks.sh clock-tree) |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of sign-off's extraction at global route | against the final layout alone: partition 98.5% (median +0.038 ns), top 99.0% (median +0.161 ns); the top has 97.6% against its routed layout | against the final layout alone: partition 100.0% (median -0.046 ns), top 97.5% (median -0.029 ns). The top has 97.5% against the check's reference and 97.7% against the routed layout |
| stage setup margins | from measured drift, met at every stage | partition, built to 0.81, 0.74 and 0.21 ns: +1.129, +0.836 and +0.849 ns, and its drift asks 0.72, 0.59 and 0.28 ns (pass). Top, built to 0.54, 0.27 and 0.35 ns: +0.559, +0.282 and +0.363 ns, and its drift asks 0.57, 0.29 and 0.32 ns: **a miss** at placement (by 0.011 ns) and after the tree (by 0.008 ns) | partition, built to 0.81, 0.74 and 0.21 ns: +0.903, +0.782 and +0.388 ns, and its drift asks 0.67, 0.44 and 0.11 ns. Top, built to 0.54, 0.27 and 0.35 ns: +0.565, +0.351 and +0.397 ns, and its drift asks 0.48, 0.18 and 0.28 ns. Both levels keep the margins their drift asks at every stage (stage_margins PASS) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,649 and 1,650 flops; top: 21 chains of 96 to 2,021 flops (16 partition chains and 5 of its own); the spare flip-flops on none; a pattern flushed through every chain of both final layouts passes | partition: 4 chains of 1,649 and 1,650 flops; top: 21 chains of 96 to 1,716 flops (16 partition chains and 5 of its own); the spare flip-flops on none; a pattern flushed through every chain of both final layouts passes |
| four-state | no control output unknown after reset | passes on both final netlists, every control output known 196 cycles after reset | passes on both final netlists, every control output known 196 cycles after reset |
| static IR drop | 1.5% a rail in each level | partition 0.05% (0.56 mV) at its bench power of 47.0 mW; top 0.54% (6.43 mV) at 251.6 mW | partition 0.06% (0.70 mV) at its bench power of 47.3 mW; top 0.53% (6.41 mV) at 240.5 mW |
| outline | about 2:1, within the outline at RTL freeze | die 4,161.60 x 2,090.34 um (1.99:1, 8.70 mm² against 9.17 mm²); partition 1,020.48 x 1,561.14 um (1.59 mm² against 1.675 mm²) | the same |
| partition utilization | 52% | 51.9% as synthesized with scan, 56.0% placed, spares included | 51.9% as synthesized with scan, 56.0% placed, spares included |
| channels between partitions | at most 25 um | 20.16 um | 20.16 um |
| throughput | `carried_gbps` at least 9.95 | 9.953 at both levels | 9.953 at both levels |
| function | bench, coverage, mutants, gate-level, netlist against RTL | partition: bench 15 of 15, gate-level 24 of 24, coverage 99.4% of lines and 98.2% of branches, mutants 96.7% (control 85%), rtl 7 of 7; top: bench 16 of 16, gate-level 24 of 24, coverage 99.2% and 98.1%, mutants 90.0% (control 85%), rtl 7 of 7 | partition: bench 13 of 13, gate-level 20 of 20, coverage 99.4% of lines and 98.0% of branches, mutants 96.7% (control 85%), rtl 7 of 7; top: bench 14 of 14, gate-level 20 of 20, coverage 99.2% and 98.0%, mutants 93.3% (control 90%), rtl 7 of 7 |
| size | about 16,000 cells a partition and 15,000 of the top's own; sign-off allows 1.5 times, without buffers and ties (24,000 and 22,500) | partition 23,679 cells without buffers and ties (26,106 in all), met; top 34,054 (48,492 in all), **a miss**, and 36,401 (51,534) on the present RTL, **a miss** | partition 26,173 and top 31,688 synthesized cells |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC (0, with the kit's extra rules) and LVS (13 of 13) pass. Top: routing, antenna, `macros`, DRC (0, main rules, partitions as black boxes) and LVS (12 of 12) pass. Stricter antenna deck: no place on the partition's GDS; its run on the top's GDS was not read | partition: routing, antenna, DRC (0, with the kit's extra rules) and LVS (13 of 13) pass. Top: routing, antenna, `macros`, DRC (0, main rules, partitions as black boxes) and LVS (12 of 12) pass. Stricter antenna deck: 204.85 at most on the top's GDS, no place on the partition's, within 220 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | the top's GDS passes | the top's GDS passes, widest TopMetal2 line 4 um |

Mutants are drawn anew in each run.

## Status

The RTL is release 1.3's with the reorder engine's mends of section Present RTL, whose layout has not finished; release 1.3's RTL is that of the closing build, which followed a review of the first full pass (`TCONT_COUNT` 8, every RTL register kept, the fitted layer RC and the stage margins in the flow, a skid register at the egress port, the reorder grant from registers), with release 1.3's six mends (section Release 1.3).
The flow holds each stage before routing to its margin, fits its placement RC over Steiner lengths, places spare clusters before detailed placement and fixes them, repairs slew 20% inside the limit at global route, buffers both levels' scan ports in the first ECO round, puts a diode beside each memory input on a long net in each level's first round, keeps `repair_design` off nets that only their antenna diodes put over the fanout limit, and buffers the top's memory outputs near their capacitance limit in its fourth round. At the top, the bonding unit's issue registers are fixed at the centre under the context memories, and each ECO round locks the cells that its repairs left unchanged while it legalizes, and routes every signal net of a kit memory again once it has stripped one.
Earlier builds are recorded in `runs/`.

| level | verdict | open | run |
|---|---|---|---|
| `ponagg_channel` | SIGNOFF PASS, 29 checks | none | make signoff, release 1.3 (signoff-channel at commit 4d24c42) |
| `ponagg` | SIGNOFF OPEN, 29 passed | size, a miss (34,054 cells against at most 22,500; 36,401 on the present RTL) | make signoff, release 1.3 (signoff-top at commit 0e9f764) |

These verdicts are those of release 1.3's layouts. On the present RTL the partition, whose RTL is release 1.3's, was built again in run "reorder buckets" and signs off (SIGNOFF PASS, 29 checks, setup +0.713 ns, hold +0.035 ns); the top has not been through sign-off's layout checks.
`runs/signoff.csv` holds both levels' figures of release 1.3 (`signoff run --record` with `--only` its figures' checks).
`signoff/pending` lists the top's size, a miss of the specification; while it stands, the block is not signed off.

Of the project's own steps on the final layouts, every one passed but `stage-margins`, which the top misses: the drift of this build asks 0.57 ns at placement and 0.29 ns after the tree, and the top was built to 0.54 and 0.27 ns and kept +0.559 and +0.282 ns. Its refitted table (0.57, 0.29 and 0.32 ns) is in the build's `tables/ponagg/margins.tcl` and not in `flow/ponagg/margins.tcl`, since the final layout was built with the committed one and a new table restarts the top's layout. The partition's refit asks 0.28 ns at global route against the 0.21 ns it was built to, which its +0.849 ns there keeps.

Weaknesses that are known and left, beside the missed size:
- The top's global route keeps Metal3 and Metal5 at an adjustment of 0.05. The third invocation's detailed route spent about an hour on 70 violations between the TopMetal1 straps at x = 2,431 and 2,444 um over `u_channel2`, where 188 cells stood at 0.85 utilization in a 45 x 80 um window. The eighth invocation, placed at a density of 0.66, had 0.58 there and no such trouble. The cause was not settled.
- Four channels that each bring fragments of 2,000 to 2,400 bytes among short frames of a second context at once are not carried whole. The carried test's case four, which `make bench-misses` runs outside CI, drops 30, 34 and 44 of 2,928 frames for want of pages (seeds 1 to 3), the same counts as before the mend of section Present RTL. With four runs reading long fragments, the two reads a cycle give each 0.5 reads, and the short frames that arrive meanwhile take more pages than the buffer's 64. Carrying this load needs a change of the partition, either reads out of command order or smaller pages, and the reorder engine alone cannot make it (specification, section Throughput).
- Contexts whose numbers agree in their low six bits share a backlog bucket. A release of one of them that could enter a run waits in the backlog while the other's releases do, and joins their lane even when another channel brought it, so it also waits behind that lane's older releases. A lane holds another channel's releases only for such a shared bucket or for a context bonded over channels whose earlier releases wait in it, and only then can it fill and stop the release window. No test gives two contexts of one bucket on different channels. In case moved the fullest lane held 43 to 45 of its 64 places (a monitor in a copy of the RTL, seeds 1 to 3); the other cases' lanes were not measured on the present RTL.
- A release whose bucket's newest entry has just left the backlog still parks for one cycle, since the bucket is freed a cycle later, so that release costs a few cycles more.
- The mutant check holds single bits of the unrolled bucket loop. Case moved catches a bucket that stays busy only for buckets 0x24 to 0x27, the buckets of its moved contexts; no case was shown to catch the same fault in another bucket, which the RTL's assertion on the buckets catches once that bucket has parked, but the mutant runs leave assertions out. CI at commit a52081a left two such control mutants alive: bucket 0x36 never freed (103) and bucket 0x19's release inverted (108).
- A short fragment that enters a run after another context's long fragment of its buffer has entered a run, but before that fragment is first in its run, is not counted among the reads that the long fragment waits for. If its command has not been sent when the long fragment becomes first, it waits behind the whole long fragment. The rule keeps the waits between runs free of cycles; its cost was not measured.
- The bench's runs take 66 s in all (`make bench` at commit 4e6ce0f), and sign-off notes that over 40 s its gate-level and mutant runs slow down.
- The top's ECO rounds let their incremental global route and their antenna repair end with overflow, and leave it to the detailed router; in a trial on the eighth invocation's routed top one antenna net was left after three repair rounds. The tenth invocation's first round failed on a memory pin without an access point, whose cause was not found: the pin's tie net kept its wire, no cell stands within 15 um of it, and the round had stripped the wires of its two neighbours. Routing every net of such a memory again (commit aa7c360) got the four rounds through, but which memories a round strips depends on the order of its repairs.
- The top-level `test_mode` port has no driving cell in the layout, so the first ECO round leaves its net over the slew limit and each later round buffers what is left of it; the fourth round ended with none.
- Sign-off's exception audit found no path under the top's scan-enable bound when it was written from the core clock through `scan_en`, while OpenSTA times 96 paths under it; the bound is now written from the port, which covers the same paths, and the cause in the audit was not found.
- The top's hold slack at the fast corner is +0.016 ns, beyond the 50 ps of hold uncertainty that the constraints carry, but with little left.
- The bonding unit's issue registers are fixed at the centre of the top strip because global placement left them 1.2 mm west of the context memories that they address; the placement's worst path moved into the reorder engine, and the margin of +0.559 ns was kept by one repair call.
- The repair buffers that the top's global route and ECO rounds put on a partition are legalized up to 800 um from the places the repair chose, and what they still repair there was not measured.
- Two mutants that survived the partition's sign-off were judged equivalent by reading the RTL and by monitors in short runs, not by the whole bench with each in place: the BWmap memory's read enable held high during writes (no walk read follows a write cycle) and the assembler's scan epoch held at 0 (a stale scan read is already dropped by the plan state). Two more control mutants survived the partition's last three runs, `map_done` inverted in the configuration's response error (`ponagg_channel_config.sv`, line 219) and `scan_step` held at 1 in the assembler's previous slot (`ponagg_upstream_assembler.sv`, line 371). `make equivalence` proves each equal to the RTL at its module's outputs (SymbiYosys, PDR, with the map data, the header encoder and the end of the map clear left free, at `TCONT_COUNT` 8 only), and finds the counterexample of a control variant of each; it is outside CI.
- The upstream test's floor of 0.60 words a cycle for short SDUs (commit 8b42b3d) lies close to the RTL's 0.612 and applies at `TCONT_COUNT` 8 only. The partition's sign-off runs of release 1.3 ran the bench before it; `make bench` and `make bench-tcont32` pass with it.
- Survivors 17, 26 and 101 of an earlier draw of the top's mutants were judged equivalent by reading the RTL, not by a proof, and survivor 94 was not studied. Release 1.3's sign-off draw left 16, 17, 26, 94, 100 and 102 (90.0%, control 85%), none studied on that draw. Survivor 16's proof can run out of its minute, which counts it as a survivor: CI at commit 266adc5 failed `mutants` so, at 25 of 30.
- The bonding test's check of the arbiter's order after channel 3 relies on equal descriptor latency across the partitions, and no test orders the other channels.
- The top's detailed placer may now move a cell up to 800 um vertically, so a cell that global placement leaves over a partition can land far from its nets without an error; the placement's margin check is what catches the cost.
- The overload model accepts any packet that ends with `egress_tuser[0]` and skips fragments that never left, so the carried test adds its own verdict (stored count, drop and loss counters, fragments left whole, packets marked lost). Its fragments are matched by their payload bytes within 256 frames, with no byte-by-byte comparison like the main model's.
- The overload test checks fragments at the egress against the frames sent, but cannot tell a dropped frame from a lost one there, so it does not check LOST_SDUS.
- The partition's sign-off bench defines `PONAGG_HARD_PARTITIONS`, so its runs on the partition's netlists instantiate it without the top's `TCONT_COUNT`; a top elaborated at another value than the partition was built at is caught by no check but the bench at that value.
- `test_mode` is held by case analysis in both modes, so no mode times it (integration notes, section Not checked).
- The top's flow gives `scan_en` three core periods for setup, an exception of the flow alone; sign-off's mode shift times the same paths with none.
- The spare flip-flops are off the scan chains, and a register that an ECO puts on one stays off them unless its change list joins its scan pins, so such a register is not tested by scan.
- A spare flip-flop used without a reset needs its `RESET_B` high, and the clusters hold only tie-low cells; such a change must take an existing tie-high net.
- The metal-only ECO stage cannot mend an antenna or a fanout over the limit, which would need a cell: it reports the first and stops at the second. Both trial changes needed a clock leaf with room, since most leaves carry the limit of 8 loads.
- `check_setup`'s report of unclocked pins is read without the spare flip-flops, by their names (`flow/lib/checks.tcl`).
- The top's placement is sensitive to small changes in its inputs; six reweights met the margin in four placements now, which is not a proof that they always will.
- The stricter antenna deck marked three places on release 1.2's top GDS at 200.87 to 204.85, within the 220 that may stand, and none on the partition's. On release 1.1 they were scan-data stitches, a die input and a partition input port. Its run on release 1.3's top GDS was not read.
- The stage-margin and RC tables were kept from release 1.1. On release 1.3's build the refit asks more than the committed margins at the top's placement and tree (0.57 and 0.29 ns against 0.54 and 0.27 ns) and at the partition's global route (0.28 against 0.21 ns), and less elsewhere; the tables were not written again, since either restarts its level's layout.
- The ECO rounds' make rules repeat one another (the top's fourth round adds one more), and the metal-only ECO stage strips and reroutes its nets with a loop like the ECO rounds' own. `spare_cluster_sites` repeats the distance loop of `spare_sites`. Each would change a stamped input and restart the build.
- A check run through make with a setting of the flow on its command line (`make check-floorplan SPARE_CLUSTERS=25`) counts that setting in the stages' stamps and rebuilds them; give such settings to the check's own command instead.
- The comment above `GLOBAL_PLACEMENT_ARGS` in `flow/ponagg/config.mk` says that the merger's lane-select gates read partition outputs 3 mm apart; their inputs were not traced.

The top's DRC runs the kit's main rules. A run of its extra rules on an earlier top GDS with sign-off's `patience` at 4 finished the well, front-end and back-end decks in 12, 9 and 7 minutes, and its `sg13g2_maximal` deck had not ended after 4 hours 3 minutes, when the run was stopped to free the machine. The top is therefore checked against the main rules only, as sign-off's release run does over 10,000 cells, and the partition's own whole run covers the extra rules inside the partitions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock-gate and synchronizer wrappers), `channel/` (the partition), `top/` |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the bonding protocol and the context pipeline (`make model`, outside CI) |
| `tests/cases/` | cases written by the project: model counterexamples, the failing inputs of its own checks, and the metal-only ECO trial (`metal_eco_trial/`: RTL patch, change lists, sign-off configurations) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and `flow.sdc`, which the layout flow reads: `func` with scan enable and test mode left free |
| `flow/` | flow library (`lib/`) and per-level set-up, floorplan, pins, power grid and clock scripts, driven by `flow/flow.mk` on ORFS |
| `scripts/` | the project's own checks (floorplan, scan and spare-cell targets, four-state, scan shift, flat timing and clock tree, correlation, stage margins, TopMetal2 spacing, feed points, spare distance, and the metal-only ECO's instance and base-layer checks) and the layout picture |
| `signoff/` | sign-off configurations, locked limits, open items (`pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, Verilator, KLayout, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, used as installed. `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants, coverage, the partition flow through placement with its checks, the floorplan and scan target check, the early constraint checks of both levels, the four-state simulation on the synthesized netlists, the scan shift simulation on the placed partition, the bench at `TCONT_COUNT` = 32, and the failing cases of the project's own checks (TopMetal2 spacing, four-state, scan shift, metal-only ECO and spare distance); they run side by side within `CI_THREADS` threads (15 by default), every check runs even when another fails, and each one's wall time goes to `build/ci_times.csv` |
| `make signoff` | both levels from the sources to GDS with their ECO rounds, then `signoff run` on each level, the hand-off and the project's own checks on the final layouts; it runs every step and fails at the end if any failed, and writes the wall time of each stage and step to `build/signoff_times.csv` |
| `make handoff` | the hand-off views of each level from its final database into `build/handoff/<level>`, with the extraction of its last `signoff run` |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make bench-tcont32` | the bench with the top at `TCONT_COUNT` = 32 (`tb/run.sh --tcont-count 32`): the `tconts`, `upstream`, `ingress` and `apb` tests |
| `make channel-place`, `make top-place` | each level from synthesis through placement |
| `make channel-final`, `make channel-eco`, `make channel-views` | the partition to GDS, its two ECO rounds, then its LEF, its Liberty at each corner (one corner a session) and its GDS for the top |
| `make top-final`, `make top-eco` | the top to GDS on the partition's views, then its ECO rounds |
| `make four-state`, `make scan-shift` | four-state simulation after reset (Icarus), and a pattern flushed through every scan chain, by default on the final layouts |
| `make flat-timing`, `make clock-tree`, `make correlation`, `make stage-margins` | flat setup and hold across both levels, flat clock insertion and skew, layer RC fitted to extraction, and the slack drift of each stage |
| `make topmetal2`, `make feed-points` | TopMetal2 wide-line spacing (TM2.bR) on the top's GDS, and both levels' supply feed points compared with the top's grid |
| `make spare-distance` | the largest distance from any register to its nearest free spare of each kind, on both final layouts, into `build/spares/` |
| `make channel-metal-eco`, `make top-metal-eco` | a metal-only ECO of a level's final layout on its spare cells, from the change list `METAL_ECO_CHANGE`, with its instance and base-layer checks (flow guide, section "Metal-only ECO") |
| `make metal-eco-trial-channel`, `make metal-eco-trial-top` | the trial change of `tests/cases/metal_eco_trial` on each level, then sign-off's logic, timing and frozen checks against its patched RTL |
| `make model` | the Murphi models |
| `make equivalence` | SymbiYosys proofs that two partition mutants that the bench cannot kill change no output of their module, each with a control variant whose counterexample must be found (about 5 minutes, outside CI) |

Build results go to `build/`, which may be a link to a cache folder.
A flow stage runs again only when the contents of its inputs change: its scripts and constraints, those of the earlier stages, the results of the stage before and the settings given on the make command line.
A new checkout over a kept build folder therefore rebuilds nothing that is unchanged, and a stopped `make signoff` resumes at the first stage whose inputs changed.
Note that a changed comment counts as a change, so it restarts the stage that reads the file.
