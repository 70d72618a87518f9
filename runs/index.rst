Runs
====

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, unless a column says otherwise.
A dash means the run did not reach the stage that gives the figure.

=================================== =============== ============== ========== ========== ========= ========== ===== ================================
run                                 level           stage reached  WNS (ns)   TNS (ns)   hold (ns) overflow   DRC   area
=================================== =============== ============== ========== ========== ========= ========== ===== ================================
placement, 860 um wide              ponagg_channel  placement      +0.33      0          \-        \-         \-    680,483 um2 cells, 54.0%
placement, first strip (two runs)   ponagg          failed at DPL  \-         \-         \-        \-         \-    89% of the strip
placement, 480 um strip             ponagg          placement      -0.013     -0.013     \-        \-         \-    \-
placement with the 2:1 outline      ponagg_channel  placement      +0.815     0          \-        \-         \-    54.1%, 34,706 cells
placement with the 2:1 outline      ponagg          placement      -0.020     -0.037     \-        \-         \-    47.8% of the strip
partition clock tree                ponagg_channel  clock tree     +0.841     0          +0.016    \-         \-    \-
partition global route, 0.65/0.5    ponagg_channel  failed at GRT  \-         \-         \-        1,512      \-    \-
partition global route, 0.3/0.3     ponagg_channel  failed at GRT  \-         \-         \-        1,382      \-    \-
port-ID map in the SW corner        ponagg_channel  global route   +0.150     0          \-        0          \-    stopped in antenna repair (scan_en)
scan enable free in the flow        ponagg_channel  global route   +0.111     0          +0.030    0          \-    \-
partition to GDS                    ponagg_channel  GDS            -1.158     \-         +0.007    0          \-    sign-off's setup and hold; 1,146,673 um2 of cells
partition ECO, first round          ponagg_channel  GDS            -0.497     -3.797     \-        0          \-    1 antenna, 5 slew misses
partition ECO, second round         ponagg_channel  GDS            -0.027     -0.027     +0.048    0          0     whole sign-off: 25 pass, 3 fail
top on the routed partition         ponagg          failed at GRT  -0.35      -0.82      \-        12,680     \-    func, placement estimates at CTS
top with the merger held near       ponagg          failed at GPL  \-         \-         \-        \-         \-    region: GPL-0305
top with egress anchors             ponagg          placement      \-         \-         \-        \-         \-    merger still at x = 3,343 um
partition ECO, third round          ponagg_channel  GDS            +0.156     0          +0.046    0          0     whole sign-off: 25 pass, rtl open
top strip 540 um                    ponagg          global route   -0.004     -0.004     +0.017    0          \-    34.6% of the free area
top routed                          ponagg          GDS            -0.982     -89.62     -0.044    0          \-    whole sign-off: slack, electrical, lvs fail
top ECO, first round                ponagg          GDS            -0.693     -2.55      +0.010    0          \-    22 slew, 10 capacitance pins
top with rows cut                   ponagg          GDS            -0.49      -9.99      \-        0          \-    flow's own report; no sign-off run
top rebuilt, ECO round 1            ponagg          GDS            -1.122     \-         +0.015    0          \-    reset chains; 33 slew, 2 capacitance
top rebuilt, ECO round 2            ponagg          GDS            -0.226     \-         +0.028    0          \-    reset buffer for each partition
top rebuilt, ECO round 3            ponagg          GDS            -0.245     -1.266     +0.023    0          0     whole sign-off: 26 pass, 4 fail
partition, whole run again          ponagg_channel  GDS            +0.156     0          +0.046    0          0     whole sign-off: OPEN, 27 pass, rtl open
top rebuilt, ECO round 4            ponagg          GDS            -0.120     -0.587     \-        0          \-    slow nets buffered; electrical passes
top rebuilt, ECO round 5            ponagg          GDS            +0.004     0          +0.030    0          0     whole sign-off: OPEN, 29 pass, levels open
rtl on the floorplan                ponagg_channel  floorplan      \-         \-         \-        \-         \-    rtl: 1 of 6,699 registers differ, then 7 of 7
top strip 491 um                    ponagg          global route   +0.007     0          +0.031    0          \-    previous RTL, trial of the 130-row strip
partition, registers kept           ponagg_channel  GDS            +0.047     0          +0.036    0          \-    sign-off on the routed layout; comparison only
partition, closing build            ponagg_channel  GDS            +0.493     \-         +0.024    0          \-    routed; 179 slew misses; GRT +0.450
partition, closing build, ECO 1     ponagg_channel  GDS            -0.731     \-         +0.057    0          \-    weak buffers from the round's repair
partition, closing build, ECO 2     ponagg_channel  GDS            +0.027     0          +0.040    0          0     whole sign-off: SIGNOFF PASS, 29 pass
top, closing build                  ponagg          GDS            +0.346     \-         -0.075    0          \-    routed; 272 slew misses; GRT +0.757
top, closing build, ECO 1           ponagg          GDS            +0.154     0          +0.025    0          \-    28 slew misses at memory inputs
top, closing build, ECO 2           ponagg          GDS            -0.537     \-         +0.032    0          \-    recovery behind a new buf_1
top, closing build, ECO 3           ponagg          GDS            +0.167     0          +0.032    0          \-    2 slew misses on the test-mode net
top, closing build, ECO 4           ponagg          GDS            +0.453     0          +0.032    0          0     whole sign-off: FAIL on macros only, 29 pass
partition, release run              ponagg_channel  GDS            +0.027     0          +0.040    0          0     --release: SIGNOFF PASS, 30 pass
top on the final views, 4-row strip ponagg          failed at GRT  \-         \-         \-        74         \-    GRT-0232 in the south strip
top on the final views              ponagg          GDS            +0.384     \-         -0.075    0          \-    routed; ECO's timing, 441 slew misses at 0.75 ns
top on the final views, ECO 1       ponagg          GDS            +0.425     \-         +0.019    0          \-    electrical 11 of 19: memory pins
top on the final views, ECO 2       ponagg          GDS            +0.550     \-         +0.026    0          \-    electrical 17 of 19: test-mode repeater
top on the final views, ECO 3       ponagg          GDS            +0.553     0          +0.020    0          0     whole sign-off: FAIL on clocks only, 29 pass
top with split clock gates          ponagg          GDS            +0.082     \-         -0.014    0          \-    routed; ECO's timing, GRT +0.317
top with split clock gates, ECO 1   ponagg          GDS            +0.317     \-         +0.018    0          \-    ECO's timing on the round's extraction
top with split clock gates, ECO 2   ponagg          GDS            +0.327     \-         +0.031    0          \-    electrical 17 of 19: one memory address pin
top with split clock gates, ECO 3   ponagg          GDS            +0.326     0          +0.032    0          0     whole sign-off: SIGNOFF PASS, 30 pass
top, release run                    ponagg          GDS            +0.326     0          +0.032    0          0     --release: SIGNOFF PASS, 31 pass
partition, first pass               ponagg_channel  GDS            +0.396     0          +0.042    0          0     make signoff's partition; SIGNOFF PASS, 28 pass
make signoff, first pass            ponagg          failed at CTS  \-         \-         \-        \-         \-    margin hold: +0.632 against 0.65 ns at us_ready
partition, second pass              ponagg_channel  GDS            +0.201     0          +0.008    0          0     SIGNOFF FAIL, 27 pass: port_buffers on scan_in[0]
partition, second pass, buffered    ponagg_channel  GDS            +0.202     0          +0.015    0          0     SIGNOFF PASS, 28 pass; correlation 99.9%
partition of make signoff, release  ponagg_channel  GDS            +0.202     0          +0.015    0          0     --release: SIGNOFF PASS, 29 pass
top, second pass                    ponagg          GDS            +0.272     0          +0.034    0          0     SIGNOFF PASS, 29 pass (record written)
top of make signoff, release        ponagg          GDS            +0.272     0          +0.034    0          0     --release: SIGNOFF PASS, 30 pass
make signoff, second pass           both            GDS            +0.202     0          +0.034    0          0     every step passes; release 1.0
partition with memory diodes        ponagg_channel  GDS            +0.184     \-         +0.040    0          \-    ECO's timing; 103 diodes; views differ
partition with memory diodes, whole ponagg_channel  GDS            +0.185     0          +0.014    0          0     SIGNOFF PASS, 28 pass (record written)
make signoff, third pass            ponagg          placement      -1.639     \-         \-        \-         \-    FAIL: margin 0.54 ns; global placement -19.72
top placement with six reweights    ponagg          placement      +0.338     0          \-        \-         \-    after detailed placement; memory-diode views
top ECO without diode fanout repair ponagg          GDS            +0.242     \-         +0.031    0          \-    first round only; correlation 97.9% on it
make signoff, fourth pass           ponagg_channel  GDS            +0.181     0          +0.014    0          0     SIGNOFF PASS, 29 pass, beside the top's flow
make signoff, fourth pass           ponagg          GDS            +0.263     \-         +0.018    0          \-    after ECO round 1; correlation 97.1%; stopped
make signoff, fourth pass, resumed  ponagg          GDS            +0.262     0          +0.033    0          0     SIGNOFF PASS, 30 pass; every step passes
partition, fourth pass, release     ponagg_channel  GDS            +0.181     0          +0.014    0          0     --release: SIGNOFF PASS, 29 pass
top, fourth pass, release           ponagg          GDS            +0.262     0          +0.033    0          0     --release: SIGNOFF PASS, 30 pass
partition, fourth pass, record      ponagg_channel  GDS            +0.181     0          +0.014    0          0     SIGNOFF PASS, 28 pass (record written)
top, fourth pass, record            ponagg          GDS            +0.262     0          +0.033    0          0     SIGNOFF PASS, 29 pass (record written)
make signoff from an empty folder   ponagg_channel  GDS            +0.181     0          +0.014    0          0     SIGNOFF PASS, 29 pass, beside the top's flow
make signoff from an empty folder   ponagg          GDS            +0.262     0          +0.033    0          0     SIGNOFF PASS, 30 pass; every step passes
partition, empty folder, release    ponagg_channel  GDS            +0.181     0          +0.014    0          0     --release: SIGNOFF PASS, 29 pass
top, empty folder, release          ponagg          GDS            +0.262     0          +0.033    0          0     --release: SIGNOFF PASS, 30 pass
spare sites on release 1.1          both            placement      \-         \-         \-        \-         \-    register to spare 169 to 198 um
make signoff with spare cells       ponagg_channel  GDS            +0.351     0          +0.025    0          0     SIGNOFF PASS, 29 pass, beside the top's flow
make signoff with spare cells       ponagg          GDS            +0.416     0          +0.031    0          0     after ECO round 3: FAIL, electrical (64.17 fF)
make signoff with spare cells, 2nd  ponagg          GDS            +0.416     0          +0.031    0          0     SIGNOFF PASS, 30 pass; every step passes
partition, spare cells, release     ponagg_channel  GDS            +0.351     0          +0.025    0          0     --release: SIGNOFF PASS, 29 pass
top, spare cells, release           ponagg          GDS            +0.416     0          +0.031    0          0     --release: SIGNOFF PASS, 30 pass
metal-only ECO on the first round   ponagg_channel  GDS            +0.352     0          +0.025    0          \-    trial change: logic, timing, frozen pass
metal-only ECO trial                ponagg_channel  GDS            +0.351     0          +0.025    0          \-    logic, timing, frozen: 14 pass; 900 s
metal-only ECO trial                ponagg          GDS            +0.417     0          +0.031    0          \-    logic, timing, frozen: 14 pass; 1,175 s
make signoff, release 1.3           ponagg_channel  GDS            +0.713     0          +0.035    0          0     SIGNOFF PASS, 29 pass, beside the top's flow
make signoff, release 1.3           ponagg          failed at CTS  -0.126     \-         \-        \-         \-    margin 0.27 ns at u_channel0/scan_en
make signoff, release 1.3, 2nd      ponagg          stopped at GRT +0.274     \-         \-        34         \-    CTS slack; GRT not converging
top GRT trial at 0.05                ponagg          global route   +0.357     \-         \-        0          \-    2 threads, on the 2nd's CTS database
make signoff, release 1.3, 3rd      ponagg_channel  GDS            +0.713     0          +0.035    0          0     SIGNOFF PASS, 29 pass; --release too
make signoff, release 1.3, 3rd      ponagg          routed         +0.058     \-         -0.161    0          \-    sign-off's extraction; ECO rounds unfinished
make signoff, release 1.3, 10th     ponagg          routed         +0.081     \-         -0.051    0          \-    sign-off's extraction; eco1 DRT-1231
make signoff, release 1.3, 11th     ponagg          GDS            +0.221     0          +0.016    0          0     SIGNOFF OPEN, 29 pass, size open
make signoff, release 1.3, 12th     ponagg_channel  GDS            +0.713     0          +0.035    0          0     SIGNOFF PASS, 29 pass; --release too
reorder lanes, partition            ponagg_channel  GDS            +0.713     0          +0.035    0          0     SIGNOFF PASS, 29 pass, rebuilt layout
reorder lanes, top placement        ponagg          failed at DPL  \-         \-         \-        \-         \-    anchors in a keep-out (DPL-0033)
reorder lanes, top placement 2      ponagg          failed margin  -0.202     \-         \-        \-         \-    margin 0.54 ns; buf_1 chain, dispatch
reorder buckets, partition          ponagg_channel  GDS            +0.713     0          +0.035    0          0     SIGNOFF PASS, 29 pass, rebuilt layout
reorder buckets, top placement      ponagg          stopped        \-         \-         \-        \-         \-    -0.923 before repair: bucket lookup, dispatch
reorder buckets, top global route   ponagg          stopped at GRT +0.277     \-         \-        1,742      \-    cells in a slot of the memory row
reorder buckets, top clock tree     ponagg          failed at CTS  -0.947     \-         \-        \-         \-    front_long after 1,381 hold buffers
reorder buckets, top placement 4    ponagg          failed margin  +0.090     \-         \-        \-         \-    margin 0.54 ns; head compare before lock
reorder buckets, top global route 2 ponagg          stopped at GRT +0.271     \-         \-        5,286      \-    ingress placed far from its pins
=================================== =============== ============== ========== ========== ========= ========== ===== ================================

