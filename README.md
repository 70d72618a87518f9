# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**The design is not signed off.**

![Channel partition, routed](doc/images/ponagg_channel.png)

![Top level, routed with the rows cut around its memories](doc/images/ponagg.png)

## Targets and results

The figures below come from the runs named in the last column, recorded in `runs/`.
The partition's figures are from `signoff run` on its routed database after three ECO rounds (run "partition ECO, third round", and run "partition, whole run again" on the same database with the current bench).
The top's are from `signoff run` on its database rebuilt with the rows cut around its memories, after five ECO rounds (run "top rebuilt, ECO round 5").

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup +0.156 ns in sign-off. Top: +0.004 ns (slow), +1.363 ns (typical), +2.119 ns (fast). Flat across both levels: +0.004 ns slow, +2.143 ns fast | partition ECO, third round; top rebuilt, ECO round 5 (make flat-timing) |
| hold | met at slow and fast | partition +0.046 ns; top +0.030 ns; flat +0.074 ns slow and +0.004 ns fast | partition ECO, third round; top rebuilt, ECO round 5 |
| slew, capacitance | Liberty's limits | both levels met | partition ECO, third round; top rebuilt, ECO round 5 |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | flat, extracted: registers 4.417 to 4.891 ns, skew 0.474 ns (slow); 1.793 to 1.963 ns, skew 0.170 ns (fast) | top rebuilt, ECO round 5 (make clock-tree) |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of extraction at global route | partition: 89.0% (median +0.004 ns); top: 89.3% (median +0.003 ns); layer RC fitted on global-route lengths of each level | partition to GDS; top with rows cut (make correlation) |
| stage setup margins | from measured drift | partition: placement 0.52 ns, clock tree 0.40 ns, global route 0.31 ns; top: 1.27, 0.91 and 0.77 ns (flow's own extraction); not yet applied in the flow | partition to GDS; top with rows cut (make stage-margins) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,759 and 1,760 flops; top: 21 chains (16 partition chains and 5 of its own); flushed on the final layouts | top rebuilt, ECO round 5 (make scan-shift) |
| four-state | no control output unknown after reset | passes on the final netlists of both levels | top rebuilt, ECO round 5 (make four-state) |
| static IR drop | 1.5% a rail in each level | partition 0.05% (0.62 mV) at 48.1 mW, fed where the top's TopMetal2 straps land; top 0.52% (6.28 mV), fed at the straps' ends, with 48.1 mW in each partition | partition ECO, third round; top rebuilt, ECO round 5 |
| outline | about 2:1 | die 4,161.60 x 2,203.74 um (1.89:1) | top strip 540 um |
| partition utilization | 52% | 52.0% as synthesized with scan, 54.1% placed | placement with the 2:1 outline |
| channels between partitions | at most 25 um | 20.16 um | placement with the 2:1 outline |
| throughput | `carried_gbps` at least 9.95 | 9.954 | bench after the bench fixes |
| function | bench, coverage, mutants, gate-level | both levels: bench, gate-level bench (20 of 20), coverage (99% of lines, 98% of branches) and mutants pass. The top's netlist is proved against the RTL; the partition's leaves 452 registers of the upstream path unproved, behind two registers that synthesis merged | partition, whole run again; top rebuilt, ECO round 5 |
| size | partition 16,000 cells, top 15,000 of its own | partition 25,357 at 16 T-CONTs, top about 27,180 | first synthesis |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC (0, with the kit's extra rules) and LVS pass. Top: routing, antenna, DRC (0, main rules) and LVS pass; the extra rules were not run on the whole die | partition, whole run again; top rebuilt, ECO round 5 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | top's GDS passes: 111 TopMetal2 shapes, widest 4 um | top rebuilt, ECO round 5 (make topmetal2) |

## Status

RTL freeze is declared at the commit that adds this section.
The RTL last changed in "Plan an upstream entry only near the end of the frame being sent", and the outlines that the partition utilization of 52% gives are these:

| level | outline | basis |
|---|---|---|
| `ponagg_channel` | 1,020.48 x 1,640.52 um | 52.0% of the core less its SRAMs, as synthesized with scan (run "placement with the 2:1 outline") |
| `ponagg` | 4,161.60 x 2,203.74 um | four partitions 20.16 um apart over a 15.12 um strip, and a 540.54 um top strip (run "top strip 540 um") |

From now on an RTL change needs a reason from a report, a review or a failing test, stated in its commit.
The flat timing report no longer calls for one: the reset's recovery into the partitions, 1.25 ns short on the first top, now meets, since each partition's reset pin has a buffer of its own (specification, section Timing budgets).

Both levels are routed to GDS, and `signoff run` has been run whole on each, with these verdicts:

| level | verdict | open | run |
|---|---|---|---|
| `ponagg_channel` | SIGNOFF OPEN, 27 checks pass | `rtl`: two registers that synthesis merged leave 452 registers unproved; the fix (every RTL flop kept through synthesis) needs the partition built again | partition, whole run again |
| `ponagg` | SIGNOFF OPEN, 29 checks pass | `levels`, which reads the partition's OPEN report | top rebuilt, ECO round 5 |

The top's DRC runs the kit's main rules; its extra rules run in the partition's own run only, since on the whole die their front-end and latch-up decks had not ended after 2.5 hours, against a 3-hour time-out.
The top meets setup by 0.004 ns at the slow corner, so any change to it should be judged against that.
`signoff/pending` lists every open item with its figure, and the run record "Top: ECO rounds on the rebuilt top and its whole sign-off" gives the details.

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
| `make channel-final`, `make channel-eco`, `make channel-views` | the partition to GDS, its three ECO rounds, then its LEF, its Liberty at each corner (one corner a session) and its GDS for the top |
| `make top-final`, `make top-eco` | the top to GDS on the partition's views, then its ECO rounds |
| `make four-state`, `make scan-shift` | four-state simulation after reset (Icarus), and a pattern flushed through every scan chain, by default on the final layouts |
| `make flat-timing`, `make clock-tree`, `make correlation`, `make stage-margins` | flat setup and hold across both levels, flat clock insertion and skew, layer RC fitted to extraction, and the slack drift of each stage |
| `make topmetal2`, `make feed-points` | TopMetal2 wide-line spacing (TM2.bR) on the top's GDS, and both levels' supply feed points compared with the top's grid |
| `make model` | the Murphi models |

Build results go to `build/`, which may be a link to a cache folder.
A flow stage runs again only when the contents of its inputs change: its scripts and constraints, those of the earlier stages, the results of the stage before and the settings given on the make command line.
A new checkout over a kept build folder therefore rebuilds nothing that is unchanged, and a stopped `make signoff` resumes at the first stage whose inputs changed.
Note that a changed comment counts as a change, so it restarts the stage that reads the file.
