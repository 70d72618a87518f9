PONAGG layout flow
==================

The layout flow takes each level from its RTL to a routed, checked GDS on OpenROAD-flow-scripts (ORFS) with the kit's ``ihp-sg13g2`` platform.
It consists of a shared library in ``flow/lib``, one folder for each level (``flow/ponagg_channel``, ``flow/ponagg``) and the make rules in ``flow/flow.mk``, which the top ``Makefile`` includes.
The library holds everything that both levels do the same way, so a new block writes only its outline, floorplan, pins, grid, clock trunk and constraints.
This guide is for you if you build the next block with it.

Stages
------

You run every stage with ``make`` from the top of the repository.
Each target builds the stages before it when their inputs have changed.
Results go to ``build/flow/LEVEL/results/ihp-sg13g2/LEVEL/VARIANT`` (``VARIANT`` is ``base`` unless you build another ``TCONT_COUNT``), logs and reports to the ``logs`` and ``reports`` folders beside it.

================ ======================== ====================== ============================================================
stage            partition                top                    what the library adds to ORFS
================ ======================== ====================== ============================================================
technology       ``flow-tech``            ``flow-tech``          track grid and cell lists, written to ``build/flow/tech``
synthesis        ``channel-synth``        ``top-synth``          ``read_slang`` front end, ABC for area at 8.696 ns, the don't-use list, and in the partition the RTL's registers and state encodings kept
floorplan        ``channel-floorplan``    ``top-floorplan``      pins, memories, keep-outs, rows cut around macros, scan flop swap, power grid
placement        ``channel-place``        ``top-place``          scan chains stitched by location, fitted wire RC, slew repair to 0.75 ns, setup repair to the placement margin, flow checks
clock tree       ``channel-cts``          ``top-cts``            in the top a reset buffer for each partition, the test-mode repeaters and a clock gate for each far group of a gate's registers first, then the level's trunk, taps balanced, port budgets taken from the built tree, repair to the clock-tree margin
global route     ``channel-grt``          ``top-grt``            layer adjustments, slew repair to 0.6 ns, repair to the global-route margin, in the top antenna diodes at the partition edges
detailed route   ``channel-route``        ``top-route``          antenna repair after detailed routing only
final            ``channel-final``        ``top-final``          fill without decaps, GDS, the flow's own extraction
ECO rounds       ``channel-eco``          ``top-eco``            repair against sign-off's extraction, two rounds in the partition and four in the top
views            ``channel-views``        none                   the partition's LEF, GDS and Liberty for each corner from sign-off's extraction of that corner, with ``scan_en`` free, read by the top
================ ======================== ====================== ============================================================

The top's floorplan reads the partition's views, so ``make top-place`` builds the partition through its views first.
Set ``NUM_CORES`` to the number of threads that ORFS may use (8 by default).
Each stage adds its wall time and result to ``build/stage_times.csv``.
``make channel-clean`` and ``make top-clean`` remove a level's results and stage records for the variant.

What starts a stage again
~~~~~~~~~~~~~~~~~~~~~~~~~

A stage runs again only when the contents of its inputs change, never because of a file's date.
Before each stage, ``scripts/content_stamp.py`` hashes its inputs and the make settings into a stamp under ``build/flow/LEVEL/stages/VARIANT/`` and prints which input changed.
The inputs are the results of the stage before and the files below, each stage taking those of the stages before it as well.

================= ==============================================================================================
stage             files it reads
================= ==============================================================================================
technology        ``flow/lib/setup_tech.tcl`` and ``flow/lib/cell_lists.tcl``
synthesis         the RTL, the level's ``flow.sdc`` and ``config.mk``, ``flow/lib/common.mk``, the written cell lists, and ``flow/lib/keep_registers.tcl`` (partition) or ``flow/ponagg/synth.tcl`` (top)
floorplan         every other file in ``flow/lib`` and in the level's folder, the level's ``func.sdc``, the written technology files, and in the top the partition's LEF and Liberty
clock tree        ``flow/lib/clock.tcl``, ``clock_report.tcl``, ``global_route.tcl`` and ``route.mk``, and the level's ``clock.tcl``
final             in the top, the partition's GDS as well
ECO rounds        ``flow/lib/eco.tcl``, ``signoff/LEVEL.limits.toml``, and the settings of each round
views             ``flow/lib/views.tcl``
================= ==============================================================================================