Bench and function runs:

=================================== ===================================================================
run                                 result
=================================== ===================================================================
bench, first integrated run         10 of 14 items, four runs failing (see the bench record)
bench, three against four runs      test=latency fails with three runs and passes with four
bench after the bench fixes         14 of 14 items, carried_gbps 9.954, 21 s of simulation
coverage, same sources              passes, 90% of lines and branches reached
mutants, same sources               all draw 21 of 30 (bar 26), control draw 17 of 20 (bar 14)
mutants with the better tests       all draw 27 of 30, control draw 17 of 20: passes
mutants with the exact-size frames  top 27 of 30 and 18 of 20, partition 28 of 30 and 17 of 20
bench with the double reset         top: bench 14 of 14, gatesim 20 of 20, mutants 27 of 30 and 18 of 20
carried cases pair and channels      fail on release 1.3's RTL, pass on the reorder lanes (seeds 1 to 5)
carried case slots                  catches reorder control mutant 92 (slot_free held at 1)
carried cases bonded, spread, ...   bonded, spread, spread_pair fail on commit a5cdd34, pass on the buckets (seeds 1 to 3)
carried case four                   30, 34 and 44 of 2,928 frames dropped before and after the mend (seeds 1 to 3)
carried case moved                  catches reorder control mutant 92 of the buckets' draw (bucket 0x27 never takes its newest place)
equivalence proofs                  two control survivors proved equivalent, both controls fail
=================================== ===================================================================

The main figures of the last whole sign-off run stand in ``runs/signoff.csv``, which ``signoff run --record`` writes.

Records:

* Bench: first runs on the integrated RTL
* Bench: four contexts on four channels
* Placement: partition outline and the 2:1 die
* Placement: top strip legalization and the egress path
* Global route: partition overflow over the SRAM strips
* Global route: the port-ID map out of the west channel's mouth
* Partition: detailed route, timing ECO and the first whole sign-off
* Top: global route over the top strip
* Top: detailed route, GDS and the first whole sign-off
* Top: ECO rounds on the rebuilt top and its whole sign-off
* Closure build
* Release checks
* Top on the partition with memory diodes
* Top on the partition's final views
* Top with split clock gates
* make signoff from a clean checkout
* Spare cells and the metal-only ECO
* Release 1.3: write-urgent flag, reorder backlog, T-CONT count and scan enable
* Reorder backlog in lanes
* Reorder lock and backlog buckets
