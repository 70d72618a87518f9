Top on the partition with memory diodes
=======================================

These runs follow release 1.0: the partition's first ECO round puts a diode beside each memory input on a long net (commit 69f8666), so the partition's views change and the top has to be built again from its floorplan on them.

Partition with memory diodes, whole run
---------------------------------------

Run "partition with memory diodes, whole" is ``signoff run signoff/ponagg_channel.toml --record`` on that partition (the clone of run "partition with memory diodes", commit bf9c7aa, 4 cores, 4,189 s).
SIGNOFF PASS, 28 checks (``record`` wrote its figures, so it compared nothing): setup +0.185 ns and hold +0.014 ns, 47.30 mW, cell area 715,540 um2, the bench's ``carried_gbps`` 9.953.

Top on it: the placement stage misses its margin
------------------------------------------------

Run "make signoff, third pass" is ``make signoff NUM_CORES=10 JOBS=10`` in that clone.
The partition's stages up to its views stood; the top ran synthesis (69 s, since its ``config.mk`` had changed) and its floorplan (58 s), and its placement failed after 3,075 s:

``margin_repair: FAIL place worst setup slack -1.639 ns at u_merger.g_entry[3].g_lane[4].lane_data[6]$_DFF_P_/D misses its margin of 0.54 ns``

The flow's own repair had left -1.540 ns, and the stage's one further call lost ground, so it stopped there, as it must.
``make signoff`` then went on to the partition's sign-off run, which was stopped, since the top had failed.

The views of the two partitions differ little: no timing arc of the slow Liberty moves by more than 50 ps (the largest, a setup arc of ``stage_data[20]``, by 50 ps), and the LEF is the same.
The top's global placement did not follow that.
The worst setup slack that the flow's metrics give after each step of the placement, against those of release 1.0 on the same top netlist and floorplan:

=========================== ============== ==============
step                        release 1.0    third pass
=========================== ============== ==============
global placement            +0.156 ns      -19.72 ns
resizing                    +0.420 ns      -6.98 ns
detailed placement          +0.078 ns      -4.94 ns
=========================== ============== ==============

Both placements took the same first steps (timing-driven repair inserted 7,812 buffers in each) and parted from the second of the placer's two timing reweights, at overflows 0.63 and 0.19, which the third pass reached at iteration 1,430 against 1,001 (HPWL 3.35e9 against 3.14e9 database units).
The worst path after detailed placement runs from ``u_merger.word_channel[2]`` to a merger lane register at 14.46 ns, through 35 wire buffers.
The gates of the merger's lane-select chain on that path lie strung along the strip (their inputs were not traced further): ``_39445_`` at x = 2,078 um between neighbours at 3,110 to 3,487 um, where release 1.0 placed the same gates within 60 um of x = 3,050 um.
The merger's cells spread over x = 2,023 to 4,008 um (5th to 95th percentile) against 2,032 to 3,683 um.

Six reweights
-------------

The trials run the top's global placement, resizing and detailed placement from the floorplan of the third pass (``global_placement`` from ``3_2_place_iop.odb``, 4 threads each), with ``GLOBAL_PLACEMENT_ARGS`` set; the numbers are the flow's metrics after each step.

====================================== ============== ============ ============ ============
run                                    views          global       resizing     detailed
====================================== ============== ============ ============ ============
third pass (two reweights, 10 threads) memory diodes  -19.72 ns    -6.98 ns     -4.94 ns
top placement with six reweights       memory diodes  -0.387 ns    -0.272 ns    +0.338 ns
six reweights, weight limit 5          memory diodes  -0.387 ns    -0.272 ns    +0.338 ns
six reweights, weight limit 5          release 1.0    +0.741 ns    +0.528 ns    +0.730 ns
release 1.0 (two reweights, 10 thr.)   release 1.0    +0.156 ns    +0.420 ns    +0.078 ns
====================================== ============== ============ ============ ============

``-timing_driven_net_reweight_overflow {79 64 49 29 21 15}`` reweights the critical nets at six overflows rather than two.
The placement took 1,080 s on 4 threads against 737 s on 10, and ended at HPWL 2.92e9.
A weight limit of 5 (``-timing_driven_net_weight_max``) gave the same placement to the last digit, so it is not in the setting.
``flow/ponagg/config.mk`` now sets the six reweights for the top; the partition's placement is unchanged.

The first ECO round and the antenna diodes
------------------------------------------

