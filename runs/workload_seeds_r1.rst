Workload seeds at the head's RTL
================================

What was run
------------

The top's bench was built by ``signoff run signoff/itm_top.toml --only bench``
from the RTL of dd7c2a6 (the head's RTL; the bench run passed its 12 runs, 72 s),
and its ``workload`` run was then started once for each Verilator seed from 1
to 600, four at a time, from the project's root, as the bench item starts it::

    bench +verilator+seed+N +test=workload +period_ns=1.111

A seed passes when its log ends with BENCH PASS and holds no BENCH FAIL, the
bench item's own rule. The seed draws the workload's traffic (all four ports at
line rate, every class, mixed lengths) and the 4,000-cycle steady-state window
checks that ``macN_ready`` never falls and the egress never idles.

Result
------

.. list-table::
   :header-rows: 1

   * - Seeds
     - Pass
     - Fail
     - Ingress cells per kcycle
   * - 1 to 600
     - 599
     - seed 33
     - 2,000 at 599 seeds, 1,999 at seed 33

Seed 33: ``macN_ready low in 2 port-cycles of a steady-state window, first at
cycle 7229`` (7,999 cells in and 4,000 out in the 4,000-cycle window, no egress
bubble). Its cause has not been traced: the bench prints no free-cell count,
and the allocator's design review entry (DR-24) states that ``wr_ready`` can
still fall below about 24 free cells, which would give this signature, but that
was not checked for this seed.

Before the RTL changes after run t16 (the port arbiter's finish times, the
partition scheduler's rewrite, the free count in three steps), the same sweep
passed 597 of 600: seed 488 lowered ready in 2 port-cycles and seeds 165 and
176 lost cells to the link-write hold (DR-22). Those three pass now; seed 33
passed then. Which change moved them was not examined.
