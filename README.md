# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**Release 1.0: one `make signoff` built both levels from an empty build folder and passed every step. Both levels sign off (SIGNOFF PASS: partition 29 checks, top 30, and both pass sign-off's release bars) with flat timing across both levels, and both meet the two flow results that the check of each applies. Two items stay open, listed under Release 1.0 below: the stricter antenna deck marks one place in the partition at 266.40 against the 220 that may stand, and the top's correlation at global route is 91.0% when read against its final layout alone. The flow changes after the release (After release 1.0, below) address both, but the build that carries them has not been through the top's sign-off yet.**

![Channel partition, routed](doc/images/ponagg_channel.png)

![Top level, routed](doc/images/ponagg.png)

## Release 1.0

Release 1.0 is commit 950a5e3. Run "make signoff, second pass" (`runs/make-signoff.rst`) built it in its own clone with `NUM_CORES=10` and `JOBS=10`, from an empty build folder.
It started at commit 76e81d4 and was stopped and resumed at 0171d1c (the partition's refitted tables), 8e107cd (its scan inputs buffered, from its first ECO round) and fbd4c34 (a comment that no stage reads). Each resume took up the stage that the content stamps named, and every flow input of fbd4c34 is that of 950a5e3, which adds records only.
The last invocation ran from the top's detailed route to the end, and printed `signoff: every step passed`. Its steps and wall times:

| step | seconds | result |
|---|---|---|
| top-route, top-final | 2,896, 414 | 0 violations |
| top-eco1, top-eco2, top-eco3 | 1,564, 1,200, 1,054 | routed before each round: setup +0.242, +0.100, +0.271 ns in sign-off's extraction |
| signoff-channel | 3,495 | SIGNOFF PASS, 29 checks |
| signoff-top | 3,241 | SIGNOFF PASS, 30 checks, `record` within its bars of the figures in `runs/signoff.csv` |
| handoff | 205 | both levels' views, 12 files each |
| channel-check, check-floorplan, top-check, top-check-floorplan, feed-points | 45, 4, 69, 6, 2 | pass |
| four-state-final, scan-shift | 61, 164 | every control output known 196 cycles after reset; 21 chains flushed |
| flat-timing, clock-tree | 293, 420 | pass (figures below) |
| correlation, stage-margins, topmetal2 | 329, 441, 8 | pass (figures below) |

The partition's stages up to its views ran in earlier invocations of the same run (`runs/make-signoff.rst`).
A `make signoff` from a checkout of 950a5e3 into an empty folder, in one invocation, has not been run; by the stage and step times of this run it takes about six and a half hours on this machine.

Release runs (`signoff run --release`, `runs/release-checks.rst`) on the same layouts: SIGNOFF PASS at both levels, the partition with 29 checks and the top with 30 (`lock` is not applicable in a clone without the locked limits beside it, as in CI).

Open at the release, each in `signoff/pending` with its figure:
- antenna, stricter deck: the kit's deck and sign-off's `antenna` pass both levels, but the stricter copy of the deck from sign-off's notes on closing marks the partition's fragment buffer address inputs at 266.40 (in each of the four partitions), over the 220 that may stand. The top's own places reach 202.35. The partition's first ECO round now puts memory diodes in (commit 69f8666, after the release). Run "partition with memory diodes" took the release's partition again from that round: the stricter deck then gives one place, at 200.03, within 220. Its Liberty differs from the release's views, so the top must be built again from its floorplan on it, which make signoff's fourth pass (After release 1.0) has begun.
- correlation, the top's reading against its final layout alone: 91.0%. The check's reference, the final layout or the routed one where an ECO round changed the path, gives 97.3%; 112 of the 1,000 endpoints lie on such paths.

## After release 1.0

Release 1.0 stays the signed-off build; these changes to the flow came after it, and no build that carries all of them has passed sign-off yet (run record "Top on the partition with memory diodes").

- The partition's first ECO round puts a diode beside each memory input on a net over 200 um (commit 69f8666). Run "partition with memory diodes, whole" (that partition, built from the release's routed layout): SIGNOFF PASS, 28 checks, setup +0.185 ns, hold +0.014 ns; the stricter antenna deck gives one place, at 200.03.
- The top built on that partition ("make signoff, third pass") stopped in its placement stage at -1.639 ns against its margin of 0.54 ns. Its views differ from the release's by 50 ps at most in any arc, yet the top's global placement came out at -19.72 ns (release +0.156 ns): the merger's lane-select chains were strung along the strip. The top now reweights the critical nets six times in global placement, not twice (commit 9a9ea4a); trials from the same floorplan gave +0.338 ns after detailed placement on the new views and +0.730 ns on the release's.
- The ECO rounds no longer buffer nets that are over the fanout limit only by their antenna diodes (commit 4b15e49), which sign-off does not count. On the release's top, those buffers put 63 of the 90 endpoints outside correlation's 0.35 ns against the final layout alone; a first round without them gave 97.9% against its own layout (91.0% before).
- `make signoff` runs the partition's sign-off run beside the top's flow (commits 0ca4934 and 18b0935), which by the release run's step times takes about an hour off its length (3,495 s).

