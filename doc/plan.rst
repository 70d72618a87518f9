PONAGG specification
====================

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU.
Downstream, it takes the XGTC payload of four 2.488 Gb/s channels from their framers, finds the XGEM frames, and writes their fragments into one buffer for each channel.
The top puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, it takes SDUs from a 128-bit AXI4-Stream ingress into T-CONT queues and, at each grant in the framer's BWmap, builds the XGEM burst for that channel.
A 32-bit APB slave configures the block and reads its counters.

The block is built on IHP SG13G2 with the kit's standard cells and SRAMs.
It runs on one core clock, ``core_clk`` at 115 MHz, with ``apb_clk`` at 50 MHz for configuration.
What you see at the ports and registers is given in the interface specification.
This document gives the structure behind it, the floorplan, the clocks and the budgets, and derives the main sizes and margins.

Levels and instances
--------------------

The design is hardened in two levels.
One channel partition is built once and placed four times in a row along the south edge.
The top level holds the four partitions and its own logic in a strip along the north edge.

=================== ==================== ================================== ==================
level               module               instances                          cells
=================== ==================== ================================== ==================
channel partition   ``ponagg_channel``   ``u_channel0`` to ``u_channel3``   26,106 each
top                 ``ponagg``           one                                51,534 of its own
=================== ==================== ================================== ==================

The sign-off names are the module names.
The cell counts are those of synthesis at ``TCONT_COUNT`` = 8, without the memories and the buffers that ABC inserts, and with every register of the RTL kept.
The requirements size a partition at about 16,000 cells and the top's own logic at about 15,000, and sign-off allows 1.5 times these, counting the cells without buffers and ties.
The partition meets that size with 23,679 such cells against at most 24,000.
The top misses it with 36,401 against at most 22,500, and the block is not signed off while this miss stands.
The outlines were sized from an earlier synthesis of the partition, 26,173 cells, and hold the present one (see Utilization).

The only parameter is ``TCONT_COUNT``, the number of T-CONT queues in each channel, from 8 to 32.
It is set once, after the first synthesis, to the value whose cell count comes nearest the requirements' 16,000 cells, and the top passes it to every partition.
That value is 8:

=============== ====================
``TCONT_COUNT`` partition cells
=============== ====================
8               23,395
16              25,357
32              29,484
=============== ====================

These counts are of the first synthesis, before every register was kept.
With 8 T-CONTs a queue holds 64 words, and ``ingress_tdest[4:0]`` values from 8 to 31 name no queue (see the ingress section of the interface specification).

The partition has ``core_clk`` and ``core_rst_n`` only, so it holds no clock-domain crossing.
Every crossing between ``apb_clk`` and ``core_clk`` is in the top.

Data flow
---------

Channel partition
~~~~~~~~~~~~~~~~~

A partition serves one channel in both directions.
Its units are listed below in the order in which data passes through them.

===================== ==============================================================================
unit                  function
===================== ==============================================================================
XGEM delineator       Finds the XGEM headers in the framer's word stream, which has no back-pressure. It corrects the 64-bit header by its HEC (up to two bit errors), counts corrected and uncorrectable headers, and drops the rest of the XGTC payload after an uncorrectable one.
port-ID lookup        Reads the port-ID map (512x16) at Port-ID[8:0]. An entry holds a valid bit, Port-ID[15:9] as a tag and the 8-bit context. A miss drops the frame.
fragment writer       Packs payload words in pairs and writes them into the fragment buffer (512x64) through a write queue. The buffer is kept in 64 pages of eight words, with a free list and a link table. Once the frame's last pair is in the SRAM, the writer sends the top a descriptor.
buffer read port      Serves the top's read and discard commands and frees each page once it has been read. An accepted read is never delayed by a write. The port raises write-urgent while its write queue is more than three quarters full.
staging write         Appends the words that the top sends to T-CONT queues in the staging memory (two-port 512x32, port A). Each queue is a fixed circular region of five-word chunk places, one for each ingress beat.
upstream assembler    On ``us_start``, walks the BWmap (64x64, written by the framer) in index order. For each allocation of one of its T-CONTs, it builds XGEM frames from the queue (port B of the staging memory), with idle frames as fill, and sends the grant's words on ``us_data``. The walk stops at an end-marker entry.
configuration slave   Takes the byte-serial configuration bus and reaches the port-ID map, the T-CONT Alloc-IDs and Port-IDs, and the counters.
===================== ==============================================================================

Every frame that passes the lookup yields exactly one descriptor.
A frame whose data was not stored still yields one, with the drop bit set and no pages.
The descriptor fields, the credits and the read port's timing are given in the interface specification, section Partition ports.

Top
~~~

===================== ==============================================================================
unit                  function
===================== ==============================================================================
descriptor intake     A registered FIFO for each channel, placed above its partition, and a round-robin arbiter that takes one descriptor a cycle.
context pipeline      Reads, modifies and writes the context table (256x64), one descriptor a cycle. It applies the sequence rule, parks early fragments in the window store and releases fragments in order. A sweeper uses idle pipeline cycles to age out contexts that wait too long.
window store          Two single-port 256x64 SRAMs that hold four 32-bit slots for each context.
reorder engine        Takes released fragments in order and serves them in four runs of three places each. Releases that cannot enter a run wait in a backlog SRAM (256x32), in a lane of 64 places for each channel. It issues at most two reads a cycle, to two different buffers, and none to a buffer that shows write-urgent.
merger                One byte-aligning packer for each run, which packs the run's fragments into 128-bit beats. The egress register takes one beat a cycle, in the order in which the runs booked them.
ingress steering      Decodes ``ingress_tdest``, cuts each 128-bit beat into 32-bit words for that channel's staging write, and returns the queue credits.
APB slave             Decodes APB on ``apb_clk`` and passes each access to ``core_clk`` by a request and acknowledge handshake.
configuration master  Reaches the top's registers directly and each partition over its byte-serial configuration bus.
memory clear          After every core reset, clears the context table (256 cycles) and lets each partition clear its port-ID map (512 cycles) before any frame or core-side APB access is accepted.
===================== ==============================================================================

