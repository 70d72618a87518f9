PONAGG integration notes
========================

PONAGG is delivered as one hard macro, ``ponagg``.
It contains the four channel partitions, ``u_channel0`` to ``u_channel3``, as hard macros of their own, and 21 SRAMs from the kit.
You place it in R0, with the channel ports facing the framers on the south edge, the AXI4-Stream ports and ``core_clk`` facing the fabric on the north edge, APB and the resets on the west edge and scan on the east edge.
The ports and registers are specified in the interface specification, and the structure, floorplan and budgets in the specification.

The figures come from the closing build at ``TCONT_COUNT`` = 8 (runs "partition, closing build, ECO 2" and "top, closing build, ECO 4"), except where a table says the previous build's.
The flow closes the partition in two ECO rounds and the top in three, with the partitions' reset feeds and the test-mode repeaters built before the clock tree.

Outline and views
-----------------

=========================== ======================================== ====================================
figure                      ``ponagg``                               ``ponagg_channel``
=========================== ======================================== ====================================
outline                     4,161.60 x 2,090.34 um                   1,020.48 x 1,561.14 um
orientation                 R0 only (the LEF gives no symmetry)      R0, four copies in a row
signal layers               Metal2 to TopMetal1                      Metal2 to Metal5
supply pins                 TopMetal2                                TopMetal1
=========================== ======================================== ====================================

``make handoff`` writes every view of both levels into ``build/handoff/LEVEL`` from their final databases and the extraction of their last sign-off run, with a ``MANIFEST`` that gives the size and SHA-256 of each file and the commit of the sources.
You integrate the top, and the partition's views are there for flat timing and for checks that look inside.

=============================== ==============================================================================
file                            contents
=============================== ==============================================================================
``LEVEL.gds``                   full layout, SRAMs (and, in the top, the partitions) merged in
``LEVEL.lef``                   abstract with pins and obstructions
``LEVEL_CORNER.lib``            timing model at each corner (``slow``, ``typ``, ``fast``), from that corner's extraction
``LEVEL.v``, ``LEVEL.pg.v``     final netlist without and with supply pins, fill cells left out
``LEVEL_CORNER.spef``           sign-off's extraction at each corner
``LEVEL_func.sdc``, ``_shift``  constraints of the two modes
=============================== ==============================================================================

========= ================ ================ ========================
corner    standard cells   SRAMs            parasitics
========= ================ ================ ========================
slow      1.08 V, 125 C    1.08 V, 125 C    maximum (C x 1.12)
typical   1.20 V, 25 C     1.20 V, 25 C     nominal
fast      1.32 V, -40 C    1.32 V, -55 C    minimum (C x 0.88)
========= ================ ================ ========================

The kit characterizes its SRAMs at -55 C for the fast corner and its standard cells at -40 C, and the views use each as shipped.

Each Liberty model is written in a session with only its own corner loaded, because with several corners loaded every model gets the slow corner's clock-to-output.
It is written from ``func.sdc`` without the input driving cells, so that no clock driver is counted into its arcs.
The model times the paths between the ports and the port registers only.
To time the chip flat, read each level's ``.v``, link the top, and read each level's SPEF, a partition's under its instance path (``read_spef -path u_channel0``).

The SDC files source the sign-off's ``sdc.tcl``, whose ``at_mean_arrival`` refers every port budget to the register nearest the mean clock arrival.
A tool without it must set the same budgets against the arrivals given under Clocks.

The SRAMs are the kit's ``RM_IHPSG13_*_c2_bm_bist`` macros, listed in the specification, section Memories.
For LVS at the chip level, add ``ponagg_channel.pg.v`` and the kit's CDL netlists of these SRAMs to ``ponagg.pg.v``.
Their BIST ports are tied off inside the block and are not reachable from outside.

Clocks
------

=========== ======== ========= ================================================================
pin         edge     frequency hook-up
=========== ======== ========= ================================================================
core_clk    north    115 MHz   from the root that also feeds the framers and the fabric
apb_clk     west     50 MHz    any source, asynchronous to ``core_clk``
=========== ======== ========= ================================================================

