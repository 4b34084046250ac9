Run t14: make signoff at a0cf4f2, the release run
==================================================

Run t14 is ``make signoff`` (``RUN_NAME=t14``, 7 flow threads) in the clean
clone in which run t13 had built both levels from an empty build folder at
ff45483. The clone was pulled to a0cf4f2 and kept t13's build folder. Between
the two commits only ``mk/flow.mk``'s ECO target (the fourth phase, close)
and ``signoff/pending`` changed among the flow's inputs, so the stage hashes
of both levels up to the top's route matched t13's and make reran only the
top's ECO, both sign-off runs, the own checks and the hand-off folder. t13
and t14 together are therefore one build from an empty folder at the inputs
of a0cf4f2.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Partition and top stages to the top's route
     - 1 to 2 s each
     - up to date (t13's)
   * - Partition sign-off (beside the ECO)
     - 533 s
     - SIGNOFF PASS, 28 checks
   * - ``make top-eco``, four phases
     - 13,378 s
     - 0 routing violations after each phase
   * - Top sign-off
     - 1,232 s
     - SIGNOFF PASS, 30 checks
   * - Flat timing, clock insertion, targets
     - 907, 132, 15 s
     - fail (below)
   * - Scan shift of the partition and the top, divider, four-state reset
     - 63, 242, 0, 105 s
     - pass (the divider's build was up to date)
   * - Hand-off folder
     - 735 s
     - 18 files, manifest naming t14 and a0cf4f2

The run took 4 h 22 min. ``make signoff`` ended with exit status 1, because
the own checks below fail, after printing both sign-off verdicts.

The ECO's four phases
---------------------

Each phase's sessions gave the same ``eco:`` lines as t13's first three
phases and as t13e's pass by hand, apart from their run times, and each
route ended with no violation.

.. list-table::
   :header-rows: 1

   * - Phase
     - Nets routed again
     - Detailed route
     - Last session's setup (estimated)
   * - clock
     - 49
     - 2,589 s
     -
   * - repair
     - 4,930
     - 2,668 s
     - +0.5 ps
   * - final
     - 816
     - 2,217 s
     - +2.0 ps
   * - close
     - 19
     - 2,377 s
     - +2.4 ps (slow_func)

The routed top is t13e's: its final DEF and netlist are identical byte for
byte to those of t13e in the working build, and sign-off's record check
passes against the figures recorded from t13e (18 of 18 items).

Sign-off
--------

Both levels give SIGNOFF PASS (runs/signoff_t14.txt). The partition reads
setup +34.7 ps and hold +12.9 ps. The top reads setup +2.0 ps at SS, hold
+9.9 ps at FF (both modes pass at SS, TT and FF), 145.97 mW at TT with each
partition counted at its own run's 13.21 mW, and 1.39% of IR drop. The top
now counts 30 checks, against 29 in t13e's recording run, because the record
check compares with the recorded figures here and was not applicable there.

Own checks
----------

The same as on t13e to 0.1 ps (runs/checks_t14.txt). Flat timing passes
setup (+5.0 ps) and func hold at FF (+2.8 ps) and misses hold at two ring
inputs at FF (-3.3 ps) and at ``scan_in`` in shift (-14.1 ps at SS,
-10.3 ps at FF). Clock insertion fails 2 of 8 (clk_core flops up to
676.4 ps, clk_core skew 225.6 ps; runs/clock_insertion_t13e_cause.rst).
Targets fail the top's utilization (54.7%). Scan shift through every chain
of both levels, the divider start at 4 seeds and the four-state reset pass.

Not run here: gate-level simulation outside sign-off's own, and the divider
check on the routed netlist.