Of the top's 90 endpoints outside 0.35 ns at global route against the final layout alone on make signoff's second pass (91.0%), 63 are merger lane registers on paths that an ECO round changed, and their final slack is 0.32 ns under the routed one.
On those paths the first round had put two fanout buffers after ``place30575``, whose net reached 15 loads in detailed routing: 8 cells and 7 antenna diodes from the router's antenna repair.
On that pass's routed databases 13 of the top's nets and 6 of the partition's were over the fanout limit of 8 only by their antenna diodes (none before detailed routing), and the first round's ``repair_design`` buffered all of them; sign-off's ``electrical`` counts fanout without antenna diodes.

``flow/lib/eco.tcl`` now holds such nets out of ``repair_design`` (commit 4b15e49).
Run "top ECO without diode fanout repair" took the second pass's routed top through a first round with the change, in its own variant (4 threads): 13 nets held out, 0 fanout repairs and 8 buffers (13 and 27 before), 754 nets routed again (842), routed setup +0.242 ns and hold +0.031 ns after the round in its own timing.
Sign-off's extraction of that layout (``signoff run --only parasitics``), with ``scripts/correlation.tcl`` against the second pass's global route: 97.9% of the 1,000 worst setup endpoints within 0.35 ns of the new layout alone (median -0.010 ns), 4 of them on changed paths (112 before), and 98.1% against the routed layout, as before.
The correlation's own check that its timing of the final layout equals sign-off's could not run there, since that layout had no sign-off timing run; the worst slack of the new layout in that session is +0.242 ns.
The round was not followed by the second and third rounds, so these are not the figures of a whole top.

make signoff, fourth pass
-------------------------

Run "make signoff, fourth pass" is ``make signoff NUM_CORES=11 JOBS=11`` in its own clone at commit 18b0935, with the partition and the top's synthesis and floorplan results of the third pass in its build folder.
The content stamps restarted the partition at its first ECO round (``flow/lib/eco.tcl`` changed) and the top at its synthesis (``flow/ponagg/config.mk``); the partition's earlier stages stood.
The partition's rounds and views ran in a ``make channel-views NUM_CORES=4`` of the same clone before it, and the partition's sign-off run then ran beside the top's flow on 4 threads.
A first start of ``make signoff`` with ``SIGNOFF_SIDE_JOBS=4`` on the command line restarted the partition at its synthesis, since that setting then counted among the stages' settings; it was stopped in the partition's floorplan, the partition's results and stamps were restored from the third pass's build (the same content), and commit 18b0935 makes the setting a run setting.

=================== ======== ======================================================================
stage               seconds  result
=================== ======== ======================================================================
channel-eco1        2,279    routed layout in sign-off's extraction: setup +0.218 ns, hold +0.009 ns; 6 nets held out of the fanout repair, 263 nets routed again (329 on the third pass)
channel-eco2        1,387    routed +0.181 ns, hold +0.040 ns, 0 slew misses; nothing routed again
channel-views       347
signoff-channel     4,843    beside the top's flow, 4 threads: SIGNOFF PASS, 29 checks, ``record`` within its bars of release 1.0's figures
top-synth           59
top-floorplan       51
top-place           2,216    global placement +0.450 ns, after detailed placement +0.755 ns; margin hold +0.515, then +0.546 ns against 0.54 ns
top-cts             491      +0.281 ns against 0.27 ns
top-grt             736      +0.357 ns against 0.35 ns
top-route           4,391    0 violations
top-final           540      the flow's own report: setup +0.458 ns, hold -0.087 ns
top-eco1            1,851    routed layout in sign-off's extraction: setup +0.065 ns, hold -0.061 ns, 8 slew misses; 187 memory diodes, 18 nets held out of the fanout repair, 3 cells resized (setup +0.237 ns in the round's timing), 20 hold buffers, 430 nets routed again
top-eco2            1,434    first round's layout in sign-off's extraction: setup +0.263 ns, hold +0.018 ns, 16 slew misses; 18 nets held out, scan outputs and ``test_mode`` buffered, 49 nets routed again
top-eco3            1,518    second round's layout: setup +0.263 ns, hold +0.033 ns, 8 slew misses; 83 nets routed again
=================== ======== ======================================================================

