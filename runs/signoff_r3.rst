Top run t7 and the partition's rtl check
=========================================

Run t7 rebuilt the top from the floorplan with the flow at 8b0ac50, RTL at
3612ce7, around the p5 partition of signoff_r1.rst, on 8 threads. Like t5 it
was built by the flow's make stages in the working tree (``make top-place``,
then ``make top-route``), not by ``make signoff`` from a clean checkout.

What changed from t5
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (report)
   * - 0.144 um (three M4 tracks) between stacked SRAMs
     - t5 routing: 13 M4 spacing violations, one at each abutment, between a
       bank's lowest pin (0.048 um above its edge) and the bank below
   * - Tree nets over 100 um buffered after the tree
       (``repair_clock_nets -max_wire_length 100``)
     - t5: a level-4 tree net from the west channel to eight leaf buffers in
       the spine and egress strip carried 76 fF once routed, 162 ps of wire
       delay and a 537 ps slew at a leaf buffer's input; its registers were at
       up to 794 ps against 648 ps estimated
   * - ``test_mode`` buffered, with its case lifted for repair_design
     - t5 electrical: 2.4 ns slew at the clock muxes' select pins
   * - Shift-mode resets budgeted from scan_clk's mean arrival, without the
       functional mode's exceptions
     - t5 sdc and exceptions: the input delay counted from the clock's edge,
       and the exceptions matched no path
   * - Detailed routing capped at 24 rounds
     - t5: rounds 6 to 64 (about an hour) left the same 14 violations
   * - Bumps in a full-area 25 um checkerboard of VDD and VSS (sign-off
       configuration only)
     - t5 ir: no bump within about 40 um of the north and south edges

Flow figures
------------

.. list-table:: Slow corner, clk_core
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Note
   * - placement (ideal clocks)
     - -83.9 ps
     - t5: -140 ps
   * - clock tree, after setup repair
     - -23.7 ps
     - 19 buffers on 16 tree nets over 100 um; 617 buffers on the scan_en
       and test_mode nets; 1,000 hold buffers in func, 792 in shift (shift
       left at -29.9 ps)
   * - global routing, before and after repair
     - -113.7 ps, then -24.6 ps
     - t5: -101.6 ps after repair; no overflow; 45 hold buffers for misses
       beyond 60 ps
   * - detailed routing
     -
     - 0 violations after round 7 (t5: 14 left after 64 rounds)

Stage times: global placement 6.3 min, clock tree 5.3 min plus two hold
repairs, global routing 33 min (13 of them in the first route, 14 in the
repair), detailed routing 56 min, final report 3.6 min.

Top sign-off (t7)
-----------------

