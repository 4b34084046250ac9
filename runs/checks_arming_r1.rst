Checks arming r1: every unit's assertions wait for a whole reset
================================================================

The assertions in ``itm_top`` wait for 24 core edges with ``core_reset_n`` low
before they arm, because a start from random state can begin with that reset
low for one edge and release it at the next. Random start 14 once tripped
``deq_follows_grant`` that way. The checks in ``top_port_arb``,
``top_free_list``, ``top_wr_alloc``, ``top_link_ctrl``, ``top_link_queue`` and
``itm_port`` still armed on the first low level of their reset, and those in
``data_bank`` and ``link_bank`` armed 64 clock edges after time zero whether a
reset had acted or not. None of them had tripped at random starts 1 to 40, but
nothing kept them from it.

Change
------

Each of those six modules now counts the edges of its own reset (``rst_n``,
which is the top's stretched core reset, or the partition's ``rst_core_n``
pin) as ``itm_top`` does, and arms after 24 of them. The specification's core
reset sequence gives every unit at least that many. The bank wrappers have no
reset pin, and adding one would change what synthesis reads, so their checks
moved to the modules that drive them: ``read_write_apart`` to ``itm_top`` (one
a data bank) and ``one_access`` to ``top_link_ctrl`` (one a link bank, on the
wrapper's enables). The wrappers now hold no checks. No design logic changed.

Synthesis reads the RTL with assertions ignored, and the arming counters read
nothing that reaches an output, so they are dropped. We read the old and new
trees as the flow's front end does (``read_slang`` with ``-D SYNTHESIS
--keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories``,
then ``proc`` and ``opt_clean``). The cell counts of every module are equal,
and the written netlists are equal line for line once Yosys's numbered
internal names are made alike.

Two unit benches held their reset for fewer than 24 edges, so their checks
would never have armed. ``make sim-link-worst`` showed it: with the new RTL and
the old bench its first broken copy (the forecast that never holds) overflowed
a bank queue but raised no ``no_overflow`` failure, and the refusal failed::

    grep -q 'Assertion failed in .*no_overflow' build/link_worst_bad/no_forecast.log
    make: *** [Makefile:149: sim-link-worst-refuses] Error 1

``tests/sim/link_worst_tb.sv`` now holds the reset for 29 edges (its release
races the edge on which it is set, so the controller sees 28 or 29) and starts
every phase 25 edges later, so the attack still begins 16 edges after the
release and every figure is as before. ``tests/sim/free_list_collision_tb.sv``
holds it for 24 steps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Top bench, ``signoff run signoff/itm_top.toml -j 4 --only lock,design,bench``
     - 12 of 12 pass, 38 s
   * - Partition bench, the same with ``signoff/itm_port.toml``
     - 11 of 11 pass, 38 s
   * - The top bench's 12 runs from random starts 1 to 40
       (``+verilator+rand+reset+2``)
     - 478 of 480 pass, no assertion fails. The two misses are ``strict`` at
       starts 4 and 39, the open strict item
   * - Eight copies, each with one check's condition broken
     - each fails the bench with that check (table below)
   * - A copy whose lane 0 ignores the read bank
       (``lane_bank[0] = upward_first``), ``banks`` run
     - fails: ``lane_has_bank`` 17 times, ``read_write_apart`` 16 times on
       7 banks, and the model finds egress data that no MAC sent
   * - ``make sim-link-worst``, with its four broken copies
     - pass; each copy fails as required. Bank queue 8, spill queue 17,
       longest hold 24, 0.245 grants and 0.247 launches a cycle, 127
       refills, the same as the old bench with the old RTL
   * - ``make sim-free-list``
     - pass; a copy whose ``head_has_room`` reads only ``!head_pending[b]``
       fails on that check
   * - ``make formal``
     - pass, both refusals included (43.6 s)
   * - ``make sim-fourstate``, ``make sim-divider``
     - pass, pass on all 4 seeds

The broken copies were built as the bench check builds the bench (Verilator,
assertions on) and run with ``+test=workload`` and ``+test=banks``. Each stops
at its first failure:

.. list-table::
   :header-rows: 1

   * - Check
     - Condition in the copy
     - First failure, ``workload``
     - First failure, ``banks``
   * - ``one_grant`` (``top_port_arb``)
     - ``granted == 4'd0``
     - 3,039 ns
     - 1,119 ns
   * - ``no_pop_empty`` (``top_free_list``)
     - ``!prefetch_pop[b]``
     - 3,034 ns
     - 1,114 ns
   * - ``lanes_apart`` (``top_wr_alloc``)
     - both lanes never valid together
     - 3,034 ns
     - 1,114 ns
   * - ``lanes_single`` (``top_link_ctrl``)
     - port 0 never sends a link write
     - 3,181 ns
     - 1,150 ns
   * - ``one_access`` (``top_link_ctrl``, moved)
     - no access at all
     - 3,051 ns
     - 1,132 ns
   * - ``no_overflow`` (``top_link_queue``)
     - a queue holds nothing
     - 3,077 ns
     - 1,146 ns
   * - ``half_edge_phase`` (``itm_port``)
     - ``half_edge == clk_half``
     - 28 ns
     - 28 ns
   * - ``read_write_apart`` (``itm_top``, moved)
     - no access at all
     - 3,036 ns
     - 1,116 ns

These runs start from zeros, in which the partitions' ``rst_core_n`` pins are
low from the first edge until the stretch ends at about edge 26, so
``half_edge_phase`` arms at edge 24 and the broken copy fails at the next
edge. The other checks see nothing to judge until traffic starts.

Not run: the gate-level runs, coverage and the mutant checks with this change
alone (they were run with all three changes, see Mutant alloc r2), and the
flow. The new arming has not been seen to prevent a false failure, since none
occurred with the old arming at the starts we ran.
