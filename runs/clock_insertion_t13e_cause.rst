Clock insertion on t13e: where the clk_core misses lie
=======================================================

The project's clock-insertion check (``make clock-insertion``) fails two of
its eight limits on runs t13 and t13e: clk_core registers up to 676.4 ps
against 595 ps, and clk_core skew 225.6 ps against 100 ps
(runs/clock_insertion_t13e.txt). This record reads where the misses lie
and why, on t13e's routed databases, with ``make clock-groups``
(``scripts/clock_groups.tcl``: the check's flat session, func mode, slow
corner, late arrivals with the constraints' derate from the clk_core port).
Its output is runs/clock_groups_t13e.txt. Nothing was changed in the design
or the flow for this record.

What the listing shows
----------------------

- 1,850 of the top's 8,232 clk_core registers lie over 595 ps. The
  partitions' registers lie between 507.9 and 532.4 ps and pass.
- Behind five of the eight write-data clock gates (banks 2, 4, 5, 6 and 7)
  all 256 registers lie over the limit, from 594.9 to 676.4 ps; behind
  bank 3's gate 37 of them do. Banks 0 and 1 lie between 577.7 and
  589.6 ps.
- Every other unit of the top has a tail over the limit: the read crossbar
  169 registers (up to 617.4 ps), the allocator 67, the link controller 76
  and three of its bank queues 98 in all, the free list 58, the port
  arbiter 8 (up to 623.2 ps), 52 of the write crossbar's ungated
  registers and 6 scan lockup latches. The final ECO phase balances each
  register tap's mean to 575 +/- 12 ps (``ITM_ECO_CLOCK_TARGET_PS``,
  ``ITM_ECO_CLOCK_TOLERANCE_PS``), and a tap's registers spread about
  30 ps either side of its mean, so the tails cross 595 ps.
- The data banks' clock pins arrive at 450.8 to 535.0 ps and the link banks'
  at 547.0 to 576.3 ps. Data banks 4 and 5 (450.8 and 454.6 ps) set the
  skew figure's early end.

The gated branch, data bank 2 (the latest register)
---------------------------------------------------

From the listing's clock path of ``u_wr_xbar.g_bank[2].data_register[104]``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ps)
     - Note
   * - Root buffer beside the core clock mux
     - 60.5
     -
   * - Trunk to the south spine hub
     - 344.6
     - four BUFx24 and two BUFx12f repair buffers, 21 to 68 ps a stage on
       long wires
   * - Gate tap (BUFx12f)
     - 385.3
     -
   * - Delay buffer ahead of the gate (BUFx4f)
     - 441.5
     - put in by the tree stage's balancing (``clock_balance.tcl``); it
       drives the gate and the SRAM's clock pin, 46 fF, with a 157 ps slew
   * - Gate output (ICGx4)
     - 486.0
     -
   * - Gate's tree, three levels
     - 668.0
     - the leaf level's 103.7 ps counts the wire from a level-1 buffer that
       drives nine leaf buffers (54 fF)
   * - Register clock pin
     - 676.4
     -

The data bank's clock pin hangs on the gate's input net on purpose
(``flow/itm_top/post_cts.tcl``): its write data come from the registers
behind the gate, and clocking it from a free-tree leaf put it after them at
FF in run t9, which took about 15,000 hold buffers. Bank 2's clock pin
arrives at 503.0 ps (56 ps of wire and slew after the delay buffer), 105 to
173 ps before the registers behind its gate (608.1 to 676.4 ps): the gate
and its tree, 231 ps from the gate's input to the latest register, lie
between the two, and the skew limit allows 100 ps across all of them.

Attempts so far
---------------

.. list-table::
   :header-rows: 1

   * - Structure
     - Runs
     - Latest clk_core register
     - clk_core skew
   * - The tree builder's tree over the whole die, SRAM clock pins moved onto
       the register tree
     - t8
     - 871.8 ps
     - 430.2 ps
   * - Our trunk from the floorplan, taps balanced on estimated wires at the
       tree stage (runs/clock_trunk_r1.rst)
     - t11, t11f, t11g, t11h, t11r
     - 644.4 ps (t11g, the best)
     - 191.1 ps (t11g)
   * - The same trunk, taps balanced again on extracted wires by the ECO's
       clock session
     - t12, t13, t13e
     - 676.4 ps
     - 225.6 ps

At the tree stage the trunk's sinks spread from 472 to 548 ps on estimated
wires (runs/clock_trunk_r1.rst, trial F); once routed, the gated branches
came 80 to 130 ps later and the register tails past 595 ps.

What a fourth structure would need
----------------------------------

These follow from the figures above; none of them has been tried.

- A faster trunk. It takes 345 ps, 58% of the 595 ps budget, to reach the
  spine hubs, so a gated branch of 231 ps from the gate's input cannot fit
  under it.
- Gated trees of two levels, or the gates split so that each drives a
  smaller tree, judged on routed wires, since the tree stage's estimates
  missed them by 80 to 130 ps.
- A register target below 575 ps (about 545 ps), so that the taps' tails
  stay under 595 ps. The partitions' registers lie at 508 to 532 ps, so
  this takes up to 30 ps from the paths from a partition into the top. In
  t13e's flat timing at SS the worst of those had +17.7 ps
  (``u_port0/u_sched.cand_bytes[2]`` into ``u_port_arb.offered_bytes[2]``),
  so they need that slack first.
- The data banks' clock pins, which stay ahead of their registers for hold,
  within 100 ps of the latest register.
