make signoff from a clean checkout
==================================

These runs build both levels with ``make signoff`` in a clean clone whose ``build`` folder starts empty, with ``NUM_CORES=10`` and ``JOBS=10``.
A run that is stopped and started again resumes at the first stage whose inputs changed, as the content stamps decide; each restart is listed below with the stage it resumed at.

Stage margins held in the flow
------------------------------

Before the first pass, each stage before routing was made to hold itself to its margin (``flow/lib/margin_repair.tcl``), and the flow now stops at a stage that misses it.
On the top's global route of the build "top with split clock gates", the flow's repair call had stopped at +0.317 ns against 0.33 ns (RSZ-0062).
The same call run again on that stage's database, after legalising, reached +0.336 ns, and a call with a margin of 0.45 ns reached +0.387 ns; that is why the stage repeats its own call while it gains.
Run "margin hold on a bad table" gave the placement stage of the same build a table asking 2.00 ns: the stage called the repair three times (+0.960, +1.517, +1.553 ns) and then failed with ``margin_repair: FAIL place worst setup slack 1.553 ns ... misses its margin of 2.00 ns``, as it must.

make signoff, first pass
------------------------

Run "make signoff, first pass" started on an empty build at commit 19d6a65.
It was stopped during the partition's clock tree and resumed at commit 6732cd9, which repairs slew at global route 20% inside the flow's 0.75 ns limit (``SLEW_MARGIN``); the clock-tree stamp named ``flow/lib/global_route.tcl`` as the changed input, so synthesis, floorplan and placement were kept.

========================= ======== ================================================================
stage                     seconds  result
========================= ======== ================================================================
channel-synth             41
channel-floorplan         38
channel-place             611      setup +1.151 ns against the margin of 0.52 ns
channel-cts               175      +0.898 ns against 0.40 ns
channel-grt               308      +0.344 ns against 0.31 ns; 246 slew misses at 0.6 ns repaired (171 buffers)
channel-route             2142     0 violations
channel-final             189
channel-eco1              947      routed layout in sign-off's extraction: setup +0.324 ns, hold +0.017 ns, 22 nets over 0.75 ns (179 in the clean clone of ab4b25f, before the slew margin); 298 nets routed again (696 there)
channel-eco2              759      0 slew misses left; 8 nets routed again
channel-views             164
top-synth                 41
top-floorplan             37
top-place                 1021     margin hold: +0.829, then +0.946, then +0.953 ns against 0.95 ns
top-cts                   287      FAIL: +0.578, then +0.632 ns against 0.65 ns, at ``u_channelN/us_ready``
========================= ======== ================================================================

The top's clock tree stopped on the four ``us_ready`` inputs of the partitions, which run from the top's ``chN_us_ready`` ports 35 um straight into the partition.
The top's repair can do nothing on such a path: its slack is the top's 3.5 ns budget against the partition's own input path, whose setup in the new partition's slow view is 1.40 / 1.52 ns (rise / fall) against 1.37 / 1.39 ns in the views the top was last built on.
The run was stopped then, once it had begun ``signoff-channel``.

Run "partition, first pass" is ``signoff run signoff/ponagg_channel.toml --record --out build/signoff/ponagg_channel_record -j 5`` on that partition (43 min): **SIGNOFF PASS, 28 checks**, setup +0.396 ns, hold +0.042 ns, DRC with the kit's extra rules 3 of 3, LVS 13 of 13, mutants and gate-level simulation pass.
Its figures were not committed to ``runs/signoff.csv``, since the second pass replaces this partition.

make correlation's steps on it (``scripts/correlation.tcl``, the RC table it was built with; the reference step matches sign-off's own slacks to 0.0000 ns):

============== ======================= ========= =================================
stage          within 0.35 ns          median    5th to 95th percentile of drift
============== ======================= ========= =================================
placement      5.7%                    +0.583    -0.511 to +1.537
clock tree     48.3%                   +0.358    -0.021 to +1.470
global route   99.2% (final alone)     +0.028    -0.093 to +0.199
============== ======================= ========= =================================

At global route 1 of the 1,000 endpoints lay on a path that an ECO round changed (153 of 1,000 in the clean clone of ab4b25f, 89.3% against its final layout alone), so the slew margin removed the cause of the partition's correlation miss.
Its stage margins, measured the same way, are 1.54, 1.48 and 0.20 ns, so placement (+1.151 ns) and the clock tree (+0.895 ns) miss them.

Placement RC over Steiner lengths
---------------------------------

The placement and clock-tree drift has one cause that a fit can remove: the placement estimate multiplies each net's Steiner length by ``set_wire_rc``, and the fit spread the RC over global-route lengths.
On the first pass's partition, signal nets route 1.29 times their Steiner length (clock nets 1.14); on the top with split clock gates, 1.14 (clock 1.20).
``scripts/correlation.tcl`` now divides by the Steiner lengths, which it measures before it reads the extraction.
Fitted this way on the first pass's partition, and compared on the same databases:

