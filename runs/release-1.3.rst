Release 1.3: write-urgent flag, reorder backlog, T-CONT count and scan enable
=============================================================================

These runs mend three faults of release 1.2 and lay both levels out again from an empty build folder.

Write-urgent flag
-----------------

With ``egress_tready`` held low, or with long fragments and short frames on one channel at the line rate, the channel stopped for good.
The descriptor at the head of the write queue waited for a descriptor credit and held up the word pairs behind it, so the queue stayed above 24 entries and ``rd_urgent`` stayed high.
The reorder engine sends no read to a buffer that shows the flag, so the runs that needed that buffer stopped, the release window stayed full, the bonding unit took no more descriptors from that channel and no credit came back.
The partition now drops the flag while a descriptor waits for a credit at the queue's head (commit 2df8c68), since holding the reads cannot empty the queue then.

The bench's ``+test=overload`` runs both cases of the fault and checks that the channel drains, that every stored fragment leaves and that the counters add up:

* 80 short frames with the egress held: release 1.2's RTL stops with DS_STATUS 0x0000201a and STATUS.urgent[0] set, 6 fragments leave and 35 of 80 frames are lost; release 1.3's passes with seeds 1 to 5.
* 20 long fragments among 1,200 short frames with the egress ready: release 1.2's RTL stops with DS_STATUS 0x00002000 to 0x00002007 and loses 1,179 to 1,188 of 1,220 frames (seeds 1 to 4); release 1.3's passes with seeds 1 to 5.

With the egress always ready, the second case still loses 74 to 157 frames without a descriptor.
The specification allows this while the top returns fewer credits than the stream brings frames, and the cause of the shortfall (the release path, command credits or the bonding pipeline) was not traced.

T-CONT count
------------

The top instantiated its partitions without ``TCONT_COUNT``, so each took its default of 8 whatever the top's value (commit 7c73ef7 passes it).
``tb/run.sh --tcont-count 32`` (``make bench-tcont32``, in CI) builds the top at 32 and runs ``tconts``, ``upstream``, ``ingress`` and ``apb``.
On release 1.2's RTL, US_INFO read 0x00000c08 and accesses to word offset 0x220 ended with PSLVERR; all four runs pass on release 1.3's.
The released block is built at 8, where the change alters no netlist of the partition.

Scan enable
-----------

Both levels' ``shift.sdc`` held ``scan_en`` at 1 by case analysis, which removes every path from the port, so no sign-off mode timed its tree.
Mode ``shift`` now leaves it free against its 10 ns budget, the partition's views are written with it free so that they carry its arcs, and the top's flow keeps its setup false path only to the APB registers.
A first try timed ``scan_en`` on both clocks with false paths between them; sign-off's ``constrained`` check failed it, since a false path removes the bound that a crossing needs, and one ``set_max_delay`` of the shift period now holds the paths to chain 20.

The partition's views are written with ``scan_en`` free, and at the slow corner they give it a setup arc of 2.45 ns and a hold arc of 1.50 ns to ``core_clk``.
The top's flow timed these arcs at the functional period with the port's 2.17 ns budget, and its clock-tree stage missed its margin of 0.27 ns at the far partition:

.. code-block:: text

   margin_repair: cts worst setup slack -0.130 ns at u_channel0/scan_en, under its margin of 0.27 ns; repair call 1
   margin_repair: cts worst setup slack -0.126 ns at u_channel0/scan_en, under its margin of 0.27 ns; repair call 2
   Error: cts.tcl, 90 margin_repair: FAIL cts worst setup slack -0.126 ns at u_channel0/scan_en misses its margin of 0.27 ns

``scan_en`` switches only in test, where mode ``shift`` runs the clocks at 40 ns and sign-off times the whole tree with no exception, so the top's ``flow.sdc`` now gives it three core periods for setup (26.1 ns, inside shift's 30 ns after its budget) with hold on the same edge (commit d1566ca), and the top's flow started again from synthesis.

Hardened partitions and the parameter
-------------------------------------

The partition's first sign-off run on the new layout failed six checks, five of them because the bench could not be built:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/parameters: 4 overrides of the design's parameters: rtl/top/ponagg.sv:190 ponagg_channel #, ...
   ERROR mutants      the bench does not build: %Error-PINNOTFOUND: rtl/top/ponagg.sv:191:6: Parameter not found: 'TCONT_COUNT'
   ERROR gatesim      (the same, for the synthesized and the final netlists)
   ERROR power        (the same, for the activity run)
   ERROR ir           (the same)

