Partition to GDS, first sign-off run (p4)
=========================================

Run p4 is the first partition taken from placement to GDS and through a full
``signoff run``. It was built in the working tree at commit f2aa55c, before
the fixes below, and its figures are recorded here because they decided them.
The run's database is not the one the README's figures come from.

Clock tree
----------

The stock tree clocked the two divider registers at the full insertion of the
register tree, and each divided clock then got a tree of its own behind its
mux. The divided domains arrived about 300 ps after clk_core, and hold repair
after the tree stopped at its buffer limit (RSZ-0060) with 7,585 hold buffers
and a worst miss of -334 ps.

.. list-table:: Mean clock arrival at SS after the tree, ps (report_clocks.tcl)
   :header-rows: 1

   * - Tree
     - clk_core
     - clk_half
     - clk_qtr
     - Hold WNS at FF
   * - Stock
     - 257
     - 567
     - 533
     - -189
   * - Dividers on the clk_core pin
     - 247
     - 303
     - 276
     - -24
   * - Dividers one buffer below the pin
     - 234
     - 328
     - 300
     - not measured

With both corners loaded, hold repair still found 2,033 misses of up to 87 ps,
against 1,503 of up to 30 ps with the fast corner alone, because a divided
clock takes the slow corner's latency up to its divider at the fast corner
too. Hold is now repaired in sessions of their own at the fast corner (2,308
buffers in ``func``).

Routed result
-------------

Global routing had no overflow (M2 47%, M3 33%, M4 27%). The flow's own final
timing with the extracted SPEF was +60.5 ps setup at SS and +8.1 ps hold at FF
in ``func``. Detailed routing, fill and GDS took 29 minutes on 8 threads.

Sign-off, p4
------------

``signoff run signoff/itm_port.toml`` ended in SIGNOFF FAIL. Passed: lock,
design, grid, bench, coverage, equiv, parasitics, corners, lvs, constrained,
exceptions, sdc, routing, drc, power (12.0 mW), ir (0.30%, 2.1 mV). Setup
slack at SS was +58.5 ps.

.. list-table:: Failed checks and what was done
   :header-rows: 1

   * - Check
     - Seen
     - Done
   * - gatesim
     - Every run failed at once on a top assertion (``lanes_single``,
       ``one_grant``). From a random start the top's reset synchronizer began
       deasserted, so the assertions judged state that no reset had set.
     - Assertions wait until a reset has acted (``checks_on``, simulation
       only).
   * - rtl
     - 1,015 of 5,431 registers differ, 1,172 RTL registers have no partner.
       Synthesis inferred memories for the register arrays and named their
       flops anonymously.
     - ``--no-implicit-memories`` for read_slang at both levels.
   * - clocks
     - Divider registers driven straight from the clk_core pin: no tree
       between, 113 ps clock slew, and port skew of 198 ps (they take
       ``div_start``).
     - One BUFx12 below the pin drives them, and they are listed under
       ``[[timing.offset]]``.
   * - slack
     - Hold in ``shift``: 419 endpoints at FF, worst -98 ps from the divider
       registers into the next scan input, and checks on D between clock
       branches. ``ring_out`` output hold -25 ps.
     - D checks disabled in ``shift`` like SI in ``func``; hold repaired in
       ``shift`` too (434 buffers on this database).
   * - electrical
     - ``scan_in`` and ``scan_out`` ports without a buffer, since the chains
       were joined after the flow buffered its ports.
     - Buffers added after the tree.
   * - crossings
     - 81 crossings of the ring node's held request and response data had
       no entry.
     - Listed as qualified by the handshake synchronizers.
   * - structure
     - ``lr_word[24]`` unread.
     - Listed: the parity bit, which the top checks.
   * - mutants
     - 24 of 30 (bar 26).
     - Open, in signoff/pending.
   * - placement, size
     - Pending rows with nothing failing under them.
     - Rows removed.
