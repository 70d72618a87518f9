PONAGG layout flow
==================

The layout flow takes each level from its RTL to a routed, checked GDS on OpenROAD-flow-scripts (ORFS) with the kit's ``ihp-sg13g2`` platform.
It consists of a shared library in ``flow/lib``, one folder for each level (``flow/ponagg_channel``, ``flow/ponagg``) and the make rules in ``flow/flow.mk``, which the top ``Makefile`` includes.
The library holds everything that both levels do the same way, so a new block writes only its outline, floorplan, pins, grid, clock trunk and constraints.
This guide is for you if you build the next block with it.

Stages
------

You run every stage with ``make`` from the top of the repository.
Each target builds the stages before it when they are out of date.
Results go to ``build/flow/LEVEL/results/ihp-sg13g2/LEVEL/VARIANT`` (``VARIANT`` is ``base`` unless you build another ``TCONT_COUNT``), logs and reports to the ``logs`` and ``reports`` folders beside it.

================ ======================== ====================== ============================================================
stage            partition                top                    what the library adds to ORFS
================ ======================== ====================== ============================================================
technology       ``flow-tech``            ``flow-tech``          track grid and cell lists, written to ``build/flow/tech``
synthesis        ``channel-synth``        ``top-synth``          ``read_slang`` front end, ABC for area at 8.696 ns, the don't-use list
floorplan        ``channel-floorplan``    ``top-floorplan``      pins, memories, keep-outs, rows cut around macros, scan flop swap, power grid
placement        ``channel-place``        ``top-place``          scan chains stitched by location, fitted wire RC, repair to the placement margin, flow checks
clock tree       ``channel-cts``          ``top-cts``            the level's own trunk, taps balanced, port budgets taken from the built tree, repair to the clock-tree margin
global route     ``channel-grt``          ``top-grt``            layer adjustments, repair to the global-route margin, in the top antenna diodes at the partition edges
detailed route   ``channel-route``        ``top-route``          antenna repair after detailed routing only
final            ``channel-final``        ``top-final``          fill without decaps, GDS, the flow's own extraction
ECO rounds       ``channel-eco``          ``top-eco``            repair against sign-off's extraction, three rounds in the partition and five in the top
views            ``channel-views``        none                   the partition's LEF, Liberty for each corner and GDS, read by the top
hand-off         ``scripts/handoff.sh``   ``scripts/handoff.sh`` every view for the next level or the chip
sign-off         ``make signoff``         ``make signoff``       ``signoff run`` on both levels, then the project's own checks
================ ======================== ====================== ============================================================

The top's floorplan reads the partition's views, so ``make top-place`` builds the partition through its ECO rounds first.
Set ``NUM_CORES`` to the number of threads that ORFS may use (8 by default).

What starts a stage again
~~~~~~~~~~~~~~~~~~~~~~~~~

An edit to any file in ``flow/lib`` or in the level's folder, or to the level's ``func.sdc`` or ``flow.sdc``, starts the level again from the floorplan.
The scripts of the later stages are the exception: ``clock.tcl``, ``clock_report.tcl``, ``global_route.tcl``, ``route.mk``, ``checks.tcl``, ``paths.tcl``, ``views.tcl``, ``def.tcl``, ``eco.tcl`` and the levels' clock and reset-tree scripts leave the placement as it is.
A change to the partition's LEF starts the top again from its floorplan.
An edit to ``flow/lib/setup_tech.tcl`` or ``flow/lib/cell_lists.tcl`` writes the technology files again and starts both levels again from the floorplan.
Avoid touching these two files while a build runs.

ECO rounds
~~~~~~~~~~

A routed level is closed in ECO rounds, because the flow's repair times nets that it has just estimated.
Each round runs ``signoff run --only parasitics`` on the database of the round before and then ``flow/lib/eco.tcl`` on it with those parasitics at the slow and fast corners.
The round repairs slew and capacitance, buffers at their drivers the nets that the repair leaves over their limits, repairs setup with a margin of 0.15 ns and hold with 0.03 ns, strips the wires of every net it changed and routes them again.
It writes the variant ``eco``, ``eco2`` and so on, each with its own ``6_final.odb`` and GDS.
A round times its new wires without parasitics, so its own closing figures are optimistic, and the next round's extraction gives the real ones.

============================ ============================================================
setting                      what it does
============================ ============================================================
``ECO_BUFFER_PORTS``         puts an ``sg13g2_buf_4`` on every port that matches, for scan ports that the stitching joined to a flop
``ECO_EDIT_TCL``             runs a level's own edit before the repair (the top's ``reset_tree.tcl``)
``ECO_SLOW_SLEW``            puts an ``sg13g2_buf_8`` beside the driver of every net on a failing setup path that is slower than this (ns)
============================ ============================================================

Checks on the way
~~~~~~~~~~~~~~~~~

