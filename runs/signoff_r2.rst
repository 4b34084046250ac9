Top to GDS and sign-off at both levels (t5, p5)
===============================================

Run t5 is the first top that reached GDS. It was built by the flow's make
stages (``make top-place``, ``top-cts``, ``top-route``) in the working tree,
on 8 threads, with RTL at 3612ce7 and flow at 75a053a, around the p5
partition of signoff_r1.rst. It was not built by ``make signoff`` from a
clean checkout: that run (t4, the RTL before the DR-27 change) was stopped
in its 39th round of detailed routing when the machine ran out of memory,
and was not repeated.

What changed from t4
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (report)
   * - The link queue's lookup selects the newest match in one step, and
       every forwarding source carries its parity (DR-27)
     - t4 flat timing: -241 ps from ``first_ptr`` into ``lr_perr``
   * - A BUFx16f after the core clock mux
     - t4 clock path: the mux drove 34 fF at a 220 ps slew, about 100 ps on
       every clk_core sink
   * - Tree clusters of 30 registers within 80 um, BUFx24 root, BUFx16f
     - tree experiments on t4's placement at the clock-tree stage: 544
       buffers against 1,485, partition pins 330 to 345 ps against 375 to
       420 ps
   * - The top's divider registers delayed behind 13 BUFx4f to the
       partitions' divided clocks (DR-26, DR-28)
     - t4: the top's clk_half and clk_qtr flops about 250 ps before the
       partitions', MAC pins -128 ps of hold

Flow figures
------------

.. list-table:: Slow corner, clk_core
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Note
   * - placement (ideal clocks)
     - -140 ps
     - t4: -348 ps; the ``deq_`` paths into the free list no longer fail
   * - clock tree, after setup repair
     - -1.6 ps
     - 1,013 hold buffers in func; flat at this stage, estimated: setup
       -19.7 ps, hold passes at FF, MAC pins +176 ps at SS
   * - global routing, after repair
     - -101.6 ps
     - no overflow; 93 hold buffers for misses beyond 60 ps
   * - detailed routing
     -
     - 64 rounds in 1 h 51 min, 14 violations left (below)

Stage times: synthesis 95 s, global placement 13 min, clock tree 7.4 min
plus two hold repairs, global routing 37 min, detailed routing 111 min,
final report 3.3 min.

Top sign-off (t5)
-----------------

``signoff run signoff/itm_top.toml --record``: SIGNOFF FAIL, 16 checks
passed (lock, design, structure, grid, bench, parasitics, corners, coverage,
lvs, power, constrained, macros, gatesim, mutants, drc, goals).

.. list-table:: Checks that did not pass
   :header-rows: 1

   * - Check
     - Report
     - Status
   * - slack
     - setup -66.6 ps at SS (60 endpoints, ``first_ptr`` to ``lr_perr``,
       ``bank_free`` to ``free_total``); hold -126 ps at FF in func (327
       endpoints), -217 ps in shift (1,022)
     - open
   * - clocks
     - port registers up to 162 ps from the mean against 55.5 ps; 62 clock
       pins at 125 ps of slew at TT against 60 ps
     - open
   * - electrical
     - 211 pins over the slew limit, worst 2.4 ns at the clock muxes' select
       pins (the unbuffered ``test_mode`` net)
     - open
   * - routing
     - 13 M4 spacing violations between each stacked SRAM's lowest pin and
       the bank below, one M6 short at a pin of ``u_port1``
     - open
   * - ir
     - 3.18% on VDD, 4.85% on VSS, against 1.7%
     - open
   * - rtl
     - 687 of 7,318 registers, as at the partition (register arrays)
     - open
   * - sdc, exceptions
     - shift mode: the resets' input delay and two of their exceptions
     - open
   * - crossings
     - 1,058 crossings with no entry: the configuration had none at the top
     - entries added; ``--only crossings`` passes
   * - equiv
     - 8 partition scan inputs rewired by the top's chains
     - held low with scan_en under ``[[inserted]]``; ``--only equiv`` passes
   * - size, placement
     - nothing failed except the pending rows of t4, which are removed
     -
   * - levels
     - the partition's own verdict is OPEN (rtl)
     - open