``signoff run signoff/itm_top.toml --record``: SIGNOFF FAIL, 20 checks
passed (lock, design, size, placement, structure, grid, bench, crossings,
coverage, macros, parasitics, corners, equiv, constrained, lvs, power,
gatesim, mutants, drc, goals). rtl, routing, sdc and exceptions failed only
because nothing failed under their pending rows (t5's), which are removed;
ir, slack, clocks, electrical and levels are open. Figures: power 138.8 mW
at TT, cell area 7,504 um2 (top own cells), wire 1.21 m. Mutants: 27 of 30
and 20 of 20 control mutants caught; the three survivors are the same as
in t5 (a ring-node timer bit, a retime launch toggle, a clock-mux input)
and have no better test yet. DRC ran on 214 of the die's 1,066 windows.

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - Check
     - Report
     - Status
   * - slack
     - setup -57.3 ps at SS (380 endpoints, ``first_ptr`` to ``lr_word``);
       hold -118 ps at FF in func (678 endpoints, ``write_address`` to the
       data banks' ``addr_in``), -46 ps at SS (``rd_out`` to ``egr_data``);
       shift -156 ps (969 endpoints); 9 ring outputs -16 ps in shift
     - open
   * - clocks
     - port registers up to 73 ps from the mean against 55.5 ps (egress
       registers; t5: 162 ps); clock-pin slew 211 ps at TT on 143 pins
       against 60 ps (t5: 125 ps on 62)
     - open
   * - electrical
     - 182 pins over the slew limit at SS, worst 770 ps at a long-wire
       buffer 180 um from its BUFx5 driver; one pin at 100 fF against 92 fF
     - open
   * - ir
     - 2.97% on VDD at link bank 4, 4.39% on VSS below the south SRAMs,
       against 1.7% (t5: 3.18% and 4.85%)
     - open
   * - routing, rtl, sdc, exceptions
     - nothing fails; each failed only on its stale pending row
     - rows removed
   * - levels
     - the partition's verdict (p5: OPEN, rtl)
     - open

Run t7 against t5
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - t7
     - t5
   * - Flat setup, clk_core, SS
     - -57.3 ps, 685 endpoints
     - -66.6 ps, 312
   * - Flat hold, clk_core, FF
     - -118.5 ps, 675 endpoints
     - -126 ps, 326
   * - Flat hold, shift, SS and FF
     - -31.6 and -118.5 ps
     - -170 and -157 ps
   * - Top clk_core flops (insertion)
     - 383 to 777 ps, mean 594
     - 439 to 794 ps, mean 606
   * - SRAM clock pins
     - up to 651 ps (fail)
     - up to 582 ps (pass)
   * - Skew clk_core / clk_half / clk_qtr / clk_ring
     - 394 / 88 / 97 / 132 ps
     - 384 / 60 / 71 / 104 ps
   * - Router violations
     - 0
     - 14
   * - Targets, scan shift of the routed top
     - pass, pass
     - pass, pass

The excerpts beside this record are ``flat_t7.txt``,
``clock_insertion_t7.txt`` and ``targets_t7.txt``; ``top_final.png`` is now
the routed t7 top.

Reading the result: the SRAM gap and the capped routing did what they were
for, but the top's registers still spread over almost 400 ps after routing,
which the tree-stage estimate does not show (up to 662 ps there). The latest
register of t7 (``u_wr_alloc.lane_data[209]``, 777 ps) was traced: it hangs
behind ``wire20841``, a BUFx4f that the new long-net repair put at the far end
of a 54 fF leaf net, and that one buffer takes 167 ps. The repair helps the
upper tree nets and hurts on leaf nets, where it picks small buffers, so the
next run should restrict it to the levels above the leaves. The other late
registers were not traced. Hold after routing is the larger miss. Two steps
are planned for the next run: a scripted timing ECO on the routed database
(hold and slew repair at one corner a session, the touched nets rerouted),
and the long-net repair kept off the leaf nets (commit 557ae3d, tried only
to the tree stage).

A first try of that ECO on t7 (``repair_timing -hold`` at the fast corner
alone, in func, on parasitics from ``extract_parasitics`` in the same
session) read the worst hold as -7.7 ps on 200 endpoints, where signoff and
flat timing read -118 ps on 675 to 678. It added 6 buffers, counted 126 new or
resized cells, and was stopped in detailed routing's pin access; its own count of
nets to route again was 0, which is itself wrong. Neither difference has
been explained.

Partition rtl check
-------------------

The partition's rtl check failed on p5 because read_slang, with
``--no-implicit-memories``, turns an unpacked array into one vector with
element 0 in the top bits: the flops were named after the vector's bits
(``u_stats.count[100]``) where the check reads ``u_stats.count[1][36]``, and
one-bit arrays were paired with the wrong element. A synthesis step
(``flow/synth/array_names.tcl``) now gives each such vector one alias per word,
and one register that synthesis had replaced by a constant
(``u_ring_node.qtr_status[0]``) is kept. On the placed partition, ``signoff
run --only rtl`` passes 5 of 5 items (scratch configuration pointing at the
placed database). Synthesis gives 36,460 cells against 35,569 (ABC maps
differently once the names change; the netlists before ABC differ by one
gate), and the die grows from 106.596 x 88.020 to 107.028 x 88.290 um.
Partition run p6
----------------

Run p6 took the partition with this change from synthesis to GDS (make
stages ``port-synth`` to ``port-views`` on 4 threads, in a checkout of
bdf3b77 with the change applied; its partition inputs are HEAD's but for
comment lines). Stage times, beside other runs: global placement 2.0 min,
clock tree 1.1 min plus two hold repairs, global routing 8.5 min, detailed
routing 44 min (0 violations), final report 1.6 min.

``signoff run signoff/itm_port.toml --record`` on p6, from the project's
root, with the ``itm_port:rtl`` row removed from the pending list:
SIGNOFF PASS, 26 checks
passed (lock among them) and 8 not applicable (frozen, macros, antenna,
rebuilt, levels, goals, faults, record). Mutants: 26 of 30 and 18 of 20
caught, with six survivors listed in the run's notes (two stats-memory
address bits, a clock-mux input, a ring state bit, ``half_edge`` and
``rst_half_n``); IR 0.23% / 0.28% against 0.8%. Figures: setup +37.5 ps at SS, hold +4.2 ps, 36,460 synthesized
cells, cell area 5,741 um2, die 9,449.5 um2, power 11.94 mW at TT, 13,868
timed endpoints. A first run with the row still listed failed only on that
row (nothing failed under it) and on ``record``, whose figures were p5's.

Hold inside the partition is 4.2 ps, less than the 4 to 6 ps by which flat
timing has read a block's hold worse than the block alone; flat timing has
not been run with p6. The top (t7) was built on p5's views and has not been
run with p6. ``port_final.png`` is now the routed p6 partition (cells only).

At the top the same failure of run t5 (687 of 7,318 registers) came from the
configuration of that run: with the partitions' scan inputs held low under
``[[inserted]]`` (added after t5), rtl passes 6 of 6 items on t5's final
database and on t7's. The top has no unpacked arrays.