The partition of this pass: setup +0.181, +2.350 and +3.174 ns (slow, typical, fast), hold +0.109 ns (slow) and +0.014 ns (fast), 47.30 mW, IR drop 0.05%, coverage 99.4% of lines and 98.0% of branches, mutants 93.3% (control 85%).
The stricter antenna deck on its GDS after the second round (``klayout -b -r`` on the copy, one core) gives one place, (800, 1460) and (800, 1462) at 200.03, within the 220 that may stand.

Correlation at global route, with ``scripts/correlation.tcl`` run by hand on this pass (fit, reference and compare, 3 threads), against the first round's layout in the second round's extraction: 97.1% of the 1,000 worst setup endpoints within 0.35 ns of that layout alone (median -0.017 ns), 245 of them on paths that the round changed (its hold buffers and resized cells), and 97.7% against the routed layout.
The reference step's own check against sign-off's timing of the same layout failed, since no sign-off timing run of that layout exists; its slacks come from the same extraction that the ECO round read.
The fit step wrote its table outside the clone; the committed table was left as it is.
The correlation step of the resumed ``make signoff``, on the final layout after the third round, gives the same 97.1% (below).

The run was first stopped during the top's second round, to end a working window, and ``make signoff NUM_CORES=11 JOBS=11`` was started again in the same clone, brought to commit 00f1858 (records only since 18b0935).
Its stamps resumed it at ``top-eco2``; every stage before it stood.
The partition's sign-off run ran again beside the top's rounds, since ``make signoff`` runs it each time.
That invocation printed ``signoff: every step passed``. Its steps after the top's rounds, from ``build/signoff_times.csv``:

=================== ======== ======================================================================
step                seconds  result
=================== ======== ======================================================================
signoff-channel     4,764    beside the top's rounds, 4 threads: SIGNOFF PASS, 29 checks, ``record`` within its bars of release 1.0's figures
signoff-top         4,075    SIGNOFF PASS, 30 checks, ``record`` within its bars of release 1.0's figures
handoff             294      12 files a level, commit 00f1858 in each manifest
channel-check       77       pass
check-floorplan     6        pass
top-check           110      pass
top-check-floorplan 12       pass
feed-points         3        pass
four-state-final    141      every control output known 196 cycles after reset, at both levels
scan-shift          288      4 partition chains and 21 top chains flushed
flat-timing         384      slow: setup +0.181 ns, hold +0.132 ns; fast: setup +2.646 ns, hold +0.032 ns
clock-tree          547      flat insertion 4.729 ns and register skew 0.536 ns (slow), 1.917 ns and 0.216 ns (fast)
correlation         405      at global route, partition 100.0% and top 97.1% within 0.35 ns against the final layout alone
stage-margins       503      every stage of both levels keeps the margin its drift asks
topmetal2           6        0 TM2.bR violations, widest TopMetal2 line 4 um
=================== ======== ======================================================================

The signoff-top step waited for the partition's run to end (``make signoff`` starts it only then), so the invocation took 3 h 15 min, of which 30 min were that wait.

Sign-off's figures of the top: setup +0.262, +1.911 and +2.675 ns (slow, typical, fast), hold +0.132 ns (slow) and +0.033 ns (fast), 0 slew, capacitance and fanout misses (worst slew a release window memory's ``A_DIN[41]`` at 0.526 ns against 0.595 ns), clock slew 78.0 ps, 240.32 mW, IR drop 0.53% (6.41 mV), coverage 99.2% of lines and 98.0% of branches, mutants 90% (control 90%).

Correlation: against the final layout alone, the partition has 100.0% of its 1,000 worst setup endpoints within 0.35 ns at global route (median -0.052 ns) and the top 97.1% (median -0.017 ns; 245 endpoints on paths the ECO rounds changed).
Against the check's reference (the final layout, or the routed one where an ECO round changed the path) the top has 97.3%, and against the routed layout 97.7%.
Release 1.0's top had 91.0% against its final layout alone.

