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

![Top level layout](runs/top_units_t13e.png)

The routed top of run t13e, the same layout as release run t14's, registers coloured by unit (`scripts/layout_units_png.tcl`):
the link controller green, the write crossbar yellow, the free lists cyan,
the write allocator magenta, the read crossbar red, the ring head dark green
and the register file purple. The four partitions are stacked on the west
edge, then the west channel, the link-bank column and the two data-bank
columns around the spine. The partition's picture of run t20 is
runs/port_units_t20.png (ingress green, queues yellow, statistics cyan,
retiming magenta, admission red, registers dark green, scheduler purple).

## Status

**Release 1.0 is the design at commit a0cf4f2, built by run t14 (`make
signoff`): SIGNOFF PASS for `itm_port` (28 checks) and for `itm_top` (30
checks). The project's own checks still miss clock insertion and skew,
hold at two ring inputs and at `scan_in` in flat timing, and the top's
utilization, so the block is not signed off at all of its targets.** The
open items are listed under Closed and open and in signoff/pending.
Figures below are from t14 unless another run is named; the records are
runs/flow_t14.rst, runs/signoff_t14.txt and runs/checks_t14.txt.

**At main's head both levels are SIGNOFF PASS from run t20: `itm_port`
with 28 checks and the recorded figures compared (at 15f7275), `itm_top`
with 29 checks at f07523d, the lock compared, its figures recorded
(runs/signoff_port_t20_final.txt, runs/signoff_top_t20_final.txt). The
project's own checks still miss clock insertion and skew, setup and hold by
about 2 ps at two top ports in flat timing, and the top's utilization, so
the block is not signed off at all of its targets.** After run t16, eight
design faults found by tests at the pins were mended in the RTL of both
levels (table below), and the partition's scheduler was rewritten (560ec0b)
so that each cycle works out the deficit round-robin turn twice from
registered debts, once as they stand and once with the offered candidate
granted, and the grant picks one. Since cb8575a it reads a debt of up to 62
bytes, which a cell with an error can leave, and searches a second lap of
the turn beside the first. Run t20 (runs/flow_t20.rst) laid out that
partition at 10 threads from an empty build folder: setup +17.7 ps at SS,
hold +17.8 ps at FF, 13.54 mW at TT, IR drop 0.27%, 59.7% of its core
against 58%, 27 of 30 and 18 of 20 mutants. The top's free count sums its
four rows in three core cycles since dd7c2a6, after t20's first placement
missed setup by 212 ps on the four-way sum. The top, laid out again from
synthesis at dd7c2a6, came out of its ECO's close phase at -50.4 ps (SS, 13
endpoints of the link read words); two ECO sessions written here closed it:
one spaces the repeaters of a path that misses setup at a partition pin
along the shortest way to it (the grant to partition 3 had been placed
along 474 um for 356 um, -44.0 ps), and a patch phase after the close phase
buffers long wires that gates drive on failing paths (8 buffers). Sign-off
then read setup +0.9 ps at SS, on a path into link bank 5's address, whose
SRAM timing rests on a typical-only model (an estimate), and hold +7.1 ps. Release 1.0 (a0cf4f2) carries the faults.

![Top level layout, run t20](runs/top_units_t20.png)

The routed top of run t20 after its patch phase, coloured as above: the
port arbiter (dark green) stands in the south strip under partition 0,
from where its grant registers reach partitions 1 to 3 up the west channel.

| Commit | Fault mended (level) | Test that fails before and passes after |
|---|---|---|
| b31f503 | One round-robin pointer for every level starved a port at queue 6 (top) | `strict`: port 0 at queue 7, ports 1 and 2 at queue 6, and the reverse; 2,000 and 0 grants before, 1,000 and 1,000 after |
| b31f503 | Port shares did not follow `PORT_QUANTUM`, and a port below a deficit of -448 was served free (top) | `drr`: the five quanta rows of the fault report and four more, byte shares against the water-filled shares within a tolerance taken from the rule; 25 share errors before, none after (worst 0.0006) |
| 5139b15, 560ec0b | The partition's candidate dropped at a deficit round-robin turn (partition) | `drr`, line rate on one port: 1,999 of 2,000 cells out on queues 0 and 1 and 1,981 on queues 0 to 5 before, 2,000 after |
| 5139b15, 560ec0b | The partition's deficit round-robin ignored small quanta, and its deficit wrapped (partition) | `drr`, six queues of one port: quanta 32, 32, 32, 32, 32 and 1 gave queue 5 5,280 bytes where 530 ± 35 were due, and 96 and five of 1 gave queue 0 57,504 where 81,119 ± 496 were due; inside the bounds after |
| dd620e8 | A ring reset alone added a discard to `RING_STATUS` (top) | `ring`: `RING_STATUS` read 2 where 1 was due after a ring reset alone, and 1 where 0 was due after both resets; both right after |
| dd620e8 | The top's clk_half free count and clk_qtr register reads loaded clk_core registers on their own edges (top) | assertions `free_count_half_steady` and `*_steady` in `top_regs`: 11 of 12 bench runs failed before, none after |
| d6c08f5 | The partition's clk_qtr status register read the failed queues on their own edges (partition) | assertion `regs_failed_steady`: the parity run failed before, none after |
| cb8575a | A cell of 33 to 63 bytes took a queue's debt past 31, which the scheduler read by its five low bits, so the queue was offered below zero and the assertion `deficit_floor` stopped the simulation (partition) | `make sim-sched`, 306 runs with cells of 0 and 33 to 63 bytes: 305 failed on `deficit_floor` before (152 on the turn order with the assertion taken out), all pass after; `drr`, quanta 40 and 10 with cells of 32 and 63 bytes: queue 1's byte share 0.337 before (assertion taken out), 0.208 after against 0.200 ± 94 bytes; `drr`, a debt of 62 carried into the next turn and 8 turn-order rounds with long cells: fail before, pass after |

