Mutant alloc r1: bank 6's count of cells in use in the allocator
=================================================================

The top's mutant check draws ``rtl/top_wr_alloc.sv:251`` with bit 0 of
``bank_cells[6]`` inverted as it enters the update
``bank_cells[b] + 9'(popped[b])``. The mutant survives the twelve runs of the
top's bench. This run looked for a bench check, from a rule of the
specification, that would catch it. None was added to the bench, for the
reasons below.

What the mutant does
--------------------

The count of bank 6 becomes ``(count ^ 1) + pops - dequeues``, so it moves by
one in every cycle, even with no traffic. Idle after reset, it toggles between
0 and 1. Under traffic it drifts upwards, since a pop at an even count adds
two. In the workload at the default seed it stands 25 to 115 cells above the
true count once traffic runs, and after the drain it still reads 89 with the
buffer empty. Bank 6
then looks full and is left out of the preferred banks whenever three others
qualify (the specification, Write lanes and allocation). Its true count runs
about 30 cells below the others', so its free cells collect on its list, which
is the case DR-24 was fixed for. At the pins this only shows as ``macN_ready``
falling when the free count is low.

The rule
--------

The specification, Write lanes and allocation, states the count exactly: the
allocator adds its pops and takes off the dequeues on the ``deq_`` pins, both
registered first. A bench check that keeps its own count per bank from the
write responses and the ``deq_`` pins, and compares it with ``bank_cells``,
catches the mutant within a cycle of reset. It needs a probe inside the
design, however. The sign-off bench check keeps the bench outside the design's
hierarchy, and the gate-level runs use the same bench on netlists in which
``u_wr_alloc.bank_cells`` does not exist as a named signal. Such a check would
therefore break the bench check rather than strengthen it, so it was not
written into ``tb/``. The check was tried only as a trace bound to the bench
in a build folder. That trace counted from the allocator's own registered pops
and dequeues, so it does not stand in for an independent reference.

No rule at the pins catches the mutant at every seed. The rule that
``macN_ready`` never falls in steady state (the specification, Verification,
``workload``) catches it at some seeds only.

Runs
----

The mutant is a copy of ``rtl/`` in the build folder with line 251 changed to
``(b == 6 ? bank_cells[b] ^ 9'd1 : bank_cells[b]) + ...``. Both benches were
built with Verilator as the bench check builds them, the mutant with
``--no-assert``, and run with ``+period_ns=1.111``.

.. list-table::
   :header-rows: 1

   * - Runs
     - Real RTL
     - Mutant
   * - The twelve bench runs, default seed
     - 12 pass
     - 12 pass (survives)
   * - Count traced against registered pops and dequeues, twelve runs
     - largest error 0 in every run
     - nonzero in every run (1 to 511, as the 9-bit count wraps)
   * - ``workload``, seeds 1 to 100
     - 100 pass
     - 95 pass. Seeds 40, 42, 73, 83 and 97 fail with ``macN_ready`` low
       in 146, 82, 720, 2 and 6 port-cycles
   * - ``workload`` window of 12,000 and 20,000 cycles, default seed
     - pass
     - pass
   * - ``workload`` then 6,000 cycles with ``SHIFT`` 0 on every queue,
       seeds 1 to 6
     - 4 pass (seeds 5 and 6 fail, 4 and 26 port-cycles)
     - 2 pass
   * - The same with ``SHIFT`` 0 on queues 0 to 3 and 1 on queues 4 to 7,
       seeds 1 to 6
     - 6 pass
     - 5 pass (seed 4 fails, 12 port-cycles)

Failing mutant line at seed 40::

    BENCH FAIL 9130000: macN_ready low in 146 port-cycles of a steady-state window, first at cycle 4923

With ``SHIFT`` 0 everywhere and every queue busy the free count settles near
62 cells, and the real RTL also loses slots at two seeds in six. The
specification promises no steady ``macN_ready`` at that setting, so it cannot
be a bench rule. The mixed setting and the
longer window catch the mutant at one seed in six or at none, so neither was
kept. The extensions were plusargs in a working copy of the bench, and
``tb/itm_top_tb.sv`` is unchanged.

Not run
-------

The sign-off mutant check was not run, since the bench was not changed. No
formal proof of the count was attempted. Seeds beyond 100 of the workload and
beyond 6 of the low-free phases were not run.