A new checkout or a touched file therefore restarts nothing.
Note that a changed comment is a change, so it restarts the stage that reads the file and the stages after it.
An edit to a level's ``config.mk`` or ``flow.sdc`` starts it again from synthesis, and an edit to any other file of its folder or of ``flow/lib`` that is read before the clock tree starts it again from the floorplan.
An edit to ``setup_tech.tcl`` or ``cell_lists.tcl`` starts both levels again from the floorplan, and from synthesis when the written lists differ.
A change to the partition's LEF or Liberty starts the top again from its floorplan.
The RTL is read by synthesis only, so the floorplan runs again after an RTL edit only when the netlist differs.
The top's reset feeds, test-mode repeaters and clock gate split (``flow/ponagg/reset_tree.tcl``, ``test_mode_repeaters.tcl``, ``split_gates.tcl``) restart the clock tree and the ECO rounds only, not placement, and the memory diodes of both levels (``flow/lib/memory_antennas.tcl``) the ECO rounds only.

Settings that you give on the make command line count as inputs too (``TCONT_COUNT``, ``PLACE_DENSITY`` or any other ORFS variable), except those that change no result, such as ``NUM_CORES``, ``JOBS`` and ``CI_THREADS``.
A stage that failed runs again at the next ``make``, since its record is written only when it passes.
An edit to a stage's input while the stage runs is seen at the next ``make``, which runs the stage again.

ECO rounds
~~~~~~~~~~

The partition is closed in two ECO rounds and the top in four, because the flow's repair times nets that it has just estimated.
Each round runs ``signoff run --only parasitics`` on the database of the round before, into ``build/signoff/LEVEL.VARIANT``, and then ``flow/lib/eco.tcl`` on it with those parasitics at the slow and fast corners.
The round repairs slew and capacitance, buffers at their drivers the nets that the repair leaves over their limits, repairs setup with a margin of 0.15 ns and hold with 0.03 ns, strips the wires of every net it changed and routes them again.
The weakest buffers (``sg13g2_buf_1``, ``sg13g2_buf_2``) stay out of every repair of a round, and the delay cells out of all but hold repair, since the slew repair otherwise takes a delay cell as its smallest buffer.
A net that is over the fanout limit of 8 (``ECO_MAX_FANOUT``) only by the antenna diodes on it stays out of ``repair_design`` (slew, capacitance and fanout), since sign-off counts fanout without diodes; a slew or capacitance miss left on it still gets the limit buffers that follow: the router's antenna repair put 13 of the top's nets over the limit on make signoff's second pass, and the fanout buffers that the repair gave them took 0.32 ns from merger lane paths after global route.
It writes the variants ``eco``, ``eco2`` and, in the top, ``eco3`` and ``eco4``, each with a ``6_final.odb`` and GDS.
A round times its new wires without parasitics, so its closing figures are optimistic, and the next round's extraction, or sign-off's after the last round, gives the real ones.

====== =========================================================================================================== =====================================================================================================
round  partition                                                                                                   top
====== =========================================================================================================== =====================================================================================================
first  ``ECO_BUFFER_PORTS=scan_[io]*``, ``ECO_EDIT_TCL=flow/lib/memory_antennas.tcl``, ``MEMORY_DIODE_SPAN=200.0`` ``ECO_BUFFER_PORTS=scan_[io]*``, ``ECO_SLOW_SLEW=0.6``, ``ECO_EDIT_TCL=flow/lib/memory_antennas.tcl``
second ``ECO_SLOW_SLEW=0.6``                                                                                       ``ECO_SLOW_SLEW=0.6``
third  none                                                                                                        ``ECO_SLOW_SLEW=0.6``
fourth none                                                                                                        ``ECO_SLOW_SLEW=0.6``, ``ECO_EDIT_TCL=flow/lib/memory_loads.tcl``, ``MEMORY_LOAD_MARGIN=0.03``
====== =========================================================================================================== =====================================================================================================

