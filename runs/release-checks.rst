Release checks
==============

These runs apply the release's own bars to the levels that pass whole, and read the stricter antenna deck's ratios.

Partition, release run
----------------------

Run "partition, release run" is ``signoff run signoff/ponagg_channel.toml --release`` on the partition's database after its second ECO round, the same layout that run "partition, closing build, ECO 2" signed off.
It took 14 min 37 s and ends:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 844 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ponagg_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run checks the main rules only at this size, so the extra rules stand on the whole run of the closing build, which passed them (0 violations).
Setup (+0.027 ns) and hold (+0.040 ns) are the closing build's figures, and ``record`` finds every figure within its bar of ``runs/signoff.csv``.

Top, release run
----------------

Run "top, release run" is ``signoff run signoff/ponagg.toml --release --out build/signoff/top_release -j 4`` on the top's database after its third ECO round, the same layout that run "top with split clock gates, ECO 3" signed off.
It took 52 min on 4 cores and ends:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2660 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 2767 s
   PASS  mutants      2 of 2 items passed, 3107 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ponagg: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.326 ns and hold +0.032 ns are that build's figures, and ``record`` finds every figure within its bar of ``runs/signoff.csv``.
Both levels' release runs therefore pass on the layouts built stage by stage; the layouts of one ``make signoff`` from a clean checkout have had no release run.

Partition of make signoff, release
----------------------------------

Run "partition of make signoff, release" is ``signoff run signoff/ponagg_channel.toml --release --out build/signoff/ponagg_channel_release -j 4`` on the partition of ``make signoff``'s second pass after its second ECO round, the layout that run "partition, second pass, buffered" signed off.
It ran beside the top's detailed route, took 28 min, and ends:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1138 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ponagg_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable because the clone that ran it has no locked limits beside it, as in CI; the run in the project's own checkout compares them.
The extra rules stand on run "partition, second pass, buffered", which passed them.

Top of make signoff, release
----------------------------

Run "top of make signoff, release" is ``signoff run signoff/ponagg.toml --release --out build/signoff/ponagg_release -j 4`` on the top of ``make signoff``'s second pass after its third ECO round, the layout that run "top, second pass" and make's ``signoff-top`` signed off.
It ran beside make's later steps and CI, took 60 min on 4 cores, and ends:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 2453 s
   PASS  drc          3 of 3 items passed, 3288 s
   PASS  mutants      2 of 2 items passed, 3600 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ponagg: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels of release 1.0 therefore pass sign-off's release bars.

Stricter antenna deck
---------------------

The kit's antenna deck counts a gate as protected when a driver's diffusion joins it, even where only a higher metal makes that joint.
The stricter copy of the deck counts no diffusion, so it marks every gate whose cumulative metal-to-gate ratio exceeds 200 before the joint exists.
Sign-off's notes on closing let a ratio up to 220 stand against the rule's 200.
Each marker in the KLayout report carries the ratios of each layer and their running sums, which ``antenna.lyrdb`` holds as values of the item.

================================ ========================== ============ =====================================
layout                           place (um)                 worst sum    layers marked
================================ ========================== ============ =====================================
partition, closing build, ECO 2  (308.5, 348.2 to 351.1)    200.46       Metal3 to TopMetal2 (one gate)
top, closing build, ECO 1        (308, 348) and (308, 350)  200.5        the same gate, in ``u_channel0``
top, closing build, ECO 1        (474, 1729)                202.3        Metal3 to TopMetal2
top, closing build, ECO 1        (1547, 1984)               255.1        Metal3 to TopMetal2
top, closing build, ECO 1        (1567, 1910)               200.2        Metal4 to TopMetal2
top, closing build, ECO 1        (1912, 1634)               200.0        Metal5 to TopMetal2
top, closing build, ECO 1        (1946, 1827)               200.7        Metal4 to TopMetal2
top, closing build, ECO 1        (2614, 1638)               200.9        Metal3 to TopMetal2
top, closing build, ECO 1        (2924, 1736)               200.1        Metal4 to TopMetal2
top, closing build, ECO 1        (3746, 1990)               216.7        Metal3 to TopMetal2
================================ ========================== ============ =====================================

The partition's one place is a single gate at 200.46, within 220, so it stands.
On the top's layout of the closing build, one place breaks the rule (255.1 at 1,547 by 1,984 um); the others are within 220.
That layout is replaced by the top built on the partition's final views, whose third ECO round gives five places:

