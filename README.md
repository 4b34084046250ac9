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

![Top level layout](runs/top_units_t8.png)

The routed top of run t8, registers coloured by unit (`scripts/layout_units_png.tcl`):
the write crossbar green, the link controller yellow, the free lists cyan,
the write allocator magenta, the read crossbar red, the ring head dark green
and the register file purple. The four partitions are stacked on the west
edge, then the west channel, the link-bank column and the two data-bank
columns around the spine. The partition's picture of run p8 is
runs/port_units_p8.png (ingress green, queues yellow, statistics cyan,
retiming magenta, admission red, registers dark green, ring node purple).

## Status

**The partition is signed off; the top is not.** The partition was rebuilt
as run p8 (SLVT clock tree, 25 ps of hold margin in its flow, frozen outline)
and gives SIGNOFF PASS with 27 checks passing, setup +34.7 ps and hold
+12.9 ps, recorded with `--record` (runs/signoff.csv). It was built in the
working checkout, not from a clean one. The top's last signed-off layout is
still run t8 (SIGNOFF FAIL, 24 checks passing, runs/signoff_r4.rst).

Since t8 the top has changed in three ways, and run t9 is the first to carry
all of them:

- RTL: DR-22 is fixed (the link-write hold now comes from a forecast two
  edges ahead, with a 20-entry spill queue; `make sim-link-worst` passes at
  the real depth), DR-24 is fixed in the allocator, and the top's
  assertions no longer arm before reset (random start 14). See RTL freeze.
- Clock: the tree builder's single tree is replaced by a trunk placed from
  the floorplan, with taps balanced after the tree (`clock_trunk.tcl`,
  `clock_balance.tcl`; the specification, Clock tree implementation;
  runs/clock_trunk_r1.rst). On t8's placement the tree stage went from a
  latest register at 813 ps to sinks from 474 to 520 ps (estimated).
- The flow times the registers behind the clock gates in shift mode: it
  reads a copy of the kit's sequential Liberty without the gates' `when`
  conditions, generated at run time by `flow/scripts/icg_liberty.sh`.

Run t9's tree stage (its own placement, slow corner, estimated) gave a
balance target of 558 ps and sinks from 498 to 626 ps, worse than the trial on
t8's placement: about 580 of the link controller's registers (most of the new
spill queue) were placed in the MAC strip west of the partitions and in the
gaps between them, far from their taps and from the link banks. Setup after
the tree's repair was -70.9 ps on 69 endpoints (the link controller's refill
word and spill queue), and the hold repair at FF put in 10,908 buffers in
func and 4,300 in shift: the data banks hang on a free-tree leaf whose
arrival at FF came about 44 ps after their gated write-data registers. These
are the next steps (Open, below). Global routing's overflow stopped falling
(1,015 GCells after 15 iterations, in the west channel and the spine at y 100
to 200 um), and t9 was stopped there (runs/flow_t9.rst).

