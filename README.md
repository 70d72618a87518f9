# PONAGG

PONAGG is the data plane of a four-channel bonded TWDM-PON ONU, built on IHP SG13G2 at 115 MHz.
Four hardened channel partitions (`ponagg_channel`, instances `u_channel0` to `u_channel3`) take the framers' 32-bit XGTC payload streams, correct and delineate the XGEM frames and buffer their fragments.
The top level (`ponagg`) puts the fragments of each reassembly context back in bonding sequence order and sends every SDU as one packet on a 128-bit AXI4-Stream egress.
Upstream, a 128-bit AXI4-Stream ingress fills per-channel T-CONT queues, from which each partition builds its XGEM bursts at the grants of the framer's BWmap.
A 32-bit APB slave on its own 50 MHz clock configures the block.

**The design is not signed off.**

![Channel partition, placed](doc/images/ponagg_channel.png)

## Targets and results

The figures below come from the runs named in the last column, recorded in `runs/`. The placement figures are from the RTL of commit ea3640c with the flow of commit 0670f48; the bench figures from commit 49dd245.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) at slow, 1.08 V, 125 C; 0.26 ns setup and 50 ps hold uncertainty; 5% OCV | placed WNS +0.815 ns (partition), -0.020 ns (top, within the 5% placement margin of -0.43 ns) | placement with the 2:1 outline |
| hold | met at slow and fast | +0.016 ns at the partition after its clock tree; top not yet | partition clock tree |
| APB clock | 50 MHz, asynchronous | crossings bounded at 8 ns; early constraint checks pass at both levels | early runs |
| scan shift | 25 MHz in `shift` | constrained; chains 4 per partition (1,757 or 1,758 flops), 4 + 1 in the top | placement, floorplan check |
| insertion delay and skew | at most 5.1 ns and 0.7 ns, flat across both levels | partition alone: 2.19 to 2.58 ns, skew 0.39 ns (slow); flat not measured | partition clock tree |
| port budgets | channel streams 3.5 ns, egress 4.7 ns, ingress 4.3 ns, APB 8 ns | in the SDC of both levels; sdc, constrained and exceptions pass in the early runs | early runs |
| outline | about 2:1 | die 4,161.60 x 2,067.66 um (2.01:1) | placement with the 2:1 outline |
| partition utilization | 52% | 52.0% as synthesized with scan, 54.1% placed | placement with the 2:1 outline |
| channels between partitions | at most 25 um | 20.16 um | placement with the 2:1 outline |
| edges and layers | channel streams south, AXI north, APB west; partitions Metal1 to Metal5, top to TopMetal1 | floorplan and scan target check passes at both levels | placement with the 2:1 outline |
| static IR drop | 3% a rail, 1.5% in each level | not measured | |
| throughput | `carried_gbps` at least 9.95 | 9.954 | bench after the bench fixes |
| function | bench, coverage, mutants | bench 14 of 14 items; coverage passes; mutants 27 of 30 (bar 26) and 17 of 20 in control logic (bar 14) | bench after the bench fixes, mutants with the better tests |
| size | partition 16,000 cells, top 15,000 of its own | partition 25,357 at 16 T-CONTs, top about 27,180 | first synthesis |
| routing, DRC, LVS | clean | partition global route overflows (1,382); no detailed route, GDS, DRC or LVS yet | partition global route |

## Status

RTL freeze has not been declared. Both levels are placed at the real clock with scan and clock gates in. The partition has a trial clock tree, and its global route overflows over the BWmap strip, which is the next work. No level has a GDS, so `signoff run` has been run only with `--only` and `--early`. `signoff/pending` lists every open item with its figure.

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