================================ ========================== ============ =====================================
layout                           place (um)                 worst sum    gate
================================ ========================== ============ =====================================
top on the final views, ECO 3    (308, 348) and (308, 350)  200.46       the partition's gate, in ``u_channel0``
top on the final views, ECO 3    (1547, 1999)               223.04       inside the left context table memory, nearest its ``B_ADDR[5]`` pin
top on the final views, ECO 3    (2040, 2073)               204.62       in the top strip
top on the final views, ECO 3    (2562, 1653)               202.23       nearest ``u_reorder.words_done[38]``'s scan input
top on the final views, ECO 3    (2611, 1995)               200.85       inside the right context table memory, nearest its ``B_ADDR[5]`` pin
================================ ========================== ============ =====================================

The place at 223.04 broke the rule. The top with split clock gates puts a diode beside each memory input on a net over 200 um in its first ECO round, and its third round's GDS has five places, the worst at 204.93, within 220 (``runs/top-split-gates.rst``). The gates were matched to the nearest input pin, which for the memories is the pin on their south edge below the marker, and that match was not confirmed on the net.
The partition's run took 17 min 47 s, the top's 50 min 32 s on the closing build and 51 min 27 s on this build, each on one core.

On the layouts of ``make signoff``'s second pass, the same deck (one core each; 21 min for the partition's GDS after its second ECO round, 65 min for the top's after its third) gives:

============================= =========================== ========= ================================================================================
layout                        place (um)                  worst sum gate
============================= =========================== ========= ================================================================================
partition, second pass, ECO 2 (515, 1000) and (515, 1002) 266.40    inside the fragment buffer memory, below its ``A_ADDR[2]`` to ``A_ADDR[5]`` pins
partition, second pass, ECO 2 (492, 1000) and (492, 1002) 201.68    the same memory, below ``A_ADDR[6]`` and ``A_ADDR[7]``
partition, second pass, ECO 2 (800, 1460) and (800, 1462) 200.03    nearest ``hold19366/A`` (``cfg_req_data[1]``)
top, second pass, ECO 3       the partition's three       266.40    as above, in the partition's cell
top, second pass, ECO 3       (1048, 1699)                202.35    in the top strip
top, second pass, ECO 3       (1197, 1646)                200.64    in the top strip
top, second pass, ECO 3       (1239, 1639)                200.11    in the top strip
top, second pass, ECO 3       (1163, 1947)                200.06    in the top strip
============================= =========================== ========= ================================================================================

The top's own places are within 220, so its first round's memory diodes hold.
The partition's place at 266.40 breaks the rule: the fragment buffer sits mirrored with its pins on its north edge (y = 1045.5 um), 44 um above the marker, and the four address nets there run about 250 um from placement buffers (``place15700`` to ``place15702``, ``place15836``).
The kit's deck and sign-off's ``antenna`` both pass them, since a driver's diffusion joins each net through a higher metal.
The partition's ECO rounds put no memory diodes in on that pass; its first round now does, as the top's does (``CHANNEL_ECO1`` in ``flow/flow.mk``, ``flow/lib/memory_antennas.tcl``).
The layouts of that pass therefore carry this place, in each of the four partitions.

Run "partition with memory diodes" took that pass's partition again from its first ECO round with the new setting, in its own clone on 4 cores: the round put 103 diodes at the 961 memory inputs whose nets span over 200 um (routed layout before it: setup +0.218 ns, hold +0.009 ns; after: +0.184 ns, +0.040 ns, 2 slew misses, which the second round repaired), in 2,051 and 1,034 s.
Its views differ from that pass's in the Liberty (the area by 6.6 um2 and the arcs' delays), though not in the LEF, so the top has to be built again from its floorplan on them; that has not been run.
The stricter deck on its GDS after the second round (19 min, one core) gives one place, (800, 1460) and (800, 1462) at 200.03, the gate beside ``hold19366``; both places at the fragment buffer are gone.

Top, extra rules
----------------

Run "top, extra rules" is ``signoff run --only drc`` with ``decks.extra_rules`` on and ``patience = 4``, on the closing build's top GDS after its fourth ECO round (the partitions are the same as in the top built on the final views, the top strip is not).
The well, front-end and back-end decks ended in 12, 9 and 7 minutes.
The ``sg13g2_maximal`` deck had written nothing to its log after 4 hours 3 minutes on one core, and the run was stopped then to free the machine, so it has no result.
The top is checked against the main rules only, as sign-off's release run does over 10,000 cells, and the partition's whole run covers the extra rules inside the partitions.