``core_clk`` enters on the north edge at x = 2,390.88 um, in the gap between the top's context memories, 310 um east of the edge's centre.
From that pin the block's own tree reaches every register and SRAM of both levels. The specification limits its insertion to 5.1 ns and its skew to 0.7 ns.
The framers and the fabric sit on the same root, and their registers must be clocked at the same delay after the common branch point as the block's registers are after ``core_clk``.
Build the chip's tree so that the branch to the block's pin leads the branches to the framers and the fabric by the block's insertion delay below.

================================================ ===================== ===================== =====================
figure                                           slow                  typical               fast
================================================ ===================== ===================== =====================
registers of both levels, flat                   4.283 to 4.741 ns     \-                    1.742 to 1.918 ns
mean of those registers, flat                    4.570 ns              \-                    1.854 ns
register skew, flat                              0.458 ns              \-                    0.176 ns
SRAM clock pins, flat                            3.894 to 4.623 ns     \-                    1.558 to 1.894 ns
mean of the top's registers (budget reference)   4.477 ns              2.758 ns              1.829 ns
``apb_clk``, mean of the top's APB registers     0.523 ns              0.321 ns              0.209 ns
================================================ ===================== ===================== =====================

The flat figures are from ``scripts/timing_checks.sh clock-tree`` on the layouts of release 1.2 (the ``clock-tree`` step of run "make signoff with spare cells", in sign-off's extraction), and the two budget-reference rows are the means that sign-off's ``clocks`` check gives in the top's whole run on the same layout (that run's ``signoff-top``).
Sign-off's port skew, over the top's registers on ports at the slow corner, is 0.193 ns (``port_skew_ns`` of that run).

In mode ``shift`` you drive both clock pins at 25 MHz (40 ns) from the test controller.

Resets
------

``core_rst_n`` and ``apb_rst_n`` enter on the west edge.
Both are active low and can be asserted and released at any time, without regard to either clock, because the block synchronizes their release in each clock domain.
Each domain can be reset alone.

=============== ================================== ======================================
reset           minimum length                     clocks that must run
=============== ================================== ======================================
``core_rst_n``  4 ``core_clk`` cycles (35 ns)      none while asserted, ``core_clk`` to release
``apb_rst_n``   2 ``apb_clk`` cycles (40 ns)       ``core_clk`` and ``apb_clk``
=============== ================================== ======================================

At power-up, start both clocks, assert both resets, hold each for at least its minimum length and release them in any order.
The block then clears its context table and port-ID maps, and APB accesses end with PSLVERR until the clear is complete.
An access that begins 600 ``core_clk`` cycles (5.3 us) or more after the core release is served normally.
Every register returns to its reset value after each core reset, so software must write the port-ID maps, the T-CONT registers and AGE_LIMIT again.
The details are in the interface specification, section Clocks and resets.
While ``test_mode`` is high the synchronizers are bypassed, so the test controller drives both resets directly.

Port budgets
------------

The block meets its timing when the chip's part of each path stays within the external delays below, counted from the mean clock arrival at the block's registers (see Clocks).
Hold is checked with an external delay of 0.
Every input is timed as driven by ``sg13g2_buf_4``, so drive each one with at least that strength.

============================================== ======== ============= ============= ====== ==================
ports                                          clock    external in   external out  load   chip side
============================================== ======== ============= ============= ====== ==================
``ch0_`` to ``ch3_``                           core     3.5 ns        3.5 ns        10 fF  framers, adjoining
``egress_``                                    core     4.7 ns        4.7 ns        20 fF  fabric, distant
``ingress_``                                   core     4.3 ns        4.3 ns        20 fF  fabric, distant
``apb_p*``, ``apb_rst_n``, ``apb_irq``         APB      8 ns          8 ns          10 fF  APB bus
``scan_in[20]``, ``scan_out[20]``              APB      5 ns          5 ns          10 fF  test controller
``scan_in``, ``scan_out`` of chains 0 to 19    core     2.17 ns       2.17 ns       10 fF  test controller
``core_rst_n``, ``scan_en``, ``test_mode``     core     2.17 ns       none          none   reset source, test
============================================== ======== ============= ============= ====== ==================

In mode ``func``, ``scan_en`` and ``test_mode`` are held low, so the budget of ``scan_en`` binds in mode ``shift`` only, where every port has a quarter of the 40 ns period (10 ns) on the clock of its own logic.
``scan_en`` counts from the core clock, and its paths to the APB registers of chain 20 are bounded by the 40 ns period.
``test_mode`` is held high in ``shift`` as well, so no mode times it, and you must settle it before the clocks start.
``core_rst_n`` is asynchronous in function, and its budget applies to the release and to test, where it acts directly.

