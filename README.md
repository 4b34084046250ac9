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

![Top level layout](runs/top_grt.png)

The top after global routing (run t4), cells and macros only: the four
partitions stacked on the west edge, the west channel, the link-bank column
and the two data-bank columns around the write and read spine.

## Status

RTL is frozen (see below). Both levels are built from RTL to GDS by
`make signoff` and judged by the machine's `signoff` command. **Neither level
is signed off.** The figures below come from run p5 (partition) and t4 (top) of
`make signoff` from a clean checkout, RTL at commit 37a2fa6 and flow at
b08d124, recorded in runs/signoff_r1.rst. The top's detailed routing had not
finished when this was written, so the top's figures are from its clock-tree
stage and global routing, with estimated parasitics, and the top has no
sign-off run yet.

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV | partition +45.8 ps (signoff, extracted); top -241 ps flat at its clock-tree stage, -246.6 ps at global routing | p5, t4 |
| Hold at FF, both modes | partition +9.7 ps func, +5.3 ps shift (signoff); top -128 ps at the MAC pins, other groups pass (flat, estimated) | p5, t4 |
| Ingress 2,000 and egress 1,000 cells per kcycle | 2000 and 1000 on RTL; gate level passes at the partition except one random start of drr on the final netlist | bench, p5 |
| Insertion 595 ps (clk_core flops, SRAM pins), 714 ps (divided flops) | partition alone: mean 214 ps, worst register 309 ps; across the hierarchy 311 to 770 ps, SRAM 482 to 667 ps, divided up to 847 ps | p5, t4 (estimated) |
| Skew 100 ps in each domain, across both levels | clk_core 459, clk_half 306, clk_qtr 265, clk_ring 78 ps | t4 (estimated) |
| Dequeue loop within 6 cycles | head slot written at edge 5 (netlist register stages, `check_targets.py`) | t4 |
| SLVT at most 28% of cells | 5.2% partition, 5.4% top, 5.2% over the hierarchy | p5, t4 |
| Utilization 58% partition, 52% top (at global placement) | 56.7%, 53.1% | p5, t4 |
| Channels between partitions at most 12 um | 8.75 um | t4 |
| Outline about 1:1.6, long side north-south | core 248.0 x 396.9 um (1.60) | t4 |
| Routing layers M6 partition, M7 top | partition passes `signoff` routing; top routing not finished | p5 |
| IR drop 0.8% partition, 1.7% top | partition 0.25% (1.75 mV); top not run | p5 |
| DRC, LVS, antenna | partition clean (ASAP7 has no antenna rules); top not run | p5 |
| Mutants 26/30 and 14/20 | partition 26/30, 18/20; top 27/30, 20/20 | p5, CI |
| Coverage 90% of lines and branches | partition 99.7% / 99.0%; top 99.7% / 99.3% | p5, CI |
| Cells about 24,000 (partition) and 18,000 (top) | 35,569 and 47,152 (42,660 logic) | p5, t4 |
| Ten divider outputs rise on one clk_core edge; no control output unknown after reset | pass, pass | `sim-divider`, `sim-fourstate` |
| Scan shift through every chain | partition passes on its final layout (2 chains of 3,289 and 3,291); top not run on a routed layout | p5 |
| Sign-off | partition SIGNOFF FAIL (gatesim, rtl; 23 checks pass); top not run | p5 |

## RTL freeze

The RTL is frozen at commit 37a2fa6, the last commit that touches rtl/.
Later RTL changes need a reason from a report, a review finding or a failing
test, and the runs record that gives it. Two such reasons are already known:
the top's forwarding search misses the core period (see below) and the
link-write queues do not cover their worst case (DR-22).

The outlines that the specification's utilization targets give at this
freeze, from the synthesized netlists of run p5/t4 (`flow/scripts/outline.py`):

| Level | Die (um) | Core (um) | Utilization target | At global placement |
|---|---|---|---|---|
| `itm_port` | 106.596 x 88.020 | 104.436 x 85.860, from (1.080, 1.080) | 58% | 56.7% |
| `itm_top` | 252.342 x 401.220 | 248.022 x 396.900, from (2.160, 2.160) | 52% (own cells and macros, partitions left out) | 53.1% |