============================ ============================================================
setting                      what it does
============================ ============================================================
``ECO_BUFFER_PORTS``         puts an ``sg13g2_buf_4`` on every port that matches, for scan ports that the stitching joined to a flop
``ECO_EDIT_TCL``             runs a level's own edit before the repair (the top's fourth round buffers, with ``flow/lib/memory_loads.tcl``, every memory output within ``MEMORY_LOAD_MARGIN`` of its capacitance limit, since the round's limit repair reads ``report_check_types -violators``, which leaves out an excess under its tolerance; the first round of each level puts an ``sg13g2_antennanp`` beside each memory input whose net spans over ``MEMORY_DIODE_SPAN``, 200 um, for the stricter antenna deck; both levels take the span from ``MEMORY_DIODES`` in ``flow/flow.mk``, a setting of the round rather than of ``config.mk``, which synthesis reads)
``ECO_SLOW_SLEW``            puts an ``sg13g2_buf_8`` beside the driver of every net on a failing setup path that is slower than this (ns)
============================ ============================================================

The top's global placement reweights the critical nets at six overflows (``GLOBAL_PLACEMENT_ARGS`` in ``flow/ponagg/config.mk``), not the placer's two: with two, partition views whose arcs moved by 50 ps at most left the merger's lane-select chains strung along the strip and the placement at -4.94 ns after detailed placement (run record "Top on the partition with memory diodes").

The top's reset feeds into the partitions and the test-mode repeaters are built before its clock tree, not in a round.
``flow/ponagg/clock.tcl`` first sources ``flow/ponagg/reset_tree.tcl``, which gives each partition's ``core_rst_n`` pin an ``sg13g2_buf_16`` of its own, driven from the reset synchronizer and placed beside it.
Placement repair buffers the synchronized reset as one net of over a thousand pins, in chains of small buffers, and without the feeds the partition pins sit at their ends, past the quarter period that each partition's budget allows.
It then sources ``flow/ponagg/split_gates.tcl``, which gives a clock gate whose registers lie in groups more than ``CLOCK_GATE_GAP`` (150 um) apart along x or y a clone for each far group, placed at the group's centre and driven from the same clock and enable.
The tree builder clusters a gated net's sinks without regard to such a gap: in the top built on the partition's final views it hung 25 of the merger's skid registers, 700 um east of the other 129, on leaf buffers among the near ones, over wires of up to 904 um, and their clock slew broke sign-off's limit.
On that placement the split clones three gates (the skid gate and two serializer shift gates).

Spare cells
~~~~~~~~~~~

Both levels get clusters of spare cells in their placement stage, before detailed placement (``PRE_DETAIL_PLACE_TCL``, ``flow/lib/spare_place.tcl``), and the detailed placement's hook fixes them where the placer put them.
``SPARE_CELLS`` in ``flow/lib/common.mk`` lists a cluster's cells and counts in pairs, and each level sets ``SPARE_CLUSTERS`` in its ``config.mk`` (24 in the partition, 32 in the top).
Every input of a spare is tied low by the cluster's ``sg13g2_tielo`` cells, at most ``SPARE_TIE_FANOUT`` (8) inputs on each.
The names say what a cell is: ``spare_c07_nand2_1`` is the second NAND2 of cluster 7, ``spare_c07_tie_0`` its first tie cell and ``spare_c07_lo_0`` that tie cell's net.
A spare is free while each of its inputs is on a tie net of its own cluster, and ``flow/lib/spares.tcl`` holds the procedures that tell so.
The specification's section "Spare cells" gives the kinds and the reasons for them.

``make check-floorplan`` and ``make top-check-floorplan`` check the clusters on the placed level: the count of each kind, every spare fixed, every input on its own cluster's tie net within the fanout, no output joined, and no spare flip-flop on a chain.
``make spare-distance`` (``scripts/spare_distance.tcl``) measures on both final layouts, for each kind, the largest distance from any register to its nearest free spare of that kind, and writes it to ``build/spares/LEVEL.tsv`` with the centre of each cluster.
``make signoff`` runs it as its last step.