The context entry holds the expected sequence number E, which window slots are full, a synchronized bit, the state of the SDU being delivered and a time stamp for ageing.
The entry's layout and the sequence rule, including the window slide, late fragments, drop descriptors, ageing and unsynchronized contexts, are given in the interface specification, section Bonding window.
Where null bytes can appear inside a packet and when ``egress_tuser[0]`` marks an SDU are given in its section Egress stream.

The sweeper ages out a context that has waited longer than AGE_LIMIT for a missing number.
AGE_LIMIT must therefore be longer than the largest delay of a fragment between channels.
A fragment that arrives after its context has aged out is taken as the new E, and it then leaves after numbers that follow it.

The context pipeline is the pace-setting loop.
Descriptors of one context can arrive back to back from any channel, so each update must reach the next descriptor of the same context in the following cycle.
The context table is read on port A and written on port B of two 256x32 two-port macros side by side, because the kit has no two-port 256x64.
A descriptor's update is forwarded to every later descriptor of the same context whose table read was issued before that update was written.
With the four stages of the pipeline (issue, access, modify, write), that is the three most recent commits, which are kept in registers and compared in modify.
Port A data is never used for an address that port B writes on the same edge, because that write is always still among the three commits.
The kit's model returns the old data there, so a missed forward cannot be seen in simulation, and the pipeline model checks the forwarding instead.
The stages, the forwarding registers and the cycles that each case takes are given in the interface specification, section Bonding window.

A run follows one context's released fragments in order and reads each fragment from its partition at up to one word a cycle.
The engine starts a new run, where it can, on a fragment whose buffer no other run is reading.
When a run's next fragment is not yet released, its packer closes the current beat with null bytes and the run moves to another context.
A run therefore never waits for a late fragment, and one late fragment never stops the egress.

Upstream, the ingress accepts a beat while the addressed channel's staging write can take it.
Space in the T-CONT queues is returned as credits, and the source sends against them, as the interface specification, sections Ingress stream and Upstream path, describe.

Memories
--------

The block holds 21 SRAMs, 16 in the partitions and five in the top.
Every SRAM is instantiated through ``ponagg_sram_sp`` or ``ponagg_sram_tp``, which tie off the BIST inputs and set ``A_DLY`` and ``B_DLY`` to 1.

=========================== ======================================== =========== ===== ===================
memory                      kit macro                                where       count size (um)
=========================== ======================================== =========== ===== ===================
port-ID map 512x16          ``RM_IHPSG13_1P_512x16_c2_bm_bist``      partition   4     236.8 x 191.3
fragment buffer 512x64      ``RM_IHPSG13_1P_512x64_c2_bm_bist``      partition   4     784.5 x 191.3
BWmap 64x64                 ``RM_IHPSG13_1P_64x64_c2_bm_bist``       partition   4     784.5 x 64.4
T-CONT staging 512x32       ``RM_IHPSG13_2P_512x32_c2_bm_bist``      partition   4     685.5 x 219.8
context table 256x64        2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``  top         2     702.8 x 137.0
reorder backlog 256x32      ``RM_IHPSG13_2P_256x32_c2_bm_bist``      top         1     702.8 x 137.0
descriptor window 256x64    2 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``  top         2     784.5 x 118.8
=========================== ======================================== =========== ===== ===================

The sizes are from the kit's LEF.
Every macro blocks Metal1 to Metal4, has its supply pins on Metal4, and has all its signal pins on its south edge in R0.

Floorplan
---------

The die is 4,161.60 by 2,090.34 um, an aspect of 1.99:1.
The four partitions stand in a row along the south edge, each 1,020.48 by 1,561.14 um and 20.16 um apart, over a 30.24 um strip of eight rows that holds the top's buffers and hold delays for the channel ports.
The strip had four rows until the top was routed against the partition's final abstract, whose obstructions reach the partition's south edge, and global route then overflowed in it.
The top strip takes 491.40 um (130 rows) at the north.
The partition's area follows from the 52% utilization and the synthesized cell area (see Utilization), and its width was chosen to bring the die to 2:1 and to widen the side channels beside the SRAM strips.

The row of partitions is 4 x 1,020.48 + 3 x 20.16 = 4,142.40 um wide, which leaves 9.6 um at each end of the die.
The die is 1,561.14 + 30.24 + 491.40 um tall, plus one row of margin at the north and south edges.
The 20.16 um channels between partitions are inside the limit of 25 um.
The partition width and the gaps are whole multiples of the 0.48 um track pitch, and the heights whole multiples of the 3.78 um row, so the partitions' tracks and rows line up with the top's.

Partition bands
~~~~~~~~~~~~~~~

Each SRAM except the port-ID map is nearly as wide as the partition, blocks Metal1 to Metal4 and keeps its pins on one edge.
The partition is therefore a stack of horizontal bands separated by SRAM strips, and each unit sits on the pin side of the SRAM that it uses.
From south to north:

============== ====== ==================================================================================
band           height contents
============== ====== ==================================================================================
band A         400.9  channel pins on the south edge. Delineator with the HEC decoder, and the port-ID lookup with the port-ID map in MX at the band's south-west corner, pins facing north
BWmap strip    64.4   64x64 in R0, pins facing band A
band B         178.2  the whole upstream path (T-CONT registers, staging write on port A, BWmap walk, assembler with its HEC encoder and its fetch on port B) and the configuration slave
staging strip  219.8  512x32 in R0, pins facing band B
buffer strip   191.3  512x64 in MX, pins facing band C, back to back with the staging strip
band C         534.6  fragment writer, write queue, page lists, buffer read port and its output registers, descriptor output. Descriptor, read, staging, configuration and scan pins on the north edge, and the clock pin at its centre
============== ====== ==================================================================================