The channel ports of channel ``N`` lie on the south edge within the 1,020 um span of partition ``N``, and the framer should sit right below them.
``egress_`` and ``ingress_`` outputs come straight from registers placed next to their pins in that gap.
The input ``egress_tready`` uses its whole budget.
Its paths into the egress registers had 0.028 ns of slack at the slow corner in the flat run of an earlier build (before the skid register at the port), so the fabric must not exceed 4.7 ns there.

Streams
-------

The fabric on the ingress must send against the queue credits that the block returns on ``ingress_credit_valid`` and ``ingress_credit_queue``, and must restore its credits after every core reset.
The fabric on the egress must discard every packet that was open when a core reset was asserted, because that packet never gets its last beat.
Both rules are given in full in the interface specification, sections Ingress stream and Egress stream.

Supply
------

The block has one supply, VDD and VSS, at 1.2 V nominal.
Its supply pins are the top's TopMetal2 straps, 4 um wide, which run east to west across the whole die at a pitch of 40 um for each net.
TopMetal2 is the kit's top layer, so you join the chip's grid to the straps at their ends on the west and east edges, where sign-off fed them (112 VDD and 110 VSS points).
Each SRAM's VDD! and VDDARRAY! pins are joined to VDD inside the block.

=========== =============== ============================================== ==============================
level       rails           straps                                         over the SRAMs
=========== =============== ============================================== ==============================
top         Metal1, 0.44 um TopMetal1 3.2 um every 50.4 um north to south, Metal5 2.4 um every 16 um,
                            and TopMetal2 4 um every 40 um east to west    joined to the SRAMs' Metal4
                                                                           pins and to TopMetal1
partition   Metal1, 0.44 um TopMetal1 3.2 um every 50.4 um, which carry    the same
                            its pins and take the top's TopMetal2 vias
=========== =============== ============================================== ==============================

The block's static IR-drop limit is 3% of the supply, measured from its TopMetal2 pins and shared as 1.5% (18 mV) in the top and 1.5% in the partitions, because their drops add.
Any drop in the chip's grid up to the strap ends comes on top of this, so budget for it at the chip level.

=========== ======================== =============================== ===================================
level       static drop              power                           run
=========== ======================== =============================== ===================================
top         0.53% (6.41 mV), worst   240.5 mW on the workload test,  make signoff with spare cells
            inside ``u_channel2``    typical corner
partition   0.06% (0.70 mV)          47.3 mW                         make signoff with spare cells
=========== ======================== =============================== ===================================

Spare cells
-----------