Metal-only ECO
~~~~~~~~~~~~~~

A fix found after the base layers are committed is made on the spares, in metal and via layers only.
You write it as a change list and run ``make channel-metal-eco`` or ``make top-metal-eco`` with ``METAL_ECO_CHANGE=FILE``.
The stage reads the level's final database, maps each new gate onto the nearest free spare of its kind, moves the pins that the list names, strips and routes every net that changed, and writes the variant ``METAL_ECO_VARIANT`` (``metal_eco`` by default) under ``METAL_ECO_WORK`` (``build/metal_eco``), with its final report and GDS.
The top's GDS takes the partition's from ``METAL_ECO_CHANNEL_GDS``, so give it the changed partition's GDS where both levels change.
``reports/.../metal_eco_spares.txt`` lists which spare each gate took.

A change list has one statement a line, and ``#`` starts a comment:

.. code-block:: text

   # a new gate on a free spare of a kind; its output net takes the gate's name
   gate u_delineator.hold_flag sdfrbpq CLK=u_delineator.state\[0\]$_DFF_PN0_/CLK D=fix_and/Y RESET_B=u_delineator.state\[0\]$_DFF_PN0_/RESET_B
   gate fix_and a21oi A1=u_delineator.sync_q$_DFF_PN0_/Q A2=port:ds_valid B1=u_delineator.lock$_DFF_PN0_/Q

   # an existing input moved onto another net
   connect u_delineator.lock$_DFF_PN0_/D fix_and/Y

A source is ``INST/PIN``, the net on that pin in the base database before any change, ``GATE/PIN``, the output of a new gate, or ``port:NAME``.
Kinds are the cell names less the kit's prefix and drive (``sdfrbpq``, ``nand2``, ``nor2``, ``inv``, ``a21oi``, ``o21ai``, ``a22oi``, ``xnor2``, ``mux2``, ``buf``).
An input that the list leaves out stays tied low, so a spare flip-flop stays off the scan chains unless you join its ``SCE`` and ``SCD``.
Name a new register's gate as the register's output net is named in the synthesized netlist of the changed RTL, so that sign-off pairs them.
Each gate is placed by the instances that it reads and drives, and a gate joined only to other new gates by theirs.

The router cannot add diodes in a metal-only change, so the stage reports the nets over the antenna ratio and leaves them to the next check.
After routing, two checks of the project hold the change to its base, and the stage fails if either does:

* ``scripts/metal_eco_check.tcl`` compares every instance of the two databases: each keeps its master, location and orientation, and none is added or removed.
* ``scripts/base_layers_xor.py`` compares every layer below Metal1 of the two GDS files, contacts included, by a KLayout XOR of each cell's own shapes, and the places of every cell that holds such shapes.

``make metal-eco-cases`` runs both on test databases and layouts written by ``tests/cases/metal_eco_check_cases.tcl`` and ``tests/cases/base_layers_cases.py``, on which each must pass a metal-only change and fail a moved, turned, resized, added or removed cell, and a change on Activ, GatPoly or Cont.
CI runs it.

``tests/cases/metal_eco_trial`` holds a trial change: an RTL patch, a change list for each level and a sign-off configuration for each, with the level's limits and settings, its trial files and a ``[frozen]`` table against the released database.
``make metal-eco-trial-channel`` and ``make metal-eco-trial-top`` apply the patch to a copy of the RTL, synthesize it, run the stage and then ``signoff run --only logic,timing,frozen`` against the patched RTL, all under ``build/metal_eco/trial``.

