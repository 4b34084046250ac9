First full pass from a clean checkout (p5, t4)
==============================================

``make signoff`` ran in a fresh clone of the repository, built to an empty
build folder, on 8 threads. The clone followed main while it ran, so the
partition was built at commit 3492402 and rebuilt from its tree at fd49432
(the change in the tree scripts touched no cell of it), and the top at
b08d124. Three stops were fixed and the run was restarted; each restart
resumed at the stage whose inputs had changed.

Stage times
-----------

.. list-table:: Wall time of each stage, seconds, 8 threads
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - port synthesis
     - 90
     -
   * - port placement
     - 255
     -
   * - port clock tree and hold
     - 230
     -
   * - port routing, fill, GDS
     - 1,725
     -
   * - port views (three corners)
     - 121
     -
   * - top synthesis
     - 111
     -
   * - top placement
     - 697
     - a first try stopped without a database of the netlist (fixed in
       mk/flow.mk); another rebuilt the partition's tree and route, 2,077 s
   * - top clock tree and hold
     - 523
     - two earlier tries stopped: hold repair ran out of buffers at the
       data banks' write data (-167 ps), then could not place its buffers
       beside the MAC pins (DPL-0036)
   * - top routing, fill, GDS
     - not finished
     - global routing and its repair took about 20 minutes with no
       overflow. Detailed routing was still running when this record was
       written: 19,152 violations after the first pass (mostly end-of-line
       keep-out, spacing and shorts on M2 and M3), 2,951 after the second
       and 2,090 after the third, about ten minutes a pass
   * - signoff, partition
     - 500
     - run alone, in parallel with the top's routing
   * - signoff, top
     - not run
     - needs the routed top

Partition (p5)
--------------

``signoff run signoff/itm_port.toml --record``: SIGNOFF FAIL, 23 checks
passed, gatesim and rtl failed. Both are now in signoff/pending with their
causes.

.. list-table:: Partition figures from the sign-off report
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +45.8 ps
   * - Hold slack, func FF / shift FF
     - +9.7 ps / +5.3 ps
   * - Clock latency (worst register), skew (signoff)
     - 309 ps, 181 ps
   * - Clock slew
     - 24.3 ps
   * - Cells synthesized / placed
     - 35,569 / 40,082
   * - Cell area, utilization (final, with tree and hold buffers)
     - 5,671 um2, 63.7%
   * - Power at TT, IR drop
     - 12.1 mW, 0.25% (1.75 mV)
   * - Mutants (all / control)
     - 26 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 99.7% / 99.0%
   * - Router and DRC violations
     - 0 and 0 (14,110 stock markers not judged)

The gate-level drr run from random start 3 of the final netlist gives port 3
queue 2 4,753 of 22,600 bytes against 5,136 expected. It was first thought to
pass on the RTL and the synthesized netlist from every start, which is wrong.
The cause was found later in the bench (see signoff_r2.rst): its drr packets
of up to 64 cells let a queue run empty in the measuring window, and the same
start gives each netlist different random state, so the failing starts
differ between them. The rtl check fails on 137 registers because read_slang flattens
register arrays into vectors whose bits the check cannot pair, and opt_merge
folds a few equal registers; a synthesis hook that names the array elements
was tried once and is not in the flow.

Top (t4)
--------

The top was placed, given its clock tree and globally routed, and was in
detailed routing at the time of this record, so it has no sign-off run yet.
The project's own checks ran on it at the clock-tree stage, with the
partitions' final netlists and SPEFs and placement-estimated parasitics for
the top (clock wires on M5). Those figures are estimates. The excerpts are
``flat_t4_cts.txt``, ``clock_insertion_t4_cts.txt`` and ``targets_t4_cts.txt``
beside this record.

.. list-table:: Top, clock-tree stage, slow corner unless stated
   :header-rows: 1

   * - Check
     - Result
   * - Setup, flat, clk_core
     - -241 ps, 646 endpoints (forwarding search into ``lr_perr``, and the
       ``deq_`` pins into the free list)
   * - Setup at global routing (flow)
     - -246.6 ps
   * - Hold, flat, FF
     - clk_core -120 ps on 1,099 endpoints, all at the MAC pins (left out of
       hold repair); divided clocks and ring pass
   * - Shift mode, flat
     - setup and hold pass
   * - Insertion, clk_core flops
     - top 311 to 770 ps, partitions 500 to 724 ps, against 595 ps
   * - Insertion, SRAM clock pins
     - 482 to 667 ps, against 595 ps
   * - Insertion, divided flops
     - up to 847 ps, against 714 ps
   * - Skew
     - clk_core 459 ps, clk_half 306 ps, clk_qtr 265 ps, clk_ring 78 ps,
       against 100 ps
   * - SLVT share
     - 5.4% top, 5.2% over the hierarchy
   * - Utilization at global placement
     - 56.7% partition, 53.1% top
   * - Channels, outline, loop
     - 8.75 um; core 248.0 x 396.9 um (1.60); head slot at edge 5 (bound 6)

At the partition pins the abstract-based run is optimistic against flat
timing. Setup at SS is 10 to 63 ps better in the abstract for every pin group
(grant pins: flat +27.9 ps, abstract +90.7 ps; ``deq_`` pins: flat -130.0 ps,
abstract -114.6 ps). Hold at FF is 14 to 21 ps better on the ``wr_`` response
and ``lr_`` pins (flat -7.0 and -4.2 ps, abstract +10.1 ps), and the MAC pins
are 19 to 31 ps better. The flat run times each copy with its own clock
arrival, which differs by up to 50 ps between the four copies, while the one
abstract serves all four. DR-5 asked for this comparison. The partition needs
that much margin, or the top must be closed on flat timing.

The clock tree is the top's main miss. The core tree takes about 450 ps to
cross the 400 um core from the south pin, so the top's flops, the SRAMs and
the partitions' pins all arrive late. The tree builder balanced the
partitions' clock pins to their internal latency, so the partition flops
(mean 665 to 716 ps) sit with the top's (mean 673 ps), but no sink meets the
plan's 545 ps. The write-data registers behind the clock gates arrive last
(770 ps), and the divider registers, one buffer below the root, first
(311 ps), which the skew figure includes. A trunk of large buffers on the
upper layers from the pin to the column centres is the planned fix.