The port arbiter now serves queues 0 to 5 by finish times per port (the
interface, Dequeue loop), which adds about 1,460 cells to the top. The run
t16 below is the last layout of the RTL before these changes.

**Run t16 (the fourth clock structure, runs/flow_t16.rst), on the RTL before
the mends:
`itm_port` SIGNOFF PASS (28 checks); `itm_top` not signed off, with setup
-79.0 ps at SS on five free-list paths and one pin over the slew limit,
both listed in signoff/pending (with those rows signoff reports the two as
open, `--only slack,electrical`). Its clock meets the insertion limits at
both levels, and flat timing's every hold passes, for the first time.**
t16 is `make signoff` at 4f7320b in a clone whose build folder held the
head's partition and routed top, with the top's ECO resumed twice from its
last finished stage by a session-local driver calling the ECO's sessions as
make does, each time after a fault of the ECO's own scripts was fixed: a
DRT-1231 stop in the clock phase's third and last routing round (now six
rounds, 85e6e52) and an output port among the slew violators (c58ce33).
Violations are now rerouted in new rounds only after the ECO's last phase,
since a round costs a whole detailed route of about 40 minutes (efcde49),
so `make signoff` at the present head would end t16's clock phase after its
first round; t16 is therefore not one `make signoff` at one commit. After
the ECO, `make signoff` at db6656a ran both sign-offs, the own checks and
the hand-off folder.

| Check (t16) | Result |
|---|---|
| `itm_port` sign-off | SIGNOFF PASS, 28 checks: setup +18.0 ps, hold +8.8 ps, 13.28 mW, IR drop 0.37% |
| `itm_top` sign-off | fails `slack` (setup -79.0 ps at SS, 5 of 12,357 endpoints, `u_free_list.bank_free` to `free_total`) and `electrical` (`eco_slew_buffer_71/A` 406 ps against 320 ps); hold, clocks, DRC, LVS, IR and the other checks pass; `levels` and `record` failed on the first run itself (the partition's sign-off running beside it, no recorded row); run again with `--record` after the partition's, 27 checks pass and only these two fail (runs/signoff_t16.txt); 147.6 mW at TT with the partitions |
| Clock insertion and skew | 7 of 8 pass: clk_core flops up to 590.4 ps and SRAM pins up to 556.3 ps (limit 595); clk_core skew 111.3 ps fails (limit 100), from data bank 5's SRAM pin at 479.1 ps, held ahead of its writers for hold; divided clocks pass |
| Flat timing | every hold passes (func at FF +1.9 ps, ring +16.8 ps, shift +7.5 ps at FF and +13.0 ps at SS); flat against abstract passes; setup -79.0 ps at SS (the same paths) |
| Core reset release on clk_half | hold +108.9 ps at FF into the four `rst_half_n`, setup +172.0 ps at SS |
| Targets | the top's utilization 55.1% against 52% |

The free list's per-bank counts lie at the north end of the spine and
`free_total` at its south end (runs/top_units_t16.png), with 64 to 78 ps of
wire on single nets of the sum; each of the ECO's routes read setup far
below its sessions' estimates there (to -72.7 ps after the repair phase,
-108.7 ps after the final phase), and the ECO can size these cells but not
move them. The release is still 1.0 (t14), below.

Run t14 ran `make signoff` in the clean clone of run t13, pulled to a0cf4f2,
at 7 threads. t13 had built both levels there from an empty build folder at
ff45483 on a new machine, and no input of any stage up to the top's route
changed between the two commits, so make reran only the top's ECO (its four
phases, 3 h 43 min), both sign-off runs, the own checks and the hand-off
folder (manifest naming t14 and a0cf4f2). The routed top is byte for byte
the one that run t13e had made by hand from t13 in the working build, and
sign-off's record check passes against the figures recorded from t13e.

After release 1.0, main no longer builds the released layouts. Its
flow is the fourth clock structure (below), and its RTL carries simulation
checks that arm after 24 edges of reset (1920a99), which change the
partition's synthesized cell mapping, so `make signoff` at the present head
rebuilds both levels, and until it has, sign-off's levels and record checks
fail there. The release is tagged `release-1.0` (a0cf4f2). Also after the
release: the partition's bench list runs `handshake` (b124470); the bench
counts the cells in use in each data bank and holds every bank choice to the
allocator's preference rule, which catches the allocator's count mutant in 9
of 12 runs (d6cdded, runs/mutant_alloc_r3.rst); stage hashes name their
inputs relative to the checkout, so a build folder copied to another
checkout is reused (e279e80); the ECO's routing rounds reroute the nets of
violations the router leaves (d04a89c); and `make signoff` runs the divider
start on the routed netlists too. Only benches, coverage, the mutant checks
and the own simulations and proofs have been run on main's RTL.