Sign-off runs the partition's netlists, which have no parameter, under the top's RTL, and allows no parameter override on a hardened block's instances.
The top now passes ``TCONT_COUNT`` unless ``PONAGG_HARD_PARTITIONS`` is defined, which the partition's sign-off bench does, so the partition's own runs instantiate it as the hardened netlist it is, built at 8 (commit b120d00).
In a trial, sign-off's ``design`` check on the partition then passed 14 of 14, and the bench, power and the rest ran in the run below.
The sixth failure was ``record``, since the new layout's slack, power and timed endpoints (``scan_en`` free in shift adds its paths) moved beyond the bars; ``signoff run --record`` with ``--only`` those figures' checks wrote the partition's rows of ``runs/signoff.csv`` again.

Layout run
----------

Run "make signoff, release 1.3" is ``make signoff NUM_CORES=10 JOBS=10 SIGNOFF_SIDE_JOBS=4`` in a clean clone with an empty build folder, started at commit bb8db7a; the clone was brought to later commits between stages, none of which changed a stamped input of a stage already built.
The first invocation built the partition and stopped at the top's clock tree (above); the second, at commit d1566ca, kept the partition's stages by their stamps and built the top again from synthesis.

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
channel-synth       43       23,679 cells without buffers and ties (26,106 in all), within the size's 24,000
channel-floorplan   36
channel-place       589      +1.129 ns against the margin of 0.81 ns (release 1.2: +0.903 ns)
channel-cts         192      +0.836 ns against 0.74 ns (+0.782 ns)
channel-grt         427      +0.876 ns against 0.21 ns (+0.388 ns)
channel-route       4,068    0 violations, after four antenna repair passes (83, 4, 2 and 1 violations)
channel-final       262
channel-eco1        1,364    routed layout in sign-off's extraction: setup +0.804 ns, hold -0.007 ns, 4 slew misses; 235 nets routed again
channel-eco2        714      +0.801 ns, +0.032 ns, 0 misses; 0 nets routed again
channel-views       185      ``scan_en`` arcs at the slow corner: setup 2.45 ns, hold 1.50 ns
top-synth           52       28,202 cells without buffers and ties (31,688 in all), against the size's 22,500
top-floorplan       50
top-place           1,488    +0.539 ns, then +0.543 ns against 0.54 ns after one margin repair call
top-cts             345      failed its margin at ``u_channel0/scan_en`` (above)
=================== ======== =======================================================================================

The second invocation, at commit d1566ca, built the top again from synthesis:

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
top-synth           49
top-floorplan       50
top-place           1,666    +0.536 ns, then +0.547 ns against 0.54 ns after one margin repair call
top-cts             311      +0.274 ns against 0.27 ns
top-grt             stopped  after about 40 minutes (below)
signoff-channel     4,647    SIGNOFF PASS, 29 checks, beside the top's flow on 4 threads
=================== ======== =======================================================================================

The top's global route routed every net, but after the stage's slew repair its incremental route still held 34 overflows (Metal3 12, Metal5 22, of 1,890,832 resources at 38.7% use) and ran extra iterations for some 30 minutes, where release 1.2's whole stage took 350 s.
The run was stopped there, since it was not converging.

Top global route
----------------

The congestion report of the stage's first global route (``congestion.rpt``, 30 extra iterations, ``-allow_congestion``) puts all 34 overflows in two columns of gcells, at x = 2,426 to 2,434 um and 2,441 to 2,448 um, from y = 1,591 to 1,951 um: the top strip just north of ``u_channel2``.
Each is a horizontal overflow of one track (usage 28 against a capacity of 27 in most).
A script on the clock tree's database (``4_cts.odb``) found the top's TopMetal1 straps there, VSS at x = 2,430.6 um and VDD at 2,443.8 um; their via stacks to the rails take Metal3 and Metal5 tracks in every row.
The cells there fill 0.53 to 0.54 of the band's area in 20 um bins, against 0.40 to 0.55 between x = 2,200 and 2,700 um; the nets named in the report's overflowing gcells are the bonding unit's, the merger's and the reorder engine's, which cross the strip east to west.
The straps repeat every 50.4 um, and no other column overflowed.

The top's ``global_route.tcl`` gave Metal3 and Metal5 an adjustment of 0.10; at 0.05 each such gcell gets one more track on each layer (commit 1f16e57).
A trial of the stage on the same clock-tree database with 0.05 (2 threads, outside the build) routed with no overflow in 70 s, its incremental route after the slew repair ended, and the stage kept its margin: +0.357 ns against 0.35 ns.
The same commit stamps the top's global-route scripts from the clock tree on, as the other later scripts are, rather than from the floorplan, so the change built the top again from its floorplan this once.

Third invocation
----------------