These outlines are proposed to join the specification's limits.

## Closed and open

Closed:

- Specification, interface and design review table (doc/), with every serious finding naming its test or run. DR-23 (freed pointer against a free-list read in flight) is proven per bank by `make formal` and driven by `make sim-free-list`. DR-25 (ring request acted on after a core reset) was found through coverage and fixed.
- Full-size RTL of both levels, frozen. The bench passes all 12 runs at both levels with the exact throughput goals; coverage 99.7% of lines and 99.0% of branches at the partition, 99.7% and 99.3% at the top; mutants 26 of 30 and 18 of 20 at the partition, 27 of 30 and 20 of 20 at the top.
- The partition from RTL to GDS by `make signoff` from a clean checkout: setup, hold, clocks, electrical, crossings, equivalence, LVS, DRC, routing, power and IR drop all pass in `signoff` (runs/signoff_r1.rst).
- Clock trees designed from the latency plan: divider registers one buffer below the clock root (the divided domains had arrived 300 ps late), SRAM clock pins taken off the tree and hung on the register tree or the write-data gate's input, hold repaired at the fast corner alone in both modes (doc/spec.rst, Clock tree implementation).
- Own checks, each seen to fail once on a bad input: scan shift through every chain (`sim-scan`, partition passes on its final layout), flat timing with the ratio-domain report, clock insertion and skew, SLVT/utilization/outline/channel/loop targets, divider start, four-state reset, free-list proof, floorplan check.
- CI (`bash .ci/run`, 18 steps) passes from a clean checkout.

Open, each in signoff/pending or the design review with its figure:

- The top is not routed to GDS and has no sign-off run: detailed routing was still running at this record (signoff/pending).
- Top timing: clk_core -241 ps (flat, clock-tree stage); the link controller's forwarding search feeding `lr_perr` and the `deq_` pins into the free list are too deep for one cycle. Hold at the MAC pins -128 ps, left out of hold repair because its buffers did not fit the 6.5 um strip west of the partitions.
- Top clock tree: insertion up to 770 ps and skew up to 459 ps against 595 and 100 ps. The stock tree builder crosses the 400 um core from the south pin in about 450 ps; a trunk of large buffers on the upper layers is not built.
- The abstract-based top timing is 10 to 63 ps optimistic at the partition pins against flat timing (DR-5 comparison, runs/signoff_r1.rst).
- Partition `rtl` check: 137 registers differ because read_slang flattens register arrays into vectors whose bits cannot be paired, and opt_merge folds a few equal registers (signoff/pending).
- Partition gatesim: the drr run of the final netlist from random start 3 gives a queue 7% under its share; the RTL and the synthesized netlist pass (signoff/pending).
- Link-write queues of 8 entries do not cover the worst case of W + 22 = 27 entries (DR-22, `make sim-link-worst` fails by design).
- Seed 6 of the workload drops macN_ready for 44 port-cycles (DR-24): the write-pointer promise lowers wr_ready when the free cells sit in three banks.
- Both levels are above the planned cell counts (partition 35,569 against 24,000; top 47,152 against 18,000).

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
| `make bench`, `make coverage` | `signoff` bench and coverage checks |
| `make flat-timing`, `make clock-insertion`, `make check-targets` | Flat timing with the ratio-domain report, insertion and skew across both levels, and the targets `signoff` does not measure |
| `make sim-scan`, `make sim-divider`, `make sim-fourstate` | Scan shift through every chain, divider start, four-state reset |
| `make formal`, `make sim-free-list`, `make sim-link-worst` | Free-list proof and collision case (DR-23), link-write queue worst case (DR-22, fails by design) |
| `make power-sources` | Bump feed points for the top's IR-drop analysis, spliced into signoff/itm_top.toml |
| `make model` | Murphi models of the buffer manager (outside CI) |

Documents: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst) and integration notes
(doc/integration.rst). Run records and the runs table are in runs/.
