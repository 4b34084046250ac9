CI r1: the partition's mutant check in CI
=========================================

CI ran the top's bench with its mutant check, but the partition's bench
without one, so a change that let one more of the partition's mutants
survive passed CI. The partition catches 26 of 30, exactly its bar. We added
``mutants`` to the partition's step, as the top's step has it. Run one after
another, the nineteen steps would then take about 20 min 45 s on this
machine, over the 20 minutes that CI aims at, so ``scripts/ci_checks.sh`` now
runs the flow and the checks on the sources as two lanes side by side.

Every run below was made on this machine's 15 cores while other work ran on
it (load average between 2 and 10), so the times move by tens of seconds
from run to run. They are for the RTL at ef7fe58, and later RTL changes will
move them, mostly in the mutant checks and the partition's synthesis.

The partition's mutant check alone
----------------------------------

``signoff run signoff/itm_port.toml --only lock,design,bench,mutants`` took
1 min 45 s and 10.7 CPU-minutes::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 105 s

Its bench alone, the old CI step, took 30 s.

Steps
-----

The old script, with each step timed, ran in a build folder that held no
flow results. CPU is the user and system time of each step's processes. The
last two columns are the steps in the two lanes, from the full CI runs below.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - Lane
     - One after another
     - CPU
     - Lanes, 15 cores
     - Lanes, 8 cores
   * - ``lock``
     - source
     - 1
     - 2
     - 1
     - 1
   * - ``view_constraints``
     - source
     - 0
     - 0
     - 0
     - 0
   * - ``docs``
     - source
     - 1
     - 1
     - 1
     - 1
   * - ``bench_top``, bench and mutants
     - source
     - 247
     - 1,649
     - 289
     - 304
   * - ``bench_port``, bench alone, then bench and mutants
     - source
     - 30
     - 62
     - 148
     - 131
   * - ``coverage``
     - source
     - 72
     - 145
     - 75
     - 68
   * - ``fourstate``
     - source
     - 64
     - 65
     - 72
     - 62
   * - ``divider``
     - source
     - 11
     - 35
     - 12
     - 10
   * - ``formal``
     - source
     - 41
     - 44
     - 43
     - 40
   * - ``free_list``
     - source
     - 7
     - 11
     - 6
     - 5
   * - ``port_place``
     - flow
     - 266
     - 418
     - 405
     - 397
   * - ``early_port``
     - flow
     - 39
     - 112
     - 42
     - 46
   * - ``top_synth``
     - flow
     - 113
     - 119
     - 111
     - 99
   * - ``port_views``
     - flow
     - 149
     - 667
     - 151
     - 143
   * - ``early_top``
     - flow
     - 45
     - 122
     - 44
     - 49
   * - ``floorplan_port``
     - flow
     - 1
     - 1
     - 1
     - 1
   * - ``floorplan_refuses``
     - flow
     - 1
     - 1
     - 1
     - 1
   * - ``scan_port``
     - flow
     - 42
     - 56
     - 40
     - 42
   * - ``scan_refuses``
     - flow
     - 43
     - 56
     - 40
     - 39
   * - All steps
     -
     - 1,172
     - 3,565
     - 835
     - 817

One after another the steps took 1,172 s (19 min 32 s), and with the
partition's mutant check in place of its bench alone they would take about
1,247 s. The flow's steps add up to 699 s and the source checks, with the
partition's mutants, to about 548 s.

The flow lane runs its steps in order, since most read an earlier one's
results (the placed partition or the top's netlist). The lanes share no
files. The flow writes under ``build/flow``, ``build/scan`` and
``build/signoff/early_*``, and the source lane under ``build/ci/signoff_*``, ``build/formal``, ``build/divider``,
``build/fourstate``, ``build/free_list`` and ``build/test_view_constraints``.
Each step keeps its log and a result file in ``build/ci``, and the script
fails when a step's result is not ``passed``, when a started step leaves no
result, or when a lane ends with a non-zero status.

Side by side, the flow lane is the longer one. The partition's placement
takes about 400 s against 266 s alone, with the top's mutant check beside it.

Full CI
-------

Each run was ``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`` in a fresh
clone of ef7fe58, which installs its packages and then runs ``make ci``. The
second was held to cores 0 to 7 with ``taskset``. Under that affinity
signoff's mutant check still started proofs numbered up to 14 at once, as it
does on 15 cores.

.. list-table:: Full CI at ef7fe58
   :header-rows: 1

   * - Cores
     - Total
     - Flow lane
     - Source lane
     - CPU
     - Result
   * - 15
     - 839 s (13 min 59 s)
     - 835 s
     - 647 s
     - 4,561 s
     - 19 passed, 0 failed, exit status 0
   * - 8
     - 819 s (13 min 39 s)
     - 817 s
     - 622 s
     - 4,312 s
     - 19 passed, 0 failed, exit status 0

Both mutant checks gave the figures recorded before. The partition caught
26 of 30 and 18 of 20 (survivors 3, 10, 12, 24, 103 and 104), and the top
27 of 30 and 20 of 20 (survivors 3, 10 and 24).

Seen to fail
------------

A copy of the checkout with ``+test=drr`` taken out of the partition's bench
list ran ``bash scripts/ci_checks.sh``. The bench check, which was all that
the old step ran, passed, and the mutant check failed::

    PASS  bench        15 of 15 items passed, 32 s
    FAIL  mutants      1 of 2 items passed, 129 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            note: survivor 0 (all): rtl/port_sched.sv:145: bit 2 of a constant inverted in 'turn != TURN_BITS'(q)', ...
            note: survivor 14 (all): rtl/port_sched.sv:124: the value after 'if (!rst_core_n) begin' stuck at 1, ...
    SIGNOFF FAIL itm_port (not signed off): 2 passed; failed: mutants; ...

The other 18 steps passed in both lanes, five of them after the failing step
in its own lane, and the script ended with::

    ci: failed steps: bench_port
    18 passed, 1 failed, 777 s

and exit status 1. This copy was run through the script, not through
``.ci/run``, whose ``make ci`` runs the same script with ``set -e``.

Not run
-------

CI was not run on fewer than 8 cores. Its work is 4,300 to 4,600 CPU
seconds, so on 4 cores it would take over 18 minutes even if perfectly
packed, and we expect it to pass 20 minutes there.