The third invocation, ``make signoff NUM_CORES=10 JOBS=10 SIGNOFF_SIDE_JOBS=4`` at commit 1f16e57 in the same clone and build folder, kept the partition's stages and the top's synthesis by their stamps and built the top from its floorplan.
Its placement and clock tree gave the second invocation's slacks to the picosecond.

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
top-floorplan       52
top-place           1,947    +0.536 ns, then +0.547 ns against 0.54 ns after one margin repair call
top-cts             328      +0.274 ns against 0.27 ns
top-grt             626      no overflow; +0.357 ns against 0.35 ns
top-route           10,354   0 violations, after two antenna repair passes (274 and 9 violations)
top-final           296
signoff-channel     4,233    SIGNOFF PASS, 29 checks, beside the top's flow on 4 threads, at commit 1f16e57
=================== ======== =======================================================================================

The detailed router's first pass took 2 h 10 min.
Its fifth and sixth iterations each spent some 27 minutes on one tile and left 70 violations, all within x = 2,433 to 2,446 um and y = 1,640 to 1,682 um, mostly shorts on Metal2 between the two straps' via stacks, among the cells of the reorder engine's FIFO, repair buffers and spare cluster 19.
Its seventh, a pass over the stubborn tiles alone, brought them to 13, and its ninth to 0.
The denser global route at 0.05 thus cost about an hour of detailed routing at one spot. A placement that spreads the cells there was not tried.

Partition sign-off
------------------

The partition's whole sign-off on its final layout (``make signoff-channel JOBS=4`` beside the top's flow, at commit d58f290, after the partition's rows of ``runs/signoff.csv`` were written again) gave SIGNOFF PASS, 29 checks:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ponagg_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

