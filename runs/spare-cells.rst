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