The partition core is 432 rows (1,632.96 um) tall.
The strips take 475.5 um of it and their keep-outs 43.8 um, and the three bands share the remaining 1,113.7 um in shares of 36%, 16% and 48%.
Band B holds the upstream path whole, because its T-CONT registers feed the BWmap walk (240 wires of Alloc-IDs at 16 T-CONTs) and the assembler (256 wires of Port-IDs), and the staging write feeds the assembler the state of every queue.
None of these can cross a strip. The BWmap memory faces band A, where its writes arrive, and only the walk's read (30 used bits of read data, the 6-bit index and its enable) crosses to band B.
The configuration slave sits in band B beside the upstream registers, whose register port is 76 wires wide.

The strips are centred, and wiring from band to band passes in a side channel on each side of them.
With the 784.5 um wide macros in a 1,020.48 um partition, each side channel is about 111 to 115 um wide, depending on the strip.
Metal2 and Metal4 run north to south at a pitch of 0.48 um, so the two channels hold about 460 tracks on each layer, about 920 in all, at each strip.
Metal5 runs east to west and can cross over the strips, but it does not help north-to-south wiring.

The wires that must cross each strip are counted below from the partition RTL at 16 T-CONTs.
Only the test group is an estimate.

=============================================== ============ ===========================
wire group                                      BWmap strip  staging and buffer strips
=============================================== ============ ===========================
frames and payload words, band A to band C      72           72
BWmap reads, memory pins to the walk in band B  37           0
upstream words and handshake, band B to pins    36           0
port-ID map access from the configuration slave 44           0
counter events and clear flag from band A       4            0
staging writes and credits, pins to band B      0            52
configuration bus, pins to band B               0            18
status and counter events from band C           0            23
clock, reset, test and scan chains (estimate)   12           12
total                                           205          177
share of about 920 tracks                       22%          19%
=============================================== ============ ===========================

If the configuration slave sat in band C instead, its register port and port-ID map access would cross the staging and buffer strips and bring them to 260 wires.

The global route of the placed partition counts more crossers than this estimate: 309 nets cross the BWmap strip and 185 the staging and buffer strips.
The largest are the assembler's data pipeline, the delineator's word registers, which the placer puts on both sides of the BWmap strip, and the read buses of the configuration counters.
With the port-ID map at the north-west corner of band A, under the west side channel, that route failed with an overflow of 1,382, because band A's logic could reach the west channel only through the 24 um between the map and the strip.
With the map in the south-west corner both channels open onto band A, and global route has no overflow, with Metal2 at 54% and Metal4 at 18% of their resource (run "partition global route, port-ID map in the SW corner").

Top strip
~~~~~~~~~

The five top SRAMs stand in one row against the north edge, in R0, with their pins facing south.
From west to east they are a window half at the west end, the reorder backlog, the context table's low half, a gap of 360 um, the context table's high half and the other window half at the east end.
The SRAMs and the gap take 784.5 + 702.8 + 702.8 + 360 + 702.8 + 784.5 = 4,037 um of the 4,161.60 um die.
The west side is packed from the west edge with a keep-out of 4 um on each side of every macro, so the gap's centre lies 310 um east of the die's centre, and about 97 um remain between the context table's high half and the east window half.
That slot holds no cells, since their nets would cross a memory on the horizontal layers, which the memory blocks, to reach the gap.
The context pipeline, the reorder engine and the packers sit south of the context macros, so that the context loop stays short.
The descriptor FIFOs, the top's registers on the partition ports and the ingress serializer for each channel sit in the strip just north of their partition, and the APB slave and configuration master sit at the west end.
The AXI registers sit in the central gap next to their pins.

The strip was first sized at 404.46 um from the top's synthesized area, and global route then overflowed on the strip's two horizontal layers below the memories, so it was made 540.54 um tall.
Once the rows were cut around the memories, a strip of 491.40 um (130 rows) routed globally without overflow (run "top strip 491 um"), and it brings the die to 2:1.
The merger, the descriptor FIFOs and the reorder engine are its largest parts.

Pins
~~~~

========= ===================================================== ===== =========
edge      ports                                                 pins  layer
========= ===================================================== ===== =========
south     ``ch0_`` to ``ch3_``, each under its own partition    440   Metal4
north     ``egress_``, ``ingress_``, ``core_clk`` in the gap    335   Metal4
west      ``apb_``, ``apb_clk``, ``apb_rst_n``, ``core_rst_n``  93    Metal3
east      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 44    Metal3
========= ===================================================== ===== =========

Each channel pin stands right under the partition pin that it feeds, within the partition's 1,020 um.
The 334 AXI pins must fit in the 360 um gap between the context macros, because the SRAMs stand against most of the rest of the north edge.
At a pitch of 0.96 um they take 325 um, egress to the west of the clock pin and ingress to the east.
A partition has 110 pins on its south edge and 213 on its north edge, all on Metal4 at a pitch of 2.4 um.

Layers
~~~~~~

============ ========================== ================================== ===============
level        signal routing             power grid                         supply pins
============ ========================== ================================== ===============
partition    Metal2 to Metal5           Metal1 rails, TopMetal1            TopMetal1
top          Metal2 to TopMetal1        Metal1 rails, TopMetal1, TopMetal2 TopMetal2
============ ========================== ================================== ===============