============== ======================= ========= =================================
stage          within 0.35 ns          median    5th to 95th percentile of drift
============== ======================= ========= =================================
placement      44.8%                   +0.280    -0.520 to +0.806
clock tree     71.2%                   +0.042    -0.362 to +0.731
global route   99.2% (final alone)     +0.012    -0.111 to +0.206
============== ======================= ========= =================================

The margins that this drift gives (0.81, 0.74 and 0.21 ns) and the refitted layer RC are the partition's tables from commit 0171d1c.
The top's tables come from the same steps on the build "top with split clock gates": 0.54, 0.27 and 0.35 ns, and its global route reads 96.4% within 0.35 ns of that build's final layout with the refitted table (94.6% with the table it was built with).

make signoff, second pass
-------------------------

Run "make signoff, second pass" started on an empty build in its own clone at commit 76e81d4, with the partition's tables of commit 0171d1c in its working tree, as ``make channel-views``; the clone was then brought to 0171d1c, whose partition tables are the same files, and ``make signoff`` followed on the same build.

========================= ======== ================================================================
stage                     seconds  result
========================= ======== ================================================================
channel-synth             39       (4 threads up to global route, then 10)
channel-floorplan         31
channel-place             519      setup +0.923 ns against the margin of 0.81 ns
channel-cts               214      +0.819 ns against 0.74 ns
channel-grt               509      +0.300 ns against 0.21 ns
channel-route             1975     0 violations
channel-final             227
channel-eco1              856      routed layout in sign-off's extraction: setup +0.218 ns, hold +0.009 ns, 9 nets over 0.75 ns; 219 nets routed again
channel-eco2              532      nothing left to repair; 0 nets routed again
channel-views             142
top-synth                 38
top-floorplan             37
top-place                 952      margin hold: +0.531, then +0.580 ns against 0.54 ns
top-cts                   237      +0.280 ns against 0.27 ns
top-grt                   408      +0.357 ns against 0.35 ns; 561 slew misses at 0.6 ns repaired (215 buffers); 0 overflow
========================= ======== ================================================================

Run "partition, second pass" is ``signoff run signoff/ponagg_channel.toml --record --out build/signoff/ponagg_channel_record -j 5`` on that partition (45 min): SIGNOFF FAIL, 27 checks pass, ``electrical`` fails on ``port_buffers``: ``scan_in[0]`` meets the first flop's scan input with no buffer between.
Setup +0.201 ns, hold +0.008 ns.
On the first pass every scan input had a hold delay cell after it, which hold repair had put there by chance; here it left ``scan_in[0]`` without one.
The partition's first ECO round now buffers its scan inputs as well as its outputs (``CHANNEL_ECO1`` in ``flow/flow.mk``, commit ced025f), as the top's does.
The run was stopped in the top's detailed route and resumed at commit 8e107cd, which reran the partition from its first ECO round.

After the resume the partition's first round buffered ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[3]`` (876 s; 227 nets routed again), the second round found nothing to repair (536 s), and the views were written again (149 s).
Their Liberty changed, so the top started again from its floorplan (38 s): placement 968 s (margin hold +0.339, then +0.554 ns against 0.54 ns), clock tree 274 s (+0.271 ns against 0.27 ns), global route 489 s (+0.351 ns against 0.35 ns; 563 slew misses at 0.6 ns repaired with 210 buffers; 0 overflow).
The top's detailed route had started when this record was written.

Run "partition, second pass, buffered" is ``signoff run signoff/ponagg_channel.toml --record --out build/signoff/ponagg_channel_record -j 5`` on the partition after that round (43 min): **SIGNOFF PASS, 28 checks**.
Setup +0.202 ns, hold +0.015 ns, electrical 19 of 19, DRC with the kit's extra rules 3 of 3, LVS 13 of 13, rtl 7 of 7, gate-level simulation 20 of 20, mutants pass; cell area 714,901 um2 and 47.3 mW (706,594 um2 and 45.5 mW for the closing build).
Its figures are the partition's in ``runs/signoff.csv``.

make correlation's steps and ``scripts/stage_margins.tcl`` on it, with the tables it was built with (the reference step matches sign-off's slacks to 0.0000 ns):

============== ======================= ========= ================================= ======= =================
stage          within 0.35 ns          median    5th to 95th percentile of drift   margin  stage slack
============== ======================= ========= ================================= ======= =================
placement      \-                      +0.038    up to +0.669                      0.67    +0.923
clock tree     \-                      -0.037    up to +0.420                      0.43    +0.817
global route   99.9% (final alone)     -0.026    -0.181 to +0.121                  0.08    +0.300
============== ======================= ========= ================================= ======= =================

The partition meets both flow results on this build: 99.9% of its 1,000 worst setup endpoints read within 0.35 ns of the final layout at global route (100.0% where an ECO round changed the path), and every stage keeps the margin that its drift asks (``stage_margins: PASS``).
The drift asks less than the table the build used (0.67, 0.43 and 0.08 ns against 0.81, 0.74 and 0.21 ns), so the table would move if it were refitted on this build; it was left as it is, since a new table starts the partition and the top again from the floorplan.

The top of the second pass
--------------------------

