Runs
====

Each row is one run of the flow or the bench. Records of the runs that
decided something are beside this table. Timing is at the slow corner, with
5% derates and the specification's uncertainty, at global placement up to t3
and from the routed and extracted layout from p4 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - clk_core WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesized)
     - Area (um2)
     - Record
   * - p1
     - partition
     - global placement
     - -25.9
     - -0.146
     - not run
     - not run
     - not run
     - not recorded
     - 4,980 cells
     - place_r1.rst
   * - p2
     - partition
     - global placement
     - +75.0
     - 0
     - not run
     - not run
     - not run
     - 38,713
     - 4,955 cells
     - place_r1.rst
   * - p3
     - partition
     - global placement
     - +101.5
     - 0
     - not run
     - not run
     - not run
     - 36,670
     - 4,685 cells
     - this table
   * - t1
     - top
     - global placement
     - -413.1
     - -236.0
     - not run
     - not run
     - not run
     - 48,109
     - 5,415 cells plus 25,153 SRAM
     - place_r1.rst
   * - t2
     - top
     - synthesis
     - not placed
     -
     -
     -
     -
     - 72,107
     - 8,287 cells plus 25,153 SRAM
     - bench_r3.rst
   * - t3
     - top
     - global placement
     - -426.9
     - -9.729
     - not run
     - not run
     - not run
     - 48,295
     - 5,585 cells plus 25,153 SRAM
     - this table
   * - p4
     - partition
     - GDS, sign-off FAIL
     - +58.5
     - 0
     - func passes, shift -146 ps
     - 0
     - clean
     - 35,725
     - 5,562 cells
     - flow_r1.rst
   * - p5
     - partition
     - GDS, sign-off FAIL (gatesim, rtl)
     - +45.8
     - 0
     - +9.7 ps func, +5.3 ps shift
     - 0
     - clean
     - 35,569
     - 5,671 cells
     - signoff_r1.rst
   * - t4
     - top
     - detailed routing, stopped (out of memory in its 39th round)
     - -241.1 (flat, CTS stage, estimated)
     - -23.7
     - -128 ps at the MAC pins
     - 0
     - not run
     - 47,152
     - 5,469 cells plus 25,153 SRAM
     - signoff_r1.rst
   * - t5
     - top
     - GDS, sign-off FAIL (16 checks pass)
     - -66.6
     - -1.215 (60 endpoints; flat -5.26)
     - -126 ps func, -217 ps shift (FF)
     - 0
     - 14 router violations
     - 46,245
     - 7,475 cells plus 25,153 SRAM
     - signoff_r2.rst
   * - t6
     - top
     - clock tree, stopped
     - -65.6 (tree stage)
     -
     - 6,150 hold buffers
     - not run
     - not run
     - 46,245
     - not recorded
     - signoff_r2.rst
   * - p6
     - partition
     - GDS, SIGNOFF PASS (26 checks)
     - +37.5
     - 0
     - +4.2 ps
     - 0
     - clean
     - 36,460
     - 5,741 cells
     - signoff_r3.rst
   * - t7
     - top
     - GDS, sign-off FAIL (20 checks pass; 4 more fail only on stale pending rows)
     - -57.3
     - -5.279 (380 endpoints)
     - -118 ps func, -156 ps shift
     - 0
     - 0 router violations
     - 46,245
     - 7,504 cells plus 25,153 SRAM
     - signoff_r3.rst
   * - t7e
     - top
     - t7 with the timing ECO (make top-eco's commands, p5 views, 6 threads), GDS; sign-off of timing and routing only
     - -52.1
     - -0.676 (35 endpoints)
     - -36 ps func, -147 ps shift
     - 0
     - 0 router violations
     - 46,245
     - not recorded
     - signoff_r4.rst
   * - p7
     - partition
     - make signoff from a clean checkout; GDS, SIGNOFF PASS (26 checks)
     - +37.5
     - 0
     - +4.2 ps
     - 0
     - clean
     - 36,460
     - 5,741 cells
     - signoff_r4.rst
   * - t8
     - top
     - make signoff from a clean checkout (restarted at the tree); GDS, SIGNOFF FAIL (24 checks pass)
     - -78.8
     - -7.9 (342 endpoints)
     - -146 ps func, -190 ps shift
     - 0
     - 0 router violations, DRC 0
     - 46,245
     - 7,561 cells
     - signoff_r4.rst
   * - p8
     - partition
     - tree SLVT, hold margin 25 ps, clock routes on M4 to M6, outline frozen (flow at bbb756f); GDS, sign-off with --record
     - +34.7
     - 0
     - +12.9 ps
     - 0
     - clean
     - 36,460
     - 6,300 cells
     - clock_trunk_r1.rst
   * - t9
     - top
     - new RTL (DR-22, DR-24), clock trunk, flow at bbb756f; stopped in global routing (overflow not converging)
     - -70.9 (tree stage, estimated)
     - -1.9 (69 endpoints)
     - repaired at the tree (15,208 buffers)
     - 1,015 GCells after 15 iterations
     - not run
     - 53,357
     - 31,513 (synthesized)
     - flow_t9.rst
   * - t10
     - top
     - link controller restructured (9d4f3e6), data banks on their gates' inputs (da35f67); global routing and its repair done, not routed further
     - +27.8 at placement (ideal clocks); met after the tree's repair (estimated); -654 with global-route parasitics (1,836 endpoints), -559.6 after that stage's repair (620)
     - 0 (tree stage)
     - repaired at the tree (6,324 buffers)
     - 176 GCells after 10 iterations, none after 30
     - not yet
     - 53,348
     - 31,553 (synthesized)
     - flow_t9.rst
   * - t11
     - top
     - west channel 28.17 um, partition gaps closed, 320 ps slew limit after the tree (flow at 49d4085); GDS and sign-off, no timing ECO
     - -35.0 at global routing after repair; -66.3 routed (211 endpoints, signoff), flat -71.0
     - -3.183 (signoff, SS)
     - -69.3 ps func, -78.2 ps shift at FF
     - none after 14 iterations (13 min)
     - 1 router violation (M4 spacing); DRC and LVS pass
     - 53,348
     - 31,553 (synthesized)
     - flow_t11.rst
   * - t11 ECO
     - top
     - the commands of make top-eco on a copy of t11 (separate checkout at 49d4085), sign-off without a lock to compare
     - -92.4 (210 endpoints, signoff)
     - -3.568 (signoff, SS)
     - -6.4 ps func, -8.3 ps shift (worst of the corners)
     - 
     - 0 router violations; DRC and LVS pass
     - 53,348
     - 8,862 (cell area, signoff)
     - eco_t11_r1.rst
   * - t11e
     - top
     - t11 with make top-eco's clock and repair phases in the working build (clock edits on the routed wires, then slew, setup and hold repair); GDS, sign-off FAIL (25 checks pass; the failure is a stale pending row)
     - -34.0 (16 endpoints, signoff)
     - -0.292 (signoff, SS)
     - -41.5 ps at FF in both modes (data bank 3's inputs), SS passes
     - 
     - 0 router violations; DRC and LVS pass
     - 53,348
     - 8,695 (cell area, signoff)
     - eco_t11_r2.rst
   * - t11f
     - top
     - t11e with the ECO's final phase by hand (eco scripts at f215154); GDS, sign-off: slack and clocks open, routing and electrical pass
     - -28.6 (8 endpoints, signoff), flat -52.5
     - -0.135 (signoff, SS)
     - passes in both modes at SS, TT and FF
     - 
     - 0 router violations; DRC and LVS pass
     - 53,348
     - 8,748 (cell area, signoff)
     - eco_t11_r2.rst
   * - t11g
     - top
     - t11f with the ECO's final phase once more by hand (eco scripts at 27d5b41); GDS, sign-off: 27 checks pass, clocks (2 clock pins' slew at TT) and record open
     - +1.2 (signoff), flat -51.5
     - 0 (signoff)
     - +9.2 ps (signoff, worst of the modes and corners)
     - 
     - 0 router violations; DRC and LVS pass
     - 53,348
     - 8,754 (cell area, signoff)
     - eco_t11_r2.rst
   * - t11h
     - top
     - t11g with the ECO's final phase once more by hand (eco scripts at 87206fa); GDS, SIGNOFF PASS (29 checks), recorded with --record
     - +1.0 (signoff), flat -51.6
     - 0 (signoff)
     - +9.2 ps (signoff, worst of the modes and corners)
     - 
     - 0 router violations; DRC and LVS pass
     - 53,348
     - 8,755 (cell area, signoff)
     - eco_t11_r2.rst
   * - t11r
     - top
     - make signoff from a clean clone at 62e1425: nothing rebuilt up to the top's route (p8, t11), then make top-eco's three phases once (2 h 11 min); GDS, SIGNOFF FAIL (28 checks pass, clocks fails on one register clock pin at 112 ps at TT)
     - +3.8 (signoff), flat -48.7
     - 0 (signoff)
     - +8.3 ps (signoff); flat -4.8 ps at FF (MAC inputs) and -22.8 ps in shift at SS (scan_in)
     - 
     - routing, DRC and LVS pass
     - 53,348
     - 8,726 (cell area, signoff)
     - signoff_t11r.txt, flat_t11r.txt, clock_insertion_t11r.txt
   * - t12
     - top
     - t11's netlist against the corrected partition views (b45a0a2, 02d04da); routed (GDS), before its ECO; sign-off's timing, electrical and clock checks only; the ECO started, not finished
     - -60.7 (signoff, routed, before the ECO; +0.04 at global route after repair)
     - 
     - -44.8 ps func and -102.3 ps shift at FF (signoff, before the ECO)
     - none
     - 0 router violations; DRC and LVS not run
     - 53,348
     - not measured
     - flow_t12.rst, signoff_t12_route.txt
   * - t12 (ECO at bcce973)
     - top
     - t12 with make top-eco at bcce973 (partition clock pins buffered beside the pins, the partition taps balanced), working build, 2 h 29 min; GDS, SIGNOFF FAIL (26 checks pass; slack, electrical and clocks open, record fails)
     - -32.4 (signoff; the ECO's last session read +1.8 on an estimate of a rerouted net)
     - 0 (signoff)
     - -14.5 ps in shift at SS at scan_in (the ECO's sessions chose another reference register); port skew 57.7 ps at FF
     - 
     - routing, DRC and LVS pass; 14 loads of one net at 332.5 ps (limit 320)
     - 53,348
     - 8,705 (cell area, signoff)
     - flow_t12.rst, signoff_t12.txt
   * - t13
     - both
     - make signoff from an empty build folder in a clean clone at ff45483 (ECO of f98b665), 7 threads: the partition rebuilt (SIGNOFF PASS, 28 checks), the top to t12's route (1,147,861 um), make top-eco once (2 h 20 min); GDS, SIGNOFF FAIL (27 checks pass; slack open; electrical and clocks fail only on their stale pending rows)
     - -15.4 (signoff and flat; a path inside the top, read_index into lr_word; the ECO's last session read +2.0 on estimates)
     - -0.032 (signoff)
     - passes in both modes at SS, TT and FF (signoff); flat -0.2 ps func at FF, -3.7 ps ring at FF, -14.3 ps shift at SS (scan_in)
     - 
     - routing, DRC and LVS pass; no slew miss; port skew and clock-pin slew pass
     - 53,348
     - not read
     - flow_t13.rst, signoff_t13.txt, flat_t13.txt, clock_insertion_t13.txt, pin_latency_t13.txt
   * - t13e
     - top
     - t13's ECO output with one more pass of the final phase's six sessions, route, fill and GDS, by hand in the working build (the close phase of d3c5625); SIGNOFF PASS (29 checks, third run, after the partition's own run in the checkout; the first two failed levels for want of it)
     - +2.0 (signoff), flat +5.0
     - 0 (signoff)
     - +9.9 ps, both modes at SS, TT and FF (signoff); flat +2.8 ps func at FF, -3.3 ps ring at FF, -14.1 ps shift at SS (scan_in)
     - 
     - routing, DRC and LVS pass
     - 53,348
     - 8,716 (cell area, signoff)
     - flow_t13.rst, signoff_t13e.txt, flat_t13e.txt, clock_insertion_t13e.txt, clock_insertion_t13e_cause.rst, clock_groups_t13e.txt
   * - t14
     - both
     - release run: make signoff in t13's clean clone at a0cf4f2 (7 threads); stages up to the top's route up to date from t13, the top's ECO in four phases (13,378 s), final DEF and netlist identical to t13e's; SIGNOFF PASS at both levels (partition 28 checks, top 30)
     - +2.0 (signoff), flat +5.0; partition +34.7
     - 0 (signoff)
     - +9.9 ps, both modes at SS, TT and FF (signoff); partition +12.9 ps; flat +2.8 ps func at FF, -3.3 ps ring at FF, -14.1 ps shift at SS (scan_in)
     - 
     - routing, DRC and LVS pass at both levels
     - 53,348
     - 8,716 (cell area, signoff)
     - flow_t14.rst, signoff_t14.txt, checks_t14.txt
   * - t13 gated A
     - top
     - script trees of two levels below the data gates, delay ahead of the gate taps; tree stage and global route (no repair) from t13's placement
     - +0.7 tree, -200.2 global route before repair (estimated)
     - -161.1 at global route
     - not repaired
     - none
     - not routed
     - 53,348
     - not read
     - gated_tree_r1.rst
   * - t13 gated B
     - top
     - A with ICGx8DC data gates; tree stage and global route (no repair)
     - +0.4 tree, -65.0 global route before repair (estimated)
     - -10.9 at global route
     - not repaired
     - none
     - not routed
     - 53,348
     - not read
     - gated_tree_r1.rst
   * - t13 gated C
     - top
     - B with a gate copied beside each register clump; tree stage and global route (no repair)
     - -2.0 tree, -129.5 global route before repair (estimated)
     - -37.0 at global route
     - not repaired
     - none
     - not routed
     - 53,348
     - not read
     - gated_tree_r1.rst
   * - t13 gated D
     - top
     - the tree builder's gated trees with B's gates and tap delay; tree stage and global route (no repair)
     - -12.6 tree, -86.8 global route before repair (estimated)
     - -8.5 at global route
     - not repaired
     - none
     - not routed
     - 53,348
     - not read
     - gated_tree_r1.rst
   * - t13 gated E
     - top
     - C with a split bank's clock pin on its nearest gate; tree stage and global route (no repair)
     - -1.2 tree, -142.0 global route before repair (estimated)
     - -74.6 at global route
     - not repaired
     - none
     - not routed
     - 53,348
     - not read
     - gated_tree_r1.rst
   * - t14 divider netlist
     - both
     - make sim-divider-netlist on release run t14's routed netlists (the top and four partition copies), 4 seeds; and once on a testbench copy that reads one partition's half flop uninverted
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - divider_netlist_t14.rst (DIVIDER PASS at every seed; the bad copy fails every seed)
   * - t15c
     - top
     - make signoff (RUN_NAME=t15c) on the release's RTL in a copy of t14's build folder, the fourth clock structure; top's placement, tree, route and ECO to its close phase, stopped with the session (no sign-off)
     - +0.1 global route (repaired, estimated); -65.3 routed before the ECO
     -
     - -1.8 global route
     - none
     - 1 (M4 spacing at data bank 3) after routing
     - 53,348
     -
     - clock_structure4_r1.rst, clock_groups_t15c.txt (top flops 534.3 to 631.7 ps after the clock phase, 152 over 595 ps)
   * - t15c-x
     - top
     - the ECO's clock phase alone with the corrected edits (acd1919), from t15c's routed database, in a work folder of its own
     - -59.0 (extracted, before repair)
     -
     - +7.5
     -
     - 1 (the same) after the phase's routing
     - 53,348
     -
     - clock_structure4_r1.rst, clock_groups_t15c.txt (top flops 506.0 to 588.1 ps, skew 85.1 ps, estimated)
   * - t16
     - both
     - make signoff (RUN_NAME=t16) at main's head (4f7320b) on the head's partition and routed top; the ECO stopped in its clock phase's third routing round (DRT-1231) and in its repair phase's first session (an output port among the slew violators), each fixed and resumed by a session-local driver from the finished stage
     - partition +18.0 (SIGNOFF PASS); top -79.0 (sign-off and flat, free-list sum)
     - top -0.301
     - partition +8.8; top +9.9; flat every hold passes
     -
     - 0 after the ECO; sign-off DRC passes
     - 36,616 (partition), 53,445 (top)
     - 8,872 (top cells)
     - flow_t16.rst, signoff_t16.txt, checks_t16.txt, eco_clock_t16.txt (clk_core flops up to 590.4 ps, SRAM pins 556.3 ps, skew 111.3 ps)
   * - t17
     - both
     - make signoff (RUN_NAME=t17, 10 threads) at 85b7574, the RTL with the seven mends, from an empty build folder; the partition routed and signed off, the top placed, the rest unfinished
     - partition -20.2 (sign-off, u_sched deficit update); top -2.7 at placement
     - partition -0.037
     - partition +11.2
     -
     - partition 0, sign-off DRC passes
     - 40,013 (partition), 54,905 (top)
     - 6,774.2 (partition cells)
     - flow_t17.rst, signoff_port_t17.txt, targets_t17_place.txt (partition 61.8%, top 55.2%)
   * - t18
     - partition
     - make port-views (5 threads) and signoff run in a clean clone of bafde6b, the scheduler's deficit update kept as registered debts
     - +14.8 (sign-off)
     - 0
     - +20.6 at FF
     -
     - 0, sign-off DRC passes
     - 39,993
     - 6,676.1 (cells)
     - flow_t17.rst, signoff_port_t18.txt
   * - t19
     - both
     - make signoff (RUN_NAME=t19, 10 threads) from an empty build folder, the partition at d33cac1 (the rewritten scheduler), the top again from its floorplan at 003f109 (egr_credit's pin moved); partition SIGNOFF PASS at 29d3004, the top in its flow when recorded
     - partition +12.5 (sign-off); top -35.4 at the tree (estimated)
     - 0 (partition)
     - partition +17.8 at FF
     - partition 0
     - partition 0, sign-off DRC passes
     - 37,927 (partition)
     - 6,493.3 (partition cells)
     - flow_t19.rst, signoff_port_t19.txt, port_units_t19.png (partition utilization 59.0%)
   * - t20
     - both
     - make port-views and the top's stages (RUN_NAME=t20, 10 threads) from an empty build folder, the partition at cb8575a (the scheduler's second lap); the top's first placement at cb8575a missed the free count's sum, and the top started again from synthesis at dd7c2a6; its ECO with the repeaters session (5f5b4f3) and the patch phase (15f7275); SIGNOFF PASS at both levels (partition 28 checks at 15f7275, top 29 at f07523d)
     - partition +17.7, top +0.9 (sign-off; the top's on an SRAM path, estimate); top -212.0 at the first placement (estimated)
     - 0 (both)
     - partition +17.8 at FF, top +7.1
     - 0 (both)
     - 0 (both), sign-off DRC passes
     - 38,108 (partition), 55,012 (top)
     - 6,550.6 (partition cells), 9,132.4 (top cells)
     - flow_t20.rst, signoff_port_t20.txt, signoff_port_t20_final.txt, signoff_top_t20.txt, signoff_top_t20_final.txt, checks_t20.txt, port_units_t20.png, top_units_t20.png (partition utilization 59.7%, top 55.2%)
   * - bench r1
     - top bench
     - 11 runs
     - 
     -
     -
     -
     -
     -
     - 7 of 11 passed
     - bench_r1.rst
   * - bench r2
     - top bench
     - 11 runs
     -
     -
     -
     -
     -
     -
     - 11 of 11, 88 of 88 over 8 seeds
     - bench_r1.rst
   * - bench r3
     - top bench
     - 11 runs
     -
     -
     -
     -
     -
     -
     - 11 of 11, 71 of 72 over 12 seeds
     - bench_r3.rst
   * - model r1
     - protocol
     - both models
     -
     -
     -
     -
     -
     -
     - no error found
     - model_r1.rst
   * - bench strict r1
     - top bench
     - strict run, seeds 1 to 60, random starts 1 to 40
     -
     -
     -
     -
     -
     -
     - 200-cycle bound: 58 of 60 and 38 of 40; the added check: 60 of 60 and 40 of 40
     - bench_strict_r1.rst
   * - mutant half r1
     - top bench
     - clk_half-inverted partition, 12 runs at starts 1 to 5, without assertions
     -
     -
     -
     -
     -
     -
     - survives (59 of 60, as the real RTL); no interface rule catches it at the pins
     - mutant_half_r1.rst
   * - mutant alloc r1
     - top bench
     - allocator bank count bit 0 inverted, 12 runs and workload seeds 1 to 100, without assertions
     -
     -
     -
     -
     -
     -
     - survives the 12 runs; 5 of 100 workload seeds fail against it, none on the real RTL
     - mutant_alloc_r1.rst
   * - formal wr_alloc r1
     - allocator
     - bank count proof, k-induction at depth 3 (yices)
     -
     -
     -
     -
     -
     -
     - proven; fails on the bank-count mutant
     - formal_wr_alloc_r1.rst
   * - checks arming r1
     - both benches
     - every unit's assertions arm after 24 edges of reset; 12 runs at random starts 1 to 40, eight copies with a broken check, unit benches
     -
     -
     -
     -
     -
     -
     - 12 of 12 and 11 of 11; 478 of 480 at random starts (strict at 4 and 39); each broken copy fails
     - checks_arming_r1.rst
   * - bench port r1
     - partition bench
     - 12 runs, handshake added to designs/itm_port.json; the partition's mutant check
     -
     -
     -
     -
     -
     -
     - 12 of 12; mutants 26 of 30 and 18 of 20, the clk_half-inverted mutant still survives
     - bench_port_r1.rst
   * - mutant alloc r2
     - top bench
     - banks run ends with two seeded workloads (seeds 12 and 44, chosen against the bank-count mutant); mutant checks and coverage at both levels
     -
     -
     -
     -
     -
     -
     - mutant caught from the check's start; top 27 of 30 and 20 of 20; from run seeds 1 to 20 caught 2 and 3 times
     - mutant_alloc_r2.rst
   * - mutant alloc r3
     - top bench
     - a scoreboard of cells in use per data bank, from the data SRAM models, holding every bank choice to the preference rule; the real RTL in the 12 runs at 60 starts; the count mutant and two others
     -
     -
     -
     -
     -
     -
     - real RTL 718 of 720 (the two misses are the strict item); bank-6 mutant fails 9 of 12 runs, banks from all 60 starts; mutant check 27 of 30 and 20 of 20
     - mutant_alloc_r3.rst
   * - ci r1
     - both benches, flow to placement
     - CI with the partition's mutant check, flow and source checks in two lanes; a copy without the partition's drr run
     -
     -
     -
     -
     -
     -
     - 19 of 19 steps pass from a clean clone in 13 min 59 s (15 cores) and 13 min 39 s (8 cores); partition 26 of 30 and 18 of 20; the copy fails CI at 24 of 30
     - ci_r1.rst
   * - mutant half r2
     - top bench
     - the edge at which a core reset lowers macN_ready, measured in both clk_half phases and checked in every run; the real RTL, the clk_half-inverted copy and two other broken copies; the partition's mutant check
     -
     -
     -
     -
     -
     -
     - real RTL 12 of 12 (119 of 120 at random starts, the strict item); clk_half inverted fails 6 of 12; mutants 26 of 30 and 18 of 20
     - mutant_half_r2.rst

Own checks, each seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failed on
   * - ``scripts/sim_divider.sh``
     - pass, 4 seeds, 3 releases each
     - partition 3's start delayed one cycle (copies differ from the MAC)
   * - ``scripts/sim_fourstate.sh``
     - pass, 12 cells out, no unknown control output
     - the egress sequence counter without its reset (unknown egr_meta)
   * - ``scripts/check_floorplan.py``
     - pass on p3 and t1
     - a partition configured for M7 (``tests/cases/port_config_wrong_layer.mk``)
   * - ``make model``
     - pass
     - forwarding from the link-write queue removed

A clean checkout ran ``bash .ci/run`` with an empty HOME in 21 minutes on this
machine (8 flow threads). All steps passed but the two early sign-off steps,
whose verdicts were SIGNOFF PARTIAL at both levels but were judged on the line
that make printed after them; the script was fixed and the run repeated.
