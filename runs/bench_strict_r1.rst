Bench strict r1: queue-7 waits under strict-priority load
=========================================================

The first part of the top bench's ``strict`` run drives every port at line
rate for 5,000 core cycles with packets of 1 to 64 cells, 70% of them in
classes 12 to 15, which the reset class map sends to queues 6 and 7. It then
required that no cell of queue 7 waited more than 200 cycles from the MAC pin
to the egress. The run failed at four of the starts we use::

    seed 54:  BENCH FAIL 5678000: queue 7 under strict-priority load: port 0 queue 7 cells waited up to 210 cycles
              BENCH FAIL 5678000: queue 7 under strict-priority load: port 3 queue 7 cells waited up to 244 cycles
    seed 55:  BENCH FAIL 5678000: queue 7 under strict-priority load: port 3 queue 7 cells waited up to 402 cycles
    start 4:  BENCH FAIL 5678000: queue 7 under strict-priority load: port 0 queue 7 cells waited up to 202 cycles
              BENCH FAIL 5678000: queue 7 under strict-priority load: port 3 queue 7 cells waited up to 232 cycles
    start 39: BENCH FAIL 5678000: queue 7 under strict-priority load: port 0 queue 7 cells waited up to 228 cycles
              BENCH FAIL 5678000: queue 7 under strict-priority load: port 3 queue 7 cells waited up to 245 cycles

A seed is the bench binary that ``signoff run signoff/itm_top.toml --only
lock,design,bench`` builds, run with ``+verilator+seed+N +test=strict``. A
random start adds ``+verilator+rand+reset+2``. Each run takes under a second.

Cause
-----

We traced the runs with a copy of the bench, kept outside the repository,
that printed the arbiter's candidates and grants, ``hold``, the credit state
and ``free_cells`` in every cycle, and each egress cell with the cycle at
which its MAC handed it over. In seed 55 the worst cell (port 3, taken at
cycle 1426, out at 1828) had 119 cells of its own queue ahead of it. In the
402 cycles it waited, the egress carried a queue-7 cell in every cycle (107
from port 0, 119 from port 1, 56 from port 2 and 120 from port 3). No cycle
was idle, ``hold`` was never set, and the credit count never closed the
arbiter. The other three failures look the same:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst cell
     - Wait (cycles)
     - Own queue-7 cells ahead
     - Egress cycles in the wait that were not queue 7
     - ``free_cells`` when taken
   * - seed 54
     - port 3, taken at 1506
     - 244
     - 67
     - 0
     - 660
   * - seed 55
     - port 3, taken at 1426
     - 402
     - 119
     - 0
     - 740
   * - start 4
     - port 3, taken at 1388
     - 232
     - 60
     - 0
     - 778
   * - start 39
     - port 3, taken at 758
     - 245
     - 66
     - 0
     - 1,408

The backlog comes from the traffic. Queue 7 is offered 0.57 to 0.82 cells
per cycle on average over the 60 seeds and 40 random starts below, but in the four failing runs
the busiest 400 cycles bring 513 to 533 cells of queue 7 (1.28 to 1.33 per
cycle) against an egress of one cell per cycle. Admission takes them, because
``SHIFT`` resets to 1 and the port's queue 7 (60 to 119 cells) stayed far
below ``free_cells >> 1``. The arbiter then does what the interface
prescribes (Dequeue loop). Queue 7 wins outright (``strict_high`` and the
first branch of the level choice, ``rtl/top_port_arb.sv`` lines 72 and 87),
and the ports that offer it are granted round-robin from the shared pointer
(lines 81 and 108). Port 3 brought most of the burst and got its round-robin
share, 3.4 to 3.9 egress cycles for each cell ahead of the worst one. Neither
the link-write hold nor the allocator plays a part, which fits the earlier
finding that the RTL before the allocator change failed in the same way.

Decision
--------

The design breaks no stated rule. The requirements ask for strict priority
for two classes and for a strict-priority, then deficit round-robin, arbiter
across the ports. The interface (Dequeue loop) makes queue 7 win outright,
round-robin among the ports that offer it, with no idle cycle while a
candidate, a credit and no hold are present. The specification's Verification
table asks the ``strict`` run for "Queues 7 and 6 served before the others,
within and across ports". Nothing states a bound on a queue-7 cell's wait, and
admission allows queue 7 of each port up to ``free_cells >> SHIFT[7]`` cells.
The 200-cycle bound assumed that queue 7's backlog stays short, which the
run's own traffic does not give, so the check misstated what the
specification promises. It stays in the bench all the same, and its four
failures stay listed as an open item (``strict_seeds``), since a failing
check is not swapped for one that passes.

Added check
-----------

A second check beside it judges each queue-7 cell by the cells of its own queue that
left the egress while it waited. Since the ports that offer queue 7 are
granted round-robin, each such cell may hold it up for at most 4 egress
cycles, and the model's ``strict_hold`` (64 cycles, already the allowance of
its strict-order check) covers the way in from the MAC pin, which the
specification does not fix. The reference model records, for every cell, how
many cells of its queue had left when it was taken (``cell_ahead_mark``) and
keeps the largest ``wait - 4 x ahead`` of each port's queue 7
(``strict_overrun``). ``test_strict`` also fails when that exceeds ``strict_hold``
or when a port's queue 7 sent nothing, and prints the longest wait as a note.
Only the testbench changed (``tb/itm_ref_model.sv``, ``tb/itm_top_tb.sv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Seeds 1 to 60
     - Random starts 1 to 40
     - Longest queue-7 wait
     - Largest excess over 4 cycles a cell ahead
   * - 200 cycles (kept)
     - 58 pass (54 and 55 fail)
     - 38 pass (4 and 39 fail)
     - 402
     - 25
   * - 4 cycles per cell ahead, plus 64 (added)
     - 60 pass
     - 40 pass
     - 402
     - 25

The check was run on two broken copies of ``top_port_arb`` built in the build
folder, at seeds 1 to 3 of the ``strict`` run. Both fail at every seed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - Fixed priority
     - ``pick_high`` takes the lowest port instead of the round-robin pick
     - 1 or 2 errors per seed, excess up to 269 cycles (ports 2 and 3). At
       seed 1 the longest wait is 150 cycles, and the old bench passes
       that seed
   * - Idle after a grant
     - No port is eligible in the cycle after any grant
     - 4 errors per seed, excess 73 to 643 cycles

With the added check alone in place of the old one, the full bench through
``signoff run --only lock,design,bench`` passed all 12 runs at seed 1 (17 of 17 items, ingress 2,000 and egress
1,000 cells per kcycle). All 12 runs at seeds 2 to 5 pass with the old and
the new bench alike (48 of 48 each).

Not run and weak points
-----------------------

The mutant check, coverage and gate-level runs were not repeated with the new
check, so we do not know yet whether a mutant that only the 200-cycle bound
caught now survives. The 64-cycle allowance for the way in rests on the
bench's ``strict_hold``, not on a figure of the specification. The longest
seen was 25 cycles. One link-write hold (at most 24 cycles) still fits inside
it, but a cell that met two holds would fail. No hold was set in any of the
100 strict runs. The second part of the run, with credits held back, is still
not judged for waits. The bench with both checks was not run again as a whole
before this record was written.
