Top: ECO rounds on the rebuilt top and its whole sign-off
=========================================================

The top built again with the rows cut around its memories (run "top with rows cut") went through five rounds of ``flow/lib/eco.tcl`` on 8 threads, each against sign-off's extraction of the round before (``signoff run --only parasitics``, its own ``--out``, under two minutes).
Each round took 20 to 25 minutes from extraction to GDS.
The third round had a whole sign-off run, and so has the fifth.

Timing by round
---------------

=========================== ========= ========= ========= ============ ============ ============
figure                      routed    round 1   round 2   round 3      round 4      round 5
=========================== ========= ========= ========= ============ ============ ============
setup WNS, slow             -0.975 ns -1.122 ns -0.226 ns -0.245 ns    -0.120 ns    +0.004 ns
failing setup endpoints     \-        \-        \-        20           10           0
partition reset pins, slow  -0.820 ns -1.005 ns +1.164 ns met          met          met
recovery, slow              -0.189 ns -1.122 ns +0.390 ns met          met          +0.395 ns
hold WNS                    -0.051 ns +0.015 ns +0.028 ns +0.023 ns    +0.029 ns    +0.030 ns
slew / capacitance misses   31 / 32   33 / 2    6 / 1     1 / 0        0 / 0        0 / 0
nets routed again           \-        1,104     259       80           153          89
=========================== ========= ========= ========= ============ ============ ============

The columns from round 3 on are sign-off's own slack and electrical checks (the whole runs of rounds 3 and 5, and ``--only slack,electrical`` with its own ``--out`` on round 4, whose hold figure is OpenROAD's); the earlier ones are OpenROAD's with the flow's constraints on sign-off's extraction (``eco:`` lines of the next round, and a report of the worst paths on the same inputs).

Round 1 buffered the six scan ports that meet a flop, 16 memory pins over their slew or capacitance limit and six more nets at their drivers, and ``repair_design`` inserted 91 buffers; 152 cells were resized and 16 hold buffers added.
Its setup then read worse than before, all of it in the synchronized core reset:

.. code-block:: text

   u_core_reset.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)    0.651   5.516
   _42167_/X (sg13g2_mux2_2)                             0.334   5.849
   ...
   fanout26097/X (sg13g2_buf_1)        8   0.273 pF      1.413   8.372
   place22124/X (sg13g2_buf_4)                           0.991   9.363
   u_channel3/core_rst_n (ponagg_channel)                        9.480
   library setup time                                   -2.041   8.475   slack -1.005

The reset from the synchronizer reaches over a thousand registers and the four partitions through 280 nets of buffers, most of them ``sg13g2_buf_1`` in chains eight wide, which the placement repair built at the Liberty fanout limit of 8.
The partitions' reset pins sit at the ends of those chains.
The partition's timing view gives its reset pin a setup time of 2.04 ns, so the top sees this path at the pin; in the pre-fix top it was one of the 326 failing endpoints, and the earlier record's statement that the view hides it was wrong.
The round's new nets carried no parasitics in its own timing, so it could not see that its fanout buffer drove 0.27 pF.

``flow/ponagg/reset_tree.tcl`` now runs in the second round (``ECO_EDIT_TCL``): it moves each partition's reset pin, with the edge diode beside it, onto a net of its own, driven by an ``sg13g2_buf_16`` beside the synchronizer, and removes any buffer that this leaves without a load.
The reset pins then meet with 1.16 ns to spare, and the repair of the same round mends the merger's recovery paths.
The first try of round 2 stopped at its end (``invalid command name "ired,"``), since ``eco.tcl`` was edited while the round was reading it; it was run again unchanged.

Round 3 routed 80 nets again and moved the worst setup path by 0.02 ns, the wrong way.
That path runs through 35 cells of the reorder engine's head search (``u_reorder.head[26]`` to ``u_reorder.bound[2]``), and its launching register is clocked 0.55 ns after the capturing one (4.98 against 4.43 ns).
Most of its loss is in one gate:

.. code-block:: text

   u_reorder.head[26]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)   7   102.95 fF   0.346   0.618
   _31914_/Y (sg13g2_nand2_2)                            4   212.87 fF   1.049   0.947

The library has no stronger NAND2, so the repair could not size it up, and its buffering of the extracted net failed (``RSZ-0075 makeBufferedNet failed for driver _31914_/Y``).
Rounds 4 and 5 therefore run a step of ``eco.tcl`` (``ECO_SLOW_SLEW=0.6``) that puts an ``sg13g2_buf_8`` beside the driver of every net on a failing setup path whose slew is over 0.6 ns, ahead of the repair.
Round 4 buffered four such nets (1.05, 1.01, 0.79 and 0.75 ns, among them the egress path from ``egress_tready`` through an ``a221oi``) and the memory address pin over its limit; round 5 buffered three more (0.86, 0.87 and 0.72 ns).
Setup then meets at every corner and mode: +0.004 ns at the slow corner, on ``u_reorder.head[28]`` to ``u_reorder.bound[2]``.

Whole sign-off run
------------------

