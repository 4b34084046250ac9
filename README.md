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

![Top level after global placement](runs/top_place.png)

The top after global placement (run t3): the four partitions stacked on the
west edge, the west channel, the link-bank column and the two data-bank
columns around the write and read spine.

## Status

This is a trial netlist: both levels are synthesized at full size and placed
on their designed floorplans. Nothing has been routed yet, and the design is
**not signed off**. Figures below come from the RTL and scripts of commit 9012f0d (runs p3, t3
and bench r3) unless a row says otherwise.

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV, placed WNS no worse than -56 ps | partition +101 ps; top -427 ps, TNS -9.7 ns, 104 endpoints, all at partition pins read through the pre-tree abstract | p3, t3 |
| clk_half, clk_qtr, clk_ring setup | partition +466, +436, +3,692 ps; top +407, +298, +3,635 ps | p3, t3 |
| Ingress 2,000 cells per kcycle (four ports at line rate) | 2000 | bench r3, seed 1 |
| Egress 1,000 cells per kcycle | 1000 | bench r3, seed 1 |
| Partition about 24,000 cells, STATS_PER_QUEUE 2 to 6 | 36,670 at STATS_PER_QUEUE 2 (38,713 at 4) | p3, p2 |
| Top about 18,000 own cells | 48,295 | t3 |
| SLVT at most 28% of cells | partition 9.5%, top 12.8% (synthesis) | p3, t3 |
| Partition utilization 58% | 56.8% at placement | p3 |
| Top utilization 52% (own cells and macros, partition footprints left out) | 52.8% | t3 |
| Channels between partitions at most 12 um | 8.67 um | t3 |
| Outline about 1:1.6, long side north-south | core 248.6 x 398.0 um (1.60); partition 104.8 x 86.1 um | t3, p3 |
| Routing layers M6 partition, M7 top | set in the flow; nothing routed yet | |
| Ten divider outputs rise on one clk_core edge after reset | pass, 4 random start states, 3 releases each | scripts/sim_divider.sh |
| No control output unknown after reset (four-state) | pass | scripts/sim_fourstate.sh |
| Insertion delay 595/714 ps, skew 100 ps, IR drop 0.8%/1.7%, hold at FF, dequeue loop 6 cycles measured on layout | not measured: no clock tree yet | |
| Sign-off at both levels | not run in full; `signoff run --early` gives PARTIAL at both levels | |

## Closed and open

Closed in this trial netlist:

- Specification, interface and design review table (doc/), with every serious finding naming its test or run.
- Full-size RTL of both levels, 8 data and 8 link banks, four partitions; the self-checking bench passes all 12 runs on the RTL with the exact throughput goals, and the mutant check catches 27 of 30 and 19 of 20 (bars 26 and 14).
- Protocol models pass (`make model`, banks cut to 2 cells, as each model states).
- Constraints by mode (func, shift) for both levels, with the DR-5 multicycles on the partition's clk_half pins proved by the `half_edge_phase` assertion.
- Both levels synthesized, floorplanned by script and placed with scan chains; the floorplan and scan check passes on both.

Open, each listed in signoff/pending or the design review with its figure:

- Top clk_core at placement is -427 ps, all at partition pins but one internal path at -6 ps. The partition abstract was written before a clock tree and shifts its pins by its 595 ps clock path under ideal clocks; a post-tree abstract, and the project's flat timing, must judge these paths.
- Link-write queues of 8 entries do not cover the worst case of W + 22 = 27 entries (DR-22, `scripts/sim_link_worst.sh`); moving the link write to allocation time alone leaves W + 19 = 24.
- Mutant survivors: forwarding from the partitions' lw_ pins (unreachable under the specified timing), the retime launch toggle, the divider bypass in test mode and one ring synchronizer reset.
- One of 72 extra-seed bench runs (seed 6 of the workload) drops macN_ready for 44 port-cycles (DR-24): with about 60 free cells, nearly all in three banks, the write-pointer promise of the interface lowers wr_ready. The rule itself is open; the bench is unchanged and the run stays a listed miss.
- Both levels are above the planned cell counts (partition 36,670 against 24,000; top 48,295 against 18,000).
- Nothing is routed: clock trees, routing, GDS, views, full sign-off, flat timing, the ratio-domain path report and the scan shift simulation are the next work.

## Using it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, rumur (for `make model`) and the machine's `signoff`
command, which is the project's sign-off and must be installed. `build/` is
created by the flow; a link to a cache folder is fine.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: `make ci` after installing what it uses |
| `make bench` | `signoff` lock, design and bench checks of the top |
| `make port-place`, `make top-place` | Flow of each level through global placement |
| `make early-port`, `make early-top` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan-port`, `make check-floorplan-top` | Floorplan and scan targets of a placed level |
| `make sim-divider`, `make sim-fourstate` | Divider start and four-state reset simulations |
| `make model` | Murphi models of the buffer manager (outside CI) |

Documents: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst) and integration notes
(doc/integration.rst). Run records and the runs table are in runs/.
