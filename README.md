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

![Top level layout](runs/top_final.png)

The routed top (run t8), cells and macros only: the four partitions stacked
on the west edge, the west channel, the link-bank column and the two
data-bank columns around the write and read spine.

## Status

**The partition is signed off; the top is not.** `make signoff` has now run
from a clean checkout (runs p7 and t8, runs/signoff_r4.rst): the partition
gives SIGNOFF PASS with 26 checks passing and the same figures as p6; the
top reaches GDS with no router or DRC violation and gives SIGNOFF FAIL with
24 checks passing. The top's run was stopped once at the tree stage and
restarted from it at bc92fda in the same checkout (the stages before it
matched their inputs and were not run again); flow and sign-off took about
4 h 40 min on 8 threads. IR drop now passes (1.27% against 1.7%). Open at
the top: timing, clocks and electrical, each in signoff/pending, and the
record check, since t8's figures moved from the recorded t7 run. The top's
clock tree is the cause of most of it: the latest register is at 872 ps
against a budget of 595 ps, and hold misses follow from the spread.

A scripted timing ECO on the routed top (`make top-eco`, not yet part of
`make signoff`) was tried on t7 (run t7e): func hold went from -118 to
-36 ps and the SRAM clock pins' insertion passed, but shift hold stayed at
-147 ps (SS). Two causes are recorded: the flow's timer leaves the registers behind
the clock gates untimed in shift mode (the kit's ICG
arcs carry `when` conditions that sign-off's Liberty copy drops), and the
session routes every net again, which moves the clock arrivals it repaired
against.

Figures below are from p6/p7 and t8 (flow at bc92fda, RTL at 3612ce7) unless the run column says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV | partition +37.5 ps; top -78.8 ps (342 endpoints, signoff), flat -95.1 ps; t7e -52.1 ps | p7, t8, t7e |
| Hold at FF, both modes | partition +4.2 ps (signoff's worst hold); top -146 ps func, -185 ps shift (-190 ps at SS; routed clock spread); t7e -36 ps func, -128 ps shift (-147 ps at SS) | p7, t8, t7e |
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

The RTL is frozen again at 10f29ee. The partition's RTL has not changed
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

- Specification, interface and design review table (doc/), with every serious finding naming its test or run. DR-23 is proven by `make formal`, DR-25 and DR-27 are fixed; the link queue's one-step lookup (DR-27) is proven against the walk it replaced.
- Both levels from RTL to GDS by `make signoff` from a clean checkout (p7, t8; the top restarted once at the tree stage, see Status). The partition passes every sign-off check: SIGNOFF PASS. The top passes 24 checks, among them routing, DRC, LVS, rtl, equiv, gatesim, mutants, levels, goals and now IR drop.
- Top IR drop: 1.27% against 1.7% with the grid of commit 5c50b44 (t7: 2.97% / 4.39%).
- Top routing: 0.144 um between stacked SRAMs cleared the 13 M4 spacing violations of t5, and detailed routing ends clean after 7 rounds (capped at 24).
- Top electrical: test_mode is buffered (t5: 2.4 ns at the clock muxes).
- Top shift-mode constraints: the resets' budget counts from scan_clk's mean arrival and the exceptions that matched no path are gone.
- Partition rtl check: register arrays are named word by word in synthesis (`flow/synth/array_names.tcl`); the check passes in p6's full run.
- Top clock tree: a root buffer after the core mux, clustered tree, the top's divided clocks aligned with the partitions', long tree nets buffered (doc/spec.rst, Clock tree implementation).
- Own checks, each seen to fail once on a bad input: scan shift, flat timing with the ratio-domain report, clock insertion and skew, targets, divider start, four-state reset, free-list and link-queue proofs, floorplan.
- CI (`bash .ci/run`) passes from a clean checkout with an empty HOME (last run at 044e439: 18 steps, 20 min 51 s; the commits after it change only records and documents).

Open, each in signoff/pending with its figure:

- Top timing after routing (t8): setup -78.8 ps, hold -146 ps func and -190 ps shift. The tree spreads the top's registers over 504 to 872 ps (the latest already at 813 ps at the tree stage, estimated); its depth is the next step. The timing ECO (`make top-eco`) is not in `make signoff`; on t7 it did not hold shift-mode hold (runs/signoff_r4.rst).
- The flow's timer, and the project's flat timing, do not time the registers behind the clock gates in shift mode: the kit's ICG Liberty gives the clock arcs `when` conditions, which sign-off's copy drops. Checked on t8 at FF in shift, one session each: with the kit's Liberty a write-data register behind bank 3's gate has no clock arrival and the worst hold reads -169.3 ps (as flat timing does); with sign-off's copy it arrives at 509 ps and the worst hold reads -184.6 ps (as sign-off does). No Liberty copy without the conditions is in the flow yet, so the flow's shift-mode hold repair never saw these registers.
- Top clocks: port-register skew 132 ps against 55.5 ps, clock-pin slew 148 ps at TT on 47 pins, insertion over 595/714 ps, clk_core skew 430 ps, clk_qtr skew 110 ps.
- Top electrical: 173 pins over the slew limit at SS (worst 506 ps at two register-tree leaf buffers' inputs); no repair after detailed routing in `make signoff`.
- Top record check: t8's figures moved from the recorded t7 run, and t8 was not recorded.
- The long-net repair change of 557ae3d (buffers off leaf nets) took them off the macro tree's leaves too and made a write-data gate's branch 248 ps late in the first start of the clean run; commit bc92fda limits it to nets that drive registers only, and t8 used that.
- DR-24 seed 6 of the workload.
- Three mutants survive the top's bench (27 of 30 and 20 of 20 caught). No check at the pins that would catch them has been found; for the timer bit the argument below rests on a count of cycles, not a proof. A new bench check (operations 0 and 3 answered with status 3 during a core reset, as the interface states) was written while looking at them and catches none of them. The retime launch toggle inverted (`u_port2`) changes no pin: the toggle is read only at the `half_middle` edges, where the inverted flop gives the same value as long as the partition's reset ends an even number of core edges after `div_start`, and the top's reset sequence always ends it at edge 24 after the start at edge 8. The ring-node timer bit stuck at 1 shortens only the node's own time-out, from 24 to about 8 `clk_ring` cycles after the request. The acknowledge always comes within about 5, so only the status-2 answer to an access that met a core reset leaves earlier, with the same status and well inside the interface's 64 cycles. The clock-mux input inverted in the top's divider acts only with `test_mode` high, and the RTL has no scan chains to shift.
- Six mutants survive the partition's bench (26 of 30 and 18 of 20 caught). Five change no pin. The `half_bytes` sum read at `rtl/port_stats.sv:67` is always zero there, because every edge without a snapshot follows one that cleared it. The misdirected reset write of queue 6's dequeue sum leaves a stale sum that reaches the counters for one `clk_qtr` cycle after the reset, while STAT_SELECT still holds its reset value, which counts only enqueued and dropped cells. `half_edge` stuck at 1 on the input data register only adds loads that the next `half_edge` load overwrites before the `half_middle` copy reads it. `rst_half_n` stuck at 1 on the enqueue sums lets them run through the reset, where the first snapshot edge clears them and no event follows. The ring state bit acts only when a request reaches the node while its previous acknowledge is still high, which one request at a time and the specified clocks do not allow by a count of cycles (not a proof). The sixth, the partition's `clk_half` inverted, moves internal latencies by one core cycle, and no rule at the pins fixes those. The `half_edge_phase` assertion (which the mutant check leaves out) and `make sim-divider` check that phase; neither has been run against this mutant.
- The partition's hold margin is 4.2 ps (p6, p7), less than the 4 to 6 ps by which flat timing has read a block's hold worse than the block alone; flat timing ran with p7 in t8, but the partition-internal hold has not been read out of its report.
- From random start 14 the top's RTL bench trips an assertion before the bench's reset, because `checks_on` in rtl/itm_top.sv arms on an early low reset level; not traced further.
- Both levels are above the planned cell counts (partition 35,569 against 24,000, 36,460 with the array naming; top 46,245 against 18,000).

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
| `make bench`, `make coverage` | `signoff` bench and coverage checks |
| `make flat-timing`, `make clock-insertion`, `make check-targets` | Flat timing with the ratio-domain report, insertion and skew across both levels, and the targets `signoff` does not measure |
| `make sim-scan`, `make sim-divider`, `make sim-fourstate` | Scan shift through every chain, divider start, four-state reset |
| `make formal`, `make sim-free-list`, `make sim-link-worst` | Free-list proof and collision case (DR-23), link-write queue worst case and hold (DR-22), each also run on broken copies that must fail |
| `make power-sources` | Bump feed points for the top's IR-drop analysis, spliced into signoff/itm_top.toml |
| `make model` | Murphi models of the buffer manager (outside CI) |

Documents: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst) and integration notes
(doc/integration.rst). Run records and the runs table are in runs/.