Figures: power 138.6 mW at TT, cell area 7,475 um2 (top own cells), 46,245
synthesized cells, wire 1.21 m, 22,890 timed endpoints.

The routed clock tree is slower and wider than the estimate at the tree
stage: the top's clk_core registers span 439 to 794 ps after routing against
533 to 648 ps estimated, and the hold misses sit on short paths between
registers at the two ends of that spread (``lane_data`` to ``lane_late``,
``fifo_word`` to ``pending_word``). The repair after global routing, with
both corners loaded, fixes only misses beyond 60 ps, and no timing ECO runs
on the routed database yet. A script for one (repair at one corner, only
changed cells legalized, incremental global and detailed routing) was tried
once on the partition and stopped in detailed routing with a crash after
connectivity errors on untouched nets; it is not in the flow.

Own checks on t5
----------------

The excerpts beside this record are ``flat_t5.txt``, ``clock_insertion_t5.txt``
and ``targets_t5.txt``; ``top_final.png`` is the routed top (cells and
macros).

.. list-table::
   :header-rows: 1

   * - Check
     - t5 (routed, extracted)
     - t4 (clock-tree stage, estimated)
   * - Flat setup, clk_core, SS
     - -66.6 ps, 312 endpoints
     - -241 ps, 646
   * - Flat hold, clk_core, FF
     - -126 ps, 326 endpoints (top-internal paths)
     - -120 ps, 1,099 (MAC pins)
   * - Flat hold, MAC pins to partitions
     - pass
     - -128 ps at SS
   * - Flat, shift mode
     - hold -170 ps at SS, -157 ps at FF
     - pass
   * - Insertion, clk_core flops
     - partitions 410 to 613 ps, top 439 to 794 ps
     - 311 to 770 ps
   * - Insertion, SRAM clock pins
     - 439 to 582 ps, pass
     - up to 667 ps
   * - Insertion, divided flops
     - clk_half 742 ps, clk_qtr 728 ps
     - up to 847 ps
   * - Skew clk_core / clk_half / clk_qtr / clk_ring
     - 384 / 60 / 71 / 104 ps
     - 459 / 306 / 265 / 78 ps
   * - Targets (SLVT, utilization, outline, channels, loop)
     - pass (SLVT 4.9% over the hierarchy)
     - pass
   * - Scan shift through every chain of the routed top
     - pass
     - not run

The abstract reads the partitions' grant pins 82 ps better than flat timing
(+18.0 against -63.9 ps), and the flat-against-abstract comparison fails on
that pin group.

Partition (p5 again)
--------------------

The partition's gate-level drr miss came from the bench. Its drr window
assumes every queue stays backlogged, and packets of up to 64 cells let one
queue run empty from some random starts; the RTL bench failed 8 of 30
starts the same way. The same start gives the RTL, the synthesized and the
final netlist different random state, since the simulator seeds each flop
from its name, so the failing starts differed between them. A limit of 4
cells a packet had been set in an earlier commit and lost in a rewrite of
the test, as had the ring check's wait for a full-length ring reset. Both
were put back. ``signoff run signoff/itm_port.toml --record`` on p5 then
gave SIGNOFF OPEN: 25 checks passed, gatesim with all 88 runs, and rtl is
the one open item.

Run t6
------

Run t6 put 1.08 um between the stacked SRAMs, to clear the 13 M4 spacing
violations, and corrected the divided-clock offsets. The moved columns gave a
different placement and a slower tree: registers at 540 to 757 ps against 533
to 648 ps, setup -65.6 ps at the tree against -1.6 ps, and 6,150 hold buffers
against about 1,000. It was stopped after the clock-tree stage and both
changes were reverted, so the flow at HEAD rebuilds t5.
