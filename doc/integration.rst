PONAGG integration notes
========================

PONAGG is delivered as one hard macro, ``ponagg``, of 4,161.60 by 2,203.74 um.
It contains the four channel partitions, ``u_channel0`` to ``u_channel3``, as hard macros of their own, each 1,020.48 by 1,640.52 um, and 20 SRAMs from the kit.
You place it with the channel ports facing the framers on the south edge, the AXI4-Stream ports facing the fabric on the north edge, APB on the west edge and scan on the east edge.
The ports and registers are specified in the interface specification, and the structure, floorplan and budgets in the specification.

Views
-----

The views below are the ones to be handed off for both levels.
You integrate the top, and the partition views are there for flat timing and for checks that look inside.
At this revision no level is routed, so no GDS or SPEF exists.
The flow builds only the partition's Liberty models and abstract LEF, from its placed database with parasitics estimated from placement, for use in the top's placement.
Treat every figure taken from these views as an estimate.

=========== ================================================ ==============================================
view        top ``ponagg``                                   partition ``ponagg_channel``
=========== ================================================ ==============================================
GDS         full layout, partitions and SRAMs merged in      full layout, SRAMs merged in
LEF         abstract with pins and obstructions              abstract with pins and obstructions
Liberty     one file for each corner                         one file for each corner
netlist     Verilog, partitions as instances                 Verilog
SPEF        one file for each corner                         one file for each corner
SDC         modes ``func`` and ``shift``                     modes ``func`` and ``shift``
=========== ================================================ ==============================================

========= ================ ================ ============
corner    standard cells   SRAMs            parasitics
========= ================ ================ ============
slow      1.08 V, 125 C    1.08 V, 125 C    maximum RC
fast      1.32 V, -40 C    1.32 V, -55 C    minimum RC
typical   1.20 V, 25 C     1.20 V, 25 C     typical
========= ================ ================ ============

The kit characterizes its SRAMs at -55 C for the fast corner and its standard cells at -40 C, and the views use each as shipped.

Each Liberty model is written with only its own corner loaded, and from the SDC without its input driving cells, so that the model counts no clock driver of its own into its arcs.
The model times the paths between the ports and the port registers only.
To time the chip flat, read each level's netlist, link the top, and read each level's SPEF, a partition's under its instance path.

The SRAMs are the kit's ``RM_IHPSG13_*_c2_bm_bist`` macros, listed in the specification, section Memories.
Their GDS is merged into the block's.
For LVS at the chip level, add the kit's CDL netlists of these SRAMs to the block's netlist.
Their BIST ports are tied off inside the block and are not reachable from outside.

Clocks
------

=========== ======== ========= ================================================================
pin         edge     frequency hook-up
=========== ======== ========= ================================================================
core_clk    north    115 MHz   from the root that also feeds the framers and the fabric
apb_clk     west     50 MHz    any source, asynchronous to ``core_clk``
=========== ======== ========= ================================================================

``core_clk`` enters at the centre of the north edge.
From that pin to every register and SRAM of both levels, the block's insertion delay is at most 5.1 ns and its skew at most 0.7 ns.
The framers and the fabric sit on the same root, and their trees must arrive within the same window, because the port budgets count from the mean clock arrival at the block's registers.
Inside the block, the top's H-tree is planned to take about 2 ns to the partitions' clock pins, and each partition's tree takes the rest.
The top has no clock tree yet.
A trial tree in the placed partition (run "partition clock tree") reaches its registers in 2.19 to 2.58 ns at the slow corner and 1.01 to 1.22 ns at the fast corner, inside the partition's share.

In mode ``shift`` you drive both clock pins at 25 MHz from the test controller.
Capture runs at the functional clocks.

Resets
------

``core_rst_n`` and ``apb_rst_n`` enter on the west edge.
Both are active low and can be asserted and released at any time, without regard to either clock, because the block synchronizes their release in each clock domain.
Each domain can be reset alone.
The minimum reset lengths and what a reset of one domain does to the other are given in the interface specification, section Clocks and resets.

After every core reset the block clears its context table and port-ID maps.
APB accesses end with PSLVERR until the clear is complete.
Every register returns to its reset value, so software must write the port-ID maps, the T-CONT registers and AGE_LIMIT again after each core reset.
While ``test_mode`` is high the synchronizers are bypassed, so the test controller drives both resets directly.

Port budgets
------------

The block meets its timing when the chip's part of each path stays within the external delays below, counted from the mean clock arrival at the block's registers.
Hold is checked with an external delay of 0.

