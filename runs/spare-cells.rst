Spare cells and the metal-only ECO
==================================

These runs put spare cells into both levels, build release 1.2 with them and try the metal-only ECO stage on a test change.
The specification's section "Spare cells" gives the plan, and the flow guide's sections "Spare cells" and "Metal-only ECO" the stages.

Cluster sites
-------------

The clusters were first placed on release 1.1's resized placements (``3_4_place_resized.odb``), each followed by detailed placement, in a scratch session (run "spare sites on release 1.1").
With every site a k-means centre, the largest distance from a register to its nearest spare was 185 to 197 um in the partition, depending on the kind, at a staging-write register.
With five sixths of the sites at k-means centres and the rest at the registers farthest from every site so far, it fell to 169 to 188 um.
The extra sites went to the edges of the bands, one of them into the west side channel beside the staging strip.
The same rule gave the top 32 clusters along the strip, with the largest distance 190 to 198 um, at the reorder engine's context registers.
Creating the clusters took under 6 s on either level.

============================ ========== ================= =======================
sites                        level      largest distance  register
============================ ========== ================= =======================
24 k-means centres           partition  185.3 to 196.9 um ``u_upstream.u_staging_write.sram_data[1]``
20 centres, 4 farthest       partition  169.0 to 188.4 um ``u_write_queue.head_entry[43]`` and others
27 centres, 5 farthest       top        190.5 to 198.3 um ``u_reorder.book_context[0]`` and others
============================ ========== ================= =======================

Checks on the placed levels
---------------------------

The first build of the partition with spares stopped at ``make channel-check``:

.. code-block:: text

   checks: FAIL check_setup reports 49 lines, first: Warning: There are 48 unclocked register/latch pins.;   spare_c00_sdfrbpq_0/CLK; ...

A spare flip-flop's clock is tied low, so the timer reports it as unclocked.
``flow/lib/checks.tcl`` now leaves the spares' pins out of that report, and a warning that names only them.
To see that the check still fails, the clock pin of ``u_upstream.us_start_q`` was disconnected in a copy of the placed partition, and the check reported that pin and the four endpoints it left untimed.

``scripts/check_floorplan.tcl`` checks the clusters on the placed level (counts by kind, fixed, inputs on their own tie nets within the fanout, outputs open, off the chains).
Run on the placed partition with ``SPARE_CLUSTERS=25`` given to the check alone, it failed each kind (``FAIL 24 spare sg13g2_a21oi_1 cells, not 25``), and with the flow's setting it passes: ``336 spare cells and 120 tie cells in 24 clusters``.

