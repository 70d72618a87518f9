Partition: detailed route, timing ECO and the first whole sign-off
==================================================================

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

Third ECO round and the slew buffers
------------------------------------

``repair_design`` times the routed nets with its own estimate, not with the extraction that the ECO reads, so it left the staging memory's inputs and one long net through two antenna diodes over their slew limits.
The ECO now reads the slew violators from the extracted timing after ``repair_design``, puts a ``buf_4`` beside each memory pin over its limit and a ``buf_8`` at the driver of any other such net, and stops on a report line it cannot read.
A third round follows the second, each against sign-off's extraction of the database before it.
The three rounds ran again from the routed database (``make channel-eco``, 6 threads, 62 minutes in all, run "partition ECO, third round").

.. code-block:: text

   eco: routed, setup -1.158 ns, hold 0.007 ns, 14 slew and 5 capacitance misses
   eco: buffered u_upstream.u_staging.g_512x32.u_macro/B_DIN[2]
   eco: buffered u_upstream.u_staging.g_512x32.u_macro/A_ADDR[0]
   eco: buffered net _00159_ at its driver
   ...
   eco: routed, setup -0.420 ns, hold 0.047 ns, 4 slew and 0 capacitance misses
   eco: buffered net _09192_ at its driver
   eco: 24 nets to route again

=================================== ============== ============== ============== ==============
figure (sign-off, slow corner)      routed         ECO round 1    ECO round 2    ECO round 3
=================================== ============== ============== ============== ==============
setup WNS                           -1.158 ns      -0.496 ns      -0.420 ns      +0.156 ns
hold WNS (fast corner)              \-             \-             \-             +0.046 ns
slew / capacitance misses           14 / 5         2 / 0          4 / 0          0 / 0
=================================== ============== ============== ============== ==============

The rounds' own estimates after repair (+0.168, +0.156 and +0.156 ns) do not hold once the rerouted nets are extracted, because those nets carry no parasitics in the round's own timing; each round still brings the next one closer.
The second round ends worse than the earlier run of it (-0.027 ns), since the first round's slew buffers changed the nets that it rerouted.

The whole sign-off run on the third round's database (``signoff run signoff/ponagg_channel.toml --record``, 6 cores, 48 minutes) passes 25 checks, among them drc (0 violations), lvs, routing, antenna, ir (0.05%, 0.62 mV at 48.1 mW), equivalence, crossings, bench (13 of 13), the gate-level bench (20 of 20), coverage and mutants.
Setup is +0.156 ns and hold +0.046 ns.
It printed ``SIGNOFF FAIL``, because slack and electrical found nothing under the pending rows that the earlier run had needed.
With those rows removed, ``--only slack,electrical`` (its own ``--out``) passes both.
The ``rtl`` check stays open on the BWmap walk: synthesis merged ``walking`` and ``burst_active``, whose next states are equal, into one flop whose instance bears one name and whose output net the other, and merged ``header_queue`` into ``header_address``.
A synthesis run that keeps every RTL flop gives each of them its own flop (67 flops more, 0.44% of the area), but the partition has not been rebuilt with it.

Whole run again
---------------

The whole run was repeated on the same database with the bench's double reset and its tests for the surviving mutants (``signoff run signoff/ponagg_channel.toml -j 5 --record``, 58 minutes, run "partition, whole run again").
It ends ``SIGNOFF OPEN``: 27 checks pass, among them slack (setup +0.156 ns, hold +0.046 ns), electrical, drc with the kit's extra rules, lvs, ir (0.05%), the gate-level bench (20 of 20) and mutants (28 of 30 and 17 of 20), and only ``rtl`` is open, on the pending rows above.
The top's ``levels`` check reads this report.
