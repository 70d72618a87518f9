# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**Release 1.1: `make signoff` on a clean clone of commit 00f1858, from an empty build folder, built both levels and passed every step (run "make signoff from an empty folder"). Both levels sign off (SIGNOFF PASS: partition 29 checks, top 30, and both pass sign-off's release bars), with flat timing across both levels, correlation at global route of 100.0% (partition) and 97.1% (top) against the final layouts alone, every stage within its margin, and the stricter antenna deck within 220 at both levels (201.97 at most). It replaces release 1.0, whose two open items it closes. The same flow had first passed in the fourth pass, whose build the content stamps had resumed from stages of earlier builds; the empty-folder build gives the same figures.**

![Channel partition, routed](doc/images/ponagg_channel.png)

![Top level, routed](doc/images/ponagg.png)

## Release 1.1

Release 1.1 is the build of run "make signoff from an empty folder" (run record "Top on the partition with memory diodes"): `make signoff` in a clean clone of commit 00f1858 with an empty build folder, so that every stage ran in this build.
Its flow inputs are those of commit 18b0935; 00f1858 changes records only, as does a964138, to which the clone was brought before its last invocation.
It ran in three invocations, each resumed by the content stamps at the first stage not yet passed: `NUM_CORES=4` through the partition's first ECO round, `NUM_CORES=9` through the top's global route, and `NUM_CORES=11` to the end, which printed `signoff: every step passed`. The steps and wall times:

| step | seconds | threads | result |
|---|---|---|---|
| channel-synth, channel-floorplan, channel-place | 65, 58, 773 | 4 | placement +0.923 ns against its margin of 0.81 ns |
| channel-cts, channel-grt | 252, 701 | 4 | +0.819 ns against 0.74, +0.300 ns against 0.21 |
| channel-route, channel-final | 6,502, 423 | 4 | 0 violations |
| channel-eco1, channel-eco2, channel-views | 2,469, 995, 240 | 4, 9, 9 | routed before each round: setup +0.218, +0.181 ns in sign-off's extraction |
| top-synth, top-floorplan, top-place | 96, 73, 2,371 | 9 | placement +0.546 ns against its margin of 0.54 ns |
| top-cts, top-grt | 397, 576 | 9 | +0.281 ns against 0.27, +0.357 ns against 0.35 |
| top-route, top-final | 2,628, 301 | 11 | 0 violations |
| top-eco1, top-eco2, top-eco3 | 1,007, 754, 761 | 11 | routed before each round: setup +0.065, +0.263, +0.263 ns in sign-off's extraction |
| signoff-channel | 2,855 | 4 | SIGNOFF PASS, 29 checks, beside the top's flow; `record` within its bars |
| signoff-top | 2,241 | 11 | SIGNOFF PASS, 30 checks; `record` within its bars |
| handoff | 146 | 11 | both levels' views |
| channel-check, check-floorplan, top-check, top-check-floorplan, feed-points | 36, 4, 51, 4, 1 | 11 | pass |
| four-state-final, scan-shift | 53, 158 | 11 | every control output known 196 cycles after reset; 4 partition chains and 21 top chains flushed |
| flat-timing, clock-tree | 217, 304 | 11 | pass (figures below) |
| correlation, stage-margins, topmetal2 | 228, 269, 5 | 11 | pass (figures below) |

