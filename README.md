# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**The partition of `make signoff`'s second pass, built from a clean checkout, is signed off (SIGNOFF PASS, 28 checks) and meets both flow results: 99.9% of its worst endpoints within 0.35 ns at global route, and every stage within the margin its drift asks. The top is signed off on its build made stage by stage (SIGNOFF PASS, 30 checks, build with split clock gates, on the previous partition; its release run passes too), and flat timing across both levels passes there. That pass's top had been built through global route within its new margins, but not routed or signed off, so its correlation and drift, and the whole `make signoff`, are still open, and release 1.0 has not been made.**

![Channel partition, routed](doc/images/ponagg_channel.png)

![Top level, routed](doc/images/ponagg.png)

## Targets and results

The partition's figures come from `make signoff`'s second pass at `TCONT_COUNT` = 8, built from a clean checkout and signed off after its first ECO round (its second found nothing to repair; run "partition, second pass, buffered", recorded in `runs/make-signoff.rst`). The closing build's partition, which the top below was built on, passed with setup +0.027 ns and its release run passed (`runs/closure.rst`, `runs/release-checks.rst`).
The top's come from its build with split clock gates on the partition's final views, signed off after its third ECO round (run "top with split clock gates, ECO 3", recorded in `runs/top-split-gates.rst`).
The top was run stage by stage with the flow's commands, not by one `make signoff` (see Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup +0.202 ns (slow), +2.351 ns (typical), +3.174 ns (fast). Top: +0.326 ns (slow), +2.052 ns (typical), +2.715 ns (fast). Flat across both levels: +0.027 ns slow, +2.761 ns fast | partition, second pass, buffered; top with split clock gates, ECO 3 |
| hold | met at slow and fast | partition +0.015 ns; top +0.032 ns; flat +0.137 ns at slow and +0.032 ns at fast | the same |
| slew, capacitance | Liberty's limits | partition met; top met (19 of 19) | the same |
| clock slew | at most 150 ps at the typical corner | partition met; top 74.5 ps at worst | the same |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | flat, extracted: registers of both levels 4.228 to 4.703 ns, insertion 4.715 ns, skew 0.475 ns (slow); 1.932 ns, skew 0.208 ns (fast) | top with split clock gates, ECO 3 (scripts/timing_checks.sh clock-tree) |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of sign-off's extraction at global route | partition: 99.9% against its final layout alone (median -0.026 ns). Top: 94.6% against the final layout alone (median +0.101 ns), 92.5% ECO-aware, both misses | partition, second pass, buffered; top with split clock gates, ECO 3 (make correlation's steps) |
| stage setup margins | from measured drift, met at every stage | partition, built to 0.81, 0.74 and 0.21 ns: +0.923, +0.817 and +0.300 ns, and its drift asks 0.67, 0.43 and 0.08 ns, so every stage keeps it. Top, built to the measured table 0.95, 0.65 and 0.33 ns: +0.960, +0.656 and +0.317 ns, so global route is 0.013 ns short; this build's own drift asks 0.94, 0.67 and 0.38 ns | the same (scripts/stage_check.tcl, scripts/stage_margins.tcl) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,649 and 1,650 flops; top: 21 chains of 96 to 1,716 flops (16 partition chains and 5 of its own); a pattern flushed through every chain of both final layouts passes (scripts/scan_shift.sh, 197 s) | top with split clock gates, ECO 3 |
| four-state | no control output unknown after reset | passes on both final netlists, every control output known 196 cycles after reset (scripts/four_state.sh) | top with split clock gates, ECO 3 |
| static IR drop | 1.5% a rail in each level | partition 0.05% (0.61 mV) at its bench power of 47.3 mW; top 0.53% (6.41 mV) at 239.9 mW, with 48.1 mW in each partition | partition, second pass, buffered; top with split clock gates, ECO 3 |
| outline | about 2:1, within the outline at RTL freeze | die 4,161.60 x 2,090.34 um (1.99:1, 8.70 mm² against 9.17 mm²); partition 1,020.48 x 1,561.14 um (1.59 mm² against 1.675 mm²) | top with split clock gates |
| partition utilization | 52% | 51.9% as synthesized with scan, 55.1% placed | partition, closing build (check_floorplan) |
| channels between partitions | at most 25 um | 20.16 um | top on the final views |
| throughput | `carried_gbps` at least 9.95 | 9.953 | both runs (bench) |
| function | bench, coverage, mutants, gate-level, netlist against RTL | partition: bench 13 of 13, gate-level 20 of 20, coverage 99.4% of lines and 98.0% of branches, mutants 96.7% (control 85%), rtl 7 of 7 with every register proved; top: bench 14 of 14, gate-level 20 of 20, coverage and mutants pass, rtl 7 of 7 | partition, closing build, ECO 2; top with split clock gates, ECO 3 |
| size | partition 26,173 cells, top 31,688 of its own (specification, as synthesized) | partition 26,173; top 31,688 | synthesis |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC (0, with the kit's extra rules) and LVS (13 of 13) pass. Top: routing, antenna, `macros`, DRC (0, main rules, partitions as black boxes) and LVS (12 of 12) pass | partition, second pass, buffered; top with split clock gates, ECO 3 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | the top's GDS passes, widest TopMetal2 line 4 um | top with split clock gates, ECO 3 (scripts/topmetal2_spacing.py) |

## Status

The RTL is that of the closing build, which followed a review of the first full pass (`TCONT_COUNT` 8, every RTL register kept, the fitted layer RC and the stage margins in the flow, a skid register at the egress port, the reorder grant from registers). The partition of record is that of `make signoff`'s second pass (`runs/make-signoff.rst`), built with a placement RC spread over Steiner lengths, the stage margins that it gives, a slew repair 20% inside the limit at global route, and its scan inputs buffered; the top below was built on the closing build's partition.
The top was built again on the partition's final views, first to match the abstract that `macros` compares, then from its floorplan with three changes (`runs/top-split-gates.rst`): a clock gate is cloned for each group of its registers that lies over 150 um from the rest, since the tree builder had hung the merger's far skid registers on leaf nets of up to 904 um; the top repairs hold on its data inputs 0.05 ns beyond sign-off's budget, for flat timing's earlier register mean; and the top's stage margins are the measured ones.
Its first ECO round also puts a diode beside each memory input on a net over 200 um, which removed the stricter antenna deck's one place over 220.

| level | verdict | open | run |
|---|---|---|---|
| `ponagg_channel` | SIGNOFF PASS, 28 checks pass (the closing build's partition: 29 checks, and `--release` 30) | none | partition, second pass, buffered; partition, closing build, ECO 2; partition, release run |
| `ponagg` | SIGNOFF PASS, 30 checks pass; `--release` SIGNOFF PASS, 31 checks pass | none | top with split clock gates, ECO 3; top, release run |

Three items stay open in `signoff/pending`, outside sign-off's checks:
- correlation at global route for the top: 94.6% against the final layout of its build with split clock gates (96.4% with the table refitted on it), since that build's first ECO round put delay cells in as fanout buffers; `flow/lib/eco.tcl` now bars them, and no top built since has reached sign-off. The partition of `make signoff`'s second pass reaches 99.9% against its final layout alone.
- stage margins for the top: its build on `make signoff`'s second pass kept the refitted table at placement, clock tree and global route (+0.554, +0.271, +0.351 ns against 0.54, 0.27, 0.35 ns), but its drift to its own final layout is not measured yet. The partition keeps the margins that its drift asks at every stage.
- `make signoff` has not run whole from a clean checkout (`runs/make-signoff.rst`): its second pass stopped at the top's detailed route, so release 1.0 has not been made.

Scan shift, four-state and TopMetal2 spacing were run with the scripts directly on the final layouts, not through `make`, whose stamps do not cover this build.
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