The fourth clock structure (runs/clock_structure4_r1.rst, estimated: slow
corner, SRAMs with a typical view, partitions at their pin plus 202 ps):
trial E's gated trees at the tree stage (runs/gated_tree_r1.rst), and an ECO
clock phase that balances every register tap, the gated ones too, to 555 ps,
raises early leaves to a floor and holds the SRAM clock pins about 20 ps
ahead of their writers. Run t15c (`make signoff` on the release's RTL, in a
copy of t14's build folder) routed it: after global routing no top flop lay
over 595 ps and the skew was 124.7 ps. Its clock phase's first edits put
152 registers below one tap at up to 631.7 ps (skew 153.4 ps), from a
delay step that took a split level-2 buffer for a leaf; its repair phases
took setup on extracted wires from -63.7 to -14.7 ps before the close phase,
which was stopped with the session. With that corrected
(acd1919), the same clock phase run alone from t15c's routed database
(t15c-x) gave top flops of 506.0 to 588.1 ps and a skew of 85.1 ps on
extracted wires, the first routed clock inside both limits. It has not yet
gone through the ECO's repair phases, sign-off or the flat check. The head's
netlist with this structure stopped at the tree stage with DPL-0036, now
answered by a second placement within 150 um (d202f07); with it the head's
top was treed and routed (two M4 spacing violations left beside data banks 2
and 3, which the ECO's routing rounds now reroute, d04a89c), but its ECO has
not run. A full `make
signoff` at the head takes about 6 h 40 min at 7 threads (t13's stages plus
the fourth ECO phase).

| Level | Verdict (t14) | Setup at SS | Hold | Power at TT | IR drop |
|---|---|---|---|---|---|
| `itm_port` | SIGNOFF PASS, 28 checks | +34.7 ps | +12.9 ps | 13.21 mW | 0.31% |
| `itm_top` | SIGNOFF PASS, 30 checks | +2.0 ps | +9.9 ps, both modes at SS, TT and FF | 145.97 mW, partitions included | 1.39% |

Own checks on t14, the same as on t13e to 0.1 ps (runs/checks_t14.txt):

| Check | Result |
|---|---|
| Flat timing, func at SS | pass, setup +5.0 ps |
| Flat timing, func at FF | hold -3.3 ps at two ring inputs (`ring_in_data` into the ring head); clk_core hold +2.8 ps |
| Flat timing, shift | hold -14.1 ps at SS and -10.3 ps at FF at `scan_in`, where flat timing counts the port budgets from a partition register and sign-off from a top register |
| Flat against abstract | pass at SS and FF |
| Clock insertion and skew | 2 of 8 fail: clk_core flops up to 676.4 ps (limit 595), clk_core skew 225.6 ps (limit 100); divided clocks and SRAM clock pins pass |
| Targets | the top's utilization 54.7% against 52% |
| Scan shift, divider start, four-state reset | pass; the divider start also on t14's routed netlists, run after t14 (runs/divider_netlist_t14.rst) |

Clock insertion was read by unit on t13e (runs/clock_insertion_t13e_cause.rst):
1,850 of the top's 8,232 clk_core registers lie over 595 ps, all registers
behind five of the eight write-data gates and the tails of every other unit.
The trunk reaches the spine hubs at 345 ps and a gate with its tree adds
231 ps.

The partition views (DR-29; the specification, Partition timing views;
runs/abstract_flat_r1.rst) are timed again from the partition's own paths
with the derate, over slew budgets of 80 ps (data) and 100 ps (clock),
because `write_timing_model` writes nominal delays at ideal pin slews. Before
that correction flat timing failed setup by up to 51.6 ps on `grant_valid[3]`
into partition 3 while sign-off passed it; on t14 flat timing and the views
agree (flat against abstract passes).

| Target (specification) | Measured | Run |
|---|---|---|
| clk_core 900 MHz at SS with 5% OCV | partition +34.7 ps; top +2.0 ps by sign-off and +5.0 ps flat (t13 without the ECO's fourth phase: -15.4 ps) | t14 |
| Hold at FF, both modes | partition +12.9 ps; top +9.9 ps in both modes at SS, TT and FF (sign-off); flat +2.8 ps func at FF, -3.3 ps at two ring inputs at FF, -10.3 ps shift at FF and -14.1 ps at SS (`scan_in`) | t14 |
| Ingress 2,000 and egress 1,000 cells per kcycle | 2000 and 1000, RTL and both netlists (gatesim passes at both levels) | p8, t11 |
| Insertion 595 ps (clk_core flops, SRAM pins), 714 ps (divided flops) | top's clk_core flops up to 676 ps (behind data bank 2's gate); SRAM pins up to 576 ps pass; clk_half up to 641 ps and clk_qtr up to 628 ps pass | t14 |
| Skew 100 ps in each domain, across both levels | clk_half 49, clk_qtr 67, clk_ring 81 ps pass; clk_core 226 ps (data bank 4's clock pin at 451 ps to 676 ps) | t14 |
| Dequeue loop within 6 cycles | head slot written at edge 5 | t11 |
| SLVT at most 28% of cells | 5.0% over the hierarchy | t11 |
| Utilization 58% partition, 52% top | 56.8%, 54.7% (the frozen outline with the larger RTL) | p8, t11r |
| Channels at most 12 um, outline about 1:1.6 | 8.67 um, 1.59 | t11 |
| Routing layers, DRC, LVS | both levels clean (routing, DRC, LVS pass) | t14 |
| IR drop 0.8% partition, 1.7% top | 0.31%; top 1.39% (400 bump points a rail, an assumed 25 um array; SRAM power estimated) | t14 |
| Mutants 26/30 and 14/20 | partition 26/30, 18/20; top 26/30, 20/20 (t14); after the release, top 27/30 and 20/20, the allocator's count mutant caught by the bench's bank scoreboard in 9 of 12 runs (mutant check only) | t14, mutant alloc r3 |
| Coverage 90% of lines and branches | 99.7% / 99.0% partition, 98.9% / 98.0% top | t14 |
| Scan shift through every chain | pass on both routed levels | t14 |
| Ten divider outputs on one clk_core edge; no unknown control output after reset | pass on the RTL and on t14's routed netlists (4 seeds each, runs/divider_netlist_t14.rst), pass | t14 |

## RTL freeze

The RTL was frozen at commit 37a2fa6. Later RTL changes need a reason from a
report, a review finding or a failing test, and the runs record that gives
it. These have been made since:

| Commit | Change | Reason |
|---|---|---|
| 3612ce7 | Link controller's forwarding search, one-step lookup (DR-27) | flat timing of run t4, -241 ps |
| a7af511, 7299177 | Link-write hold from a forecast two edges ahead, 20-entry spill queue (DR-22) | `make sim-link-worst` lost link writes with 8-entry queues |
| 10f29ee | Allocator prefers banks with prefetched pointers and fewer cells in use (DR-24); the top's assertions arm after 24 core edges of reset | workload seed 6 gave 1,994 cells per kcycle; random start 14 tripped `deq_follows_grant` before reset |
| 9d4f3e6 | Link controller: the spill queue a ring with a head register instead of a shift register, registered match and live bits for the refill lookup | run t9 at placement: spill queue -126 ps, refill word -75 ps (runs/flow_t9.rst) |
| 1920a99 | Simulation checks only: every unit's assertions, the partition's among them, arm after 24 edges of reset, and the bank wrappers' checks move to the top and the link controller; synthesis reads the same netlist | the units' checks could arm on one low reset edge from a random start (runs/checks_arming_r1.rst) |
| b31f503 | Port arbiter: a round-robin pointer per level, and the shares of queues 0 to 5 kept as finish times per port | the bench's `strict` and `drr` runs (fault report at the pins: a port starved at queue 6, shares off the quanta) |
| 5139b15 | Partition scheduler: a queue takes its quantum when its turn starts or passes it, is offered while its deficit is above zero, and carries a debt of at most 31 bytes; quanta below a cell scaled alike | the `drr` run's line-rate and small-quanta checks (a candidate dropped at a turn, quanta below a cell ignored, a deficit that wrapped) |
| dd620e8, d6c08f5 | RING_STATUS's discard toggle kept through a ring reset; every clk_half and clk_qtr register of both levels reads clk_core values from copies written between clk_half edges | the `ring` run and the `*_steady` assertions (RTL simulation and silicon took different values) |
| f685aa9 | Free count summed over each row's two banks, then over the rows | run t16's sign-off: setup -79.0 ps at SS on the eight-way sum |
| dd7c2a6 | Free count summed over each row's two banks, then over pairs of neighbouring rows, then over both pairs | run t20's top placement: setup -212.0 ps at SS on the four-way sum of the rows (estimated; -3.5 ps in t19's placement of the same RTL) |
| bafde6b | Partition scheduler: each queue's deficit kept as a registered debt that the sampled grant picks, the quanta's scale worked out a cycle ahead | run t17's partition sign-off: setup -20.2 ps at SS on the deficit update, 33 cells deep; same outputs as 5139b15 on every cycle of 600 random runs of the module alone (a scratch harness, not committed), and about 200 ps shorter alone at SS |
| decd7eb | Partition scheduler: a waiting second choice takes the quantum scaled now, a queue passed over at the decision edge needs two credits, an idle arrival takes its own quantum doubled to a cell, and the second choice is picked under the scale without a first choice that runs empty | the `drr` run's exact turn-order check (3af329b), which failed at egress cell 7 (a queue of quantum 67 sent 118 bytes in one turn) and passes after at seeds 1 to 6 |
| 560ec0b | Partition scheduler rewritten: each cycle the turn is worked out twice from the registered debts and turn, as they stand and with the offered candidate granted, and the grant picks one; queues 0 to 5 offered one edge sooner | decd7eb's second choice was about 260 ps deeper at an 800 ps stress clock (+1.5 ps for `port_sched` alone at 1,111 ps) and the partition filled 64.0% of its core; alone at SS the rewrite takes 286 um2 against 571 and meets a 900 ps clock; both benches and the exact turn-order check pass, and run t19 signed it off |
| cb8575a | Partition scheduler: debts of up to 62 bytes read on six bits, a second lap of the turn searched beside the first, the turn kept one-hot with the queues ahead of each decoded from it | a cell with an error can carry 63 bytes, and the scheduler stopped on its own assertion (`make sim-sched` and the `drr` run with long cells); alone at SS with a 900 ps clock +37.1 ps register to register against +6.3, 344 um2 against 286 (quick synthesis and repair) |

The RTL was frozen again at 9d4f3e6, and 1920a99 changed only simulation
checks, until the faults above were mended after run t16. The RTL at 9d4f3e6 has passed `make sim-link-worst`
(and its four broken copies), `make formal` (the link queue's proof now on z3,
since yices did not finish its base case), the top bench and the four-state
simulation, and it was placed and routed in run t10 (to global
routing) and t11 (to GDS, SIGNOFF FAIL at sign-off). The partition's RTL
changed after 37a2fa6 only in the arming of its one simulation check
(1920a99) until the scheduler and status mends (5139b15, d6c08f5).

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

- Both levels at the head, run t20. The top: SIGNOFF PASS with 29 checks at f07523d, the lock compared, with `--record` (runs/signoff_top_t20_final.txt): setup +0.9 ps at SS (an SRAM address path, estimate), hold +7.1 ps, after the ECO's repeaters session and patch phase (runs/flow_t20.rst). The partition: SIGNOFF PASS with 28 checks at 15f7275, the recorded figures compared (runs/signoff_port_t20_final.txt), and with 27 checks at d3fbcef with `--record` (runs/signoff_port_t20.txt): setup +17.7 ps at SS, hold +17.8 ps at FF, 59.7% utilization against 58%, 27 of 30 and 18 of 20 mutants, its figures recorded. The rewritten scheduler (560ec0b, with the second lap of cb8575a) takes 344 um2 alone against 571 at decd7eb and is checked alone by `make sim-sched` (918 seeded runs against the interface's turn rule, 306 of them with cells of 0 and 33 to 63 bytes, in CI), which failed on two broken copies and on the scheduler before cb8575a.
- Eight faults found at the pins after run t16, mended in the RTL with a check each that fails before and passes after (Status table): the port arbiter's pointer and shares, the partition scheduler's dropped candidate, small quanta and debts past 31 bytes, `RING_STATUS` after a ring reset, and the clk_half and clk_qtr registers that read clk_core values on their own edges, at both levels. `make bench` and `make bench-port` pass (12 runs each, the lock compared, at dd7c2a6); the bench's reference model now checks the egress byte count of every cell, a bad count too (it failed on a copy that sends 32 for any count above 32). Both levels are laid out and signed off with these mends in run t20.
- The interface and specification state the outcomes at the pins that they left open (frame fields of a response, writes to read-only registers, status codes during a core reset and when an access meets it, two ring requests in a row, bad byte counts, `MAX_PKT_CELLS` of 0, when a cell is counted, grants across a parity failure, direct enqueue, credits at zero, `macN_ready` around a core reset), and three false statements were corrected, among them that a failed link word ends its queue (up to three more cells of the queue can follow it).
- Specification, interface and design review table (doc/), with every serious finding naming its test or run. DR-22, DR-24, DR-25 and DR-27 are fixed; DR-29 (the partition views' optimism) is fixed, and flat timing agrees with the views on the released top (t14); DR-23 is proven by `make formal`; the link queue's one-step lookup (DR-27) is proven against the walk it replaced. DR-22's design was worked through once more from the requirements, specification and interface alone, and the points found were settled in the documents and the bench (`make sim-link-worst` now also refuses four broken copies).
- Release 1.0 (a0cf4f2, run t14): SIGNOFF PASS at both levels from `make signoff`, the partition with 28 checks (setup +34.7 ps, hold +12.9 ps, more than the 4 to 6 ps by which flat timing has read a block's hold worse than alone) and the top with 30 (setup +2.0 ps, hold +9.9 ps), with the hand-off folder (runs/flow_t14.rst, runs/signoff_t14.txt).
- Both levels from RTL to GDS by `make signoff` from a clean checkout: p7 and t8; t11r at 62e1425 with the committed ECO; t13 at ff45483 from an empty build folder on a new machine (5 h 45 min at 7 threads), which rebuilt the partition (SIGNOFF PASS, 28 checks) and the top to t12's route, ran the ECO, sign-off, the own checks and the hand-off folder (runs/flow_t13.rst, runs/signoff_t13.txt); and t14 at a0cf4f2 in t13's clone, where only the top's ECO and what follows it had new inputs (4 h 22 min).
- The timing ECO scripted as a stage of `make signoff` (`make top-eco`): clock edits on the routed wires, then slew, capacitance, setup and hold repair one corner and mode a session with extracted wires, each phase routed incrementally, in four phases. In t13 the first three closed hold in every mode and corner, port skew, clock-pin and data slew and routing against the corrected views, and left setup at -15.4 ps; in t14 the fourth brought it to +2.0 ps (runs/flow_t13.rst, runs/flow_t14.rst).
- The top's clock structure: a trunk placed from the floorplan with its taps balanced after the tree (the specification, Clock tree implementation; runs/clock_trunk_r1.rst). Routed in t11, it passes the divided clocks' insertion and every divided skew, and brings the top's clk_core registers to 453 to 660 ps (t8: 504 to 872 ps).
- The top's floorplan after t9 and t10: a wider west channel and closed partition gaps, with which global routing converged in 13 minutes (runs/flow_t11.rst).
- Shift-mode timing the flow can see: the flow and flat timing read a sequential Liberty without the clock gates' `when` conditions (`flow/scripts/icg_liberty.sh`, seen to refuse a Liberty with none).
- Frozen outlines in each level's configuration, within the specification's die-area goals.
- Hand-off: `make handoff` (GDS, slice LEF, the top's Liberty at SS and FF, netlists, SPEF, SDC, manifest) and `make pin-latency`, seen to fail on a wrong input, and built by `make signoff` from a clean checkout in t13 (doc/integration.rst, runs/pin_latency_t13.txt).
- The partition's timing views corrected (DR-29): `write_timing_model`'s nominal pin checks are timed again from the partition's own paths with the derate, over slew budgets of 80 ps (data) and 100 ps (clock) that the views state as `max_transition`; against t11h's flat timing every pin group's setup reads pessimistic or within 2.2 ps. The top's hand-off Liberty gets the same correction on `egr_credit` and the ring inputs. `make test-view-constraints` (in CI) checks the Liberty edits and their refusals, and failed on a copy that kept the model's values. `make signoff` builds the hand-off folder at its end (t13, t14).
- After the release (1920a99), assertions of every unit arm after 24 core edges of reset (random start 14 passes; 478 of 480 runs at random starts 1 to 40, the misses being the strict item; runs/checks_arming_r1.rst). The partition's `clk_half`-inverted mutant was run against `half_edge_phase` and `make sim-divider`: both fail on it (runs/mutant_half_r1.rst).
- The edge at which a core reset lowers `macN_ready` (the interface, Resets). Counted from the edge at which the top's synchronizer first reads `rst_core_n` low, the reset does not act on ready before edge 4 and lowers it at the first clk_half edge from edge 4 on (edge 4 or 5, and 5 or 6 in silicon as read from the RTL). Every bench run checks this at each core reset and port, together with the rule that ready otherwise falls only at the clk_half edge after one that took a cell or raised it. The partition's `clk_half` inverted lowers ready at edge 3 in one MAC phase and fails 6 of the 12 runs, so the partition's mutant check catches 26 of 30 (bar 26) and 18 of 20 at the head (runs/mutant_half_r2.rst). The four survivors change no pin in specified operation. The one in `rtl/port_sched.sv` adds a low bit beside the highest one in the scale's one-hot level, which the scale reads first. The `half_bytes` sum at `rtl/port_stats.sv:67`, queue 6's dequeue sum and the ring node's wait state are the older survivors described below.
- The core reset's release on clk_half (the specification, Core reset, Release on clk_half): the flat timing check now times every path from the top's reset registers to a clk_half register, and on release t14's routed netlists hold is met against the release edge itself (+96.0 ps at FF into the four partitions' `rst_half_n`, +228.1 ps into the top's `free_cells`) and setup from the core edge before (+194.9 ps at SS), so silicon takes the release one clk_half cycle after RTL simulation does, as the specification states; seen to fail with 300 ps of added hold uncertainty (runs/rst_half_release_r1.rst). Found on the way: synthesis merges the four `port_reset_n` and the four `port_div_start` copies of `rtl/top_clk_rst.sv` into one register each, although its comment says `(* keep *)` prevents it; their timing is met, and the RTL is left as it is.
- Own checks, each seen to fail once on a bad input: scan shift, flat timing with the ratio-domain report, clock insertion and skew, targets, divider start, four-state reset, free-list, link-queue and allocator-count proofs, floorplan, partition scheduler.
- CI (`bash .ci/run`) runs its 20 steps in two lanes side by side: the flow through the partition's placement with the checks on its results, and the checks on the sources, among them `signoff run --only lock,design,bench,mutants` at both levels. From a clean checkout of ef7fe58 with an empty environment and HOME it passed in 13 min 59 s on this machine's 15 cores, and in 13 min 39 s when held to 8 of them, against the 20 minutes that CI aims at (runs/ci_r1.rst). It assumes at least 8 cores. At 4c76162 (the head's RTL and checks) a clean clone with an empty environment and HOME passed all 20 steps in 1,341 s (22 min 21 s) while run t19's top used 10 cores of the machine, over the 20-minute aim on that loaded machine (3dfb162: 1,363 s). At dd7c2a6 a clean clone with an empty environment and HOME passed all 20 steps in 1,233 s (20 min 33 s) while run t20's top was placed beside it. At a88e566 (both levels signed off from run t20) a clean clone with an empty environment and HOME passed all 20 steps in 944 s (15 min 45 s) on an otherwise idle machine.

Open, each in signoff/pending with its figure:

- The top's setup margin at the head is +0.9 ps at SS (t20), on link bank 5's address, whose SRAM view is typical only, so the figure is an estimate. Each phase of the ECO reads setup on estimates for the nets it changes, and each route read it 30 to 55 ps lower (runs/flow_t20.rst); the patch phase's buffers were judged only by sign-off. The patch phase's route has no retry on violations (the ECO's route step retries them only in the close phase); its route in t20 had none. A full top run from synthesis through the ECO and sign-off takes about 8 hours on this machine, more than one working session; its stages resume from the last one finished.
- The partition's SDC and sign-off configuration say that the top's grant register stands in the west channel beside the grant pins (which is why the top's side of `grant_*` is 333 ps); in t20 the placer put the port arbiter, grant registers included, in the south strip under partition 0, and the grant to partition 3 met its budget only after the ECO's repeaters session. The top's placement does not keep those registers near the pins.
- The ECO's sessions that repair setup stop with RSZ-0075 (makeBufferedNet failed) on routed nets here, so long wires are handled by the project's repeaters and patch sessions instead.
- The partition's mutant check passes above its bars (27 of 30 and 18 of 20, run t20). Four of its survivors change no pin in specified operation, by reading, not by proof: the `half_bytes` sum read where it is always zero, the ring node's wait state, and of the control draw `half_edge` and `rst_half_n` stuck at 1, described below. The fifth inverts bit 1 of a constant write address of the statistics' dequeue cell sums (`core_cells`): read from the mutated netlist of run t20's sign-off, it sends queue 6's reset write to queue 4's entry, so queue 6's dequeue cell sum keeps its value through a core reset, the kind of the misdirected reset write described below (the stale sum reaches the counters for one `clk_qtr` cycle after the reset, while STAT_SELECT still holds its reset value, which counts only enqueued and dropped cells; by a count of cycles, not a proof). The top's draw at dd7c2a6 catches 27 of 30 and 20 of 20 (CI), its three survivors the ring node's timer bit, the retime launch toggle and the divider's clock-mux input described below. Before cb8575a it caught 27 of 30 and 19 of 20. Its control survivor then holds `fits` at 1 in `u_port3`'s scheduler, and read from the mutated netlist it does so at the third step of the scan in the scenario where nothing is granted. The `drr` run's exact turn-order check follows all four ports, each with its own turn and deficits. It fails on copies of the RTL that hold `fits` at 1 in `u_port3` at every step of both scenarios, or of the granted scenario alone, but a copy that holds it at 1 at every step of the scenario without a grant passes all twelve runs. By reading, not by a run, that scenario moves the turn past a queue with a head entry only when the queue holding the turn loses its entry without a grant, which a parity failure does, and the next edge undoes the wrong choice unless the top grants that candidate at once.
- A quantum of 0 acts differently at the two levels: the partition serves such a queue only while no queue with a nonzero quantum has a head entry, and the port arbiter serves it as 1 (the interface, Dequeue loop).
- The port arbiter keeps a finish time per port rather than a round and a deficit, since with a port granted at most every other cycle, rounds of deficit round-robin did not give the stated shares (the interface, Dequeue loop). Near the every-other-cycle limit with cells of mixed lengths, a port's share was seen 0.0025 above the water-filled share, inside the bench's tolerance but not explained by it.
- Found by reading, not run: the top's request synchronizer in `top_regs` is reset with the core, so after the shortest core reset a node-0 write from before it might be carried out while status 2 is reported, in a corner with metastability; a cell taken in the cycles before `macN_ready` falls at the start of a core reset is lost (the interface says so); the clk_half and clk_qtr reset registers of the partitions take the top's clk_core reset on their own edges when a reset starts (harmless, since the reset is held for 24 cycles); `sim-fourstate` leaves `RING_STATUS`'s discard toggle unknown in Icarus, so that count is not exercised there; a `half_middle` stuck-high mutant of the top would survive the mutant check, which runs without assertions.
- Clock insertion: at main's head (t20, runs/checks_t20.txt) 5 of 8 checks pass; clk_core flops reach 607.5 ps at `u_port_arb.pointer_high[3]` (limit 595 ps), the clk_core skew is 109.3 ps (partition 0's scheduler at 498.1 ps to that register) and the clk_ring skew 102.3 ps (partition 2's ring node at 275.0 ps to the ring head at 377.3 ps), against 100 ps; SRAM pins up to 560.5 ps pass. Run t16: 7 of 8, the clk_core skew of 111.3 ps failing (runs/flow_t16.rst). Release t14 (as t13 and t13e): clk_core flops up to 676.4 ps against 595 and clk_core skew 225.6 ps across the hierarchy (data bank 4's clock pin at 450.8 ps; the partitions' registers at 508 to 532 ps). 1,850 of the top's 8,232 clk_core registers lie over 595 ps: all registers behind five of the eight write-data gates, where the trunk reaches the spine hubs at 345 ps and a gate with its 3-level tree adds 231 ps, and the tails of every other unit above the ECO's tap target of 575 ps (runs/clock_insertion_t13e_cause.rst). Three structures have missed it (the tree builder's tree in t8, our trunk balanced at the tree stage in t11, the same trunk balanced again by the ECO in t12 to t14). A fourth structure (trial E's gated trees, every tap balanced to 555 ps, early leaves raised to a floor, SRAM pins held about 20 ps ahead of their writers) gave top flops of 506.0 to 588.1 ps and a skew of 85.1 ps after the ECO's clock phase on t15c's routed database (t15c-x, extracted wires, partitions at their pin plus 202 ps; runs/clock_structure4_r1.rst), but has not been through the repair phases, sign-off or the flat check, and its lower target takes up to 30 ps from the partition-to-top paths.
- Flat timing: at main's head (t20, runs/checks_t20.txt) flat against abstract passes, shift passes, and the functional mode misses by about 2 ps at two top ports: setup -2.0 ps at SS from `u_rd_xbar.egr_valid` to the `egr_valid` output and hold -1.9 ps at FF from `egr_credit` to `u_port_arb.credit_error`, where sign-off reads both passing; the port budgets count from the clock's mean arrival, which flat timing takes over the partitions' registers too, as for the ring and scan inputs before, but these two ports were not traced; at t16 every hold passed and setup was -79.0 ps on the free-list sum. Release t14 (as t13e): setup +5.0 ps and func hold +2.8 ps at FF pass; hold -3.3 ps at two ring inputs at FF, and -14.1 ps (SS) and -10.3 ps (FF) at `scan_in` in shift, where flat timing counts the port budgets from a partition register and sign-off from a top register (runs/checks_t14.txt, runs/flat_t13e.txt; t13: setup -15.4 ps, func hold -0.2 ps at FF, runs/flat_t13.txt; runs/abstract_flat_r1.rst). The corrected views still read the outputs' hold at SS up to 14 ps optimistic (one delay an arc), and the slice's hand-off Liberty keeps the model's values on the MAC inputs.
- The top's ECO is long: every routing round is a whole detailed route of about 40 minutes at 7 threads, however few nets it changes, and each of its four phases routes at least once (t16's ran about 5.5 hours with its two stops and the clock phase's four rounds; with one round a phase, about 3.5). Each route read setup far below what the phase's last session had estimated (t16: +0.3 to -72.7 ps, -4.9 to -108.7 ps, +0.6 to -79.0 ps). While the phases were one stage, t16 was resumed by hand (runs/flow_t16.rst); each phase is now a stage of its own (`stamps/eco_clock.done` to `eco_close.done`), so a stopped run resumes from the last finished phase.
- The router leaves M4 spacing violations where nets pass the top edges of data banks 2 to 4 (y = 200.54 um) in the head's route and in t15c; the ECO's later routes cleared them in both runs.
- DRT-1231 (a scan-enable pin without access point) stops one routing round of the ECO in most phases, at a different pin each time; the round is repeated with those nets' wires taken off.
- The top's utilization is 55.2% at the head (t20; 54.7% in t14) against the specification's 52%: the outline is frozen at the die-area goal and the RTL grew (53,348 synthesized cells against 46,245 in t8).
- Workload seeds: at the head's RTL 599 of Verilator seeds 1 to 600 pass the workload run; seed 33 lowers `macN_ready` in 2 port-cycles of the steady-state window (1,999 cells per kcycle), cause not traced (runs/workload_seeds_r1.rst). Before the RTL changes after run t16, 597 passed (seeds 488, 165 and 176 failed).
- Bench: the strict run's 200-cycle bound on queue-7 waits fails at seeds 54 and 55 and random starts 4 and 39. The waits come from bursts of queue-7 traffic served round-robin as the interface prescribes, and the specification bounds no such wait, so the bound misstates it; it stays in, beside a check of 4 egress cycles for each cell ahead that passes at 60 seeds and 40 starts (runs/bench_strict_r1.rst).
- The allocator's bank-count mutant of t11 (bit 0 of bank 6's count inverted, `rtl/top_wr_alloc.sv:251`) is caught by a bench scoreboard since d6cdded: the bench counts the cells in use in each data bank from the data SRAM models' writes and reads, clears the counts on a core reset, and holds every bank choice to the preference rule of the specification (Write lanes and allocation) while the bank still has fresh cells. The mutant fails 9 of the 12 runs from the mutant check's start and the `banks` run from all 60 starts tried; the mutant check gave 27 of 30 and 20 of 20 (runs/mutant_alloc_r3.rst). What stays weak: the scoreboard judges only clear cases (a count off by one or two cells is not caught), and the count register itself is read by no bench check, since the bench may not reach inside the design; it is held by `make formal` (runs/formal_wr_alloc_r1.rst).
- Three further mutants survive the top's bench (27 of 30 and 19 of 20 caught at the head, 27 of 30 and 20 of 20 with the seeded workloads of 06f6148, 26 of 30 in t11, 27 of 30 in t8). No check at the pins that would catch them has been found; for the timer bit the argument below rests on a count of cycles, not a proof. A bench check (operations 0 and 3 answered with status 3 during a core reset, as the interface states) catches none of them. The retime launch toggle inverted (`u_port2`) changes no pin: the toggle is read only at the `half_middle` edges, where the inverted flop gives the same value as long as the partition's reset ends an even number of core edges after `div_start`, and the top's reset sequence always ends it at edge 25 after the start at edge 11 (14 edges). The ring-node timer bit stuck at 1 shortens only the node's own time-out, from 24 to about 8 `clk_ring` cycles after the request. The acknowledge always comes within about 5, so only the status-2 answer to an access that met a core reset leaves earlier, with the same status and well inside the interface's 64 cycles. The clock-mux input inverted in the top's divider acts only with `test_mode` high, and the RTL has no scan chains to shift.
- Before the scheduler's rewrite, six mutants survived the partition's bench (26 of 30 and 18 of 20 caught); the draw at the head is described above. Five change no pin. The `half_bytes` sum read at `rtl/port_stats.sv:67` is always zero there, because every edge without a snapshot follows one that cleared it. The misdirected reset write of queue 6's dequeue sum leaves a stale sum that reaches the counters for one `clk_qtr` cycle after the reset, while STAT_SELECT still holds its reset value, which counts only enqueued and dropped cells. `half_edge` stuck at 1 on the input data register only adds loads that the next `half_edge` load overwrites before the `half_middle` copy reads it. `rst_half_n` stuck at 1 on the enqueue sums lets them run through the reset, where the first snapshot edge clears them and no event follows. The ring state bit acts only when a request reaches the node while its previous acknowledge is still high, which one request at a time and the specified clocks do not allow by a count of cycles (not a proof). The sixth, the partition's `clk_half` inverted, is caught by `half_edge_phase` (fails at 25 ns) and by `make sim-divider` (all 4 seeds), which the mutant check does not run. At the pins it moves only the cycle in which `macN_ready` reacts, never the edge (runs/mutant_half_r1.rst), and the bench catches it since it checks the edge at which a core reset lowers `macN_ready` (runs/mutant_half_r2.rst).
- `flow/scripts/pre_grt.tcl`'s clock-layer setting changed little in the partition (the specification, Clock tree implementation).
- Both levels are above the planned cell counts (partition 37,927 against 24,000 in t19; top 54,905 against 18,000 in t17 and t19, after the RTL changes above).

## Using it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Xvfb (for the layout
pictures), rumur (for `make model`) and the machine's `signoff` command, which
is the project's sign-off and must be installed. `build/` is created by the
flow; a link to a cache folder is fine.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: `make ci` (`scripts/ci_checks.sh`) after installing what it uses, with each step's log and result in build/ci |
| `make signoff` | Both levels from RTL to GDS, `signoff run` on both, the own checks below and the hand-off folder; stage times in `build/signoff/stage_times.txt` |
| `make port-route`, `make port-views`, `make top-route` | Flow stages; each reruns when the content of its inputs changes |
| `make top-eco` | The top's timing ECO on its routed database (clock edits, then repair, each phase routed), then fill, report and GDS; `make signoff` runs it |
| `make handoff`, `make pin-latency` | Hand-off views with a manifest in build/handoff, and the port registers' clock latency at SS and FF |
| `make outline` | What `flow/scripts/outline.py` gives for the current netlists (the outlines themselves are frozen) |
| `make bench`, `make coverage` | `signoff` bench and coverage checks |
| `make flat-timing`, `make clock-insertion`, `make check-targets` | Flat timing with the ratio-domain report, insertion and skew across both levels, and the targets `signoff` does not measure |
| `make sim-scan`, `make sim-divider`, `make sim-divider-netlist`, `make sim-fourstate` | Scan shift through every chain, divider start on the RTL and on the routed netlists, four-state reset |
| `make formal`, `make sim-free-list`, `make sim-link-worst` | Free-list proof and collision case (DR-23), the link queue's lookup and the allocator's bank count, link-write queue worst case and hold (DR-22), each also run on broken copies that must fail |
| `make sim-sched`, `make sim-sched-refuses` | The partition scheduler alone in 918 seeded runs (in CI), 306 of them with cells of 0 and 33 to 63 bytes: its assertions, each candidate's entry and byte count, a candidate in every cycle with an entry, strict priority of queues 7 and 6, and the turn order of queues 0 to 5 in rounds of cells that arrive together, turns of two laps among them. The head queues are modelled, so a queue's parity failure is not covered. The refusal runs it on copies that never charge a grant or credit a passed-over queue twice, which must fail |
| `make test-view-constraints` | The correction of the partition's timing views on a small view, and its refusals (in CI) |
| `make power-sources` | Bump feed points for the top's IR-drop analysis, spliced into signoff/itm_top.toml |
| `make model` | Murphi models of the buffer manager (outside CI) |

Documents: the specification (doc/spec.rst), the interface (doc/interface.rst),
the design review (doc/design_review.rst) and integration notes
(doc/integration.rst). Run records and the runs table are in runs/.