Run "make signoff, fourth pass" builds the flow of commit 18b0935 (same record, section "make signoff, fourth pass"). It was stopped in the top's second ECO round, to end this working window; its stamps let it resume there. So far:

- partition, first ECO round onwards: 6 nets held out of the fanout repair; after the second round setup +0.181 ns, hold +0.014 ns (fast); its sign-off run, beside the top's flow, SIGNOFF PASS with 29 checks (`record` within its bars of release 1.0's figures); the stricter antenna deck gives one place, at 200.03, within 220;
- top: global placement +0.450 ns, and each stage keeps its margin (placement +0.546 ns against 0.54, clock tree +0.281 against 0.27, global route +0.357 against 0.35); detailed route 0 violations in 4,391 s;
- top, first ECO round: routed +0.065 ns and hold -0.061 ns in sign-off's extraction, 18 nets held out of the fanout repair, 187 memory diodes; after it, in sign-off's extraction, setup +0.263 ns and hold +0.018 ns with 16 slew misses, which the second round had begun to repair when it was stopped. Correlation at global route against that round's layout alone, in sign-off's extraction (`scripts/correlation.tcl`, run by hand): 97.1% of the 1,000 worst setup endpoints within 0.35 ns (91.0% on release 1.0's final layout), 97.7% against the routed layout.

The top's sign-off run, the hand-off and the project's checks on its final layouts have not run on this pass, so the design at this commit is not signed off; release 1.0 is.

## Targets and results

Every figure below is that of the release's run, "make signoff, second pass": the partition after its second ECO round (run "partition, second pass, buffered" and make's `signoff-channel`, the same layout) and the top after its third (run "top, second pass" and make's `signoff-top`).

| target | specification | measured |
|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup +0.202 ns (slow), +2.351 ns (typical), +3.174 ns (fast). Top: +0.272 ns (slow), +2.078 ns (typical), +2.700 ns (fast). Flat across both levels: +0.202 ns slow, +2.694 ns fast |
| hold | met at slow and fast | partition +0.107 ns slow, +0.015 ns fast; top +0.167 ns slow, +0.034 ns fast; flat +0.167 ns slow, +0.034 ns fast |
| slew, capacitance, fanout | Liberty's limits | both levels 19 of 19; the top's worst slew a context table memory's `A_REN` at 0.582 ns against 0.595 ns |
| clock slew | at most 150 ps at the typical corner | partition 66.7 ps, top 72.9 ps |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | flat, extracted: registers of both levels 4.342 to 4.748 ns, insertion 4.748 ns, skew 0.406 ns (slow); 1.938 ns, skew 0.185 ns (fast) (scripts/timing_checks.sh clock-tree) |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of sign-off's extraction at global route | partition 99.9% against its final layout alone (median -0.026 ns). Top 97.3% against the check's reference (median -0.007 ns), 91.0% against the final layout alone, 98.1% against the routed layout before the ECO rounds |
| stage setup margins | from measured drift, met at every stage | partition, built to 0.81, 0.74 and 0.21 ns: +0.923, +0.817 and +0.300 ns, and its drift asks 0.67, 0.43 and 0.08 ns. Top, built to 0.54, 0.27 and 0.35 ns: +0.554, +0.271 and +0.351 ns, and its drift asks 0.53, 0.24 and 0.29 ns. Both levels keep the margins their drift asks at every stage (stage_margins PASS) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,649 and 1,650 flops; top: 21 chains of 96 to 1,716 flops (16 partition chains and 5 of its own); a pattern flushed through every chain of both final layouts passes |
| four-state | no control output unknown after reset | passes on both final netlists, every control output known 196 cycles after reset |
| static IR drop | 1.5% a rail in each level | partition 0.05% (0.61 mV) at its bench power of 47.3 mW; top 0.53% (6.41 mV) at 240.2 mW |
| outline | about 2:1, within the outline at RTL freeze | die 4,161.60 x 2,090.34 um (1.99:1, 8.70 mm² against 9.17 mm²); partition 1,020.48 x 1,561.14 um (1.59 mm² against 1.675 mm²) |
| partition utilization | 52% | 51.9% as synthesized with scan, 55.4% placed |
| channels between partitions | at most 25 um | 20.16 um |
| throughput | `carried_gbps` at least 9.95 | 9.953 at both levels |
| function | bench, coverage, mutants, gate-level, netlist against RTL | partition: bench 13 of 13, gate-level 20 of 20, coverage 99.4% of lines and 98.0% of branches, mutants 93.3% (control 85%), rtl 7 of 7; top: bench 14 of 14, gate-level 20 of 20, coverage 99.2% and 98.0%, mutants 90% (control 90%), rtl 7 of 7 |
| size | partition 26,173 cells, top 31,688 of its own (specification, as synthesized) | partition 26,173; top 31,688 |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC (0, with the kit's extra rules, run "partition, second pass, buffered") and LVS (13 of 13) pass. Top: routing, antenna, `macros`, DRC (0, main rules, partitions as black boxes) and LVS (12 of 12) pass. Stricter antenna deck: see Release 1.0 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | the top's GDS passes, widest TopMetal2 line 4 um |

Mutants are drawn anew in each run; the closing build's partition caught 96.7% of its draw.

## Status

The RTL is that of the closing build, which followed a review of the first full pass (`TCONT_COUNT` 8, every RTL register kept, the fitted layer RC and the stage margins in the flow, a skid register at the egress port, the reorder grant from registers).
The flow holds each stage before routing to its margin, fits its placement RC over Steiner lengths, repairs slew 20% inside the limit at global route, buffers both levels' scan ports in the first ECO round and, in the top's first round (and the partition's from commit 69f8666, after the release), puts a diode beside each memory input on a long net.
Earlier builds made stage by stage (the closing build, the top on the final views, the top with split clock gates) are recorded in `runs/`; the release's layouts replace them.

| level | verdict | open | run |
|---|---|---|---|
| `ponagg_channel` | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 29 checks | none in sign-off | make signoff, second pass (signoff-channel); partition of make signoff, release |
| `ponagg` | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 30 checks | none in sign-off | make signoff, second pass (signoff-top); top, second pass; top of make signoff, release |

The top's DRC runs the kit's main rules. A run of its extra rules on an earlier top GDS with sign-off's `patience` at 4 finished the well, front-end and back-end decks in 12, 9 and 7 minutes, and its `sg13g2_maximal` deck had not ended after 4 hours 3 minutes, when the run was stopped to free the machine. The top is therefore checked against the main rules only, as sign-off's release run does over 10,000 cells, and the partition's own whole run covers the extra rules inside the partitions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock-gate and synchronizer wrappers), `channel/` (the partition), `top/` |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the bonding protocol and the context pipeline (`make model`, outside CI) |
| `tests/cases/` | cases written by the project: model counterexamples, and the failing inputs of its own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`), and `flow.sdc`, which the layout flow reads: `func` with scan enable and test mode left free |
| `flow/` | flow library (`lib/`) and per-level set-up, floorplan, pins, power grid and clock scripts, driven by `flow/flow.mk` on ORFS |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state, scan shift, flat timing and clock tree, correlation, stage margins, TopMetal2 spacing, feed points) and the layout picture |
| `signoff/` | sign-off configurations, locked limits, open items (`pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, Verilator, KLayout, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, used as installed. `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants, coverage, the partition flow through placement with its checks, the floorplan and scan target check, the early constraint checks of both levels, the four-state simulation on the synthesized netlists, the scan shift simulation on the placed partition, and the failing cases of the project's own checks; they run side by side within `CI_THREADS` threads (15 by default), every check runs even when another fails, and each one's wall time goes to `build/ci_times.csv` |
| `make signoff` | both levels from the sources to GDS with their ECO rounds, then `signoff run` on each level, the hand-off and the project's own checks on the final layouts; it runs every step and fails at the end if any failed, and writes the wall time of each stage and step to `build/signoff_times.csv` |
| `make handoff` | the hand-off views of each level from its final database into `build/handoff/<level>`, with the extraction of its last `signoff run` |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make channel-place`, `make top-place` | each level from synthesis through placement |
| `make channel-final`, `make channel-eco`, `make channel-views` | the partition to GDS, its two ECO rounds, then its LEF, its Liberty at each corner (one corner a session) and its GDS for the top |
| `make top-final`, `make top-eco` | the top to GDS on the partition's views, then its ECO rounds |
| `make four-state`, `make scan-shift` | four-state simulation after reset (Icarus), and a pattern flushed through every scan chain, by default on the final layouts |
| `make flat-timing`, `make clock-tree`, `make correlation`, `make stage-margins` | flat setup and hold across both levels, flat clock insertion and skew, layer RC fitted to extraction, and the slack drift of each stage |
| `make topmetal2`, `make feed-points` | TopMetal2 wide-line spacing (TM2.bR) on the top's GDS, and both levels' supply feed points compared with the top's grid |
| `make model` | the Murphi models |

Build results go to `build/`, which may be a link to a cache folder.
A flow stage runs again only when the contents of its inputs change: its scripts and constraints, those of the earlier stages, the results of the stage before and the settings given on the make command line.
A new checkout over a kept build folder therefore rebuilds nothing that is unchanged, and a stopped `make signoff` resumes at the first stage whose inputs changed.
Note that a changed comment counts as a change, so it restarts the stage that reads the file.