=================================== ====================================== ======================================
figure                              release 1.3                            release 1.2
=================================== ====================================== ======================================
setup slack, slow, typical, fast    +0.713, +2.278, +3.147 ns              +0.351, +2.341, +3.171 ns
hold slack, slow, fast              +0.183, +0.035 ns                      +0.119, +0.025 ns
mode shift, setup and hold          +24.509 ns, +0.035 ns                  ``scan_en`` held at 1, not timed
timed endpoints                     36,971                                 30,326 (release 1.1's record)
power, IR drop                      47.00 mW, 0.05% (0.56 mV)              47.25 mW, 0.06%
cell area                           721,253 um2                            722,240 um2
clock slew, insertion, skew         74.2 ps, 2.422 ns, 0.378 ns            71.2 ps, 2.471 ns
mutants                             93.3% (28 of 30), control 85%          96.7%, control 85%
=================================== ====================================== ======================================

The mutants are drawn anew in each run.
The third invocation's ``signoff-channel`` (commit 1f16e57) and a release run beside the top's flow (``signoff run signoff/ponagg_channel.toml --release -j 4``, about 36 minutes) gave SIGNOFF PASS, 29 checks, with the same figures.
Both reported the same five survivors, four of them in the upstream path:

.. code-block:: text

   note: survivor 18 (all): rtl/common/ponagg_sram_sp.sv:43: '~write' stuck at 1, in the logic of u_upstream.u_bwmap_walk.u_bwmap.g_64x64.u_macro
   note: survivor 21 (all): rtl/channel/ponagg_upstream_assembler.sv:235: 'chunks_left <= CW'(1)' inverted in ..., in the logic of u_upstream.u_assembler.sender_ending
   note: survivor 94 (control): rtl/channel/ponagg_upstream_assembler.sv:293: '!epoch' stuck at 0, in the logic of u_upstream.u_assembler.epoch
   note: survivor 98 (control): rtl/channel/ponagg_channel_config.sv:219: u_lookup.map_done inverted as the condition of 'if (map_done) begin', in the logic of u_config.response_error
   note: survivor 109 (control): rtl/channel/ponagg_upstream_assembler.sv:371: u_upstream.u_assembler.scan_step stuck at 1 as the condition of 'if (scan_step) begin', in the logic of u_upstream.u_assembler.previous_slot

Survivor 21 plans a short frame's successor only from its first payload word, which slows a burst of short SDUs by about two cycles a frame and corrupts nothing.
The upstream test now ends with a burst of 16-byte and 24-byte SDUs and fails below 0.60 words a cycle: the RTL gives 0.612 (120 words in 196 cycles on each channel) and the mutant 0.594 (202 cycles), which fails with ``BENCH FAIL cycle 18128: channel 0: burst of 120 words at 0.594 words a cycle, below 0.60`` (commit 8b42b3d).
Survivors 18 and 94 were judged equivalent.
With the read enable held high, each BWmap write also reads, but the walk never takes the output in the cycle after a write, since a walk read never shares a cycle with a write.
With the epoch held at 0, a stale scan read is still dropped, since the plan state cannot leave the scan and return within the read's three cycles.
A monitor of each argument in a copy of the RTL never fired in the ``upstream``, ``core_reset``, ``apb`` and ``workload`` tests; the whole bench was not run with either mutant in place.
Control survivors 98 and 109 are equivalent, so no test can catch them.
Survivor 98 loads ``response_error`` in the map state while ``map_done`` is low and holds it when ``map_done`` rises.
``map_done`` is registered from the lookup's start of the access, which needs the ``map_request`` raised on entering the map state, so it is low in the first map cycle and the value held at the load is the 0 of the cycle before.
Survivor 109 loads ``previous_slot`` on every cycle, and it is read only at an excluded step.
Scan steps come in consecutive cycles from the first scan read, so the cycle before an excluded step is the previous step, and an excluded first step leaves a frame of no bytes whose plan takes no slot.

With each mutant in a copy of the RTL, all twelve tests pass, and so do ``tconts`` with survivor 109.
Monitors in a copy of the original RTL counted 69 Port-ID map reads and 100 writes in ``apb``, none of them done in the first map cycle, and 27 excluded steps after earlier chunks in ``upstream``, each right after a step.
The broader changes fail at once: the whole map response given while ``map_done`` is low fails ``apb`` with ``BENCH FAIL cycle 5368: APB read 0x1554: 0x00000000, expected 0x0000ffff (mask 0xffffffff)``, and the whole scan-step block loaded on every cycle fails ``upstream`` with ``BENCH FAIL cycle 3305: channel 2 queue 0: frame of 152 bytes, expected 16 to 16``.
``make equivalence`` proves both survivors equivalent at their module's outputs in 265 s and 38 s, and finds the counterexamples of its two controls at steps 11 and 20.

Top ECO rounds
--------------

The first ECO round read the routed top in sign-off's extraction:

.. code-block:: text

   eco: routed, setup 0.058 ns, hold -0.161 ns, 34 slew and 2 capacitance misses

It buffered the ``test_mode`` port, its net at the driver and its pins on three partitions, and six pins of the context memories, and routed 1,186 nets again.
Its detailed route came down from 11,951 violations to 81 in eight iterations, and then spent long passes over the guides' tiles on 70 to 160 violations, whose place was not read.
The round passed after 11,959 s.
The second round was stopped before it ended, and the top's sign-off and the project's steps on the final layouts were not run on this layout, which the reorder engine's backlog below replaces.

Reorder engine backlog
----------------------

With the egress always ready, one channel at the line rate lost frames when a long fragment of one context came among short frames of another.
A partition serves its read commands in order, so the short fragments of context 0x95 waited until the long fragment of context 0x94 ahead of them had been read, 250 to 300 words at about 0.66 reads a cycle.
Meanwhile the run of context 0x95 filled its three places, both entries of the release window held releases of that context, which cannot pass each other, and ``rel_ready`` stayed low.
The bonding pipeline then held for every channel, no descriptor credit returned, and the partition's write queue filled behind a descriptor without a credit, so the writer dropped frames and lost the rest.

The reorder engine now parks a release whose run is full in a backlog of 33 releases (a register at its head and 32 places behind it), with every later release of that run's context while one of its own is parked, so releases of other contexts go on to their runs.
The backlog's oldest release enters its run as soon as the run has room, ahead of the window's next release to a run; the window can still park or discard in that cycle.
A parked release lands one cycle after the decision and is counted against its run and the backlog's room at once, which keeps the window's decision as short as before.

The bench's new ``carried`` test sends channel 0 twenty rounds of one fragment of 2,000 to 2,400 bytes of context 0x94 (LF on every third) and 60 frames of 1 to 24 bytes of context 0x95, at 0.676 words a cycle with ``egress_tready`` high, alone (case one) and with 1,220 frames of 1 to 60 bytes of context 0x96 on channel 1 at the same time (case two):

============================== ======================================== ========================================
carried test, seeds 1 to 4     RTL before the backlog                   RTL with the backlog (seeds 1 to 6)
============================== ======================================== ========================================
case one, channel 0            975 to 991 of 1,220 stored, 18 to 21     1,220 stored, no drop, none lost
                               queue-full drops, 208 to 224 lost
case two, channel 0            927 to 949 stored, 18 to 25 drops,       1,220 stored, no drop, none lost
                               250 to 275 lost
case two, channel 1            1,210 to 1,217 stored, 2 to 5 drops,     1,220 stored, no drop, none lost
                               1 to 5 lost
============================== ======================================== ========================================

A trial build with a backlog of 17 places (a register and 16 behind it) failed case one in seeds 1 to 4, with 9 to 14 queue-full drops and 18 to 28 lost descriptors, and channel 0 of case two with 16 to 20 drops and 36 to 53 lost, while channel 1 beside it stored every frame.
With 33 places the backlog fills in every draw of both cases, and the release FIFO, the descriptor FIFO and the partition's write queue take the rest; how much room those had left was not measured.
The overload test's second case, with fragments of 3,000 to 4,096 bytes, now loses no descriptor in seeds 1 to 5 and drops 114 to 159 frames (108 to 157 for want of a page, 1 to 6 for a full queue), where it lost 74 to 157 before.

The backlog raises the top's own logic from 28,202 to 32,931 cells without buffers and ties (46,624 synthesized cells in all), further over the specification's 22,500.
``make bench`` gives 16 of 16 with ``rtl_simulation_s`` 26.5, and ``make bench-tcont32`` passes.

Fourth invocation
-----------------

``make top-eco NUM_CORES=10 JOBS=10`` at commit 91ce460 in the same clone and build folder kept the partition's stages by their stamps and built the top again from synthesis.

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
top-synth           55
top-floorplan       58
top-place           1,636    failed in detailed placement (DPL-0036) on 63 cells left over the partitions
=================== ======== =======================================================================================

Global placement left 527 cells over the partitions, 141 of them more than 378 um (100 rows) from a strip, which is the detailed placer's default limit.
Among them were channel 2's descriptor FIFO entries and read multiplexer, 590 to 800 um below the strip, and spare clusters 12 and 23, whose sites follow the registers' places.
Commit 1ef77af lets the detailed placer move cells 800 um vertically; on the failed database it legalized with a largest move of 779.9 um.
The fifth invocation (``make top-eco`` at 1ef77af) then legalized, but the placement missed its margin: the multiplexer's ``o21ai`` drove 0.376 pF over 760 um, and repair left -0.335 ns at ``u_bonding.u_context.s0_fragment[33]`` against +0.54 ns (2,009 s).
Commit 266adc5 places the top at a density of 0.66, since the movable area grew from 704,000 to 814,000 um2.
``signoff-channel`` at 1ef77af, beside the fifth invocation on 4 threads, gave SIGNOFF PASS with 29 checks in 3,791 s, with the carried test in its bench (15 of 15); survivors 18, 94, 98 and 109 remained.

Sixth to eighth invocations
---------------------------

Each is ``make top-eco NUM_CORES=10 JOBS=10`` in the same clone and build folder.

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
top-synth           53       sixth invocation, commit 266adc5
top-floorplan       54
top-place           1,987    +0.489 ns, then +0.545 ns against 0.54 ns after two margin repair calls
top-cts             381      +0.136 ns, then +0.270 ns against 0.27 ns after one call
top-grt             978      failed in detailed placement (DPL-0036) on 36 buffers of the stage's slew repair
top-cts             397      seventh invocation, commit aafea7e
top-grt             936      failed at the same call, on a variable that the stage drops (below)
top-cts             463      eighth invocation, commit 1f17956
top-grt             1,511    no overflow; +0.338 ns, then +0.351 ns against 0.35 ns after two margin repair calls
=================== ======== =======================================================================================

At 0.66, global placement left 329 cells over the partitions, 23 of them more than 378 um from a strip (527 and 141 at 0.60), and the placement kept its margin.
The global route stage's slew repair (638 slew, 12 fanout and 3 capacitance misses; 357 buffers in 174 nets) put buffers of nets that cross a partition on the partition, and the stage's own ``detailed_placement`` allows only 100 rows, so it failed on 36 of them.
Commit aafea7e gives that call the placement stage's limit of 800 um; the stage drops ``DETAIL_PLACEMENT_ARGS`` from its environment, so commit 1f17956 writes the limit in the top's ``global_route.tcl``.
The buffers then legalized with a largest move of 802.3 um and a total of 42,939 um, and the stage kept its margin.
The top's global-route script is an input of the clock-tree stage, so each change ran that stage again, with the same slacks.
These buffers now sit up to 800 um from the places that the repair chose for them; how much of their nets' slew they still repair was not measured, and the ECO rounds repair what sign-off's extraction finds.


Route and the first ECO round
-----------------------------

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
top-route           6,076    eighth invocation; 0 violations, the first detailed-route pass 55.5 min, antenna repair
                             left 293, then 19 violations, which the router cleared
top-final           398
top-eco1            301      failed in detailed placement (DPL-0036) on 7 buffers of the round's slew repair
top-floorplan       56       run again by a launch at commit f69524a (below)
top-eco1            7,615    commit fdb1160; failed in the incremental global route (GRT-0232)
=================== ======== =======================================================================================

The routed top read setup -0.240 ns, hold -0.600 ns, 163 slew and 3 capacitance misses in sign-off's extraction, against +0.351 ns at global route.
The worst setup endpoint was ``u_bonding.u_context.s0_fragment[25]``; its path was not read.
Unlike the third invocation, the route spent no hour on the TopMetal1 strap columns over ``u_channel2``, where the window that had held 0.85 utilization now held 0.58.

The first round's slew repair put 7 buffers on partitions, and the round's detailed placement at 100 rows failed on them.
Commit f69524a legalizes the round's cells with the placement stage's 800-um limit through an edit script of the top's own, ``flow/ponagg/eco_edits.tcl``, and commit fdb1160 stamps that script for the ECO rounds alone.
Between the two, a launch counted the script among the floorplan's inputs, ran the floorplan again (56 s) and started the placement, which was stopped before it wrote a result.
Once the script counted among the later scripts, make wrote the floorplan's and placement's stamps again, and the two stages' done markers were touched by hand, their results unchanged.

At fdb1160 the round legalized with every cell free to move (largest move 782.2 um, 39,713 um in all), so 2,702 nets had to be routed again, and the incremental global route ended about two hours later on GRT-0232.


Top mutants
-----------

CI at commit 266adc5 failed ``mutants`` with 83.3% (25 of 30) against 85%, where a run at the same commit in a clean clone had passed.
The draw is the same in both; survivor 16 (``u_bwmap_walk.fifo_write`` with no reset) was proved equivalent in the passing run and was still undecided after the proof's minute in the failing one, which counts it as a survivor.
The other survivors of the draw were these:

.. code-block:: text

   note: survivor 10 (all): rtl/top/ponagg_bonding_context.sv:299: u_bonding.u_context.k_reach inverted in 'if (first) begin', in the logic of u_bonding.u_context.k_reach
   note: survivor 17 (all): rtl/channel/ponagg_event_counter.sv:30: 'low == 16'hFFFF' stuck at 0, in the logic of u_channel0.u_config.g_counter[3].u_counter.carry
   note: survivor 26 (all): rtl/top/ponagg_config_master.sv:88: u_apb_slave.write stuck at 1 as the condition of 'write ? write_data[7:0] : 8'd0', in the logic of g_channel[0].u_ports.cfg_req_data_d
   note: survivor 28 (all): rtl/top/ponagg_bonding_arbiter.sv:57: u_bonding.u_arbiter.grant[3] inverted in 'grant[3] | grant[2]', in the logic of u_bonding.u_arbiter.last
   note: survivor 94 (control): rtl/top/ponagg_config_master.sv:115: the case match for 'STATE_IDLE: begin' inverted as the condition of 'STATE_IDLE: begin', in the logic of u_config.dropped
   note: survivor 101 (control): rtl/channel/ponagg_staging_write.sv:104: the value after 'end else if (accept) begin' stuck at 1 in 'if (header_pending) begin', in the logic of u_channel0.u_upstream.u_staging_write.sram_write

The bonding test now slides nine numbers ahead twice (commit 274f6f4).
In the first slide, past parked numbers 1 to 4, two descriptors of another context reach channels 0 and 2 while the slide holds the window, so after channel 3 the arbiter must take channel 0's first, else its number turns late and its bytes never leave.
The second slide, past parked numbers 1, 2 and 4, must park its number until the gap closes.
Survivor 28 serves channel 2 first and survivor 10, whose ``k_reach`` flips in every step of a continuation, releases the number at once; both fail ``+test=bonding`` from start values of zeros, ones and random.
The test grows from 56,089 to 56,793 cycles.
The older case with channel 1's releases and the egress held no longer orders anything by the arbiter, since its 30 releases fit in the reorder engine's runs and backlog; it is now named for the late number it checks.

Survivors 17, 26 and 101 were studied and left:

* Counter 3 of a channel is FRAMES_STORED, which counts one a stored frame, and the shortest frame takes three stream words, so its high half needs at least 196,608 cycles of traffic. The bench runs about 13,000 cycles a second, so the run would take some 15 s more, beyond the bench's 40 s. A trial at one word a cycle also dropped and lost frames, as the specification allows above the line rate.
* Survivor 101 writes the staging memory on every cycle, but its address and data change only under the conditions of a real write, so each extra write repeats the last word at its own address.
* Survivor 26 sends write data in a read request. The partition takes a request's data only under a write (the map's ``map_write``, the upstream registers' ``reg_write``), and the next write replaces all six bytes.

Survivor 94 was not studied.
CI at commit b6852e0 (clean clone, empty home, ``CI_THREADS=4``) passed every check in 24.4 min, with mutants at 90% (27 of 30; survivors 16, 17 and 26) and control at 90% (18 of 20, one proved equivalent).

Reorder engine: discards and releases without a run
---------------------------------------------------

A late or duplicate fragment whose context had a full run, or releases in the backlog, was both sent to its partition as a discard and parked, since the backlog's test did not leave discards out.
The parked copy became a run's head of kind discard, which no run pops, so its context stayed bound for good and every later fragment of it stayed in its buffer.
Discards also parked into a full backlog, which then wrapped its store and its count.
A release that found neither its context's run nor a free run waited in the release window, which lets nothing pass after 15 cycles, so the bonding pipeline held for every channel while the four runs waited behind one long fragment.

Commit 2fd1690 keeps discards out of the backlog and parks a release that finds no run as an orphan, tagged with its context.
Every later release parks behind an orphan until none is left, which keeps each context in order without a search of the backlog, and no run stays bound for releases that wait behind an orphan.
The top's own logic grows from 32,931 to 34,054 cells, buffers and ties aside (48,492 in all).

=============================== ======================================== ========================================
case                            RTL before                               commit 2fd1690 (seeds 1 to 5)
=============================== ======================================== ========================================
``+test=discard``               6 of 10 SDUs leave, DS_STATUS 0x00080032 passes
``+carried=contexts``           1,075 of 1,220 stored, 17 dropped,       passes
                                128 lost (seed 1)
``+carried=channels``           196 to 266 of 2,196 not stored           181 to 194 not stored (seeds 2 to 5),
                                (seeds 1 to 3)                           288 (seed 1, after the other three cases)
=============================== ======================================== ========================================

``+carried=channels`` remains a miss, run by ``make bench-misses`` outside CI.
Behind a fragment of 2,400 bytes each channel parks about 56 releases (see the specification, section Throughput), and three channels at once overflow the 33 places.
In a trial build whose backlog held 128, a load like it (seed 1) still dropped 56 frames, 54 for want of free pages, because a release that waits for a run holds up the later releases of other buffers in the one queue, and those buffers go unread.
Carrying it needs a backlog of about three times the size with a queue for each run, which was not built.
The bench (``tb/run.sh`` at commit 2ad0d13) passed every other test.


Ninth invocation: placement on the present RTL
----------------------------------------------

``make top-eco NUM_CORES=10 JOBS=10`` in the same clone, at commit 69f1378: top-synth 44 s, top-floorplan 45 s, and top-place failed after 2,273 s.
Before repair the worst setup slack was -0.70 ns, at ``u_bonding.u_context.s0_fragment[3]``; after three margin repair calls it was +0.074 ns at ``u_ingress.ingress_tready``, against the margin of 0.54 ns.
The worst path ran from ``u_bonding.g_channel[3].u_fifo.count[3]`` at x = 3,871 um through the FIFO's empty flag to the arbiter at x = 778 um, back to that FIFO's head at x = 3,969 um, where the grant gates the descriptor, and on to ``s0_context`` at x = 840 um: three crossings of the 4-mm die.
Global placement had put the four descriptor FIFOs at mean x = 541, 891, 2,105 and 3,751 um, and the context pipeline at a mean x of 1,232 um, although the two context memories that its first stage addresses lie at 1,198 to 2,964 um.
A trial of eight repair calls on that placement, outside the flow, stopped at +0.114 ns at ``s0_context[5]`` from the third call on.

Two placement trials then ran beside each other, each the flow's steps from synthesis through placement (``do-yosys`` to ``do-3_6_place_repair_timing``) at 5 threads, in worktrees of commit d256bab with the change applied:

=============================== ======== ======================================= =================================================
trial                           seconds  worst slack before repair               after the flow's repair, then the margin calls
=============================== ======== ======================================= =================================================
issue registers fixed           2,006    -0.020 ns, ``u_reorder.read_ready[3]``  +0.509 ns, then +0.559 ns after one call (kept)
the same, and the ingress       2,356    -0.953 ns,                              +0.215 ns, then +0.540 ns after one call (kept)
ready rewritten                          ``u_reorder.backlog_head_index[7]``
=============================== ======== ======================================= =================================================

The first trial fixes the context pipeline's first-stage registers and the arbiter's last grant, 47 flops, in six alternate rows at the centre under the context memories (``flow/ponagg/anchors.tcl``, commit 7acaada, whose script differs from the trial's only in a comment).
The second also selected ``ingress_tready``'s next value by the beat taken in the cycle last, since the byte enables arrive 4.3 ns into the cycle and the ninth invocation's last miss was that path.
Yosys proved the rewritten ingress equal to the RTL (``equiv_simple -seq 2`` and ``equiv_induct``, 1,696 equivalences), and found a variant that selects the held channel for the taken beat unequal.
The rewrite was not kept: with it the placement's worst path moved into the reorder engine and the placement kept its margin by less, so nothing showed that it helps, and the RTL is unchanged.
In the ninth invocation and in both trials, timing-driven global placement reported a worst slack of -8 ns at each of its six reweights; which path gives it was not read. The first trial's database after global placement read +0.91 ns with placement parasitics.

Tenth invocation
----------------

The first trial's results, synthesis through placement, were copied into the clone's build folder at commit 7acaada, make wrote the three stages' stamps, whose inputs then differed from the trial's only in that comment, and their done markers were touched by hand.
``make top-check`` passed (64 s) on that placement, and ``make top-eco NUM_CORES=10 JOBS=10`` went on from the clock tree:

=================== ======== =======================================================================================
stage               seconds  result
=================== ======== =======================================================================================
top-cts             322      +0.282 ns against 0.27 ns, no repair call
top-grt             675      no overflow; +0.348 ns, then +0.363 ns against 0.35 ns after one call
top-route           6,297    0 violations; the first pass left 56,033, antenna repair 385 diodes, then 22, 1 and 1,
                             and 0 antenna violations at the end
top-final           294
top-eco1            555      failed in the round's detailed route (DRT-1231, below)
=================== ======== =======================================================================================

Metal3 carried 61% of its global-route resources and Metal4 6%.
The routed top read setup +0.081 ns, hold -0.051 ns, 28 slew and 2 capacitance misses in sign-off's extraction, against -0.240 ns, -0.600 ns, 163 and 3 on the eighth invocation's.
The first ECO round added 209 memory diodes, resized 29 cells and put 3 buffers on 12 nets against 35 slew and 5 capacitance misses, repaired 4 setup endpoints (+0.213 ns in its own estimate), put in 24 hold buffers, locked 57,736 unchanged cells, legalized the rest with a largest move of 75.3 um and stripped 443 nets.
Its detailed route then stopped on ``u_bonding.u_release.u_window_low.g_256x64.u_macro/A_BIST_BM[62]``, which had no access point.
That pin, 0.26 um square on Metal2 at the memory's south edge, sits on a tie net whose wire the round kept.
A run of the round to its detailed route, which then listed the pin's surroundings, found no cell within 15 um of it; the round had stripped the wires of its neighbours ``A_BM[62]`` (a mask net shared with ``A_BM[63]``, to which it added six diodes) and ``A_DOUT[62]`` (a read-data output with no load).
Why the pin had no access point in the round, where the full route had one, was not found.
The same round, run outside the flow at 8 threads with every signal net of a memory stripped once one of them was (1,001 more nets), got past that point, reached 0 violations and 0 antenna violations in about 30 min, and wrote its database at setup +0.213 ns, hold +0.032 ns, 5 slew and 1 capacitance misses before extraction.
Commit aa7c360 puts that into the top's ECO edit script, and ``make top-eco`` at that commit ran the rounds again from the routed top: top-eco1 passed in 1,876 s, top-eco2 in 1,689 s and top-eco3 in 1,266 s, and top-eco4 had started when this record was written.

ECO round trials
----------------

The first ECO round ran outside the flow on a copy of the eighth invocation's routed top and its extraction, at 4 threads, with the top's ECO edit script of commit 7acaada short of its antenna wrapper.
It buffered 20 memory and test-mode nets, locked the 57,837 cells that the repairs had left as they were, and legalized the rest with 36,161 um of moves in all (largest 860.5 um), so 1,074 nets were routed again, against 2,702 at commit fdb1160.
The incremental global route ended with congestion (GRT-0115) after 2 min, and the detailed route went from 12,022 violations to 0 in 41 min.
The antenna check then found 10 nets, and once the antenna repair had routed its diodes' nets again, the detailed router refused the congested guides (DRT-0352) and the round ended, 51 min after it started.
Commit 7acaada lets the antenna repair end with overflow too.
A second trial with it, on the same copy and at 4 threads, ran through in 6,528 s: the same 1,074 nets, the detailed route to 0 violations, then three antenna repair rounds, after which one net was still over its ratio (``eco: antenna violations left after three rounds of repair``), and a database at setup +0.026 ns, hold +0.030 ns, with 2 slew and 3 capacitance misses before extraction.
