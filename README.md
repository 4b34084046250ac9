# Leech-ITM

Leech-ITM is one ingress slice of a 128 x 100GbE top-of-rack switch, built in
ASAP7 at 900 MHz. Four MAC ports write 32-byte cells into a shared buffer of
2,048 cells, two cells per core cycle, and one egress port sends one cell per
core cycle to the scheduler, so the slice is 2:1 oversubscribed. Each port
keeps eight priority queues as four interleaved linked lists in shared link
memory, admits cells by a dynamic threshold, and serves its queues by strict
priority and deficit round-robin. The port partition `itm_port` is hardened
once and placed four times under the top `itm_top`, which holds 8 data banks
(`fakeram7_256x256`), 8 link banks (`fakeram7_256x32`), the crossbars, the
free lists, the port arbiter and the ring head.

![Top level layout](runs/top_units_t11f.png)

The routed top of run t11f (t11 after the timing ECO), registers coloured by unit (`scripts/layout_units_png.tcl`):
the link controller green, the write crossbar yellow, the free lists cyan,
the write allocator magenta, the read crossbar red, the ring head dark green
and the register file purple. The four partitions are stacked on the west
edge, then the west channel, the link-bank column and the two data-bank
columns around the spine. The partition's picture of run p8 is
runs/port_units_p8.png (ingress green, queues yellow, statistics cyan,
retiming magenta, admission red, registers dark green, ring node purple).

## Status

**Both levels give SIGNOFF PASS in the working checkout (partition p8, top
t11h). The top's signed-off layout was not built by one `make signoff` (its
ECO ran partly by hand), and the project's own flat-timing and
clock-insertion checks still fail, so release 1.0 is not declared.**

The partition was rebuilt as run p8 (SLVT clock tree, 25 ps of hold margin in
its flow, frozen outline) and gives SIGNOFF PASS with 27 checks passing,
setup +34.7 ps and hold +12.9 ps, recorded with `--record`
(runs/signoff.csv). A clean clone at 857b2f0 rebuilt it with `make` to the
same layout (its `6_final.def` is byte-identical to p8's) and its sign-off
there gave SIGNOFF PASS with 27 checks (the lock check is N/A in a clone
outside the working tree). The same clone then built the top through its
route to t11's layout again (the same 1,165,940 um of wire and the same
single router violation).

The top gives SIGNOFF PASS in run t11h, with 29 checks passing and its
figures recorded with `--record`, and again with 30 checks, the record check
among them, in a plain run after the figures were committed
(runs/signoff_t11h.txt): setup +1.0 ps, hold
+9.2 ps in both modes at SS, TT and FF, port skew, clock-pin slew (54.8 ps at
TT against 60), slew, capacitance, routing, DRC, LVS and IR drop (1.40%
against 1.7%) all pass. t11h is run t11 (flow at 49d4085, RTL at 9d4f3e6,
partition p8) with the timing ECO, whose clock and repair phases ran through
`make top-eco` in the working build (t11e) and whose final phase then ran
three times by hand, with the ECO scripts of f215154 (t11f), 27d5b41 (t11g)
and 87206fa (t11h), each time on what it found (runs/eco_t11_r2.rst). The
committed `make top-eco`, which `make signoff` runs after the top's route,
does the three phases once with the scripts of 87206fa; it has not been run
in that form, so t11h is not yet reproduced from committed files by make. Figures
below are from t11h unless a run is named.

The ECO first edits the clock on the routed wires (`flow/itm_top/eco_clock.tcl`):
the tree stage had balanced the trunk's taps on estimated wires, and on t11's
routed wires their register means came at 480 to 612 ps, the egress registers
at the die's east edge 70 ps after the rest of their tap and the credit
registers 95 ps before. A new feed for the late leaves, split slow leaves and
delay buffers added to or taken from each tap brought the taps to 563 to
584 ps; then come slew and capacitance sizing, setup repair and hold repair,
one corner and mode a session on extracted wires, and a final phase on the
routes that the repairs made. The first final phase (t11f) left setup at -28.6 ps, since a port
touch-up delayed a whole leaf and with it the link queue's `read_index`
registers; that step now moves only the port registers (t11g, setup +1.2 ps).
The last two clock pins over the slew limit sat on nets that the leaf split
passed over; they now get a buffer each (t11h). 