In both levels, Metal5 straps 16 um apart cross each SRAM's Metal4 supply pins and join them to TopMetal1.
The TopMetal1 straps are 3.2 um wide at a pitch of 50.4 um.
The top's TopMetal2 straps are 4 um wide at a pitch of 40 um.
The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for more than 50 um, so the straps are kept below that width.

Clocking
--------

=========== ========= ========= ============================================================
clock       frequency period    use
=========== ========= ========= ============================================================
core_clk    115 MHz   8.696 ns  every unit except the APB slave, in mode ``func``
apb_clk     50 MHz    20 ns     APB slave, asynchronous to ``core_clk``
both        25 MHz    40 ns     scan shift, each clock from its own port, in mode ``shift``
=========== ========= ========= ============================================================

``core_clk`` shares its root with the framers and the fabric, so its insertion delay is at most 5.1 ns and its skew 0.7 ns, measured flat across both levels.

The top builds a balanced H-tree from the clock pin at the centre of the north edge to the four partition clock pins at the centres of the partitions' north edges.
The pins stand at x = 519.84, 1,560.48, 2,601.12 and 3,641.76 um, so the tree runs about 408 um south from the clock pin, 1,040.64 um to either side, and 520.32 um to either side again, and every leaf sees the same wire length, about 1.97 mm.
Release 1.1's layouts measure this share at 2.10 to 2.15 ns at the slow corner, from the block's clock pin to the four partition clock pins; a partition's registers arrive 4.55 to 4.60 ns after the block's clock pin on average, flat, and 2.47 ns after the partition's own pin in its sign-off (run "make signoff from an empty folder", ``clock-tree`` step).
A separate branch from the root feeds the top's own registers and SRAMs, and is delayed to arrive with the partitions' registers.

=================================================== ============== =========================
share of the insertion delay                        planned        release 1.1, slow
=================================================== ============== =========================
top, clock pin to partition clock pins              2.0 ns         2.103 to 2.154 ns
partition, clock pin to its registers and SRAMs     3.1 ns at most 2.466 ns (registers' mean)
total, clock pin to every register                  5.1 ns at most 4.193 to 4.729 ns
=================================================== ============== =========================

Inside a partition, the tree has a ``sg13g2_buf_8`` trunk from the clock pin down the centre of band C and down both side channels, with nine taps: one for each band and side, and taps of their own for the clock gates.
SRAM clock pins are reached from the band that faces their pins.
No clock buffer or gate drives more than 8 loads, the limit of the kit's Liberty.
A trial of this tree on the placed partition (run "partition clock tree") gave these figures; the release's are in section Release figures:

======================================= ========================= ====================
figure                                  slow corner               fast corner
======================================= ========================= ====================
insertion delay to the registers        2.19 to 2.58 ns           1.01 to 1.22 ns
skew between registers                  0.39 ns                   0.22 ns
SRAM clock pins                         about 0.55 ns earlier     \-
======================================= ========================= ====================

The insertion delay stays inside the partition's share of 3.1 ns.
The SRAM clock pins arrive before the registers, which adds about 0.55 ns to the setup slack of every read capture and takes it from the paths into the SRAM inputs.
After the tree and repair at both corners, the WNS is +0.841 ns and the hold slack +0.016 ns, with 184 hold buffers.

``apb_clk`` has a small tree of its own in the top at the west end.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low.
Each is asserted asynchronously and released through ``ponagg_reset_sync`` in its own clock domain.
In ``test_mode`` the synchronizer is bypassed, so that the reset ports control the reset during test.
After every core reset the context table and the port-ID maps are cleared before the block accepts any frame or core-side APB access.
The behaviour of each reset alone, the minimum reset lengths and the state after reset are given in the interface specification, section Clocks and resets.

Test
----

The design is full scan.
Each partition has four chains, and the top has five, four on ``core_clk`` and one on ``apb_clk``.
No chain mixes clocks.
The chains of a level are balanced, and the first scan insertion of the partition gives four chains of about 1,760 flip-flops, which shift in 70 us at 25 MHz.
``scan_in[20:0]`` and ``scan_out[20:0]`` are assigned to the chains as the interface specification, section Scan, gives.

Clock gates use ``ponagg_clock_gate``, which holds ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so that every gated register shifts.
A clock gate's enable comes from a register or shallow logic.

The block has two modes.
In ``func``, ``scan_en`` and ``test_mode`` are low.
In ``shift``, both clocks come from their own ports at 25 MHz, and ``scan_en`` and ``test_mode`` are high.
Capture runs at the functional clocks with ``test_mode`` high.
Its paths are those of ``func`` with ``scan_en`` at 0 and the resets held, so mode ``func`` times them.
Mode ``shift`` holds ``test_mode`` high and leaves ``scan_en`` free, so that the tree from ``scan_en`` to the scan multiplexers and the clock gates is timed against its budget.
No mode times ``test_mode`` itself, which must be settled before the clocks start.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners.
The clock uncertainty is 0.26 ns for setup and 0.05 ns for hold, with 5% OCV on cells and nets, early and late.
Port budgets count from the mean clock arrival at the registers.

======================================== ================ ============== ======================
ports                                    external delay   clock          left inside the block
======================================== ================ ============== ======================
``ch0_`` to ``ch3_``                     3.5 ns in, out   ``core_clk``   4.94 ns
``egress_``                              4.7 ns in, out   ``core_clk``   3.74 ns
``ingress_``                             4.3 ns in, out   ``core_clk``   4.14 ns
``apb_``, ``apb_rst_n``                  8 ns in, out     ``apb_clk``    11.74 ns
``core_rst_n``, ``scan_``, ``test_mode`` 2.17 ns in, out  ``core_clk``   6.26 ns
``scan_in[20]``, ``scan_out[20]``        5 ns in, out     ``apb_clk``    14.74 ns
every port in ``shift``                  10 ns in, out    both, 25 MHz   29.74 ns
======================================== ================ ============== ======================

What is left inside is the period less the external delay and the setup uncertainty.
Ports without a budget of their own in the specification get a quarter of their clock's period.
Inputs are driven by ``sg13g2_buf_4``.
Outputs are loaded with 20 fF on the AXI ports, which face distant fabric, and 10 fF elsewhere.

The partition's budgets are derived from the top's.
For the channel ports, the top's strip of buffers between the die edge and the partition adds at most 0.3 ns, so the partition sees 3.8 ns outside.
The ports facing the top are registered on both sides, and the top's registers for them sit in the strip just north of the partition.
Their clock-to-output, a buffer and the wire take at most 1.6 ns at the slow corner, so the top side gets a quarter of the period, 2.174 ns, and the partition side the remaining 6.26 ns.

========================================================================== ================ ============================================
partition ports                                                            external delay   derivation
========================================================================== ================ ============================================
``ds_``, ``bwmap_``, ``us_``                                               3.8 ns in, out   3.5 ns at the die edge, 0.3 ns in the top
``desc_``, ``rd_``, ``stage_``, ``cfg_``                                   2.174 ns in, out a quarter of the period, 1.6 ns needed
``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      2.174 ns in, out as the ports facing the top
every port in ``shift``                                                    10 ns in, out    a quarter of 40 ns
========================================================================== ================ ============================================

The top holds the reset synchronizers, and every partition takes the top's synchronized ``core_rst_n``.
Its release is therefore timed as a synchronous input of the partition (recovery and removal), with 6.26 ns for the partition's reset tree.
The synchronized reset reaches over a thousand registers of the top as well, and the placement repair buffers such a net in long chains of small buffers.
Each partition's reset pin is therefore driven by a ``sg13g2_buf_16`` of its own beside the synchronizer (``flow/ponagg/reset_tree.tcl``, a step of the top's clock tree stage, before the tree is built), which brings the pin within the partition's 2.174 ns budget.

