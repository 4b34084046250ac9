Mutant alloc r3: a scoreboard of cells in use per data bank
============================================================

The top's mutant check draws bit 0 of ``bank_cells[6]`` inverted as it enters
the allocator's count (``rtl/top_wr_alloc.sv:251``). Up to now only the two
seeded workloads at the end of ``banks`` caught it, and only from the check's
own start (mutant alloc r2). This run replaces that catch with a check that
follows from the counting and preference rules of the specification (Write
lanes and allocation) and runs in every bench run.

The check
---------

The data bank models count their writes and reads in ``itm_tb_pkg``, the way
the link bank models already take their parity errors from it. From these the
bench keeps the cells in use in each of the eight banks: a write is a cell
allocated to the bank, and a read is a dequeued cell, which the allocator takes
off its count. A core reset clears the counts, as it clears the allocator's
counts, the prefetch FIFOs and the fresh-cell counters. The bench holds them
clear while the pin is low and for eight cycles after, because the reset
reaches the core two or three edges late. A count below 0 or above 256 fails,
and after the final drain of a run the counts must add up to the cells that
``FREE_COUNT`` leaves out.

The sign-off bench may not reach inside the design, and the gate-level runs
use the same bench on netlists in which ``u_wr_alloc.bank_cells`` does not
exist as a named signal, so the bench cannot compare its count with the
allocator's register. It judges the allocator's
choices instead. While a bank still has fresh cells its prefetch FIFO is
refilled in every cycle with room and never holds fewer than three pointers,
so its preference depends on the count alone. We treat a bank as fresh while
its highest word written since the reset is at most 240, since up to six fresh
pointers can sit in the FIFO or be on their way to the bank. A choice
counts writes up to three edges and reads up to four edges before its own
write, so a bank is judged only when the rule gives the same answer at every
state from two to six edges back, with one cell and two cells of slack. Two
rules then follow.

* When both lanes write in one cycle, one of them searched the banks between
  the two on one side. A fresh bank surely under the average plus four on
  both sides, other than the bank read in that cycle, fails the run.
* A write to a bank surely at or above the average plus four fails while three
  fresh banks are surely under it, since the lanes then search only the
  preferred banks.

A count that drifts by more than a few cells shows in one of the two. An
inflated count keeps the bank out of the preferred set, so the lanes pass it
over. A deflated one keeps it preferred after it has risen above the others.

Runs
----

The bench was built with the bench check's Verilator flags (Verilator 5.046,
2 threads), and each mutant as a copy of ``rtl/`` in the
build folder with line 251 changed and ``--no-assert``. Starts are
``+verilator+rand+reset`` 0 (zeros), 1 (all ones) and 2 (random), run seeds
1 to 20.

.. list-table:: Real RTL
   :header-rows: 1

   * - Runs
     - Result
   * - 12 runs, seeds 1 to 20, three starts (720 runs)
     - 718 pass. ``strict`` fails at seed 4 (random start) and seed 11 (all
       ones) with queue 7 waiting 202 and 248 cycles. The unchanged bench of
       e279e80 fails both in the same way, so they are not from this check
   * - ``signoff run signoff/itm_top.toml -j 2 --only lock,design,bench``
     - 17 of 17 items pass, 43 s, the design check's bench rules included

.. list-table:: Bit 0 of bank 6's count inverted, runs failing out of 60 starts (seeds 1 to 20, three starts)
   :header-rows: 1

   * - Run
     - Fails
     - Cycles after the core reset to the first failure (least, median, most)
     - Rule
   * - ``workload``
     - 60
     - 2,704, 2,710, 3,702
     - passed over (55), over the average (5)
   * - ``strict``
     - 59
     - 96, 101, 385
     - passed over
   * - ``resets``
     - 60
     - 97, 139, 267
     - passed over
   * - ``framing``
     - 60
     - 15,580, 15,592, 15,617
     - passed over
   * - ``parity``
     - 60
     - 2,118, 4,827, 4,833
     - passed over (45), over the average (15)
   * - ``credits``
     - 60
     - 108, 238, 518
     - passed over
   * - ``banks``
     - 60
     - 113, 982, 1,014
     - passed over
   * - ``drr``
     - 43
     - 1,216, 1,334, 3,689
     - over the average
   * - ``one_class``, ``race``, ``ring``, ``handshake``
     - 0
     -
     -

In ``banks`` the first failure now comes in the bank-pattern phase, before the
seeded workloads. The failing line of ``strict`` from the mutant check's start
(seed 1, all ones)::

    BENCH FAIL 161000: cycle 144 (102 after the core reset): the lanes chose data banks 5 and 7 and passed over preferred banks 6 and 0 (3 and 3 of 24 cells in use)

and of ``drr``, where the count has wrapped below the truth::

    BENCH FAIL 1530000: cycle 1376 (1334 after the core reset): a cell went to data bank 6 with 102 of 769 cells in use, at or above the average plus four, while 5 banks were preferred

Two more count mutants were built the same way and run from the check's start.

.. list-table:: Other count mutants, seed 1, all ones
   :header-rows: 1

   * - Mutant
     - Runs failing
   * - Bit 0 of bank 6's count inverted
     - 9 of 12 (all but ``one_class``, ``race``, ``ring``, ``handshake``)
   * - Bit 0 of bank 2's count inverted
     - 9 of 12, the same runs
   * - Bit 3 of bank 6's count inverted
     - 8 of 12, the same runs less ``drr``

The mutant check
----------------

``signoff run signoff/itm_top.toml -j 2 --only mutants`` on this bench
caught 27 of 30 in the general draw and 20 of 20 in control logic (908 s),
the same figures as mutant alloc r2. The bank 6 mutant is now caught by
``strict``, the first run that the check tries, with the line above. The three
survivors are those of r2 (the ring node's timer, a partition's
``launch_toggle`` and the divider's clock mux).

.. list-table:: Before and after
   :header-rows: 1

   * - Bank 6 mutant
     - Mutant alloc r2
     - This run
   * - Runs failing from the check's start
     - ``banks`` only, in its seeded workloads
     - 9 of 12
   * - ``banks`` failing over other starts
     - 2 of 20 (random) and 3 of 20 (zeros)
     - 60 of 60 (seeds 1 to 20, three starts)
   * - What fails it
     - ``macN_ready`` low in a steady-state window
     - a bank choice against the preference rule

The partition's bench check also passes with the new models and bench
(``signoff run signoff/itm_port.toml -j 2 --only lock,design,bench``, 16 of
16 items).

Not run
-------

The gate-level runs were not made, since this checkout has no netlists. A data
bank model that finds no ``g_data[`` in its instance path fails the run rather
than counting nothing, so a netlist that renames the banks will show. The
checks judge a bank only while it has fresh cells and only clear cases, so a
count error of one or two cells, or one that starts after a bank has used 240
words since the reset, is not caught. The allocator's count is still proved
only by ``make formal``. Coverage, the partition's mutant check and the
other two mutants over more starts were not run.