Both levels hold spare cells for metal-only ECOs: 24 clusters in each partition and 32 along the top strip, each of two scan flip-flops with reset, 12 gates and five tie-low cells (the specification's section "Spare cells").
They are fixed in place and sit inside the partition's abstract, so a metal-only ECO of the partition changes its GDS and, where it touches a path to a port, its timing views, but never its LEF, pins or obstructions.
An ECO of both levels must give the top the partition's new GDS (``METAL_ECO_CHANNEL_GDS``, flow guide section "Metal-only ECO").

Keep-outs
---------

The abstract blocks every layer from Metal1 to TopMetal2 over the whole outline, so no chip wiring may cross the block.
The signal pins are 0.30 by 1.00 um at the die edge.

======== ======================================================= ====== ========= ===============
edge     ports                                                   pins   layer     pitch
======== ======================================================= ====== ========= ===============
south    ``ch0_`` to ``ch3_``, each under its own partition      440    Metal4    2.4 um
north    ``egress_`` west of ``core_clk``, ``ingress_`` east     335    Metal4    0.96 um
west     ``apb_``, ``apb_clk``, ``apb_rst_n``, ``core_rst_n``    93     Metal3    1.26 um
east     ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   44     Metal3    1.26 um
======== ======================================================= ====== ========= ===============

The 334 AXI pins take 325 um around ``core_clk`` on the north edge, so leave room there, and below each partition, for the wiring to them.
The west and east pins start 10 um above the partitions, in the top strip's part of those edges.
The block's TopMetal2 straps are 4 um wide, below the width at which the kit's rule TM2.bR asks for 5 um of spacing.
A chip TopMetal2 line wider than 5 um must still keep 5 um from them wherever they run side by side for more than 50 um.

The abstracts carry no antenna values.
Put a diode beside each gate that a block output drives and beside each block input, or check antennas on the merged GDS.

Scan
----

The block is full scan with 21 chains, which you connect to the test controller on the east edge.

============== ========================= ============ =============================
chains         registers                 clock        flops
============== ========================= ============ =============================
0 to 15        partition ``N``, chains   ``core_clk`` 1,649 or 1,650 each
               ``4N`` to ``4N + 3``
16 to 19       top                       ``core_clk`` 1,714 to 1,716 each
20             top                       ``apb_clk``  96
============== ========================= ============ =============================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.
At the shift rate of 25 MHz the longest chain takes 68.6 us to load.

=============== ============ ============== ===========================================
mode            ``scan_en``  ``test_mode``  clocks
=============== ============ ============== ===========================================
function        0            0              115 MHz and 50 MHz
shift           1            1              both at 25 MHz from the test controller
capture         0            1              functional clocks
=============== ============ ============== ===========================================

Every clock gate passes the clock in shift, because its test enable is ``scan_en``.
All 21 chains flushed a pattern on the final layout of the closing build (``scripts/scan_shift.sh``).

APB address map
---------------

The block takes a 64 KB window of the chip's APB space.
Your APB decoder asserts ``apb_psel`` for the window, and ``apb_paddr[15:0]`` is the byte offset within it.

==================== ================================
offset               contents
==================== ================================
0x0000 to 0x0FFF     top registers
0x1000 to 0x1FFF     channel 0
0x2000 to 0x2FFF     channel 1
0x3000 to 0x3FFF     channel 2
0x4000 to 0x4FFF     channel 3
0x5000 to 0xFFFF     unmapped, ends with PSLVERR
==================== ================================

Every register is 32 bits wide at an address that is a multiple of 4.
``apb_irq`` is a level interrupt on ``apb_clk``.
Set AGE_LIMIT longer than the largest delay of a fragment between the four channels, as the specification, section Data flow, requires.
The registers and the interrupt causes are described in the interface specification, sections APB and Register map.

Estimates
---------

These figures rest on an abstract or a model and are estimates:

* The top's sign-off times each partition through the Liberty views that the flow writes from sign-off's extraction at each corner, each in a session of its own, as the hand-off views are written. Flat timing on both netlists and sign-off's extraction met setup by 0.202 ns and hold by 0.167 ns at the slow corner, and by 2.694 ns and 0.034 ns at the fast corner (release 1.0, make signoff's ``flat-timing`` step).
* The block's Liberty model is itself an abstract, with no paths inside the block. It is written from mode ``func`` with ``scan_en`` left free, so it carries the arcs of ``scan_en`` and the scan inputs but not the reset paths of mode ``shift``.
* The top's IR drop counts each partition as 48.1 mW, the power of an earlier partition's own run (the release's partition measures 47.3 mW, so the figure errs high), because the partition's views carry no power. Power is taken at the typical corner on the workload test only.
* The top saw each partition edge through the abstract, which has no antenna values, and placed diodes at every partition pin in place of a check across the edge.
* The kit ships the Liberty of every SRAM used here at all three corners, so no timing rests on a typical-only SRAM model. The SRAMs' power comes from their typical model, as all power does.

Not checked
-----------

* The kit's extra DRC rules ran whole on the partition only. On an earlier top GDS their well, front-end and back-end decks ended in 12, 9 and 7 minutes, and the ``sg13g2_maximal`` deck had not ended after 4 hours, so the top is checked with the main rules.
* Flat timing was run in mode ``func`` at the slow and fast corners only. Mode ``shift`` and the typical corner have no flat run. Capture (``test_mode`` high, ``scan_en`` low) has no mode of its own, since its paths are those of ``func`` with the resets held.
* No mode times ``test_mode``, which case analysis holds in both, so its budget in the port table is not checked.
* IR drop is static only, from ideal supplies at the strap ends. No dynamic drop or electromigration check was run.
* The hand-off Liberty models were not compared with flat timing of the layout.
