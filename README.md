# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**The design is not signed off.**

![Channel partition, routed](doc/images/ponagg_channel.png)

## Targets and results

The figures below come from the runs named in the last column, recorded in `runs/`.
The partition's figures are from `signoff run` on its routed database after two ECO rounds (run "partition ECO, second round"); the top's from its clock tree stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | partition: setup -0.027 ns on 1 of 14,433 endpoints, hold met, in sign-off; top: -0.35 ns in `func` on placement estimates after its clock tree | partition ECO, second round; top on the routed partition |
| hold | met at slow and fast | partition met at both corners in sign-off; top not routed | partition ECO, second round |
| slew, capacitance | Liberty's limits | partition: 6 pins over slew (staging memory inputs at 0.747 ns against 0.595 ns, one diode pin) | partition ECO, second round |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | partition alone, extracted: registers 2.34 to 2.62 ns, skew 0.28 ns (slow); 0.95 to 1.07 ns, skew 0.12 ns (fast). Flat not measured: the top is not routed; its own estimate is 4.11 to 4.42 ns, skew 0.31 ns (slow) | partition ECO, second round (make clock-tree); top on the routed partition |
| correlation | 95% of the 1,000 worst setup endpoints within 0.35 ns of extraction at global route | partition: 89.0% (median +0.004 ns), layer RC fitted on global-route lengths | partition to GDS (make correlation) |
| stage setup margins | from measured drift | partition: placement 0.52 ns, clock tree 0.40 ns, global route 0.31 ns | partition to GDS (make stage-margins) |
| scan | chains by location, flushed at both levels | partition: 4 chains of 1,759 and 1,760 flops flushed on the final layout; top: 21 chains flushed on the placed top only | partition ECO, second round (make scan-shift) |
| four-state | no control output unknown after reset | passes on the partition's final netlist within the synthesized top | partition ECO, second round (make four-state) |
| static IR drop | 1.5% a rail in each level | partition 0.05% (0.62 mV) at 48.1 mW, fed where the top's TopMetal2 straps land; top not routed | partition ECO, second round |
| outline | about 2:1 | die 4,161.60 x 2,203.74 um (1.89:1) | top strip 540 um |
| partition utilization | 52% | 52.0% as synthesized with scan, 54.1% placed | placement with the 2:1 outline |
| channels between partitions | at most 25 um | 20.16 um | placement with the 2:1 outline |
| throughput | `carried_gbps` at least 9.95 | 9.954 | bench after the bench fixes |
| function | bench, coverage, mutants, gate-level | at the partition's whole sign-off run: bench 13 of 13 items, gate-level bench 20 of 20, coverage and mutants pass; the proof of the final netlist against the RTL leaves 452 registers behind one FIFO unproved | partition ECO, second round |
| size | partition 16,000 cells, top 15,000 of its own | partition 25,357 at 16 T-CONTs, top about 27,180 | first synthesis |
| routing, DRC, LVS | clean | partition: routing, antenna, DRC and LVS pass; top: global route overflows (12,680) | partition ECO, second round; top on the routed partition |
| TopMetal2 spacing (TM2.bR) | 5 um between lines over 5 um wide along 50 um | top's floorplan grid passes (straps 4 um wide); no top GDS yet | make topmetal2-cases |

## Status

RTL freeze has not been declared, since the top does not route yet and its fix may reach the RTL.
The partition is routed to GDS and has had a whole `signoff run` (25 checks pass; slack, electrical and rtl fail): its open items are one setup endpoint at -0.027 ns, six slew pins and the proof of one FIFO's registers against the RTL.
The top has its clock tree, and its global route overflows across the top strip, which is the next work (runs "Top: global route over the top strip").
`signoff/pending` lists every open item with its figure.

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
| `make ci` | the test command: lock, design and bench checks, mutants, coverage, the partition flow through placement with its checks, the floorplan and scan target check, the early constraint checks of both levels, the four-state simulation on the synthesized netlists, the scan shift simulation on the placed partition, and the failing cases of the project's own checks |
| `make signoff` | both levels from the sources to GDS, then `signoff run` on each level and the project's own checks on the final layouts; it runs every step and fails at the end if any failed |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make channel-place`, `make top-place` | each level from synthesis through placement |
| `make channel-final`, `make channel-views` | the partition to GDS, then its LEF, its Liberty at each corner (one corner a session) and its GDS for the top |
| `make top-final` | the top to GDS on the partition's views |
| `make four-state`, `make scan-shift` | four-state simulation after reset (Icarus), and a pattern flushed through every scan chain, by default on the final layouts |
| `make flat-timing`, `make clock-tree`, `make correlation`, `make stage-margins` | flat setup and hold across both levels, flat clock insertion and skew, layer RC fitted to extraction, and the slack drift of each stage |
| `make topmetal2`, `make feed-points` | TopMetal2 wide-line spacing (TM2.bR) on the top's GDS, and the partition's supply feed points compared with the top's grid |
| `make model` | the Murphi models |

Build results go to `build/`, which may be a link to a cache folder.