=========================================== ============================================================
command                                     what it checks
=========================================== ============================================================
``make channel-check``, ``make top-check``  constraints match the design, macros fixed, legal and apart, cells legal, supplies joined, placed slack
``make check-floorplan``                    the placed partition against the outline, utilization and scan targets of its limits
``make top-check-floorplan``                the same for the top
``make channel-paths``, ``make top-paths``  the 200 worst setup paths of the placed level, counted by module pair
``make channel-size``                       the core height that puts the synthesized cells at ``TARGET_UTILIZATION``
``make early``                              sign-off's constraint checks on the placed partition and the synthesized top
``make correlation``                        fits the wire RC and compares global route with extraction (below)
``make stage-margins``                      the slack drift from each stage to the final layout (below)
``make flat-timing``, ``make clock-tree``   setup, hold, insertion and skew across both levels, from sign-off's netlists and extraction
=========================================== ============================================================

Files of a level
----------------

A new level gets a folder ``flow/LEVEL`` and a folder ``constraints/LEVEL``, and its own targets in ``flow/flow.mk``, written like the partition's.

======================== ========================================================================================
file                     contents
======================== ========================================================================================
``config.mk``            design name, RTL files, memories and their views, die and core, routing layers, the scripts below, keep-outs, floorplan targets and ``SCAN_CHAINS``, after it includes ``flow/lib/common.mk``
``floorplan.tcl``        memory placement with ``place_sram``, ``keep_out``, ``no_cells`` and ``wiring_channel`` from ``flow/lib/macros.tcl``
``pins.tcl``             every signal pin placed with ``ports_matching`` and ``place_ports`` from ``flow/lib/pins.tcl``, ending with ``check_all_ports_placed``
``pdn.tcl``              global connections (cells' ``VDD`` and ``VSS``, memories' ``VDD!``, ``VDDARRAY!`` and ``VSS!``) and the grid
``clock.tcl``            optional clock trunk, built before the tree builder, which then fills in below its taps
``layer_rc.tcl``         fitted wire RC, used from placement on
``margins.tcl``          setup margin of each stage
``func.sdc``             clocks, uncertainty, 5% OCV, drivers, loads and port budgets, with ``scan_en`` and ``test_mode`` held at 0
``shift.sdc``            the same ports at the shift clock of 40 ns, with ``scan_en`` and ``test_mode`` at 1
``flow.sdc``             ``func.sdc`` with ``scan_en`` left free (in the partition ``test_mode`` too), so that its net is buffered and the shift paths get hold repair
======================== ========================================================================================

``config.mk`` points ORFS at the level's scripts through ``FOOTPRINT_TCL`` (pins), ``MACRO_PLACEMENT_TCL`` (floorplan), ``POST_MACRO_PLACE_TCL`` (``flow/lib/blockages.tcl``, which makes the blockages that the floorplan asked for) and ``PDN_TCL``.
Pins go through ``FOOTPRINT_TCL`` so that the pin placer leaves them alone.
Keep every memory pin edge facing the logic that uses it, and leave ``SRAM_PIN_KEEP_OUT`` (12 um) on that edge for the pin access.

``SCAN_CHAINS`` maps each clock port to its chain numbers, for example ``core_clk {0 1 2 3}``.
Every clock that reaches a scan flop needs chains, and every clock named must reach one, or placement stops.
A chain's flops are a slice of the block across its width, ordered down one half and up the other, so both ends lie near the scan pins.
A synchronizer's first stage (instance names matching ``*stage1*``) is always followed by its own second stage.
Every register must have a scan twin in the swap list, or the floorplan stops, and the design must have a ``scan_en`` port.

The port budgets in ``func.sdc`` use ``at_mean_arrival`` from the sign-off's ``sdc.tcl``, which refers each budget to the register nearest the mean clock arrival once the tree exists.
Before the tree the budgets refer to the ideal clock, so placement sees them without insertion delay.

A level that contains hardened blocks black-boxes them in synthesis (``SYNTH_BLACKBOXES``), adds their views to ``ADDITIONAL_LEFS``, the Liberty lists and ``ADDITIONAL_GDS``, joins their supply pins in a macro grid of its ``pdn.tcl``, and puts antenna diodes at their edges before global routing, as ``flow/ponagg`` does.
The block's abstract has no antenna values, so neither level sees a wire that crosses the edge whole.

Cell lists
----------

``flow/lib/cell_lists.tcl`` holds the lists, and ``make flow-tech`` checks every name against the kit's Liberty before it writes them for ORFS.

============ =============================================================== ================================================================
list         cells                                                           reason
============ =============================================================== ================================================================
don't use    ``ebufn`` and ``einvn`` (2, 4, 8)                               the design has no tri-state net, and synthesis and repair must not make one
don't use    ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``    every register must be a scan flop, and a latch has no scan twin, so it would stay out of the chains and out of the flop-to-flop timing
don't use    ``buf_16``, ``inv_16``                                          one 16x cell may drive 4.8 pF, so repair would hang a long net on a single driver instead of buffering it. Scripts place ``buf_16`` by name where one is wanted (the top's reset buffers)
don't use    ``antennanp``                                                   a diode, not logic, placed only by antenna repair and the top's edge script
clock        ``buf_2``, ``buf_4``, ``buf_8``                                 buffers keep every sink on the clock's own polarity, by which the scan stitching sorts flops. ``buf_1`` is too weak for sign-off's clock slew limit of 150 ps, and ``buf_16`` is not used
hold         ``dlygate4sd1_1``, ``dlygate4sd3_1``, ``buf_1``, ``buf_2``      delay cells give the most delay for their area, and small buffers the fine steps
scan swap    ``dfrbp`` and ``dfrbpq`` (1, 2) to ``sdfrbp`` and ``sdfrbpq``      each flop that synthesis maps to is swapped for the scan flop of the same reset, drive and outputs, so the swap changes neither function nor drive
============ =============================================================== ================================================================

