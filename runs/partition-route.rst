Partition: detailed route, timing ECO and the first whole sign-off
=================================================================

The partition went from global route to GDS with antennas repaired after detailed routing only (run "partition to GDS", ``make channel-final``, 8 threads, 80 minutes from the floorplan).
Detailed routing began at 21,719 violations, fell to 8,851 in the second pass and to 0 in the later ones, and the repair of six antenna violations after it routed clean too.
The flow's own final report then gave one setup miss:

.. code-block:: text

   wns max -0.39
   Startpoint: u_upstream.reg_offset_q[3]$_DFF_P_
   Endpoint: u_upstream.u_registers.reg_rdata[0]$_DFFE_PN0P_

The first whole sign-off run on that database read the same path at -1.158 ns, because it takes the maximum RC (capacitance times 1.12) at the slow corner.
The path ends in a ``nor3_1`` that drives 172 fF of wire with a 3.3 ns slew, a net that the flow's repair had estimated short.
The run also found 14 slew and 5 capacitance misses, and the four ``scan_out`` ports joined straight to the chains' last flops.

The fix is an ECO on the routed database (``flow/lib/eco.tcl``, ``make channel-eco``).
It reads sign-off's own parasitics of the routed partition, repairs slew and capacitance, then setup with a margin of 0.15 ns and hold, buffers the scan outputs, strips the wires of every net whose pins changed or moved, and routes those again.
Its first round, on sign-off's extraction of the routed database, reproduced -1.158 ns exactly and repaired it to +0.168 ns with 31 buffers, 16 resized cells and 9 hold buffers, over 254 nets routed again.
Sign-off on the result (run "partition ECO, first round") then read -0.497 ns on 15 endpoints in the assembler's SRAM address path, 5 slew misses on the staging memory's inputs, and one antenna violation (ratio 722 against 200), all on wires that the round had routed again.
The second round read sign-off's extraction of the first round's database, reproduced -0.497 ns, and repaired it to +0.175 ns (on the old parasitics) with 37 nets routed again.
Its antenna repair left two violations after the first route and none after the second.
The flow's final report on it reads WNS 0.00 and TNS 0.00, with its own nominal extraction.

=================================== ============== ============== ==============
figure (sign-off, slow corner)      routed         ECO round 1    ECO round 2
=================================== ============== ============== ==============
setup WNS                           -1.158 ns      -0.497 ns      -0.027 ns
endpoints missing setup             8              15             1
slew / capacitance misses           14 / 4         5 / 0          6 / 0
antenna violations                  0              1              0
=================================== ============== ============== ==============

Each ECO round takes about 30 minutes on 4 to 6 threads, most of it in the detailed router's pin access over the whole partition, however few nets it routes again.
The five slew misses on the staging memory's inputs were not repaired by either round (``repair_design`` reported them before and after), and are open.

The whole sign-off run on the second round's database (``signoff run signoff/ponagg_channel.toml --record``, 6 cores, 58 minutes) ends in ``SIGNOFF FAIL ponagg_channel (not signed off): 25 passed; failed: rtl, slack, electrical``.
Among the 25 are drc, lvs, routing, antenna, grid, ir (0.05%, 0.62 mV at 48.1 mW), power, equivalence with the synthesized netlist, crossings, the bench (13 of 13), the gate-level bench (20 of 20), coverage and mutants.
Hold is +0.048 ns at the fast corner, and register skew 0.28 ns.
The ``rtl`` check proves all 158 outputs equal to the RTL, but finds no partner in the final netlist for 12 registers of the BWmap walk's grant FIFO, and reports the 452 registers behind them, and the BWmap memory's ``A_MEN``, as differing.
The gate-level bench passes on both netlists, so the cause is not yet known; it is listed in ``signoff/pending``.