Every crossing between ``apb_clk`` and ``core_clk`` is in the APB slave's request and acknowledge handshake, through ``ponagg_sync``.
Each crossing path is bounded at 8 ns with clock latency ignored, below one ``core_clk`` period, so that the held address and data settle before the synchronized request or acknowledge is seen two edges later.
These paths have no hold check, because the clocks are asynchronous.

The SRAM inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner (kit Liberty, data inputs), which is more than a register next to the macro gives.
Hold repair adds delay cells on these paths, so budget their area in the bands that face the SRAM pins.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Each channel carries at most 2.48832 Gb/s, which is 0.676 words of 32 bits a ``core_clk`` cycle.
The fragment writer packs words in pairs, so it writes the 64-bit buffer 0.338 times a cycle.
The top must read the same data back, 0.338 times a cycle, so each single-port buffer is 68% busy.
A run that reads a buffer written at line rate gets at most 1 - 0.338 = 0.662 reads a cycle.

=========================================== =============== ============================
case                                        carried         needed
=========================================== =============== ============================
two runs on buffers written at line rate    84.7 bits/cycle 86.6 bits/cycle (4 channels)
four runs, two reads a cycle                128 bits/cycle  86.6 bits/cycle
one context, buffer idle                    7.36 Gb/s
one context, buffer written at line rate    4.87 Gb/s
four channels at line rate                  9.95 Gb/s       9.95 Gb/s
=========================================== =============== ============================

Two runs fall 2% short of the four channels.
Three runs can use two reads a cycle, 128 bits, which is 1.48 times the load, but they leave one buffer unread when four contexts on four channels send long fragments together.
A run then reads a 3,000-byte fragment (375 words) at 0.662 reads a cycle for 566 cycles, while the unread channel's writer uses up its 17 free pages in about 400 cycles and drops its next frame.
The engine therefore has four runs, so that every buffer with a released fragment can have a reader, and the two reads a cycle rotate among the runs that wait, giving each of four busy runs 0.5 reads a cycle against the 0.338 that its channel needs.
A fragment sits in one 64-bit single-port buffer and one run follows one context, so one context is carried at most at one word a cycle (7.36 Gb/s), less the share of the buffer that the channel's writes take.
The four channels are carried at full rate when no context needs more than 4.87 Gb/s, which holds when at least three contexts share the load evenly (3.32 Gb/s each), and when no more than three channels at once bring long fragments among short frames, which is worked out below.
Two contexts at 4.98 Gb/s each cannot be carried in full.

The egress is one beat a cycle, 16 bytes, against 10.8 bytes a cycle from four channels.
A fragment whose last beat is closed with null bytes costs at most one beat more than its bytes need.
Even if every fragment did so, the egress would keep up while fragments average 34 bytes or more.
Beats closed by the latency limit come on top of this, and arise only where write-urgent stops a run in the middle of a fragment.

The context pipeline takes one descriptor a cycle, and a parked fragment costs one more cycle when it is released.
The sweeper takes at most one cycle in 64 while descriptors wait.
A fragment of ``PLI`` bytes takes 2 + ceil(PLI / 4) words on its channel, so the four channels bring at most 2.70 / (2 + ceil(PLI / 4)) descriptors a cycle, which is 0.90 for the shortest fragments.
In order, the pipeline keeps up with fragments of every length (0.98 a cycle).
If every fragment were parked, it would keep up with fragments of 13 bytes or more (0.45 a cycle against 0.49).
Shorter fragments that stay out of order for long hold back descriptor credits, and the partitions then drop frames with drop descriptors.

