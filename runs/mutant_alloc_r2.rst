Mutant alloc r2: two seeded workloads in the ``banks`` run
==========================================================

The top's mutant check draws bit 0 of ``bank_cells[6]`` inverted as it enters
the allocator's count (``rtl/top_wr_alloc.sv:251``), and the twelve runs did
not catch it. Bank 6's count then drifts above the truth, the bank drops out
of the preference of DR-24, and its free cells collect on its list. At the
pins this shows only as ``macN_ready`` falling when the free count is low,
which breaks the workload's rule that ready never falls in steady state (the
specification, Verification). Mutant alloc r1 found that rule failing at 5 of
workload seeds 1 to 100. More seeds could not go into the top's list as runs
of their own, since it already holds twelve, the bench check's limit.

Change
------

The ``banks`` run now ends with the workload twice more. Each starts from a
core reset, draws its traffic from its own seed and judges a window of 4,000
cycles by the workload's rule, then drains and checks every cell against the
model. ``void'($urandom(seed))`` reseeds Verilator's one generator, from which
every process of the bench draws. The first try presented start-up's random
cells to a slice that was out of reset and took them, so each workload now
puts the slice in reset before its start-up. We put them in ``banks``, which
is about the allocator's bank choice, rather than in ``workload``, so that the
workload run's figures and the activity that gives power stay as they were.
The ``banks`` run grows from 16 to 34 us of simulated time (0.23 s to
0.69 s), and it is also the partition's.

How the seeds were chosen
-------------------------

The seeds were chosen because they catch this mutant. Both searches ran the
``banks`` run from the mutant check's start (``+verilator+seed+1
+verilator+rand+reset+1``) on the real RTL, built as the bench check builds
it, and on a copy with the mutant's line changed as in Mutant alloc r1, built
with ``--no-assert``. A plusarg in a working copy of the bench, kept in the
build folder, picked the seed.

.. list-table::
   :header-rows: 1

   * - Search
     - Real RTL
     - Mutant
     - Taken
   * - One workload after ``banks``, seeds 1 to 100
     - 100 pass
     - ready falls at 8 seeds (5, 9, 12, 13, 14, 46, 55, 58), 6 to 108
       port-cycles
     - 12, the most (108)
   * - A second workload after seed 12, seeds 1 to 100
     - 100 pass
     - ready falls at 11 seeds (2, 22, 31, 39, 44, 52, 53, 66, 85, 92, 97),
       6 to 374 port-cycles
     - 44, the most (374)

Seed 5 lowered ready in 82 port-cycles when it ran first and in none when it
ran after seed 12, which is why the second seed was searched in its place.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Real RTL
     - Mutant
   * - ``banks``, the mutant check's start
     - pass
     - fails in both windows (108 and 374 port-cycles)
   * - ``banks``, run seeds 1 to 20 with random starts (``+verilator+rand+reset+2``)
     - 20 pass
     - 2 fail
   * - ``banks``, run seeds 1 to 20 from zeros
     - 20 pass
     - 3 fail
   * - Top bench, ``signoff run signoff/itm_top.toml -j 4 --only lock,design,bench``
     - 12 of 12 pass
     -
   * - Partition bench, the same with ``signoff/itm_port.toml``
     - 12 of 12 pass
     -
   * - ``signoff run signoff/itm_top.toml -j 4 --only mutants``
     - 27 of 30 and 20 of 20; this mutant caught by ``banks`` (the same
       draw gave 26 of 30 before the change)
     -
   * - ``signoff run signoff/itm_port.toml -j 4 --only mutants``
     - 26 of 30 and 18 of 20, the same six survivors as before
     -
   * - ``--only lock,design,coverage`` at both levels
     - top 98.95% of lines and 98.02% of branches, partition 99.73% and
       98.97%, as before
     -

The mutant's failing lines from the check's start::

    BENCH FAIL 20729000: macN_ready low in 108 port-cycles of a steady-state window, first at cycle 18546
    BENCH FAIL 30066000: macN_ready low in 374 port-cycles of a steady-state window, first at cycle 26006

Weakness
--------

The catch is tied to the mutant check's start. From other run seeds the two
workloads catch the mutant in only 2 or 3 of 20 runs, about as often as two
workloads at blindly picked seeds would (8 and 11 of 100 in the searches).
The seed of a run also sets the phase of the asynchronous ring clock, and the
bench's ring process draws a random idle byte from the same generator in every
idle clk_ring cycle, so the traffic after a reseed still depends on it. A
later change to the bench, the RTL or the check's draw can lose the catch
again. The runs test no rule that this mutant alone breaks. The counting rule
itself is held only by the allocator's proof (Formal r1), which fails on this
mutant.

Not run: the gate-level runs with the longer ``banks`` run, and the flow.
Seeds beyond the two searches above were not run, and neither was the
``workload`` run at other seeds (the workload seeds item is unchanged).