The stages on the critical path add up to 25,159 s (6 h 59 min) at these thread counts, the first invocation on a machine loaded by other runs.
`record` compares each level with the figures of the fourth pass in `runs/signoff.csv`: every figure is the same to the precision that file holds (the check prints the partition's power and cell area one unit apart in their last digit, from rounding the stored 47.2975 mW and 715,325 um2 against the measured 47.29753 mW and 715,325.39 um2), and the sign-off reports list the same input hashes for every file but the GDS files, which KLayout's `strmcmp` finds equal in content to the fourth pass's.

The fourth pass (run "make signoff, fourth pass", commit 18b0935, resumed at 00f1858) had passed every step on the same flow first, with its build folder holding the third pass's stages; the content stamps restarted its partition at the first ECO round and its top at synthesis.

Release runs (`signoff run --release`, runs "partition, empty folder, release" and "top, empty folder, release", 4 and 8 threads, 25 and 37 min) on the same layouts: SIGNOFF PASS at both levels, 29 and 30 checks, as on the fourth pass's layouts.
The stricter antenna deck from sign-off's notes on closing, run on the fourth pass's final GDS of the top (which holds the four partitions and equals this build's in content), marks four places at 200.41 to 201.97, and on the partition's own GDS one place at 200.03, all within the 220 that may stand.

The flow changes since release 1.0 that this build carries:
- The first ECO round of each level puts a diode beside each memory input on a net over 200 um (commit 69f8666). On release 1.0 the stricter deck marked the partition's fragment buffer address inputs at 266.40.
- The ECO rounds no longer buffer nets that are over the fanout limit only by their antenna diodes (commit 4b15e49), which sign-off does not count. On release 1.0's top those buffers put 63 of the 90 endpoints outside correlation's 0.35 ns against the final layout alone (91.0%).
- The top's global placement reweights the critical nets six times, not twice (commit 9a9ea4a). On the memory-diode partition's views, two reweights had left the top's placement at -1.639 ns against its margin of 0.54 ns (run "make signoff, third pass").
- `make signoff` runs the partition's sign-off run beside the top's flow (commits 0ca4934 and 18b0935).

## Release 1.0

Release 1.0 is commit 950a5e3, built by run "make signoff, second pass" (`runs/make-signoff.rst`), resumed at three commits, with release runs in `runs/release-checks.rst`. It signed off both levels (29 and 30 checks) with two items open, which release 1.1 closes: the stricter antenna deck marked the partition at 266.40, and the top's correlation at global route against its final layout alone was 91.0%.

## Targets and results

Every figure below is that of release 1.1, run "make signoff from an empty folder" (commit 00f1858): the partition after its second ECO round (make's `signoff-channel`) and the top after its third (make's `signoff-top`), with the project's steps of the same invocation. The fourth pass gave the same figures, apart from the mutants.

| target | specification | measured |
|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup +0.181 ns (slow), +2.350 ns (typical), +3.174 ns (fast). Top: +0.262 ns (slow), +1.911 ns (typical), +2.675 ns (fast). Flat across both levels: +0.181 ns slow, +2.646 ns fast |
| hold | met at slow and fast | partition +0.109 ns slow, +0.014 ns fast; top +0.132 ns slow, +0.033 ns fast; flat +0.132 ns slow, +0.032 ns fast |
| slew, capacitance, fanout | Liberty's limits | both levels 19 of 19; the worst slew a memory data input at each level: partition 0.543 ns, top 0.526 ns, against 0.595 ns |
| clock slew | at most 150 ps at the typical corner | partition 66.7 ps, top 78.0 ps |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | flat, extracted: registers of both levels 4.193 to 4.729 ns, insertion 4.729 ns, skew 0.536 ns (slow); 1.917 ns, skew 0.216 ns (fast) (scripts/timing_checks.sh clock-tree) |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of sign-off's extraction at global route | against the final layout alone: partition 100.0% (median -0.052 ns), top 97.1% (median -0.017 ns). The top has 97.3% against the check's reference (the routed layout where an ECO round changed the path) and 97.7% against the routed layout |
| stage setup margins | from measured drift, met at every stage | partition, built to 0.81, 0.74 and 0.21 ns: +0.923, +0.817 and +0.300 ns, and its drift asks 0.67, 0.43 and 0.08 ns. Top, built to 0.54, 0.27 and 0.35 ns: +0.546, +0.281 and +0.357 ns, and its drift asks 0.53, 0.23 and 0.31 ns. Both levels keep the margins their drift asks at every stage (stage_margins PASS) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,649 and 1,650 flops; top: 21 chains of 96 to 1,716 flops (16 partition chains and 5 of its own); a pattern flushed through every chain of both final layouts passes |
| four-state | no control output unknown after reset | passes on both final netlists, every control output known 196 cycles after reset |
| static IR drop | 1.5% a rail in each level | partition 0.05% (0.61 mV) at its bench power of 47.3 mW; top 0.53% (6.41 mV) at 240.3 mW |
| outline | about 2:1, within the outline at RTL freeze | die 4,161.60 x 2,090.34 um (1.99:1, 8.70 mm² against 9.17 mm²); partition 1,020.48 x 1,561.14 um (1.59 mm² against 1.675 mm²) |
| partition utilization | 52% | 51.9% as synthesized with scan, 55.4% placed |
| channels between partitions | at most 25 um | 20.16 um |
| throughput | `carried_gbps` at least 9.95 | 9.953 at both levels |
| function | bench, coverage, mutants, gate-level, netlist against RTL | partition: bench 13 of 13, gate-level 20 of 20, coverage 99.4% of lines and 98.0% of branches, mutants 96.7% (control 85%), rtl 7 of 7; top: bench 14 of 14, gate-level 20 of 20, coverage 99.2% and 98.0%, mutants 93.3% (control 90%), rtl 7 of 7 |
| size | partition 26,173 cells, top 31,688 of its own (specification, as synthesized) | partition 26,173; top 31,688 |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC (0, with the kit's extra rules) and LVS (13 of 13) pass. Top: routing, antenna, `macros`, DRC (0, main rules, partitions as black boxes) and LVS (12 of 12) pass. Stricter antenna deck: 201.97 at most on the top's GDS, 200.03 on the partition's, within 220 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | the top's GDS passes, widest TopMetal2 line 4 um |

Mutants are drawn anew in each run; the fourth pass's runs caught 93.3% (partition) and 90% (top) of their draws.

## Status

The RTL is that of the closing build, which followed a review of the first full pass (`TCONT_COUNT` 8, every RTL register kept, the fitted layer RC and the stage margins in the flow, a skid register at the egress port, the reorder grant from registers).
The flow holds each stage before routing to its margin, fits its placement RC over Steiner lengths, repairs slew 20% inside the limit at global route, buffers both levels' scan ports in the first ECO round, puts a diode beside each memory input on a long net in each level's first round, and keeps `repair_design` off nets that only their antenna diodes put over the fanout limit.
Earlier builds (release 1.0, and those made stage by stage) are recorded in `runs/`; release 1.1's layouts replace them.

| level | verdict | open | run |
|---|---|---|---|
| `ponagg_channel` | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 29 checks | none in sign-off | make signoff from an empty folder (signoff-channel); partition, empty folder, release |
| `ponagg` | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 30 checks | none in sign-off | make signoff from an empty folder (signoff-top); top, empty folder, release |

`runs/signoff.csv` holds release 1.1's figures, written by `signoff run --record` on the fourth pass's layouts (runs "partition, fourth pass, record" and "top, fourth pass, record": SIGNOFF PASS, 28 and 29 checks, `record` not applicable as it writes); `record` in the empty-folder build's runs compares with them and is within its bars at both levels.
`signoff/pending` is empty: no item of the specification or of sign-off is open.

Weaknesses that are known and left, none of them a missed target:
- The top's placement is sensitive to small changes in its inputs: partition views whose arcs moved by 50 ps at most left it at -1.639 ns against its margin with the placer's two reweights (run "make signoff, third pass"); six reweights met the margin in three placements, which is not a proof that they always will.
- The stricter antenna deck marks four places on the top's GDS at 200.41 to 201.97 and one on the partition's at 200.03, within the 220 that may stand: three scan-data stitches of 376 to 1,163 um, a die input and a partition input port (run record, section "Release runs and the stricter antenna deck"). The one of 1,163 um is the last leg of the path from port `scan_in[18]` on the east edge (x = 4,157 um) to its chain's first register, `u_merger.egress_tdata[6]` at x = 2,042 um, through a port buffer and two repair buffers: the stitching does not start that chain at a register near its port. The other chains' heads were not measured.
- The stage-margin refit on this build asks less than the committed tables at both levels (top 0.53, 0.23 and 0.31 ns against 0.54, 0.27 and 0.35 ns); the tables were kept, since the build was made with them.
- `make signoff` starts `signoff-top` only once the partition's sign-off run beside the top's flow has ended, which costs time only when a run resumes late in the flow.
- The comment above `GLOBAL_PLACEMENT_ARGS` in `flow/ponagg/config.mk` says that the merger's lane-select gates read partition outputs 3 mm apart; their inputs were not traced. The ECO rounds' make rules repeat one another, and `ECO_MAX_FANOUT` restates the Liberty's fanout limit.

The top's DRC runs the kit's main rules. A run of its extra rules on an earlier top GDS with sign-off's `patience` at 4 finished the well, front-end and back-end decks in 12, 9 and 7 minutes, and its `sg13g2_maximal` deck had not ended after 4 hours 3 minutes, when the run was stopped to free the machine. The top is therefore checked against the main rules only, as sign-off's release run does over 10,000 cells, and the partition's own whole run covers the extra rules inside the partitions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock-gate and synchronizer wrappers), `channel/` (the partition), `top/` |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the bonding protocol and the context pipeline (`make model`, outside CI) |
| `tests/cases/` | cases written by the project: model counterexamples, the failing inputs of its own checks, and the metal-only ECO trial (`metal_eco_trial/`: RTL patch, change lists, sign-off configurations) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and `flow.sdc`, which the layout flow reads: `func` with scan enable and test mode left free |
| `flow/` | flow library (`lib/`) and per-level set-up, floorplan, pins, power grid and clock scripts, driven by `flow/flow.mk` on ORFS |
| `scripts/` | the project's own checks (floorplan, scan and spare-cell targets, four-state, scan shift, flat timing and clock tree, correlation, stage margins, TopMetal2 spacing, feed points, spare distance, and the metal-only ECO's instance and base-layer checks) and the layout picture |
| `signoff/` | sign-off configurations, locked limits, open items (`pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review, protocol models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, Verilator, KLayout, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, used as installed. `rumur` (Debian package) runs the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants, coverage, the partition flow through placement with its checks, the floorplan and scan target check, the early constraint checks of both levels, the four-state simulation on the synthesized netlists, the scan shift simulation on the placed partition, and the failing cases of the project's own checks (TopMetal2 spacing, four-state, scan shift, metal-only ECO and spare distance); they run side by side within `CI_THREADS` threads (15 by default), every check runs even when another fails, and each one's wall time goes to `build/ci_times.csv` |
| `make signoff` | both levels from the sources to GDS with their ECO rounds, then `signoff run` on each level, the hand-off and the project's own checks on the final layouts; it runs every step and fails at the end if any failed, and writes the wall time of each stage and step to `build/signoff_times.csv` |
| `make handoff` | the hand-off views of each level from its final database into `build/handoff/<level>`, with the extraction of its last `signoff run` |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make channel-place`, `make top-place` | each level from synthesis through placement |
| `make channel-final`, `make channel-eco`, `make channel-views` | the partition to GDS, its two ECO rounds, then its LEF, its Liberty at each corner (one corner a session) and its GDS for the top |
| `make top-final`, `make top-eco` | the top to GDS on the partition's views, then its ECO rounds |
| `make four-state`, `make scan-shift` | four-state simulation after reset (Icarus), and a pattern flushed through every scan chain, by default on the final layouts |
| `make flat-timing`, `make clock-tree`, `make correlation`, `make stage-margins` | flat setup and hold across both levels, flat clock insertion and skew, layer RC fitted to extraction, and the slack drift of each stage |
| `make topmetal2`, `make feed-points` | TopMetal2 wide-line spacing (TM2.bR) on the top's GDS, and both levels' supply feed points compared with the top's grid |
| `make spare-distance` | the largest distance from any register to its nearest free spare of each kind, on both final layouts, into `build/spares/` |
| `make channel-metal-eco`, `make top-metal-eco` | a metal-only ECO of a level's final layout on its spare cells, from the change list `METAL_ECO_CHANGE`, with its instance and base-layer checks (flow guide, section "Metal-only ECO") |
| `make metal-eco-trial-channel`, `make metal-eco-trial-top` | the trial change of `tests/cases/metal_eco_trial` on each level, then sign-off's logic, timing and frozen checks against its patched RTL |
| `make model` | the Murphi models |

Build results go to `build/`, which may be a link to a cache folder.
A flow stage runs again only when the contents of its inputs change: its scripts and constraints, those of the earlier stages, the results of the stage before and the settings given on the make command line.
A new checkout over a kept build folder therefore rebuilds nothing that is unchanged, and a stopped `make signoff` resumes at the first stage whose inputs changed.
Note that a changed comment counts as a change, so it restarts the stage that reads the file.
