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

Top, extra rules
----------------

Run "top, extra rules" is ``signoff run --only drc`` with ``decks.extra_rules`` on and ``patience = 4``, on the closing build's top GDS after its fourth ECO round (the partitions are the same as in the top built on the final views, the top strip is not).
The well, front-end and back-end decks ended in 12, 9 and 7 minutes.
The ``sg13g2_maximal`` deck had written nothing to its log after 4 hours 3 minutes on one core, and the run was stopped then to free the machine, so it has no result.
The top is checked against the main rules only, as sign-off's release run does over 10,000 cells, and the partition's whole run covers the extra rules inside the partitions.