Sign-off, hand-off and CI
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the partition through its views and the top through its ECO rounds, keeping the stages whose inputs are unchanged.
Once the partition's views are built, its ``signoff run`` (``signoff-channel``) starts beside the top's flow, on ``SIGNOFF_SIDE_JOBS`` threads (4 by default) besides the flow's ``NUM_CORES``, with its output in ``build/signoff_channel.log``, since it reads the partition alone.
Once the top is built and that run has ended, these steps run in order: ``signoff run`` on the top (``signoff-top``), ``make handoff``, the checks on both placed levels, ``feed-points``, ``four-state-final``, ``scan-shift``, ``flat-timing``, ``clock-tree``, ``correlation``, ``stage-margins``, ``topmetal2`` and ``spare-distance``.
A step runs even when an earlier one failed, unless the flow of a level it reads failed, and the target fails at the end naming each step that failed or did not run.
If the partition's flow fails, the top is not built.
The wall time and result of each stage and step go to ``build/signoff_times.csv``, which each run starts afresh.
A stopped ``make signoff`` resumes at the first stage that has not passed with its present inputs.

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL`` (``scripts/handoff.sh``) from the level's final database and the extraction of its last ``signoff run`` in ``build/signoff/LEVEL``.
The script checks that each extraction names the right design, not that it comes from the same layout, so run the level's sign-off after any new layout first, as ``make signoff`` does.

``make ci`` is what CI runs on every landing (``.ci/run`` gives it all cores of the machine).
It runs the checks in three lanes side by side within ``CI_THREADS`` threads (15 by default):

* the partition's flow through placement, then the checks on the placed partition
* the mutants
* the other checks one after another (top synthesis, bench, coverage, the top's early constraint checks, four-state simulation and its cases, and the TopMetal2 cases)

The mutants get half of the threads, the flow about half of the rest, and the other checks what remains.
The checks on the placed partition wait for the mutants, and its early constraint check then takes the mutants' threads as well.
Each check runs even when another fails, its wall time and result go to ``build/ci_times.csv``, and ``make ci`` fails at the end if any check failed or did not run.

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
``make correlation``                        fits the wire RC and compares the global route's estimate with sign-off (below)
``make stage-margins``                      derives each stage's margin and checks each stage against it (below)
``make flat-timing``, ``make clock-tree``   setup, hold, insertion and skew across both levels, from sign-off's netlists and extraction
``make equivalence``                        two RTL variants that the bench cannot tell apart proved to change no output, each beside a control that must differ
=========================================== ============================================================

The last four read the sign-off runs of both levels, so run them after ``make signoff-channel`` and ``make signoff-top``.
``LEVELS=LEVEL`` limits ``correlation`` and ``stage-margins`` to one level.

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
``layer_rc.tcl``         fitted wire RC, used from placement on and written by ``make correlation``
``margins.tcl``          setup margin of each stage, written by ``make stage-margins``
``func.sdc``             clocks, uncertainty, 5% OCV, drivers, loads and port budgets, with ``scan_en`` and ``test_mode`` held at 0
``shift.sdc``            the same ports at the shift clock of 40 ns, with ``test_mode`` at 1 and ``scan_en`` free, so that its tree is timed
``flow.sdc``             ``func.sdc`` with ``scan_en`` left free (in the partition ``test_mode`` too), so that its net is buffered and the shift paths get hold repair, and a slew limit of 0.75 ns; in the top, three core periods for setup from ``scan_en`` and none to the APB registers
======================== ========================================================================================

``config.mk`` points ORFS at the level's scripts through ``FOOTPRINT_TCL`` (pins), ``MACRO_PLACEMENT_TCL`` (floorplan), ``POST_MACRO_PLACE_TCL`` (``flow/lib/blockages.tcl``, which makes the blockages that the floorplan asked for) and ``PDN_TCL``.
Pins go through ``FOOTPRINT_TCL`` so that the pin placer leaves them alone.
Keep every memory pin edge facing the logic that uses it, and leave ``SRAM_PIN_KEEP_OUT`` (12 um) on that edge for the pin access.

The partition's ``config.mk`` sets ``SYNTH_CANONICALIZE_TCL`` to ``flow/lib/keep_registers.tcl``, which keeps every flip-flop of the RTL and every state machine in its RTL encoding.
Without it, synthesis merges registers with equal next states and re-encodes state machines one-hot, and sign-off's ``rtl`` check cannot pair those registers with the RTL.
A new block should use it too.

The slew limit in ``flow.sdc`` (``set_max_transition 0.75``) makes the repair after placement and after global route buffer the nets slower than 0.75 ns.
The library allows 2.5 ns, at which a weak gate on a long net costs a critical path about 1 ns.
At global route the repair aims 20% inside the limit (``SLEW_MARGIN`` in ``flow/lib/global_route.tcl``), since the fitted RC misses a net's extracted resistance and capacitance by about 20%, and every net that sign-off's extraction finds over the limit gets a buffer in the first ECO round, which moves its path away from the estimate.
The ECO rounds read the same constraints.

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
don't use    ``buf_16``, ``inv_16``                                          one 16x cell may drive 4.8 pF, so repair would hang a long net on a single driver instead of buffering it. Scripts place ``buf_16`` by name where one is wanted (the top's reset feeds)
don't use    ``antennanp``                                                   a diode, not logic, placed only by antenna repair and the top's edge script
clock        ``buf_2``, ``buf_4``, ``buf_8``                                 buffers keep every sink on the clock's own polarity, by which the scan stitching sorts flops. ``buf_1`` is too weak for sign-off's clock slew limit of 150 ps, and ``buf_16`` is not used
hold         ``dlygate4sd1_1``, ``dlygate4sd3_1``, ``buf_1``, ``buf_2``      delay cells give the most delay for their area, and small buffers the fine steps
scan swap    ``dfrbp`` and ``dfrbpq`` (1, 2) to ``sdfrbp`` and ``sdfrbpq``   each flop that synthesis maps to is swapped for the scan flop of the same reset, drive and outputs, so the swap changes neither function nor drive
============ =============================================================== ================================================================