Run t10 (flow at da35f67, RTL at 9d4f3e6) has the link controller restructured
for 900 MHz and the data banks clocked from their gates' inputs again. At
placement setup was +27.8 ps with ideal clocks (t9: -126 ps); after the tree's
repair setup was met (estimated), and hold repair at FF put in 2,079 buffers in
func and 4,245 in shift (t9: 10,908 and 4,300). Its tree stage gave a target of
533 ps and sinks from 454 to 588 ps, spread by the spill queue's registers,
which were again placed in the MAC strip and the partition gaps. Global
routing's overflow fell to 176 GCells after 10 iterations and to none after
30 (64 minutes; t9: 1,015 after 15). With global-route parasitics, though,
setup read -654 ps at `u_port0/wr_resp_ptr[3]` with 1,836 failing endpoints,
and -559.6 ps on 620 after that stage's repair. The worst path
(runs/flow_t9.rst) is one unbuffered 157 fF net from an allocator register in
the north spine to partition 0's pin (1,071 ps of wire), clocked late because
the north trunk hubs' nets are much slower on their global routes (121 and
81 ps) than the placement estimate. t10 was not
routed further before this stop. Taps for those registers (commit
7f45e4a, after t10's tree stage) give sinks from 487 to 530 ps on t10's
placement (estimated); no run has routed them yet.

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV | partition +34.7 ps (p8); top -78.8 ps (342 endpoints, signoff), flat -95.1 ps; t7e -52.1 ps | p8, t8, t7e |
| Hold at FF, both modes | partition +12.9 ps (p8, signoff's worst hold); top -146 ps func, -185 ps shift (-190 ps at SS; routed clock spread); t7e -36 ps func, -128 ps shift (-147 ps at SS) | p8, t8, t7e |
| Ingress 2,000 and egress 1,000 cells per kcycle | 2000 and 1000, RTL and both netlists (gatesim passes at both levels) | p7, t8 |
| Insertion 595 ps (clk_core flops, SRAM pins), 714 ps (divided flops) | partitions' flops up to 653 ps, top's up to 872 ps, SRAM pins up to 748 ps (t7e: 581 ps, passes); divided up to 800 ps | t8, t7e |
| Skew 100 ps in each domain, across both levels | clk_half 75, clk_ring 47 ps pass; clk_core 430, clk_qtr 110 ps | t8 |
| Dequeue loop within 6 cycles | head slot written at edge 5 | t8 |
| SLVT at most 28% of cells | 4.1% over the hierarchy | t8 |
| Utilization 58% partition, 52% top | 56.8%, 52.8% | p7, t8 |
| Channels at most 12 um, outline about 1:1.6 | 8.67 um, 1.59 | t8 |
| Routing layers, DRC, LVS | partition clean; top routing clean, LVS and DRC pass | p7, t8 |
| IR drop 0.8% partition, 1.7% top | 0.23% / 0.28%; top 1.27% (400 bump points a rail, an assumed 25 um array) | p7, t8 |
| Mutants 26/30 and 14/20 | partition 26/30, 18/20; top 27/30, 20/20 | p7, t8 |
| Coverage 90% of lines and branches | 99.7% / 99.0% partition (p5), 99.5% / 99.1% top (t8) | p5, t8, CI |
| Scan shift through every chain | pass on both routed levels (the top's with the trace bound of 044e439) | p7, t8 |
| Ten divider outputs on one clk_core edge; no unknown control output after reset | pass, pass | `sim-divider`, `sim-fourstate` |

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
simulation, and a synthesis of the top with an unplaced timing estimate; it
has not been placed or routed yet. The partition's RTL has not changed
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
- The partition: SIGNOFF PASS in run p8 (27 checks, hold +12.9 ps, more than the 4 to 6 ps by which flat timing has read a block's hold worse than alone).
- Both levels from RTL to GDS by `make signoff` from a clean checkout (p7, t8). The top passed 24 checks in t8, among them routing, DRC, LVS, rtl, equiv, gatesim, mutants, levels, goals and IR drop (1.27% against 1.7%).
- The top's clock structure: a trunk placed from the floorplan with its taps balanced after the tree (the specification, Clock tree implementation), judged at the tree stage on t8's placement (runs/clock_trunk_r1.rst).
- Shift-mode timing the flow can see: the flow and flat timing read a sequential Liberty without the clock gates' `when` conditions (`flow/scripts/icg_liberty.sh`, seen to refuse a Liberty with none).
- Frozen outlines in each level's configuration, within the specification's die-area goals.
- Hand-off: `make handoff` (GDS, slice LEF, the top's Liberty at SS and FF, netlists, SPEF, SDC, manifest) and `make pin-latency`, both run on t8 and seen to fail on a wrong input (doc/integration.rst, runs/pin_latency_t8.txt).
- Top bench: assertions arm after 24 core edges of reset (random start 14 passes). The partition's `clk_half`-inverted mutant was run against `half_edge_phase` and `make sim-divider`: both fail on it (signoff/pending, half_inverted_mutant).
- Own checks, each seen to fail once on a bad input: scan shift, flat timing with the ratio-domain report, clock insertion and skew, targets, divider start, four-state reset, free-list and link-queue proofs, floorplan.
- CI (`bash .ci/run`) passes from a clean checkout with an empty HOME (last run at 49d08cf: 18 steps, 23 min 12 s; the commit after it changes records only).

Open, each in signoff/pending with its figure:

- Top timing, clocks and electrical: t8's figures stand (setup -78.8 ps, hold -146 ps func and -190 ps shift, port skew 132 ps, 173 slew misses). Run t9 carries the new RTL and clock structure; at its tree stage sinks spread from 498 to 626 ps (estimated) and setup was -70.9 ps.
- The link controller after DR-22: its refill word and spill queue miss 900 MHz (-75 and -126 ps at placement, ideal clocks), and most of the spill queue was placed in the MAC strip west of the partitions. An RTL restructuring is the next step, then keeping those registers near the link banks.
- Data-bank clock taps: a free-tree leaf next to the bank arrives after the bank's gated write-data registers at FF, so the hold repair put in about 15,000 buffers in t9. The tap must be chosen against both corners.
- The timing ECO (`make top-eco`) is not in `make signoff`; making its routing incremental is in hand.
- Top record check: the top's figures move from the recorded t7 run until a passing run is recorded.
- Workload seeds: 597 of seeds 1 to 600 pass after DR-24's fix; seed 488 gives 1,999 cells per kcycle, and seeds 165 and 176 lose cells to the link-write hold.
- Bench: the strict run fails at seeds 54 and 55 (before DR-24's change too); the other units' assertions still arm on any low reset level.
- Three mutants survive the top's bench (27 of 30 and 20 of 20 caught). No check at the pins that would catch them has been found; for the timer bit the argument below rests on a count of cycles, not a proof. A bench check (operations 0 and 3 answered with status 3 during a core reset, as the interface states) catches none of them. The retime launch toggle inverted (`u_port2`) changes no pin: the toggle is read only at the `half_middle` edges, where the inverted flop gives the same value as long as the partition's reset ends an even number of core edges after `div_start`, and the top's reset sequence always ends it at edge 25 after the start at edge 11 (14 edges). The ring-node timer bit stuck at 1 shortens only the node's own time-out, from 24 to about 8 `clk_ring` cycles after the request. The acknowledge always comes within about 5, so only the status-2 answer to an access that met a core reset leaves earlier, with the same status and well inside the interface's 64 cycles. The clock-mux input inverted in the top's divider acts only with `test_mode` high, and the RTL has no scan chains to shift.
- Six mutants survive the partition's bench (26 of 30 and 18 of 20 caught). Five change no pin. The `half_bytes` sum read at `rtl/port_stats.sv:67` is always zero there, because every edge without a snapshot follows one that cleared it. The misdirected reset write of queue 6's dequeue sum leaves a stale sum that reaches the counters for one `clk_qtr` cycle after the reset, while STAT_SELECT still holds its reset value, which counts only enqueued and dropped cells. `half_edge` stuck at 1 on the input data register only adds loads that the next `half_edge` load overwrites before the `half_middle` copy reads it. `rst_half_n` stuck at 1 on the enqueue sums lets them run through the reset, where the first snapshot edge clears them and no event follows. The ring state bit acts only when a request reaches the node while its previous acknowledge is still high, which one request at a time and the specified clocks do not allow by a count of cycles (not a proof). The sixth, the partition's `clk_half` inverted, is caught by `half_edge_phase` (fails at 25 ns) and by `make sim-divider` (all 4 seeds), which the mutant check does not run; at the pins it makes `mac0_ready` fall 2 core cycles before the other ports' at a core reset, which the interface does not rule on.
- The specification's utilization target for the top (52%) with the frozen outline: the RTL changes above add about 3% of cell area, which has not been measured against the target on a placed run yet.
- `flow/scripts/pre_grt.tcl`'s clock-layer setting changed little in the partition (the specification, Clock tree implementation).
- Both levels are above the planned cell counts (partition 36,460 against 24,000; top 53,357 against 18,000 after the RTL changes above).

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
| `make top-eco` | The top's timing ECO on its routed database, then fill, report and GDS (not part of `make signoff`) |
| `make handoff`, `make pin-latency` | Hand-off views with a manifest in build/handoff, and the port registers' clock latency at SS and FF |
| `make outline` | What `flow/scripts/outline.py` gives for the current netlists (the outlines themselves are frozen) |
| `make bench`, `make coverage` | `signoff` bench and coverage checks |
| `make flat-timing`, `make clock-insertion`, `make check-targets` | Flat timing with the ratio-domain report, insertion and skew across both levels, and the targets `signoff` does not measure |
| `make sim-scan`, `make sim-divider`, `make sim-fourstate` | Scan shift through every chain, divider start, four-state reset |
| `make formal`, `make sim-free-list`, `make sim-link-worst` | Free-list proof and collision case (DR-23), link-write queue worst case and hold (DR-22), each also run on broken copies that must fail |
| `make power-sources` | Bump feed points for the top's IR-drop analysis, spliced into signoff/itm_top.toml |
| `make model` | Murphi models of the buffer manager (outside CI) |

Documents: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst) and integration notes
(doc/integration.rst). Run records and the runs table are in runs/.