``signoff run signoff/ponagg.toml -j 10 --record`` on the third round's database, with the kit's extra DRC rules left to the partition's own run (``decks.extra_rules = false``: on the whole die the front-end and latch-up decks had not ended after 2.5 hours, against a 3-hour time-out).

It took 47 minutes, with the DRC decks in the last 16, and ended SIGNOFF FAIL: 26 checks pass, among them drc (the kit's main rules, no marker), lvs (12 of 12: the Metal1 faults of the pre-fix top are gone), routing, antenna, ir, rtl (7 of 7), equivalence, crossings, bench (14 of 14), coverage and mutants.

=================================== ===========================================================================
check                               result
=================================== ===========================================================================
slack                               41 of 42: setup -0.245 ns at the slow corner on 20 of 14,672 endpoints, TNS -1.266 ns; hold, recovery and removal met at every corner and mode
electrical                          17 of 19: one memory address pin over its slew limit (``u_table_low`` ``A_ADDR[1]``, 0.654 ns against 0.595 ns) in both modes
ir                                  0.52% (6.28 mV) on VSS and VDD, worst inside ``u_channel2``, each partition at 48.1 mW
power                               239.7 mW on ``test=workload`` at the typical corner
gatesim                             19 of 20: ``final/test=apb`` fails from one of its three random starts (below)
levels                              the partition's report, from its run before the rows of its stale misses were taken out, says FAIL
=================================== ===========================================================================

The gate-level failure is the bench's, not the netlist's.
From that random start the synchronizer's second stage began at 0, so the synchronized core reset never fell, and in a two-state simulation the partitions' T-CONT registers, whose clock gates stay shut through the reset, kept their start values (``APB read 0x1800: 0x80003fc4, expected 0x00000000``); a copy of the run with a monitor on that net showed it low from time 0 and rising at 74 ns with no fall.
Every test now asserts the resets, releases them and asserts them again before it starts, and ``signoff run --only bench,coverage,gatesim,mutants`` (its own ``--out``, run "bench with the double reset") passes all four, gatesim 20 of 20.

Whole sign-off run on the fifth round
-------------------------------------

``signoff run signoff/ponagg.toml -j 10 --record`` on the fifth round's database, with the same settings and the bench's double reset, took 51 minutes and ends ``SIGNOFF OPEN``: 29 checks pass, and the only open one is ``levels``, which reads the partition's report (``OPEN``, on its ``rtl`` rows).

=================================== ===========================================================================
check                               result
=================================== ===========================================================================
slack                               42 of 42: setup +0.004 ns (slow), +1.363 ns (typical), +2.119 ns (fast); hold +0.030 ns
electrical                          19 of 19
drc, lvs                            the kit's main rules with no marker (590 rules); LVS 12 of 12
ir                                  0.52% (6.28 mV), worst inside ``u_channel2``, each partition at 48.1 mW
power                               240.5 mW on ``test=workload`` at the typical corner, 198.4 mW of it in the partitions and memories
function                            bench 14 of 14, gate-level bench 20 of 20, coverage 99.2% of lines and 97.9% of branches, mutants 27 of 30 and 18 of 20, rtl 7 of 7, equivalence
=================================== ===========================================================================

Flat timing, clock tree, scan and four-state
--------------------------------------------

``make flat-timing clock-tree`` read the top's netlist and extraction from its whole run on the fifth round and the partition's from its own whole run (third ECO round).
``make scan-shift``, ``make four-state`` (on both final netlists) and ``make topmetal2`` read the fifth round's database and GDS; all of them had also passed on the third round's.

=============================== ===================== =====================
figure                          slow                  fast
=============================== ===================== =====================
setup WNS, flat                 +0.004 ns             +2.143 ns
hold WNS, flat                  +0.074 ns             +0.004 ns
register insertion, flat        4.417 to 4.891 ns     1.793 to 1.963 ns
register skew, flat             0.474 ns              0.170 ns
=============================== ===================== =====================

Flat timing passes at both corners; on the third round it had read -0.245 ns at the slow corner, on the same reorder paths as sign-off.
The reset's recovery into ``u_channel0``, 1.250 ns short in the pre-fix top, meets.
The clock tree meets 5.1 ns and 0.7 ns at both corners.
All 21 scan chains of the top (16 in the partitions, four of its own on ``core_clk`` and one on ``apb_clk``) and the partition's four flush a pattern through; no control output is unknown after reset on either final netlist; the GDS has no TopMetal2 line over 4 um wide, so TM2.bR has nothing to judge (111 shapes).

Stricter antenna check
----------------------

The kit's antenna deck, changed so that a driver's diffusion counts as no protection (the sign-off tool's notes give the change), ran on the fifth round's GDS with KLayout in 50 minutes, outside sign-off and outside CI.
It marks gates at 7 places under rule Ant.b (cumulative metal over gate area, without a diode): three inside ``u_channel0``, behind its edge, at about (300, 1080), (312, 1080) and (504, 1059) um, and four in the top strip at about (533, 1721), (1378, 1748), (2046, 1710) and (2116, 1903) um, each from Metal4 up to TopMetal2 and some from Metal2 or Metal3.
The report gives no ratio for them, so whether they exceed 200 was not read, and none was mended.