The platform adds four cells of its own to the don't-use list: the clock gates ``lgcp_1`` and ``slgcp_1`` (``ponagg_clock_gate`` instantiates ``slgcp_1`` by name), the bus keeper ``sighold``, and ``dfrbp_2``, so that swap pair is never used.
Note that no stage reads the hold list.
Hold repair picks its cells itself from every buffer that is not on the don't-use list, and the partition's final database of the previous build (run "partition ECO, third round") holds 226 hold cells, all ``dlygate4sd3_1``.

Tracks
~~~~~~

``setup_tech.tcl`` puts Metal1 to Metal5 on a grid of 0.48 um across and 0.42 um up.
These are the kit's LEF pitches, 0.42 um on the horizontal layers Metal1, Metal3 and Metal5 and 0.48 um on the vertical layers Metal2 and Metal4, and the cell site of 0.48 by 3.78 um holds exactly nine horizontal tracks.
The platform's own track file sets 0.48 um on the horizontal layers and 0.42 um on Metal2 and Metal4, which is off the LEF's pitch on each.
The platform's technology LEF (``platforms/ihp-sg13g2/lef/sg13g2_tech.lef`` under ``$FLOW_HOME``) gives these pitches, so the set-up sets no pitch finer than the kit's:

.. code-block:: text

   LAYER Metal1   DIRECTION HORIZONTAL ;  PITCH 0.42 ;
   LAYER Metal2   DIRECTION VERTICAL ;    PITCH 0.48 ;
   LAYER Metal3   DIRECTION HORIZONTAL ;  PITCH 0.42 ;
   LAYER Metal4   DIRECTION VERTICAL ;    PITCH 0.48 ;
   LAYER Metal5   DIRECTION HORIZONTAL ;  PITCH 0.42 ;

Each line above joins a layer's ``LAYER``, ``DIRECTION`` and ``PITCH`` statements, which stand on lines of their own in the LEF.

Fitted wire RC
--------------

Before routing, the flow estimates the wires from the RC table ``flow/LEVEL/layer_rc.tcl``.
It gives ``set_layer_rc`` for each routing layer and via, and ``set_wire_rc`` for signal and clock nets, averaged over the layers by the wire they carry, for placement.
ORFS reads it in place of the platform's ``setRC.tcl`` (``LAYER_PARASITICS_FILE``), and ``flow/lib/detail_place.tcl`` reads it again after detailed placement, because that stage loads the kit's values.

``make correlation`` writes the table and checks it, in three steps of ``scripts/correlation.tcl`` for each level.