The run was resumed at commit fbd4c34 (a comment in ``scripts/correlation.tcl`` since 8e107cd, which no stage reads), and the stamps took it up at the top's detailed route.
Each ECO round's first figures are those of the routed layout in sign-off's extraction, before the round's repair.

========================= ======== ================================================================
stage                     seconds  result
========================= ======== ================================================================
top-route                 2896     0 violations; 275 diodes from antenna repair
top-final                 414
top-eco1                  1564     routed: setup +0.242 ns, hold -0.136 ns, 11 slew and 1 capacitance misses; 177 diodes at the 1,174 memory inputs whose nets span over 200 um; 842 nets routed again
top-eco2                  1200     routed: setup +0.100 ns, hold +0.030 ns, 15 slew misses; 74 nets routed again
top-eco3                  1054     routed: setup +0.271 ns, hold +0.033 ns, 7 slew misses; 37 nets routed again
========================= ======== ================================================================

Each round counts slew misses against the flow's constraints (a 0.75 ns limit on every net beside Liberty's), at both corners; every round leaves the ``test_mode`` input port over, since it has no driving cell. Sign-off judges Liberty's limits.

Run "top, second pass" is ``signoff run signoff/ponagg.toml --record --out build/signoff/ponagg_record -j 5`` on the top after its third ECO round, beside make's ``signoff-channel`` (61 min): **SIGNOFF PASS, 29 checks** (``record`` wrote the figures, so it compared none).
Setup +0.272 ns (slow), +2.078 ns (typical), +2.700 ns (fast); hold +0.167 ns (slow) and +0.034 ns (fast); electrical 19 of 19, the worst slew a context table memory's ``A_REN`` at 0.582 ns against 0.595 ns; clock slew 72.9 ps at typical; IR drop 0.534% (6.41 mV) at 240.2 mW; DRC 0 (main rules), LVS 12 of 12, antenna, gate-level simulation 20 of 20 and mutants pass; cell area 859,674 um2.
Its figures replace the top's in ``runs/signoff.csv``, which held those of the build with split clock gates (setup +0.326 ns, hold +0.032 ns, 239.9 mW).

make's own ``signoff-channel`` and ``signoff-top`` steps then ran on the same layouts: SIGNOFF PASS, 29 checks (partition, 3,495 s) and SIGNOFF PASS, 30 checks (top, 3,241 s, ``record`` within its bars of the figures above).
Every later step passed, and the run ended with ``signoff: every step passed``: ``handoff`` 205 s, the floorplan and constraint checks, ``four-state-final`` 61 s, ``scan-shift`` 164 s (21 chains), ``flat-timing`` 293 s, ``clock-tree`` 420 s, ``correlation`` 329 s, ``stage-margins`` 441 s and ``topmetal2`` 8 s.

Flat across both levels, on sign-off's extraction of each: setup +0.202 ns (slow, inside the partitions' upstream assemblers) and +2.694 ns (fast); hold +0.167 ns (slow) and +0.034 ns (fast); insertion 4.748 ns and register skew 0.406 ns at slow, 1.938 ns and 0.185 ns at fast.

make correlation's steps on the top (the reference step matches sign-off's slacks to 0.0000 ns):

============ ============================= ====== ===============================
stage        within 0.35 ns                median 5th to 95th percentile of drift
============ ============================= ====== ===============================
global route 97.3% (the check's reference) -0.007 -0.259 to +0.290
global route 91.0% (final alone)           -0.007 -0.259 to +0.413
global route 98.1% (routed)                -0.002 -0.261 to +0.210
============ ============================= ====== ===============================

The check holds the global route to its reference, the final layout or, for the 112 endpoints whose paths an ECO round changed, the routed layout, and passes.
Against the final layout alone the top reads 91.0%: the first round's 177 memory diodes and 842 rerouted nets, and the slow nets that the rounds buffered, moved those endpoints after global route, mostly for the better (the context pipeline's ``s0_context`` endpoints read +0.40 to +0.57 ns at global route and +0.83 to +1.04 ns in sign-off's extraction).
The partition reads 99.9% against its final layout alone on the same pass (211 of its endpoints lie on changed paths, 100.0% against the check's reference).

``scripts/stage_margins.tcl`` on both levels, with the tables they were built with:

============== ======= ======================== ===================== ===================
level          stage   stage slack (table)      drift, 95th pct       margin it asks
============== ======= ======================== ===================== ===================
partition      place   +0.923 (0.81)            +0.669                0.67
partition      cts     +0.817 (0.74)            +0.420                0.43
partition      grt     +0.300 (0.21)            +0.077                0.08
top            place   +0.554 (0.54)            +0.521                0.53
top            cts     +0.271 (0.27)            +0.239                0.24
top            grt     +0.351 (0.35)            +0.290                0.29
============== ======= ======================== ===================== ===================

Every stage of both levels keeps the margin that its drift asks (``stage_margins: PASS``), so both flow results hold on the release's build with the tables unchanged.
Both tables would move if refitted on this build (the top's to 0.53, 0.24 and 0.29 ns); they were left as they are, since a new table starts both levels again from the floorplan.