While that check was tried, it was first given ``SPARE_CLUSTERS=25`` through ``make check-floorplan`` in the release build's own folder.
Make counted the setting in the placement's stamp and placed the partition again with 25 clusters, beside the build's detailed routing, which had already read the global route of the first placement.
The placement was built again in a scratch clone at the same commit and thread count, its results were equal in content to the first (the clock-tree stamp's hashes of ``3_6_place_repair_timing.odb`` and ``3_place.sdc``), and they and the synthesis, floorplan and placement stamps were put back in the release build, so that no later stage read the 25-cluster placement.

Metal-only ECO stage, first try
-------------------------------

The stage was first run on the partition's first-round layout of the release build, with the trial's change list (run "metal-only ECO on the first round", 3 threads).
It stopped before routing:

.. code-block:: text

   metal_eco: clknet_leaf_99_clock_tap_a_east_net has 9 loads, over the limit of 8; take its source from another net

The change list had given the new register the clock leaf and reset net of ``u_upstream.us_start_q``, the register that it feeds, and both already carry 8 loads, the Liberty fanout limit, which a metal-only change cannot mend with a buffer.
The list now takes them from ``u_upstream.u_assembler.store[37]`` (a leaf of 3 loads) and ``u_upstream.u_assembler.packer[4]`` (a reset net of 7), both beside the spare cluster.
The stage then mapped the three gates onto cluster 1, routed 8 nets in 871 s and passed both of its checks, and ``signoff run --only logic,timing,frozen`` on the result against the patched RTL passed 14 checks.

Release 1.2 build
-----------------

Run "make signoff with spare cells" is ``make signoff NUM_CORES=12 JOBS=12`` in a clean clone of commit c93c264, whose build folder started empty, in one invocation.
The clone was brought to 47ea5db before the top's synthesis, and to later commits during the top's flow (73066ba, 068dcda, 48e1a9c).
Those commits add the metal-only ECO stage, its checks and the trial, mend the flow's check of unclocked pins and the documents, and change no input that a stage's stamp holds apart from the top's ``config.mk``, whose new ``CHANNEL_GDS`` setting gives ``ADDITIONAL_GDS`` the same value.
The partition's sign-off run started beside the top's flow on 4 threads, as ``make signoff`` does.

=================== ======== ===============================================================================
stage               seconds  result
=================== ======== ===============================================================================
channel-synth       29
channel-floorplan   24
channel-place       379      +0.903 ns against the margin of 0.81 ns (release 1.1: +0.923 ns)
channel-cts         138      +0.782 ns against 0.74 ns (+0.817 ns)
channel-grt         246      +0.388 ns against 0.21 ns (+0.300 ns)
channel-route       1,772    0 violations
channel-final       181
channel-eco1        533      routed layout in sign-off's extraction: setup +0.042 ns, hold +0.045 ns, 15 slew misses; 222 nets routed again
channel-eco2        496      +0.352 ns, +0.046 ns, 0 misses; 11 nets routed again
channel-views       126
top-synth           33
top-floorplan       32
top-place           1,213    +0.501 ns after global placement and repair, then +0.565 ns against 0.54 ns after one more repair call (release 1.1: +0.546 ns)
top-cts             205      +0.351 ns against 0.27 ns (+0.281 ns)
top-grt             350      +0.397 ns against 0.35 ns (+0.357 ns)
signoff-channel     2,632    SIGNOFF PASS, 29 checks, beside the top's flow on 4 threads; ``record`` within its bars
top-route           2,111    0 violations
top-final           283
top-eco1            978      routed layout: setup +0.336 ns, hold -0.085 ns, 9 slew and 1 capacitance miss; 647 nets routed again
top-eco2            987      +0.346 ns, +0.010 ns, 7 slew misses; 59 nets routed again
top-eco3            789      +0.416 ns, +0.031 ns, 9 slew misses; 47 nets routed again
=================== ======== ===============================================================================

The first invocation was stopped after ``signoff-top``, which failed one item of ``electrical``:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bonding.u_release.u_window_low.g_256x64.u_macro/A_DOUT[13] 64.17 fF (at most 64)

The net runs 390 um from the window memory to a mux, with no change of its pins between the second and third rounds, so the third round's new routes of neighbouring nets had added the last 0.2 fF.
The flow's own timer, given sign-off's extraction, reads the same 64.17 fF, but ``report_check_types -violators``, from which a round's limit repair takes its pins, leaves out an excess of 0.17 fF, and the repair's own count (``max_capacitance_violation_count``) reads 0.
A fourth round with the same settings (``top-eco4``, 1,231 s) therefore changed nothing at that pin.
The fourth round now runs ``flow/lib/memory_loads.tcl`` first, which buffers every memory output within 3% of its limit, just outside the memory: it took ``A_DOUT[13]`` of the window memory and ``A_DOUT[16]`` of a context memory (63.28 fF) (``top-eco4``, 850 s, 10 threads, in the same build folder from a clone at commit 01da9b1).
The rest of the top's sign-off on the third round passed, ``record`` included: setup +0.416 ns, hold +0.031 ns, 240.52 mW, cell area 865,783 um².

The second invocation, ``make signoff NUM_CORES=12 JOBS=12 SIGNOFF_SIDE_JOBS=8`` at commit 01da9b1 in the same clone and build folder, kept every stage by its stamps, the fourth round included, and printed ``signoff: every step passed``:

==================== ======== ==========================================================================
step                 seconds  result
==================== ======== ==========================================================================
signoff-channel      2,390    SIGNOFF PASS, 29 checks, on 8 threads; ``record`` within its bars
signoff-top          2,300    SIGNOFF PASS, 30 checks; setup +0.416 ns, hold +0.031 ns, ``record`` within its bars
handoff              149      both levels' views
checks on the levels 93       channel-check, check-floorplan, top-check, top-check-floorplan, feed-points
four-state-final     49       every control output known 196 cycles after reset
scan-shift           139      4 partition chains and 21 top chains flushed
flat-timing          216      +0.351 ns and +0.160 ns at slow, +2.726 ns and +0.031 ns at fast
clock-tree           294      insertion 4.741 ns, register skew 0.458 ns at slow (1.918 and 0.176 ns at fast)
correlation          205      100.0% and 97.5% within 0.35 ns at global route, against the final layouts alone
stage-margins        258      every stage keeps the margin its drift asks (partition 0.67, 0.44, 0.11 ns; top 0.48, 0.18, 0.28 ns)
topmetal2            4        pass
spare-distance       18       largest distance to a free spare 169.0 to 186.4 um in the partition, 192.4 to 206.4 um in the top
==================== ======== ==========================================================================

Release runs on the same layouts (``signoff run --release``, 3 and 5 threads beside other runs): the partition passes with 29 checks in 29 min, the top with 30 in 44 min.
The stricter antenna deck from sign-off's notes on closing marks no place on the partition's GDS and three on the top's, at 200.87, 202.41 and 204.85, within the 220 that may stand; they were not traced to their nets.

Metal-only ECO trial
--------------------

Run "metal-only ECO trial" applied ``tests/cases/metal_eco_trial`` to the final layouts of release 1.2 with ``make metal-eco-trial-channel`` and ``make metal-eco-trial-top`` (3 threads each, the top's beside other runs), under ``build/metal_eco/trial``.
Each level's change is one register and two gates, and its change list names only pins of registers.
The partition's new register takes the clock leaf of ``u_upstream.u_assembler.store[37]`` and the reset net of ``u_upstream.u_assembler.packer[4]``, and the top's the clock leaf of ``u_registers.events[0]``, since the leaves of the registers they feed hold 8 loads.

========= ================================================= ============ ============================================== ==============================================================================
level     spares taken                                      stage        the stage's checks                             ``signoff run --only logic,timing,frozen`` against the patched RTL
========= ================================================= ============ ============================================== ==============================================================================
partition cluster 1, 38 to 91 um from the gates' places     900 s        155,771 instances equal; 195 cells' base       14 passed, SIGNOFF PARTIAL (290 s): equiv, rtl, structure, crossings, frozen
                                                                         layers equal                                   (0 cells added, removed, resized or moved, 9 nets rerouted), electrical, slack
                                                                                                                        (setup +0.351 ns, hold +0.025 ns)
top       cluster 10, 38 to 49 um from the gates' places    1,175 s      278,867 instances equal; 217 cells' base       14 passed, SIGNOFF PARTIAL (620 s), as above; setup +0.417 ns, hold +0.031 ns
                                                                         layers equal (with the partition's trial GDS)
========= ================================================= ============ ============================================== ==============================================================================

Each stage spent most of its time in the detailed router's pass over the whole level and in the final report and GDS; it routed 8 and 9 nets, and no net broke an antenna rule.
The trial's registers stay off the scan chains, and the bench, coverage and mutants were not run on the patched RTL.