A partition serves its read commands in order, so a fragment that lies behind another run's fragment in the same buffer waits until that fragment has been read.
A 2,400-byte fragment takes 453 cycles at 0.662 reads a cycle, and in that time its channel brings about 56 fragments of 1 to 24 bytes at the line rate (8.1 cycles each on average).
While a fragment of more than 64 words (512 bytes) is first in its run, being read or next to be read, every release of a shorter fragment of another context from the same buffer waits in the reorder engine's backlog instead of entering a run.
The engine sees the fragment's place a cycle late, so this wait starts and ends a cycle after it.
Another context's long fragment from that buffer waits there as long as any run holds one, so one run at a time holds a buffer's long fragments.
A long fragment takes its command only after the reads of its buffer that entered other runs before it.
No run then waits behind a long fragment, and the runs stay free for the other buffers.
A long fragment that waits in its run behind a fragment of another buffer holds nothing, so when a context is bonded over two channels and its run holds a long fragment from each, the second buffer's short frames are read until that fragment's turn comes.

The backlog has four lanes of 64 places in one two-port 256x32 SRAM.
A release parks in its channel's lane, so that the releases of one channel neither take the room of another channel nor wait behind its releases.
A context's releases must enter its run in release order, so the engine keeps a bucket for each value of a context's low six bits, which holds the lane and the place of the newest release parked from its contexts.
A release whose bucket has parked releases joins their lane, whichever channel brought it, and waits behind them, and so does every later release of its context.
The oldest release of a lane enters its context's run when the run has room, or a free run when its context has none, and one release leaves the backlog a cycle.
Only a full lane makes the release window wait, and every channel's descriptors then wait in its descriptor FIFO and its partition's write queue (40 places).
A lane holds its own buffer's releases, each of which holds one of the buffer's 64 pages but for the ends of lost SDUs, and another channel's releases only of contexts whose earlier releases, or those of another context of their bucket, wait in it, so the number of waiting contexts alone never fills it.
When three runs each read a long fragment, the two reads a cycle start from the run after the last one served, so each gets 0.667 reads a cycle and its buffer's limit of 0.662 holds.

The bench's carried test sends rounds of one long fragment and 60 short frames on one channel (20 rounds), on channels 0 and 1 at once and on channels 0 to 2 at once (12 rounds each), and with 40 short frames of 16 contexts behind fragments of 1,400 to 1,600 bytes (cases one, two, contexts, pair, channels and slots).
Its case bonded sends a long fragment of one context on channels 0 and 1 at once, numbers n and n + 1, each followed by 60 short frames of the channel's own context, and cases spread and spread_pair spread the short frames over 16 contexts on channel 0, and over six on each of channels 0 and 1.
In case moved, four contexts first wait behind a long fragment on channel 0 and then send on channel 1 while channel 0's lane waits again, so their buckets must be free once their releases have left.
In every case every frame is stored and leaves whole.
Four such channels at once are not carried whole.
With four runs reading long fragments, the two reads a cycle give each run 0.5 reads, a 2,400-byte fragment then takes 600 cycles, and the 74 short frames that arrive meanwhile take a page each, so the buffer's 64 pages run out.
The carried test's case four, which sends the load of case channels on all four channels, drops 30, 34 and 44 of 2,928 frames for want of pages (seeds 1 to 3).
Carrying it needs the short frames read before the long fragment ahead of them has been read, which the partition's in-order reads forbid, or smaller pages.

The workload test prints ``FIGURE carried_gbps``, the XGEM bytes of every frame delivered whole at the egress in Gb/s over the input window, with all four channels at full line rate.
It must reach 9.95.

Read-to-egress latency
~~~~~~~~~~~~~~~~~~~~~~

A fragment word takes at most 10 cycles from the top's read request to the egress register, while ``egress_tready`` is high.
The count starts with cycle ``t``, in which the top's request register holds ``rd_req`` at the partition's port.

================ ============================================================
cycle            the word is in
================ ============================================================
t                the top's request register (``rd_req`` at the port)
t + 1            the partition's input register
t + 2            the SRAM access
t + 3            the partition's output register beside the SRAM
t + 4            the top's input register
t + 5 to t + 8   a beat entry of the merger, after the packer's byte rotation, until its turn
t + 9 at latest  the egress register, on ``egress_tdata``
================ ============================================================

The three cycles from ``rd_req`` to ``rd_data_valid`` are fixed at the partition port, so the packer and the wait for the egress share four cycles.
The merger holds eight beat entries for the four runs and loads the egress register from them in the order in which they were booked.
While ``egress_tready`` holds the egress register, the next beat waits in a skid register behind it, so that the port's ready drives only these registers.
An accepted read is never delayed by a write, so the count holds under any write load.
A packer closes a partly filled beat with null bytes before its oldest byte would pass the limit, also when write-urgent stops its run.
The exact rule is given in the interface specification, section Egress stream, and an assertion checks it in every simulation.

SRAM read timing
~~~~~~~~~~~~~~~~

At the slow corner a 512-word macro gives its data 6.4 to 6.7 ns after its clock, and a 256-word or 64-word macro 5.2 ns, for a clock slew up to 0.2 ns and one register as load (kit Liberty).
Every read is captured in a register beside the macro's pins with no logic in between.

================= =========== ======================================
macro             access      setup slack with uncertainty and OCV
================= =========== ======================================
2P 512x32         6.62 ns     1.2 ns
1P 512x64         6.48 ns     1.3 ns
1P 512x16         6.31 ns     1.5 ns
2P 256x32         5.33 ns     2.5 ns
1P 256x64, 64x64  5.23 ns     2.6 ns
================= =========== ======================================

The slack is 8.696 ns less 0.26 ns uncertainty, the access with 5% OCV, and about 0.3 ns of register setup.
It is an estimate before clock skew between the macro and its register, which share a branch of the tree.

IR drop
~~~~~~~

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add.
Each partition and the top may drop 1.5%, which is 18 mV of 1.2 V.

Utilization
~~~~~~~~~~~

