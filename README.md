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

The routed top (run t5), cells and macros only: the four partitions stacked
on the west edge, the west channel, the link-bank column and the two
data-bank columns around the write and read spine.

## Status

**Neither level is signed off.** The partition (run p5, RTL 37a2fa6) gives
SIGNOFF OPEN with rtl its one open item. The top (run t5, RTL 3612ce7, flow
75a053a) reaches GDS and gives SIGNOFF FAIL with 16 checks passing; the
misses stand in signoff/pending. Figures below are from those runs,
recorded in runs/signoff_r2.rst. Run t5 was built by the flow's make stages
in a working tree, not by `make signoff` from a clean checkout (that run of
t4 ran out of memory in detailed routing).

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV | partition +45.8 ps; top -66.6 ps (60 endpoints, signoff), flat -66.6 ps | p5, t5 |
| Hold at FF, both modes | partition +9.7 / +5.3 ps; top -126 ps func, -217 ps shift (routed clock spread, no post-route ECO) | p5, t5 |
| Ingress 2,000 and egress 1,000 cells per kcycle | 2000 and 1000, RTL and both netlists (gatesim passes at both levels) | p5, t5 |
| Insertion 595 ps (clk_core flops, SRAM pins), 714 ps (divided flops) | SRAM pins 582 ps pass; partitions' flops up to 613 ps, top's up to 794 ps; divided up to 742 ps | t5 |
| Skew 100 ps in each domain, across both levels | clk_half 60, clk_qtr 71 ps pass; clk_core 384, clk_ring 104 ps | t5 |
| Dequeue loop within 6 cycles | head slot written at edge 5 | t5 |
| SLVT at most 28% of cells | 4.9% over the hierarchy | t5 |
| Utilization 58% partition, 52% top | 56.7%, 53.1% | p5, t5 |
| Channels at most 12 um, outline about 1:1.6 | 8.75 um, 1.60 | t5 |
| Routing layers, DRC, LVS | partition clean; top LVS and DRC pass, router leaves 14 violations (13 at abutted SRAMs) | p5, t5 |
| IR drop 0.8% partition, 1.7% top | 0.25%; top 3.18% VDD, 4.85% VSS | p5, t5 |
| Mutants 26/30 and 14/20 | partition 26/30, 18/20; top 27/30, 20/20 | p5, t5 |
| Coverage 90% of lines and branches | 99.7% / 99.0% partition, 99.7% / 99.3% top | p5, CI |
| Scan shift through every chain | pass on both routed levels | p5, t5 |
| Ten divider outputs on one clk_core edge; no unknown control output after reset | pass, pass | `sim-divider`, `sim-fourstate` |

## RTL freeze

The RTL was frozen at commit 37a2fa6. Later RTL changes need a reason from a
report, a review finding or a failing test, and the runs record that gives
it. One has been made since: the link controller's forwarding search
(commit 3612ce7, DR-27), for the -241 ps of flat timing in run t4; the
partition's RTL is unchanged. The link-write queues' worst case (DR-22) is
still a known reason for a change.

The outlines that the specification's utilization targets give at this
freeze, from the synthesized netlists of run p5/t4 (`flow/scripts/outline.py`):

| Level | Die (um) | Core (um) | Utilization target | At global placement |
|---|---|---|---|---|
| `itm_port` | 106.596 x 88.020 | 104.436 x 85.860, from (1.080, 1.080) | 58% | 56.7% |
| `itm_top` | 252.342 x 401.220 | 248.022 x 396.900, from (2.160, 2.160) | 52% (own cells and macros, partitions left out) | 53.1% |

These outlines are proposed to join the specification's limits.

## Closed and open

Closed:

- Specification, interface and design review table (doc/), with every serious finding naming its test or run. DR-23 is proven by `make formal`, DR-25 and DR-27 are fixed; the link queue's one-step lookup (DR-27) is proven against the walk it replaced.
- Both levels from RTL to GDS. The partition passes every sign-off check but rtl; the top passes lock, design, structure, grid, bench, coverage, mutants, gatesim, LVS, DRC, power, corners, parasitics, constrained, macros and goals in its full run, and crossings and equiv in runs with `--only` after the configuration gained its crossing entries and the partitions' rewired scan inputs.
- Top clock tree: a root buffer after the core mux, clustered tree, and the top's divided clocks aligned with the partitions' (doc/spec.rst, Clock tree implementation). The MAC pins' hold miss (DR-28) is gone and the divided domains' skew passes.
- The partition's gate-level miss was a bench fault (drr packets of up to 64 cells), now fixed.
- Own checks, each seen to fail once on a bad input: scan shift, flat timing with the ratio-domain report, clock insertion and skew, targets, divider start, four-state reset, free-list and link-queue proofs, floorplan.
- CI (`bash .ci/run`, 18 steps) passes from a clean checkout.

Open, each in signoff/pending with its figure:

- Top timing after routing: setup -66.6 ps, hold -126 ps func and -217 ps shift. The routed tree spreads the top's registers over 439 to 794 ps. A post-route timing ECO is the next step; a first script crashed in detailed routing on a test and is not in the flow.
- Top clocks: port-register skew 162 ps against 55.5 ps, clock-pin slew 125 ps on the gated write-data branches, insertion over 595/714 ps, clk_core skew 384 ps (the partitions' divider registers are clocked early by design).
- Top electrical: the test_mode net is unbuffered (2.4 ns slew at the clock muxes).
- Top routing: 13 M4 spacing violations at abutted SRAMs and one short at a partition pin. A 1.08 um gap was tried in run t6 and moved the tree, so it waits for the next full run.
- Top IR drop 3.18% / 4.85% against 1.7%.
- rtl at both levels (read_slang flattens register arrays), the shift mode's reset constraints at the top.
- DR-22 link-write queue depth (`make sim-link-worst` fails by design), DR-24 seed 6 of the workload.
- From random start 14 the top's RTL bench trips an assertion before the bench's reset, because `checks_on` in rtl/itm_top.sv arms on an early low reset level; not traced further.
- Both levels are above the planned cell counts (partition 35,569 against 24,000; top 46,245 against 18,000).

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
