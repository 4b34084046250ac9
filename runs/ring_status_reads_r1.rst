Ring status r1: RING_STATUS across a ring reset, and the top's divided-clock reads
===================================================================================

Two faults of the top, found at its pins and in its RTL, and mended in one
change.

``RING_STATUS`` after a ring reset. The ring head flips ``discard_toggle``
for each request that it discards, and ``top_regs`` counts every change of its
synchronized copy on clk_qtr. The toggle was cleared by ``rst_ring_n``, while
the synchronizer and the edge detector have no reset, so a ring reset alone
after an odd number of discards looked like one more discard. With both resets
together the same change could land after the core reset had cleared the
count. The toggle now has no reset either, so neither reset alone, nor both,
can make the two sides differ, and a core reset clears only the count.

Clock-edge reads in the top. ``free_cells`` in ``top_free_list`` is a clk_half
register and loaded ``free_total``, a clk_core register that changes at every
core edge, clk_half edges included. RTL simulation takes the new value there
and silicon, where hold is met, the old one. The clk_qtr read data of
``top_regs`` read ``free_total``, ``list_status``, ``outstanding``,
``egress_cells`` and ``credit_errors`` the same way, and its clk_qtr flops
were reset by ``core_reset_n``. A phase register in ``top_clk_rst``, started by
the divider's own pulse, now gives ``half_middle``, high in the core cycles
that end between two clk_half edges. ``free_count``, ``list_status_copy``,
``outstanding_copy`` and ``qtr_reset_n`` are copies written only on
``half_middle``, the two counters are updated only on ``half_middle`` with a
pending flop each for an event of the other cycle, and ``free_cells`` has no
reset. Assertions named ``*_steady`` in ``itm_top`` and ``top_regs`` check that
each of these holds at every edge where its reader's clock rises.

Runs
----

The ``ring`` run drives the report's input: a node-0 read and a second request
right behind it, ``RING_STATUS`` read, ``rst_ring_n`` low for 4 clk_ring
cycles with ``rst_core_n`` high, and ``RING_STATUS`` read again, then the same
around a core reset alone and both resets together. The old RTL with the new
bench::

    BENCH FAIL 84451000: RING_STATUS after a ring reset alone: node 0 address 0x07 reads 0x00000002, expected 0x00000001
    BENCH FAIL 89331000: RING_STATUS after both resets: node 0 address 0x07 reads 0x00000001, expected 0x00000000

The old RTL with the assertions written for its own sources (``free_total``
for both clocks, ``list_status``, ``outstanding``, ``egress_cells``,
``credit_errors`` and ``core_reset_n``), through ``signoff run ... --only
design,bench``::

    FAIL  bench        6 of 17 items passed, 32 s
            fail run/test=workload: %Error: top_regs.sv:186: Assertion failed in itm_top_tb.dut.u_regs.free_count_steady: 'assert' failed.
            fail run/test=one_class: %Error: itm_top.sv:575: Assertion failed in itm_top_tb.dut.free_count_half_steady: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``ring`` run, ``RING_STATUS`` after a ring reset alone (seeds 1 to 3)
     - 2, expected 1
     - 1
   * - ``ring`` run, after both resets
     - 1, expected 0
     - 0
   * - ``ring`` run, after a core reset alone
     - 0
     - 0
   * - Runs failing an assertion on a divided-clock read
     - 11 of 12 (all but ``handshake``); ``free_total`` at clk_half and
       clk_qtr, ``egress_cells``, ``outstanding``, ``credit_errors``
     - none
   * - ``make bench``, ``make bench-port``
     - 12 of 12 pass each, with the old bench
     - 12 of 12 pass each, 2,000 and 1,000 cells per kcycle
   * - Top mutants
     - 27 of 30, 20 of 20, as the README gives them (not run here)
     - 27 of 30, 20 of 20, the same three survivors

With ``half_middle`` tied high in a copy, so that every copy loads at every
edge, the assertions fail in ``workload``, ``ring`` and ``parity`` (there
``list_status_steady`` too) while every run still prints ``BENCH PASS``: the
pins of an RTL simulation cannot show this fault. The twelve runs also passed
from seeds 1 to 5 with random starts, ``ring`` from seeds 1 to 60 and
``resets``, ``handshake``, ``credits`` and ``parity`` from seeds 1 to 30, and
all twelve from all ones. The only miss, ``strict`` at seed 4, is the bound
listed in signoff/pending, and the old RTL misses it the same way. Coverage of
the top passes, with none of the new lines uncovered. ``make sim-fourstate``,
``make sim-divider``, ``make sim-free-list`` and ``make formal`` pass, and top
synthesis keeps ``u_clk_rst.phase`` apart from the divider register.

Not run: gate-level runs, the layout, flat timing, the crossing check (its
``gated_by`` now names ``u_regs.qtr_reset_n``) and sign-off of either level.