The platform adds four cells of its own to the don't-use list: the clock gates ``lgcp_1`` and ``slgcp_1`` (``ponagg_clock_gate`` instantiates ``slgcp_1`` by name), the bus keeper ``sighold``, and ``dfrbp_2``, so that swap pair is never used.
Note that no stage reads the hold list.
Hold repair picks its cells itself from every buffer that is not on the don't-use list, and the partition's final database (run "partition ECO, third round") holds 226 hold cells, all ``dlygate4sd3_1``.

Tracks
~~~~~~

``setup_tech.tcl`` puts Metal1 to Metal5 on a grid of 0.48 um across and 0.42 um up.
These are the kit's LEF pitches, 0.42 um on the horizontal layers Metal1, Metal3 and Metal5 and 0.48 um on the vertical layers Metal2 and Metal4, and the cell site of 0.48 by 3.78 um holds exactly nine horizontal tracks.
The platform's own track file sets 0.48 um on the horizontal layers and 0.42 um on Metal2 and Metal4, which is off the LEF's pitch on each.

Fitted wire RC
--------------

Before routing, the flow estimates every wire from ``flow/LEVEL/layer_rc.tcl``.
The file gives ``set_layer_rc`` for each routing layer and via, fitted so that a net's global-route lengths give its extracted resistance and capacitance, and ``set_wire_rc`` for signal and clock nets, averaged over the layers by the wire they carry, for placement.
ORFS reads it in place of the platform's ``setRC.tcl`` (``LAYER_PARASITICS_FILE``), and ``flow/lib/detail_place.tcl`` reads it again after detailed placement, because that stage loads the kit's values.

The fit is checked on the worst paths.
At global route, 95% of the 1,000 worst setup endpoints should read within 0.35 ns of their slack on the final extraction.
The partition reaches 89.0% (median +0.004 ns, run "partition to GDS") and the top 89.3% (median +0.003 ns, run "top with rows cut"), so both fits stay short of the target.

Stage margins
-------------

The margin table ``flow/LEVEL/margins.tcl`` holds one setup margin for each level and stage (placement, clock tree and global route).
Each stage repairs setup to its margin and is checked against it, so that the slack that the later stages lose is already there.
``flow/lib/place_repair.tcl``, ``flow/lib/clock.tcl`` and ``flow/lib/global_route.tcl`` read it.

========= ========== ========== ============ ===================================
level     placement  clock tree global route run
========= ========== ========== ============ ===================================
partition 0.52 ns    0.40 ns    0.31 ns      partition to GDS
top       1.27 ns    0.91 ns    0.77 ns      top with rows cut
========= ========== ========== ============ ===================================

Each margin is the 95th percentile of the drop in slack of the stage's 1,000 worst endpoints from that stage to the final layout, at the slow corner with the flow's own extraction, rounded up to 10 ps.

Fitting both on another block
-----------------------------

The fit needs a routed build of the block, so you start from the platform's ``setRC.tcl`` or another level's ``layer_rc.tcl``, copied as your ``layer_rc.tcl``, and from zero margins in ``margins.tcl``.
Then follow these steps.

#. Build the block to GDS (the level's ``final`` target). The fit reads ``6_final.odb``, ``6_final.spef`` and ``5_1_grt.odb`` of the ``base`` variant.
#. Run ``LEVELS=LEVEL make correlation``. It writes ``build/correlation/LEVEL/layer_rc.tcl``, which you copy to ``flow/LEVEL/layer_rc.tcl``, and reports the share of endpoints within 0.35 ns.
#. Build the block again with the fitted RC. The new ``layer_rc.tcl`` starts it from the floorplan.
#. Run ``LEVELS=LEVEL make stage-margins`` and write the three margins it prints into ``flow/LEVEL/margins.tcl``.
#. Build once more and run both targets again. A margin measured with the old RC no longer holds once the estimate changes, so stop when neither moves by more than about 10 ps.

``scripts/correlation.tcl`` and ``scripts/stage_margins.tcl`` accept only ``ponagg`` and ``ponagg_channel`` as ``LEVEL``, so add the new name to the check at their head.
``make stage-margins`` fails while the final layout misses setup, but it still prints the drift of each stage.
A level that contains hardened blocks reads their slow Liberty from ``CHANNEL_VIEWS`` in both scripts, which you point at the block's views.