Stage margins (the step's own refit, under ``build/tables``): the drift asks 0.67, 0.43 and 0.08 ns of the partition (placement, clock tree, global route), which was built to the committed 0.81, 0.74 and 0.21 ns and holds +0.923, +0.817 and +0.300 ns; it asks 0.53, 0.23 and 0.31 ns of the top, built to 0.54, 0.27 and 0.35 ns and holding +0.546, +0.281 and +0.357 ns.
The committed tables stay as they are, as the flow read them.

Release runs and the stricter antenna deck
------------------------------------------

Runs "partition, fourth pass, release" and "top, fourth pass, release" are ``signoff run --release`` on the layouts of that pass, each into its own folder (partition 3 threads, top 5 threads):

.. code-block:: text

   SIGNOFF PASS ponagg_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ponagg: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both run DRC on the kit's main rules, as the release bars ask over 10,000 cells, and ``lock`` is not applicable in a clone without the locked limits beside it.
A first top release run, started while the partition's sign-off run of the same invocation was still running, failed ``levels`` alone ("no run of its own has judged this GDS"), passing its other 29 checks; ``signoff run --only levels`` then passed on the same files, and the top's release run was repeated once the partition's run had ended.

Runs "partition, fourth pass, record" and "top, fourth pass, record" are ``signoff run --record`` on the same layouts (3 threads each, on a loaded machine, 86 and 85 min), which wrote release 1.1's figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ponagg_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ponagg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Their figures equal those of make's sign-off runs, apart from the mutants, which are drawn anew in each run: the partition caught 96.7% of its draw (control 85%) and the top 93.3% (control 90%).

The stricter antenna deck (``klayout -b -r`` on the copy, one core, 73 min) on the top's GDS after its third round, which holds the four partitions, marks four places, each as a pair of markers on Metal3 or Metal4 up to TopMetal2: (2015, 1679) at 201.97, (179, 1628) at 201.03, (2045, 2070) at 200.50 and (3436, 1620) at 200.41, all within the 220 that may stand (release 1.0: 266.40).
The same deck on the first round's GDS gave the same four places and ratios.
The four places were traced on the third round's database (``openroad`` reading ``6_final.odb``, the cells at each marker and their input nets' routed lengths from ``6_final.def``):

====================== =============================================== ======================================================================
place                  gate                                            net
====================== =============================================== ======================================================================
(2015, 1679), 201.97   SCD of ``u_reorder.fifo[0][48]``                scan data from ``u_reorder.fifo[3][35]``, 404 um, 384 um on Metal3
(179, 1628), 201.03    A of ``input6076`` (``sg13g2_buf_1``)           input port ``apb_paddr[9]``, 186 um, 178 um on Metal3
(2045, 2070), 200.50   SCD of ``u_merger.egress_tdata[6]``             scan data from repair buffer ``wire53702``, 1,163 um, 806 um on Metal5
(3436, 1620), 200.41   SCD of ``g_channel[3].u_ports.desc_data_q[7]``  scan data from ``g_channel[2].u_ports.read_data_q[51]``, 376 um
====================== =============================================== ======================================================================

Three are scan data inputs on long stitches, driven by ``sg13g2_sdfrbpq_2``, ``sg13g2_buf_8`` and ``sg13g2_sdfrbpq_1`` in the order of the table; the stricter deck counts a driver's diffusion only at the metal levels that join it to the gate, and the levels marked (from Metal3 or Metal4) suggest that each gate reaches its driver only through a higher metal, which was not checked shape by shape. The fourth is a die input, which has no driver in the GDS and which a pad's diodes guard in a chip.
Traced back through its drivers, the 1,163 um stitch is the last leg of the scan path from port ``scan_in[18]`` (x = 4,157 um, east edge) through ``port_buffer_scan_in_18_55562``, ``wire53703`` (x = 3,814 um) and ``wire53702`` (x = 2,937 um) to the chain's first register at x = 2,042 um.
The partition's own place at 200.03 lies at the delay cell ``hold19366`` on its input port ``cfg_req_data[1]`` (104 um on Metal4 from the pin): alone, the partition's port has no driver, while in the top that net continues to the top's driver and to the diode that the top's global-route stage puts beside each partition input pin (``flow/ponagg/antennas.tcl``), which would explain why the place does not appear in the top's GDS; the connection was not checked level by level.
None of the five was mended, since each is within the 220 that may stand.

make signoff from an empty folder
---------------------------------

Run "make signoff from an empty folder" is ``make signoff`` in a clean clone of commit 00f1858 with an empty build folder, the flow of release 1.1; no stage was taken from another build.
It took three invocations: ``NUM_CORES=4 JOBS=4`` beside the fourth pass, stopped in the partition's second ECO round; ``NUM_CORES=9 JOBS=9`` once the fourth pass had ended, stopped at the start of the top's detailed route; and ``NUM_CORES=11 JOBS=11``, after the clone was brought to commit a964138, which changes records only.
The thread count is a run setting, so the content stamps kept every stage that had passed, and the last invocation began at the top's detailed route (its first lines name it) and printed ``signoff: every step passed``.

