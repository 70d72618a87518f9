Top: detailed route, GDS and the first whole sign-off
=====================================================

With the 540.54 um strip the top went from global route to GDS on the partition's views from its third ECO round (run "top routed", 8 threads).
Detailed routing took 62 minutes: 23,904 violations after the first pass, 6,639 and 6,373 after the next two, then 121, 9, 4 and 0.
One round of antenna repair followed (six violations after global route, one net after detailed route) and routed clean again.
The flow's final report, with its own nominal extraction, gave:

.. code-block:: text

   wns max -0.50
   tns max -9.51
   core_clk period_min = 9.20 fmax = 108.72
   Startpoint: u_reorder.head[69]$_DFFE_PN0P_
   Endpoint: u_reorder.pack_channel[1]$_DFFE_PN0P_

The flow's ``finish`` target was run once more after the partition's views were written again, to merge the new partition GDS, and ORFS took the newer LEF as a reason to redo detailed placement, the clock tree and global route.
That run was stopped in detailed routing, and the GDS was merged alone (``do-gds``).
The stage databases up to global route in that folder are therefore from the stopped run, and the top's correlation and stage margins were not measured on them.

Whole sign-off run
------------------

``signoff run signoff/ponagg.toml --record`` (6 cores) on that database ends in ``SIGNOFF FAIL``.
It passes bench (14 of 14), gate-level bench (20 of 20), coverage, mutants, equivalence with the synthesized netlist, ``rtl`` (7 of 7: the top's own registers are proved against the RTL), crossings (with the core and APB crossings listed), structure, sdc, clocks, corners, parasitics, placement, routing, antenna, grid, power, ir and macros.
It fails slack, electrical and lvs, and its DRC decks had not all ended when this record was written:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.98235 ns, u_reorder.head[69] to u_reorder.pack_channel[1]; 326 of 14672 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.062768 ns, u_core_reset.stage2 to u_merger.entry_keep[83]/RESET_B
   fail hold/func/fast_1p32V_m40C: -0.043962 ns, scan_in[19] to u_merger.g_entry[6].g_lane[1].lane_data[0]/SCD
   fail slew/func/slow_1p08V_125C: 21 pins over; worst u_bonding.u_context.u_table_low.g_256x32.u_macro/A_ADDR[3] 0.7917 ns
   fail capacitance/func/slow_1p08V_125C: 41 pins over; worst g_channel[0].u_ports.rd_cmd_page[3]/Q 398.1 fF
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[17], scan_in[18], scan_in[19], ...
   fail macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 33012 faults at the macro's edge: a wire touches its inner Metal1
   fail macro/RM_IHPSG13_1P_256x64_c2_bm_bist: 39934 faults at the macro's edge: a wire touches its inner Metal1

The kit's back-end DRC deck, read from its own report in the check's folder, finds 40,068 M1.b and 12,301 M1.e markers on the top, from the same rails.

The lvs and drc faults come from the floorplan.
The egress anchors fixed 155 merger registers in the top rows of the centre gap before the tapcell stage, and ``cut_rows`` leaves whole any row that holds a placed cell (``ODB-0386 ROW_560 contains 17 placed instances and will not be cut``).
Ten rows, and the Metal1 rails that follow them, therefore ran across the whole die and through all four memories.
The anchors now run after the rows are cut (``POST_TAPCELL_TCL``); on the new floorplan no row and no Metal1 rail overlaps a memory, and the anchors still fill ten rows of the gap.
The top is being built again from the floorplan with that fix, and has no whole sign-off run on it.
On the first try its global route ended with 6 overflows in three gcells of the channel-port strip at the south edge (``capacity:7 usage:8``), and with ``-allow_congestion`` the repair after it stopped with ``GRT-0232`` (``Try reduce the layer adjustment from 15.000001% to 11%``).
With the top's Metal3 and Metal5 adjustments at 0.10, the horizontal layers of both strips, global route ends with no overflow, setup -0.006 ns and hold +0.031 ns on the flow's estimate (run "top with rows cut").
It then routed clean (26,589 violations after the first pass, 0 after the sixth), needed two rounds of antenna repair, and was merged to GDS in 55 minutes from global route on 8 threads.
On the final database no row and no Metal1 rail overlaps a memory.
The flow's own final report reads WNS -0.49 ns and TNS -9.99 ns, with 4 hold misses, about as before the fix.
On it, ``signoff run --only routing,antenna,placement`` (its own ``--out``, 4 minutes) passes all three; it has had no whole sign-off run and no ECO round yet.
On it, ``make correlation`` (top only) fits layer RC on its global-route lengths and finds 89.3% of the 1,000 worst endpoints within 0.35 ns of the flow's extraction at global route (median +0.003 ns, 5th and 95th percentiles -0.201 and +0.515 ns), against 95%.
``make stage-margins`` (top only) measures the drift to the final layout at the 95th percentile: placement 1.27 ns, clock tree 0.91 ns, global route 0.77 ns, about two and a half times the partition's, and fails because the final layout misses setup.

Timing ECO, first round
-----------------------

One round of ``flow/lib/eco.tcl`` on the routed top (4 threads, 35 minutes), against the extraction of the whole run, buffered the six scan ports and one context memory input, inserted 71 buffers for slew and capacitance, resized 197 cells and routed 1,150 nets again.
``--only slack,electrical,routing,antenna`` (its own ``--out``) on the result:

=================================== =================== ===================
figure (sign-off)                   routed              ECO round 1
=================================== =================== ===================
setup WNS, slow                     -0.982 ns (326)     -0.693 ns (22)
setup TNS, slow                     -89.62 ns           -2.55 ns
recovery, slow                      -0.063 ns           met
hold WNS                            -0.044 ns           +0.010 ns
slew / capacitance pins, slow       21 / 41             22 / 10
routing, antenna                    pass                pass
=================================== =================== ===================

The worst setup path is now the configuration master's byte index into partition 3's port registers (``u_config.byte_index[2]`` to ``g_channel[3].u_ports.cfg_req_data[6]``), across the strip.
The slew misses moved to the east window memory's data inputs (1.24 ns against 0.595 ns) on nets that the round routed again, and ``repair_design`` leaves capacitance misses as it leaves slew ones.
A second round, and the fallback buffers for capacitance as well as slew, are the next work.

Flat timing and clock tree
--------------------------

``make flat-timing`` and ``make clock-tree`` read both levels' netlists and extractions from their whole sign-off runs (the top before its ECO, the partition after its third round).

=============================== ===================== =====================
figure                          slow                  fast
=============================== ===================== =====================
setup WNS, flat                 -1.250 ns             +1.954 ns
hold WNS, flat                  +0.019 ns             -0.061 ns
register insertion, flat        4.413 to 4.837 ns     up to 1.973 ns       
register skew, flat             0.424 ns              0.179 ns
=============================== ===================== =====================

The clock tree meets 5.1 ns and 0.7 ns at both corners.
The flat setup misses are recovery paths from the top's reset synchronizer (``u_core_reset.stage2``) to the counters of ``u_channel0``, which the partition's Liberty view does not show to the top: the reset crosses the strip and then the partition's own reset tree in one cycle.
The flat hold miss is the same ``scan_in[19]`` path as in the top's own run, which the ECO round mends.