The partition utilization is 52%, counted as standard-cell area over the partition core less its SRAMs.
The first plan gave a core of 854 by 1,421 um (1.214 mm²), whose 0.818 mm² outside the SRAMs would hold 16,000 cells of 27 um² on average at 52%, scan flip-flops, clock tree and hold cells included.
The synthesized partition is larger, so its core is sized from the synthesized area.
At ``TCONT_COUNT`` = 8 its 29,303 cells after the floorplan's tie cells and scan flip-flops take 0.612 mm².
The 1,014.72 by 1,553.58 um core is 1.576 mm², its four SRAMs take 0.397 mm², and the 1.180 mm² that remain hold the cells at 51.9%.
The height is a whole number of rows, 411, and ``make channel-size`` gives it from the floorplan.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix found after the base layers are committed can be made in metal and via layers alone (see the flow guide, section "Metal-only ECO").
They stand in clusters, and every cluster holds the same cells:

============================== ===================== ======= ======================================================================
kind                           cell                  count   reason
============================== ===================== ======= ======================================================================
scan flip-flop with reset      ``sg13g2_sdfrbpq_1``  2       the cell of 6,473 of the partition's 6,598 registers
NAND2                          ``sg13g2_nand2_1``    2       the most used gate
NOR2                           ``sg13g2_nor2_1``     2       with NAND2, any small function
inverter                       ``sg13g2_inv_2``      2       stronger than ``inv_1``, since a new wire is longer than a placed one
AOI21, OAI21                   ``sg13g2_a21oi_1``,   1 each  the second and fourth most used gates
                               ``sg13g2_o21ai_1``
AOI22                          ``sg13g2_a22oi_1``    1       two-way selects in the datapaths
XNOR2                          ``sg13g2_xnor2_1``    1       compares and parity
2:1 mux                        ``sg13g2_mux2_1``     1       a select or a hold in front of a register
buffer                         ``sg13g2_buf_4``      1       a long new wire or an added load
tie-low                        ``sg13g2_tielo``      5       holds the cluster's 36 inputs, at most 8 on each (the Liberty fanout limit)
============================== ===================== ======= ======================================================================

A cluster is 74.88 um of row, 283.0 um² with its tie cells.
The partition has 24 clusters and the top 32, which is 336 and 448 spare cells, about 1% of each level's cells after repair (37,243 and 47,282 in release 1.1) and 1.3% and 1.4% of their synthesized logic.
That is enough for a few fixes of the size of the ECO trial (one register and three to six gates) in each region of a level, and it costs the partition 6,792 um² (0.6 points of utilization) and the top 9,056 um² (0.5 points).

Every input of a spare, flip-flops included, is tied low.
A spare flip-flop is therefore held in reset with its clock low, so that it loads no clock tree, reads 0 in simulation and toggles nothing.
It stays off the scan chains, and the stitching never sees it, since the clusters are created after the chains are stitched.
A spare flip-flop used by an ECO is joined to a clock leaf and the reset but stays off the chains, so its register is not tested by scan.

The clusters are placed after global placement and repair, before detailed placement (``flow/lib/spare_place.tcl``).
Five sixths of them stand at the centres of a k-means split of the registers' places, and each of the others at the register farthest from every cluster so far, so that outlying registers, such as those in the side channels beside a memory strip, get one too.
Each centre is moved to its nearest register, so that it lies in the standard-cell area, and the detailed placer legalizes the cluster with the rest of the cells.
The clusters are then fixed in place, and the spare gates and the tie nets are marked dont_touch, so that no later repair resizes, moves or buffers them.
The flip-flops are not marked, because a dont_touch flip-flop stops the clock tree builder.

The 52% utilization of the partition counts the synthesized cells with scan, before any spare cell, since ``make channel-size`` sizes the core from the floorplan.
The spare cells come on top of that, and the utilization ceiling of the placed level (70%) counts them, as do the power and area figures.

Placement
~~~~~~~~~

Both levels are placed at 8.696 ns and checked at the slow corner with 5% OCV and 0.26 ns setup uncertainty (run "placement with the 2:1 outline"):

============== ============ ============ ==================================
level          WNS          TNS          utilization
============== ============ ============ ==================================
partition      +0.815 ns    0            54.1% (34,706 cells)
top            -0.020 ns    -0.037 ns    47.8% of the top strip
============== ============ ============ ==================================

These figures come from placed databases with estimated wiring, before any clock tree at the top and before routing of either level.

Release figures
~~~~~~~~~~~~~~~

Release 1.2's layouts, both levels built with their spare cells by ``make signoff`` from an empty build folder (run "make signoff with spare cells", two invocations resumed by its stamps) and signed off, give these figures at the slow corner unless a column says otherwise:

================================= ============================================== =============================================================
figure                            partition                                      top
================================= ============================================== =============================================================
synthesized cells                 26,173                                         31,688 of its own
placed cells, utilization         34,792, 56.0% (51.9% as synthesized with scan) 44,718, 41.4% of the top's free area (1.91 mm²)
spare and tie cells               336 and 120 in 24 clusters                     448 and 160 in 32 clusters
cell area after the ECO rounds    722,240 um2                                    865,853 um2 of its own
setup slack (slow, typical, fast) +0.351, +2.341, +3.171 ns                      +0.416, +1.971, +2.752 ns
hold slack (slow, fast)           +0.119, +0.025 ns                              +0.180, +0.031 ns
clock insertion at its own pin    2.471 ns (0.997 ns fast), registers' mean      own registers' mean 4.477 ns (1.829 fast); flat 4.283 to 4.741 ns, skew 0.458 ns
power (typical, bench workload)   47.3 mW                                        240.5 mW, with the partitions
static IR drop                    0.06% (0.70 mV)                                0.53% (6.41 mV)
wire length                       2.28 m                                         4.44 m of its own
================================= ============================================== =============================================================