=================== ======== ======= ==============================================================
stage               seconds  threads result
=================== ======== ======= ==============================================================
channel-synth       65       4
channel-floorplan   58       4
channel-place       773      4       +0.923 ns against its margin of 0.81 ns
channel-cts         252      4       +0.819 ns against 0.74 ns
channel-grt         701      4       +0.300 ns against 0.21 ns
channel-route       6,502    4       0 violations
channel-final       423      4
channel-eco1        2,469    4       routed +0.218 ns, hold +0.009 ns, 9 slew misses; 6 nets held out, 263 routed again
channel-eco2        995      9       routed +0.181 ns, hold +0.040 ns, 0 slew misses; nothing routed again
channel-views       240      9
top-synth           96       9
top-floorplan       73       9
top-place           2,371    9       margin hold: +0.515, then +0.546 ns against 0.54 ns
top-cts             397      9       +0.258, then +0.281 ns against 0.27 ns
top-grt             576      9       +0.357 ns against 0.35 ns
top-route           2,628    11      0 violations; wire length per layer equal to the fourth pass's
top-final           301      11
top-eco1            1,007    11      routed +0.065 ns, hold -0.061 ns, 8 slew misses; 18 nets held out, 430 routed again
top-eco2            754      11      routed +0.263 ns, hold +0.018 ns, 16 slew misses
top-eco3            761      11      routed +0.263 ns, hold +0.033 ns, 8 slew misses; 83 routed again
signoff-channel     2,855    4       SIGNOFF PASS, 29 checks, beside the top's route and ECO rounds
signoff-top         2,241    11      SIGNOFF PASS, 30 checks
handoff             146      11      both levels' views
channel-check       36       11      placed slack +1.175 ns
check-floorplan     4        11      55.4% placed, 51.9% as synthesized with scan
top-check           51       11      placed slack +0.749 ns
top-check-floorplan 4        11      40.9% placed
feed-points         1        11
four-state-final    53       11      every control output known 196 cycles after reset, both levels
scan-shift          158      11      4 partition chains and 21 top chains flushed
flat-timing         217      11      slow +0.181 / +0.132 ns, fast +2.646 / +0.032 ns (setup / hold)
clock-tree          304      11      insertion 4.729 ns, register skew 0.536 ns (flat, slow)
correlation         228      11      partition 100.0%, top 97.1% against the final layouts alone
stage-margins       269      11      every stage of both levels keeps the margin its drift asks
topmetal2           5        11      pass
=================== ======== ======= ==============================================================

The stages add up to 25,159 s of wall time (6 h 59 min) on the critical path, the partition's sign-off run beside it; the first invocation ran beside the fourth pass's last steps and its release and record runs, on a loaded machine.
Every figure equals the fourth pass's, at every stage and in both sign-off runs, apart from the mutants, which are drawn anew in each run: the partition caught 96.7% of its draw (control 85%), the top 93.3% (control 90%).
The partition's and the top's sign-off reports list the same input hashes as the fourth pass's for every file but the GDS files, and ``record`` finds each level within its bars of release 1.1's figures in ``runs/signoff.csv``, every figure the same to the precision that file holds: the check prints the partition's power as 47.298 against 47.297 mW and its cell area as 7.1533e+05 against 7.1532e+05 um2, from rounding the stored 47.2975 mW and 715,325 um2 against the measured 47.29753 mW and 715,325.39 um2.
KLayout's ``strmcmp`` finds each level's final GDS equal in content to the fourth pass's (exit status 0; on the top's second and third rounds of this build it lists 4,894 lines of differences and exits 1), so the layout pictures and the stricter antenna deck's figures of the fourth pass hold for this build; the files' hashes differ outside the layout, as GDS records carry the dates they were written.
The stage-margin refit asks 0.67, 0.43 and 0.08 ns of the partition and 0.53, 0.23 and 0.31 ns of the top, as for the fourth pass.

Runs "partition, empty folder, release" and "top, empty folder, release" are ``signoff run --release`` on this build's layouts, each into its own folder, started together once the build had ended (partition 4 threads, 1,487 s to its last check; top 8 threads, 2,208 s):

.. code-block:: text

   SIGNOFF PASS ponagg_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ponagg: 30 passed; not applicable: lock, frozen, rebuilt, faults