================================= ============= ============= ====================== ==========
ports                             external in   external out  chip side              load
================================= ============= ============= ====================== ==========
``ch0_`` to ``ch3_``              3.5 ns        3.5 ns        framers, adjoining     10 fF
``egress_``                       4.7 ns        4.7 ns        fabric, distant        20 fF
``ingress_``                      4.3 ns        4.3 ns        fabric, distant        20 fF
``apb_``                          8 ns          8 ns          APB bus on ``apb_clk`` 10 fF
``core_rst_n``                    2.17 ns       none          reset source           none
``scan_``, ``test_mode``          10 ns         10 ns         test controller, shift 10 fF
================================= ============= ============= ====================== ==========

``core_rst_n`` is asynchronous in function, and its budget applies to the release and to test, where it acts directly.
Every input is timed as driven by ``sg13g2_buf_4``, so drive each one with at least that strength.
The channel ports of channel ``N`` lie on the south edge within the 1,020 um span of partition ``N``, and the framer should sit right below them.
``egress_`` and ``ingress_`` outputs come straight from registers placed next to their pins in the middle of the north edge.

Streams
-------

The fabric on the ingress must send against the queue credits that the block returns on ``ingress_credit_valid`` and ``ingress_credit_queue``, and must restore its credits after every core reset.
The fabric on the egress must discard every packet that was open when a core reset was asserted, because that packet never gets its last beat.
Both rules are given in full in the interface specification, sections Ingress stream and Egress stream.

Supply
------

The block has one supply, VDD and VSS, at 1.2 V nominal.
Its supply pins are the TopMetal2 straps of the top's grid, 4 um wide at a pitch of 40 um across the die, which you connect to the chip's grid.
The partitions have their own grid, Metal1 rails and TopMetal1 straps, with their pins on TopMetal1, which the top's TopMetal2 straps reach.
Each SRAM's VDD! and VDDARRAY! pins are joined to VDD inside the block.

The block's static IR-drop limit is 3% of the supply, measured from its own TopMetal2 pins and shared as 1.5% in the top and 1.5% in the partitions.
Any drop in the chip's grid up to those pins comes on top of this, so budget for it at the chip level.

Keep-outs
---------

The block uses every routing layer up to TopMetal1 for signals and TopMetal2 for its grid, so no chip wiring may cross it.
The block's TopMetal2 straps are 4 um wide, below the width at which the kit's rule TM2.bR asks for 5 um of spacing.
A chip TopMetal2 line wider than 5 um must still keep 5 um from them wherever they run side by side for more than 50 um.
Leave room outside the south and north edges for the wiring to the channel and AXI pins, which are dense there (110 pins for each channel on Metal4, and 334 AXI pins on Metal4 at a pitch of 0.96 um in the 360 um at the centre of the north edge).
APB and scan pins are on Metal3 in the top strip's part of the west and east edges.

Scan
----

The block is full scan with 21 chains, which you connect to the test controller on the east edge.

============== ========================= ==========
chains         registers                 clock
============== ========================= ==========
0 to 15        partition ``N``, chains   ``core_clk``
               ``4N`` to ``4N + 3``
16 to 19       top                       ``core_clk``
20             top                       ``apb_clk``
============== ========================= ==========

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.
In mode ``func`` you tie ``scan_en`` and ``test_mode`` low.
In mode ``shift`` both are high, and every clock gate passes the clock because its test enable is ``scan_en``.
The chain lengths are known after scan insertion and are given with the hand-off views.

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

Open at this revision
---------------------

The placed figures are from the run "placement with the 2:1 outline", at the slow corner with 5% OCV and 0.26 ns setup uncertainty:

============================= ======================== ========================
figure                        partition                top
============================= ======================== ========================
outline                       1,020.48 x 1,640.52 um   4,161.60 x 2,203.74 um
cells, synthesized            25,357                   about 27,180 of its own
cells, planned                16,000                   15,000
utilization, placed           54.1% (34,706 cells)     47.8% of the top strip
WNS                           +0.815 ns                -0.020 ns
TNS                           0                        -0.037 ns
============================= ======================== ========================

The synthesized counts leave out the buffers that ABC inserts.
The bench passes all ten runs (run "bench after the bench fixes"), with ``carried_gbps`` 9.954 at four channels at line rate.

These points are open:

* The partition's global route fails with an overflow of 1,382 (Metal4 710, Metal2 368, Metal3 211) over its BWmap strip and port-ID map (run "partition global route, 0.3/0.3"). The partition has no detailed route.
* The top has no clock tree and no routing, and its WNS after placement is -0.020 ns.
* No GDS exists at either level, and the views are built from placed databases only.
* Sign-off has not been run whole at either level, so no routed timing, IR-drop, DRC or LVS result is given here. Flat timing across both levels has not been run.
* ``TCONT_COUNT`` stays at the planned 16. The rule of the specification would pick 8 (23,395 cells), which still leaves the partition far above its planned size, so the choice is open.
* Both levels are well above their planned cell counts, which is why the die is larger than planned.
* The design ages a context in one step, which relies on AGE_LIMIT exceeding the largest delay between channels. The protocol model checked a two-step variant.