========== ========================================================== ==================================================================
step       reads                                                      does
========== ========================================================== ==================================================================
fit        the routed layout before the ECO rounds, and sign-off's    fits the table, writes it when its text changes, and records the routed layout's slacks
           extraction of it
reference  the final layout and extraction of the level's sign-off    times the final layout, and fails unless its 1,000 worst endpoints agree with sign-off's timing within 5 ps
           run
compare    the global route's database, with the new table            estimates the wires as global route does and compares each endpoint's slack with sign-off's
========== ========================================================== ==================================================================

The fit reads ``base/6_final.odb`` and its slow-corner extraction in ``build/signoff/LEVEL.base``, which the first ECO round leaves, and the reference reads ``build/signoff/LEVEL``.

Resistance is fitted on the detailed routes, where each wire and cut has its own value, and each layer's total is then spread over its global-route length.
The detailed router lays 1.5 to 2.2 times as many Via2 and Via3 cuts as the global route holds, and a fit on global routes traded the via terms against the wire terms.
Capacitance is fitted on the global-route lengths themselves.
Each net is weighted by the inverse of its length, so that the long nets do not set the fit alone, and a layer that carries less than 0.5% of the wire or cuts keeps the kit's value.

At global route, 95% of the 1,000 worst setup endpoints must read within 0.35 ns of sign-off's slack.
An endpoint whose path an ECO round changed is compared with the routed layout before the rounds, because that is the path the estimate saw.
The endpoints outside the window are listed in ``build/correlation/LEVEL/outside_grt.csv``.
On the previous build the partition reached 85.3% and the top 83.9%, and every endpoint outside the window lay behind a net slower than 0.6 ns.

Fit the table again after each build whose final layout differs from the one it was fitted on.
A new table restarts the level's flow from the floorplan, and a new partition table restarts the top through the partition's views, so measure the margins again on that build.

Stage margins
-------------

The margin table ``flow/LEVEL/margins.tcl`` holds one setup margin for each stage before routing (``place``, ``cts`` and ``grt``).
``flow/lib/place_repair.tcl`` repairs setup to the placement margin, ``flow/lib/clock.tcl`` to the clock-tree margin, and the ``global_route.tcl`` scripts (``flow/lib`` and ``flow/ponagg``) to the global-route margin, so that each stage keeps the slack that the later stages lose.
Each stage then holds itself to its margin with ``repair_to_margin`` (``flow/lib/margin_repair.tcl``; called from ``flow/lib/place_margin.tcl``, ``flow/lib/clock.tcl`` and ``flow/lib/global_route_margin.tcl``).
While the stage's worst setup slack, taken as ``scripts/stage_check.tcl`` takes it, is under the margin, it repeats the stage's own repair call after legalising and estimating the moved nets again, at most three times and only while a call gains.
The stage then fails if it still misses its margin, and the flow stops there.
A repair call can stop under its target and gain more once called again: on the top's global route the flow's call stopped at +0.317 ns against 0.33 ns, and the same call on its result reached +0.336 ns (a trial on the build "top with split clock gates").

``make stage-margins`` (``scripts/stage_margins.tcl``) writes the table.
It estimates each stage's database with the fitted RC and compares its 1,000 worst endpoints with sign-off's slack of the final layout, or of the routed layout where an ECO round changed the path.
A stage's margin is the 95th percentile of that drift, rounded up to 10 ps.
It then runs ``scripts/stage_check.tcl`` on each stage, which fails the stage when its worst setup slack, estimated the same way at the slow corner, is under its margin.
The target also fails if the final layout misses setup in sign-off's extraction, but it still prints the drift of each stage.
It reads the files that the fit leaves, so run ``make correlation`` first.

You can check a stage against the table as soon as it is built, with ``FLOW_HOME`` and ``PDK_ROOT`` set as for the flow, for example:

.. code-block:: sh

   LEVEL=ponagg_channel STAGE=grt openroad -no_splash -exit scripts/stage_check.tcl

========= ========== ========== ============
level     placement  clock tree global route
========= ========== ========== ============
partition 0.81 ns    0.74 ns    0.21 ns
top       0.54 ns    0.27 ns    0.35 ns
========= ========== ========== ============

