# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**The channel partition is signed off (SIGNOFF PASS). The top is not: its whole run fails one check, `macros`, because it was routed against an earlier abstract of the partition.**

![Channel partition, routed](doc/images/ponagg_channel.png)

![Top level, routed](doc/images/ponagg.png)

## Targets and results

The figures below come from the closing build at `TCONT_COUNT` = 8 (runs "partition, closing build" and "top, closing build", recorded in `runs/closure.rst`).
The partition's are from `signoff run` on its database after two ECO rounds, and the top's from `signoff run` on its database after four ECO rounds.
The build was run stage by stage with the flow's commands, not by one `make signoff` (see Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup +0.027 ns (slow), +2.171 ns (typical), +3.074 ns (fast). Top: +0.453 ns (slow), +2.107 ns (typical), +2.682 ns (fast). Flat across both levels: +0.027 ns slow, +2.767 ns fast | partition, closing build; top, closing build |
| hold | met at slow and fast | partition +0.040 ns; top +0.032 ns; flat +0.027 ns or more at slow, and -0.039 ns at fast on the ingress data inputs (a miss) | partition, closing build; top, closing build |
| slew, capacitance | Liberty's limits | partition met; top met (19 of 19) | partition, closing build; top, closing build |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | flat, extracted: registers of both levels 4.173 to 4.871 ns, skew 0.697 ns (slow); 1.989 ns at most, skew 0.300 ns (fast) | top, closing build (make clock-tree) |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of sign-off's extraction at global route | partition: 99.8% (median +0.004 ns) against the final layout, or the routed one where an ECO round changed the path; 90.7% against the final layout alone. Top: 93.4% (median +0.091 ns) against the final layout, or the routed one where an ECO round changed the path; 95.2% against the routed layout; 90.2% against the final layout alone | partition, closing build; top, closing build (make correlation) |
| stage setup margins | from measured drift, met at every stage | partition, measured on this build (95th percentile of drift): placement 1.56 ns, clock tree 1.47 ns, global route 0.13 ns, against stage slacks of +1.151, +0.895 and +0.450 ns, so placement and clock tree miss. The build repaired to the previous table (0.52, 0.40, 0.31 ns). Top: measured on this build: placement 0.87 ns, clock tree 0.58 ns, global route 0.34 ns, and each stage keeps it (+1.238, +0.586 and +0.433 ns in sign-off's constraints with the final views); the build repaired to the previous table (1.27, 0.91, 0.77 ns) and fell 0.01 to 0.15 ns short of it in the flow's own timing | partition, closing build; top, closing build (make stage-margins) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,649 and 1,650 flops; top: 21 chains (16 partition chains and 5 of its own); both flushed on the final layouts (scripts/scan_shift.sh) | partition, closing build; top, closing build |
| four-state | no control output unknown after reset | passes on the final netlists of both levels | top, closing build (scripts/four_state.sh on the final netlists) |
| static IR drop | 1.5% a rail in each level | partition 0.07% (0.89 mV) at its bench power of 45.5 mW; top 0.53% (6.41 mV), with 48.1 mW in each partition | partition, closing build; top, closing build |
| outline | about 2:1, within the outline at RTL freeze | die 4,161.60 x 2,075.22 um (2.01:1, 8.64 mm² against 9.17 mm²); partition 1,020.48 x 1,561.14 um (1.59 mm² against 1.675 mm²) | partition, closing build |
| partition utilization | 52% | 51.9% as synthesized with scan, 55.1% placed | partition, closing build (check_floorplan) |
| channels between partitions | at most 25 um | 20.16 um | top, closing build |
| throughput | `carried_gbps` at least 9.95 | 9.953 | partition, closing build (bench) |
| function | bench, coverage, mutants, gate-level, netlist against RTL | partition: bench 13 of 13, gate-level 20 of 20, coverage 99.4% of lines and 98.0% of branches, mutants 96.7% (control 85%), rtl 7 of 7 with every register proved; top: bench 14 of 14, gate-level 20 of 20, coverage 99.2% of lines and 98.0% of branches, mutants 93.3% (control 90%), rtl 7 of 7 | partition, closing build; top, closing build |
| size | partition 26,173 cells, top 31,688 of its own (specification, as synthesized) | partition 26,173; top 31,688 | closing build, synthesis |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC (0, with the kit's extra rules) and LVS (13 of 13) pass. Top: routing, antenna, DRC (0, main rules, partitions as black boxes) and LVS (12 of 12) pass; `macros` fails on the partition's abstract | partition, closing build; top, closing build |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | top's GDS passes, widest TopMetal2 line 4 um | top, closing build (make topmetal2) |

## Status

The closing build follows a review of the first full pass.
`TCONT_COUNT` went from 16 to 8, the count that the sizing rule picks, and the specification's planned sizes now state the synthesized ones, so the outlines shrank: the partition to 1,020.48 x 1,561.14 um at 51.9% and the die to 4,161.60 x 2,075.22 um.
This is a change after RTL freeze, and its commit gives the reason.
The reorder engine's grant now starts from registers and the egress port has a skid register, since the first pass met setup by only 4 ps on the grant's 35-cell path and `egress_tready` reached 168 registers.
The partition's synthesis keeps every RTL register and every state machine's encoding, so its netlist proves against the RTL.
Both levels' placement and global route repair every net slower than 0.75 ns, each pre-route stage reads the layer RC fitted to sign-off's extraction (`flow/<level>/layer_rc.tcl`), and each repairs setup to the margin in `flow/<level>/margins.tcl`.
The top's reset feeds into the partitions are built before the clock tree.

| level | verdict | open | run |
|---|---|---|---|
| `ponagg_channel` | SIGNOFF PASS, 29 checks pass | none | partition, closing build, ECO 2 |
| `ponagg` | SIGNOFF FAIL, 29 checks pass | `macros`: the layout was made with an abstract of the partition from its floorplan, whose obstructions differ from the final one's on 6 layers (listed in `signoff/pending`, after which `--only macros` reads OPEN); flat fast hold -0.039 ns | top, closing build, ECO 4 |

Both levels were built side by side: the top was floorplanned, placed and routed against an abstract written from the partition's floorplan and timed in its ECO rounds with the partition's final views. That abstract's obstructions start 2.5 um further east than the final one's, and sign-off holds the top to the LEF it was made with, so the top needs one more build against the final abstract, as the flow's own order (top floorplan after the partition's views) does. Everything else in the top's whole run passes.

The build was run stage by stage with the flow's own commands, partly from a copy of the sources and partly while the make flow moved to content stamps, and `make signoff` has not yet run whole from a clean checkout.
The stage margins were measured again on this build: the top's stages keep them, the partition's placement and clock-tree stages do not (see the table above), and the flow's margin tables are still the ones this build repaired to.
The top's DRC runs the kit's main rules. Its extra rules run in the partition's own run only, since on the whole die their front-end and latch-up decks had not ended after 2.5 hours in an earlier run, against a 3-hour time-out.
`signoff/pending` lists every open item with its figure, and `runs/closure.rst` gives the details of the closing build.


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