Flat across both levels the setup slack is +0.351 ns (slow) and the hold slack +0.031 ns (fast), and the stage margins and correlation of each level are given in the flow guide.

Verification
------------

The bonding reorder is checked by two Murphi models before its RTL, at the smallest size at which fragments collide.
The messages model follows fragments from the sender through the channels, the sequence rule and the egress, and checks page ownership, data, SDU integrity, order and deadlock.
The pipeline model follows the context pipeline cycle by cycle, with its forwarding and a port A read that meets a port B write on one edge, against a sequential copy of the table.
``make model`` runs both outside CI.
Their sizes, what they leave out, the rules that writing them settled and the counterexample behind each test case are given in the protocol models document.

The testbench is at the top and drives all four channels, the ingress, the egress back-pressure and APB.
The partitions are tested where they stand, as ``dut.u_channel0`` to ``dut.u_channel3``.
The testbench checks the egress packets, the upstream words, the counters and the registers against its reference model, and the RTL's assertions, among them the read-to-egress bound, are checked in every run.
You select a run with ``test=NAME``, and ``make bench`` runs all ten through the sign-off's lock, design and bench checks.

=============== ===========================================================================================
run             what it covers
=============== ===========================================================================================
``workload``    all four channels at line rate with bonded and local contexts and 96% egress ready, ``FIGURE carried_gbps``
``small``       short fragments of 56 contexts, 24 bonded and 32 local, at line rate with 80% egress ready
``bonding``     one context from several channels in consecutive cycles (A, B, A and A, B, C, A), the wrap at 4095, a lost fragment and a slide, fragments far ahead, late and duplicate, synchronizing in mid-SDU, a late middle fragment, and ageing with a parked number and with an open packet
``drops``       headers with 0 to 3 flipped bits, idle frames, lookup misses, fragments over 4,096 bytes, no free page, frames cut by a new payload start, and short fragments behind long ones on busy channels
``latency``     write-urgent under long reads, the egress held low, bonded SDUs under back-pressure, and four 3,000-byte streams on four channels ending together
``upstream``    an empty map, a full map with shared and disabled Alloc-IDs, a shorter map ending at its marker, and 1,500-byte SDUs sent against credits
``ingress``     dropped, holed and short beats, a full T-CONT queue beside busy ones, and ingress beats while bursts run
``apb``         reset values, register access, errors and wait states, and accesses against traffic
``core_reset``  a core reset alone in mid-traffic, traffic after it, and a core reset in each cycle of an APB access
``apb_reset``   an APB reset alone in mid-traffic, in each cycle of an APB access, and both resets together
=============== ===========================================================================================

In the run "bench after the bench fixes", all ten runs pass, and ``workload`` gives ``carried_gbps`` 9.954 in 37,757 cycles.
The coverage check on the same sources passes, with 90% of lines and branches reached.
The mutant check passes: the bench catches 27 of 30 mutants in the draw over the whole design, against a bar of 26, and 17 of 20 in the control draw, against a bar of 14.

Each mutant that survived a sign-off run of either level was made again by hand in a copy of the RTL and run against the bench.
Six were caught once the bench checked more: ``upstream`` now sends frames whose sizes the rules fix (an SDU that fills its entry, a full queue whose newest chunk must wait, and one-chunk SDUs in a row) and compares each frame's PLI, ``ingress`` reads a queue's fill while another queue discards, and ``apb`` writes a Port-ID map entry beside each T-CONT register before reading them back.
With these tests (run "mutants with the exact-size frames") the top's draws catch 27 of 30 and 18 of 20, and the partition's 28 of 30 and 17 of 20; bench and coverage pass at both levels.

For the survivors below, a reading of the RTL gives the reason why the ports cannot show the change. The last two are proved, the others only argued.

=========================================== ==================================================================================================
mutant                                      reason
=========================================== ==================================================================================================
BWmap walk's ``fifo_write`` never reset     the walk starts only through ``starting``, which clears ``fifo_write`` on the same edge
last byte of a configuration read request   the byte reaches only the map and register write data, whose every use is gated by the write bit
``dropped`` held in the idle state          the APB slave raises a request only with the master idle, so ``dropped || !request`` equals ``!request``
staging write enabled with a header pending the extra write stores the last word at its own address again
BWmap memory read enable held on writes     the walk uses read data only in the cycle after its own read, before any later write
scan epoch of the upstream planner          a stale scan read reaches the last stage within three cycles and is dropped there by the planner's state
``response_error`` on ``map_done``          ``map_done`` is never high in the first map cycle, so the value held is the same
``previous_slot`` loaded on every cycle     scan steps come in consecutive cycles, so the previous cycle's slot is the previous step's
=========================================== ==================================================================================================

``make equivalence`` makes both variants from ``rtl/`` in a work folder and proves them with SymbiYosys (PDR), from a start of zeros and with reset free in every cycle.
The ``response_error`` variant is compared with the configuration slave at every output, both slaves on one Port-ID lookup whose map data is free and whose clear may end in any cycle.
The ``previous_slot`` variant's slot registers run beside the assembler's own, and ``head_slot``, the only one of them read by the rest of the assembler, is proved equal to its copy in every cycle.
Each proof has a control that does change the outputs, the whole map response given while ``map_done`` is low and ``previous_slot`` loaded only outside scan steps, and BMC must find its counterexample.

Two survivors are open.
An event counter's carry out of its low 16 bits needs 65,536 stored fragments on one channel, about 200,000 cycles, which is several times the bench's time budget.
The upstream planner's end-of-frame test, inverted, changes only the burst rate of a following frame by a few cycles (0.64 against 0.72 words a cycle), and the specification gives that rate only approximately.
Each fault found in the plan is listed with the run that covers it in the design review.