Both tables, and both RC tables, come from the fit that spreads the placement RC over Steiner lengths.
The partition's were fitted and measured on its build in run "make signoff, first pass", whose global route read 99.2% of its 1,000 worst endpoints within 0.35 ns of the final layout; the top's on the build "top with split clock gates", the last routed top, where the refitted table reads 96.4% (94.6% with the table it was built with).
Neither level had been built with its table when it was committed.
``make signoff``'s second pass, the build of release 1.0, was the first whole test of the flow: both levels built from an empty build folder with this library and their own files only, signed off, and measured with the tables they were built with (``runs/make-signoff.rst``).
Its fourth pass carries the memory diodes, the diode fanout hold and the six reweights; it kept the third pass's stages where their inputs had not changed (run record "Top on the partition with memory diodes").
Release 1.1 is the same flow built again from an empty build folder (run "make signoff from an empty folder", same record), which gave the fourth pass's figures at every stage.
Release 1.2 adds the spare cells and the top's fourth ECO round (run "make signoff with spare cells", run record "Spare cells and the metal-only ECO"), and the table below gives its figures.

========= ================================= ========= ======================== ====================
level     within 0.35 ns at global route    median    stage slack              drift asks
========= ================================= ========= ======================== ====================
partition 100.0% (final alone)              -0.046 ns +0.903, +0.774, +0.388   0.67, 0.44, 0.11 ns
top       97.5% (final alone, and final or  -0.029 ns +0.565, +0.351, +0.397   0.48, 0.18, 0.28 ns
          routed where an ECO round
          changed the path)
========= ================================= ========= ======================== ====================

The 5th to 95th percentile of the global-route drift against the final layout alone is -0.199 to +0.093 ns in the partition and -0.306 to +0.271 ns in the top, and the 95th percentiles at placement and the clock tree are +0.663 and +0.435 ns in the partition and +0.477 and +0.177 ns in the top.
Both levels keep, at every stage, the margin that their drift asks, and both meet 95% at global route against the final layout alone.
On release 1.0 the top read 91.0% against its final layout alone, since its first ECO round buffered the nets that only antenna diodes put over the fanout limit.

``make signoff`` ends with ``correlation`` and ``stage-margins`` too, but with ``TABLES_OUT`` set to ``build/tables``: the fit and the measured margins go there, the comparison uses the committed RC table that the build used, and each refitted table is compared with the committed one and printed where it differs.
The committed tables change only when you run ``make correlation`` or ``make stage-margins`` yourself, and a changed table starts the level again from the floorplan at the next ``make``.

Fitting both on another block
-----------------------------

The fit needs a routed build of the block, so you start from the platform's ``setRC.tcl`` or another level's ``layer_rc.tcl``, copied as your ``layer_rc.tcl``, and from zero margins in ``margins.tcl`` (``set ::setup_margin [dict create place 0 cts 0 grt 0]``).
Then follow these steps.

#. Build the block through its ECO rounds and run its sign-off (``signoff run signoff/LEVEL.toml``). The fit reads the extraction that the first round leaves, and the reference reads the sign-off run.
#. Run ``LEVELS=LEVEL make correlation``. It writes ``flow/LEVEL/layer_rc.tcl`` and reports the share of endpoints within 0.35 ns.
#. Run ``LEVELS=LEVEL make stage-margins``. It writes ``flow/LEVEL/margins.tcl`` and checks each stage of the build against it.
#. Repeat the first three steps, since the new tables start the block again from the floorplan. A margin measured with the old RC no longer holds once the estimate changes, so stop when no value moves by more than about 10 ps.

``scripts/correlation.tcl``, ``scripts/stage_margins.tcl`` and ``scripts/stage_check.tcl`` accept only ``ponagg`` and ``ponagg_channel`` as ``LEVEL``, so add the new name to the check at their head.
``make handoff`` gives ``scripts/handoff.sh`` each level's final database in ``HANDOFF_ODB``, so add the new level to ``HANDOFF_LEVELS`` in the ``Makefile``.
A level that contains hardened blocks reads their slow Liberty from ``CHANNEL_VIEWS`` in these scripts, which you point at the block's views.
