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

Run "make signoff, second pass" started on an empty build in its own clone at commit 76e81d4, with the partition's tables of commit 0171d1c in its working tree, as ``make channel-views``; the clone was then brought to 0171d1c, whose partition tables are the same files, and ``make signoff`` follows on the same build.
The partition's stages kept their new margins: placement +0.923 ns (0.81), clock tree +0.819 ns (0.74), global route +0.300 ns (0.21).