Against t11, sign-off on t11h reads setup +1.0 ps (t11 -66.3), hold +9.2 ps
(t11 -69.3 ps func and -78.2 ps shift at FF), port skew passing (t11 105 ps
against 55.5), no clock pin over 60 ps at TT (t11 28) and no slew miss (t11
22). Flat timing still fails: setup -51.6 ps from the port
arbiter into partition 3, where the partition's abstract reads a pass, and
small hold misses at the ring inputs and two `scan_in` pins
(runs/flat_t11h.txt). The top's clk_core registers are clocked
at 453 to 660 ps and the partitions' at 464 to 521 ps (flat, slow corner), and
clock insertion passes 6 of its 8 checks.

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV | partition +34.7 ps (p8); top +1.0 ps (signoff); flat -51.6 ps (into partition 3, which the partition's abstract passes) | p8, t11h |
| Hold at FF, both modes | partition +12.9 ps (p8, signoff's worst hold); top +9.2 ps, both modes at SS, TT and FF (signoff); flat +4.9 ps func and -19.4 ps shift at FF | p8, t11h |
| Ingress 2,000 and egress 1,000 cells per kcycle | 2000 and 1000, RTL and both netlists (gatesim passes at both levels) | p8, t11 |
| Insertion 595 ps (clk_core flops, SRAM pins), 714 ps (divided flops) | partitions' flops up to 521 ps, top's up to 660 ps (behind data bank 2's gate); SRAM pins up to 570 ps pass; clk_half up to 634 ps and clk_qtr up to 621 ps pass | t11h |
| Skew 100 ps in each domain, across both levels | clk_half 57, clk_qtr 74, clk_ring 56 ps pass; clk_core 207 ps | t11h |
| Dequeue loop within 6 cycles | head slot written at edge 5 | t11 |
| SLVT at most 28% of cells | 5.0% over the hierarchy | t11 |
| Utilization 58% partition, 52% top | 56.8%, 54.7% (the frozen outline with the larger RTL) | p8, t11 |
| Channels at most 12 um, outline about 1:1.6 | 8.67 um, 1.59 | t11 |
| Routing layers, DRC, LVS | partition clean; top clean (routing, DRC, LVS pass) | p8, t11h |
| IR drop 0.8% partition, 1.7% top | 0.23% / 0.28%; top 1.40% (400 bump points a rail, an assumed 25 um array) | p7, t11h |
| Mutants 26/30 and 14/20 | partition 26/30, 18/20; top 26/30, 20/20 | p7, t11 |
| Coverage 90% of lines and branches | 99.7% / 99.0% partition (p5), 98.9% / 98.0% top | p5, t11 |
| Scan shift through every chain | pass on both routed levels | p7, t11 |
| Ten divider outputs on one clk_core edge; no unknown control output after reset | pass, pass | `sim-divider`, `sim-fourstate`, t11 |

## RTL freeze

The RTL was frozen at commit 37a2fa6. Later RTL changes need a reason from a
report, a review finding or a failing test, and the runs record that gives
it. These have been made since, all in the top:

| Commit | Change | Reason |
|---|---|---|
| 3612ce7 | Link controller's forwarding search, one-step lookup (DR-27) | flat timing of run t4, -241 ps |
| a7af511, 7299177 | Link-write hold from a forecast two edges ahead, 20-entry spill queue (DR-22) | `make sim-link-worst` lost link writes with 8-entry queues |
| 10f29ee | Allocator prefers banks with prefetched pointers and fewer cells in use (DR-24); the top's assertions arm after 24 core edges of reset | workload seed 6 gave 1,994 cells per kcycle; random start 14 tripped `deq_follows_grant` before reset |
| 9d4f3e6 | Link controller: the spill queue a ring with a head register instead of a shift register, registered match and live bits for the refill lookup | run t9 at placement: spill queue -126 ps, refill word -75 ps (runs/flow_t9.rst) |

The RTL is frozen again at this last change. It has passed `make sim-link-worst`
(and its four broken copies), `make formal` (the link queue's proof now on z3,
since yices did not finish its base case), the top bench and the four-state
simulation, and it was placed and routed in run t10 (to global
routing) and t11 (to GDS, SIGNOFF FAIL at sign-off). The partition's RTL has not changed
since 37a2fa6.

The outlines are frozen in each level's configuration
(`flow/itm_port/outline.mk`, `flow/itm_top/outline.mk`), as
`flow/scripts/outline.py` computed them at the freeze (partition from run p6's
netlist, top from t4's); `make outline` prints what the script gives for the
current netlists. They hold the specification's die-area goals.

| Level | Die (um) | Core (um) | Die area (um2) | Goal (um2) |
|---|---|---|---|---|
| `itm_port` | 107.028 x 88.290 | 104.868 x 86.130, from (1.080, 1.080) | 9,449.5 | 9,450 |
| `itm_top` | 252.342 x 401.220 | 248.022 x 396.900, from (2.160, 2.160) | 101,244.7 | 101,250 |

## Closed and open

Closed:

- Specification, interface and design review table (doc/), with every serious finding naming its test or run. DR-22, DR-24, DR-25 and DR-27 are fixed; DR-23 is proven by `make formal`; the link queue's one-step lookup (DR-27) is proven against the walk it replaced. DR-22's design was worked through once more from the requirements, specification and interface alone, and the points found were settled in the documents and the bench (`make sim-link-worst` now also refuses four broken copies).
- The partition: SIGNOFF PASS in run p8 (27 checks, hold +12.9 ps, more than the 4 to 6 ps by which flat timing has read a block's hold worse than alone), and again with the present bench and RTL after t11 (28 checks; the top's levels check, which had failed on t11 because the partition's report predated the link controller's last change, then passes).
- Both levels from RTL to GDS by `make signoff` from a clean checkout (p7, t8); the partition again from a clean clone at 857b2f0, to p8's layout byte for byte. The top passed 24 checks in t8 and t11, and gives SIGNOFF PASS (29 checks) in t11h (working checkout), among them routing, electrical, DRC, LVS, rtl, equiv, gatesim, mutants, coverage, goals and IR drop.
- The timing ECO scripted as a stage of `make signoff` (`make top-eco`): clock edits on the routed wires, then slew, capacitance, setup and hold repair one corner and mode a session with extracted wires, each phase routed incrementally. Its phases, run on t11 (the first two by make, the final one three times by hand while the scripts changed), closed setup, hold in every mode and corner, port skew, clock and data slew and routing: t11h, SIGNOFF PASS (runs/eco_t11_r2.rst).
- The top's clock structure: a trunk placed from the floorplan with its taps balanced after the tree (the specification, Clock tree implementation; runs/clock_trunk_r1.rst). Routed in t11, it passes the divided clocks' insertion and every divided skew, and brings the top's clk_core registers to 453 to 660 ps (t8: 504 to 872 ps).
- The top's floorplan after t9 and t10: a wider west channel and closed partition gaps, with which global routing converged in 13 minutes (runs/flow_t11.rst).
- Shift-mode timing the flow can see: the flow and flat timing read a sequential Liberty without the clock gates' `when` conditions (`flow/scripts/icg_liberty.sh`, seen to refuse a Liberty with none).
- Frozen outlines in each level's configuration, within the specification's die-area goals.
- Hand-off: `make handoff` (GDS, slice LEF, the top's Liberty at SS and FF, netlists, SPEF, SDC, manifest) and `make pin-latency`, both run on t8 and seen to fail on a wrong input (doc/integration.rst, runs/pin_latency_t8.txt).
- Top bench: assertions arm after 24 core edges of reset (random start 14 passes). The partition's `clk_half`-inverted mutant was run against `half_edge_phase` and `make sim-divider`: both fail on it (signoff/pending, half_inverted_mutant).
- Own checks, each seen to fail once on a bad input: scan shift, flat timing with the ratio-domain report, clock insertion and skew, targets, divider start, four-state reset, free-list, link-queue and allocator-count proofs, floorplan.
- CI (`bash .ci/run`) passes from a clean checkout with an empty HOME (last run at 8f854b7: 18 steps, 17 min 43 s, beside a routing run; the commits after it change documents and records only).

Open, each in signoff/pending with its figure:

- `make signoff` with the ECO from a clean checkout: not run. The signed-off t11h came from `make top-eco`'s first two phases and its final phase run three times by hand while the ECO scripts changed (runs/eco_t11_r2.rst); the committed `make top-eco` has not been run through. A clean clone at 857b2f0 reproduced p8 and t11's route; the ECO has not run there.
- Clock insertion (t11h): clk_core flops up to 660 ps against 595 (the data gates' trees, 589 to 627 ps on average, which the ECO leaves alone), clk_core skew 207 ps across the hierarchy (data bank 4's clock pin at 453 ps, the partitions at 464 to 521 ps).
- Flat timing (t11h): setup -51.6 ps from the port arbiter into partition 3, where the partition's abstract passes and sign-off therefore passes it (the abstract and flat timing disagree on the partitions' grant, deq and mac_in pins); hold -7.0 ps at the ring inputs and -36.8 ps (SS) and -19.4 ps (FF) at two `scan_in` pins.
- `flow/itm_top/backend.mk` still sets `ITM_SRAM_TAP_TOLERANCE`, which no script reads since the SRAM-tap step left the ECO; the file is an input of the top's tree and route stages, so it is left until the top is run again from the tree.
- The top's utilization is 54.7% against the specification's 52%: the outline is frozen at the die-area goal and the RTL grew (53,348 synthesized cells against 46,245 in t8).
- Workload seeds: 597 of seeds 1 to 600 pass after DR-24's fix; seed 488 gives 1,999 cells per kcycle, and seeds 165 and 176 lose cells to the link-write hold.
- Bench: the strict run's 200-cycle bound on queue-7 waits fails at seeds 54 and 55 and random starts 4 and 39. The waits come from bursts of queue-7 traffic served round-robin as the interface prescribes, and the specification bounds no such wait, so the bound misstates it; it stays in, beside a check of 4 egress cycles for each cell ahead that passes at 60 seeds and 40 starts (runs/bench_strict_r1.rst). The other units' assertions still arm on any low reset level.
- A new mutant survives the top's bench in t11: bit 0 of the allocator's cell count of a bank inverted (`rtl/top_wr_alloc.sv:251`), which steers only the bank preference of DR-24. It shows at the pins only at 5 of 100 workload seeds, and the bench does not reach inside the design (runs/mutant_alloc_r1.rst). The specification's counting rule is now proven on the allocator by `make formal`, and the proof fails on this mutant (runs/formal_wr_alloc_r1.rst).
- Three further mutants survive the top's bench (26 of 30 and 20 of 20 caught in t11, 27 of 30 in t8). No check at the pins that would catch them has been found; for the timer bit the argument below rests on a count of cycles, not a proof. A bench check (operations 0 and 3 answered with status 3 during a core reset, as the interface states) catches none of them. The retime launch toggle inverted (`u_port2`) changes no pin: the toggle is read only at the `half_middle` edges, where the inverted flop gives the same value as long as the partition's reset ends an even number of core edges after `div_start`, and the top's reset sequence always ends it at edge 25 after the start at edge 11 (14 edges). The ring-node timer bit stuck at 1 shortens only the node's own time-out, from 24 to about 8 `clk_ring` cycles after the request. The acknowledge always comes within about 5, so only the status-2 answer to an access that met a core reset leaves earlier, with the same status and well inside the interface's 64 cycles. The clock-mux input inverted in the top's divider acts only with `test_mode` high, and the RTL has no scan chains to shift.
- Six mutants survive the partition's bench (26 of 30 and 18 of 20 caught). Five change no pin. The `half_bytes` sum read at `rtl/port_stats.sv:67` is always zero there, because every edge without a snapshot follows one that cleared it. The misdirected reset write of queue 6's dequeue sum leaves a stale sum that reaches the counters for one `clk_qtr` cycle after the reset, while STAT_SELECT still holds its reset value, which counts only enqueued and dropped cells. `half_edge` stuck at 1 on the input data register only adds loads that the next `half_edge` load overwrites before the `half_middle` copy reads it. `rst_half_n` stuck at 1 on the enqueue sums lets them run through the reset, where the first snapshot edge clears them and no event follows. The ring state bit acts only when a request reaches the node while its previous acknowledge is still high, which one request at a time and the specified clocks do not allow by a count of cycles (not a proof). The sixth, the partition's `clk_half` inverted, is caught by `half_edge_phase` (fails at 25 ns) and by `make sim-divider` (all 4 seeds), which the mutant check does not run. At the pins it moves only the cycle in which `macN_ready` reacts, never the edge, so the interface's rule on the MAC pins' edges, which the bench checks, does not catch it, and the interface has no rule that would (runs/mutant_half_r1.rst).
- `flow/scripts/pre_grt.tcl`'s clock-layer setting changed little in the partition (the specification, Clock tree implementation).
- Both levels are above the planned cell counts (partition 36,460 against 24,000; top 53,348 against 18,000 after the RTL changes above).

## Using it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Xvfb (for the layout
pictures), rumur (for `make model`) and the machine's `signoff` command, which
is the project's sign-off and must be installed. `build/` is created by the
flow; a link to a cache folder is fine.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: `make ci` after installing what it uses |
| `make signoff` | Both levels from RTL to GDS, `signoff run` on both, and the own checks below; stage times in `build/signoff/stage_times.txt` |
| `make port-route`, `make port-views`, `make top-route` | Flow stages; each reruns when the content of its inputs changes |
| `make top-eco` | The top's timing ECO on its routed database (clock edits, then repair, each phase routed), then fill, report and GDS; `make signoff` runs it |
| `make handoff`, `make pin-latency` | Hand-off views with a manifest in build/handoff, and the port registers' clock latency at SS and FF |
| `make outline` | What `flow/scripts/outline.py` gives for the current netlists (the outlines themselves are frozen) |
| `make bench`, `make coverage` | `signoff` bench and coverage checks |
| `make flat-timing`, `make clock-insertion`, `make check-targets` | Flat timing with the ratio-domain report, insertion and skew across both levels, and the targets `signoff` does not measure |
| `make sim-scan`, `make sim-divider`, `make sim-fourstate` | Scan shift through every chain, divider start, four-state reset |
| `make formal`, `make sim-free-list`, `make sim-link-worst` | Free-list proof and collision case (DR-23), the link queue's lookup and the allocator's bank count, link-write queue worst case and hold (DR-22), each also run on broken copies that must fail |
| `make power-sources` | Bump feed points for the top's IR-drop analysis, spliced into signoff/itm_top.toml |
| `make model` | Murphi models of the buffer manager (outside CI) |

Documents: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst) and integration notes
(doc/integration.rst). Run records and the runs table are in runs/.
