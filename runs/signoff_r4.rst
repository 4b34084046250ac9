Clean-checkout run p7 / t8, and a timing ECO tried on t7
========================================================

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of the repository, with ``build/`` a new empty folder under
/var/cache, ran ``make signoff`` in the background on 8 threads.

* First start, at 0c9c300: the partition's stages, its views and its
  sign-off, then the top's synthesis, placement and clock tree. The top's
  tree report showed a gated write-data branch 816 ps from the clock port
  (slow corner, estimated): the long-net repair's buffers had been taken off
  every net below a ``clkbuf_leaf_*``, and the macro tree's leaf
  ``clkbuf_leaf_1_core_clock`` then drove 159 fF, so bank 5's gate passed its
  clock 248 ps late. Global routing's hold repair ran on some 1,580
  endpoints and had reached iteration 630 after 40 minutes when the run was
  stopped.
* Restart, same checkout pulled to bc92fda (long-net buffers come off a leaf
  net only where all its loads are register clock pins; the ECO stage below,
  which ``make signoff`` does not run yet). The partition's stamps and the
  top's synthesis and placement stamps matched their inputs, so those stages
  were not run again; the top ran from the clock tree on, and the
  partition's sign-off ran again beside it.

Stage times (build/signoff/stage_times.txt of both starts):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Start
   * - partition synthesis, placement, tree, routing, views
     - 105 s, 238 s, 213 s, 1,709 s, 123 s
     - first
   * - partition sign-off (beside the top's flow)
     - 578 s (first), 454 s (restart)
     - both
   * - top synthesis, placement
     - 185 s, 691 s
     - first
   * - top clock tree (with both hold repairs)
     - 820 s
     - restart
   * - top routing, fill, final report and GDS
     - 6,487 s (global routing with repair 36 min, detailed routing 66 min,
       9 rounds to no violation, 18.1 GB peak)
     - restart
   * - top sign-off, beside flat timing, clock insertion, targets, scan and
       simulations
     - 1,193 s (flat timing 836 s, clock insertion 125 s, scan 60 s,
       divider and four-state 86 s beside it)
     - restart

From an empty build folder that is about 4 h 40 min of flow and sign-off
on 8 threads, the stopped top stages not counted.

Partition p7: ``SIGNOFF PASS``, 26 checks passed, with the same figures as
p6 (setup +37.5 ps, hold +4.2 ps, 36,460 synthesized cells, die 9,449.5 um2),
built on 8 threads where p6 had 4. The lock check is not applicable in a
clone outside the project's usual root, since the locked limits are not
beside it; the run from the project's root at p6 compared them.

Top t8: ``SIGNOFF FAIL``, 24 checks passed, among them routing (0
violations), DRC (0), LVS, rtl, equiv, gatesim, mutants and levels. IR now
passes: 1.27% static drop against 1.7%, with the grid of commit 5c50b44 and
400 bump points a rail (t7: 2.97% / 4.39%); its stale pending row failed
and is removed. record fails: hold and wire length moved from the recorded
t7 figures. Open: slack (setup -78.8 ps at SS on 342 endpoints; hold -114 ps
at SS and -146 ps at FF in func, -190 ps in shift on 586 endpoints; 9 ring
outputs -21 ps), clocks (port skew 132 ps against 55.5, clock-pin slew
148 ps on 47 pins), electrical (173 slew misses at SS, worst 506 ps at the
inputs of two register-tree leaf buffers).

Own checks on t8: targets pass (SLVT 4.1% over the hierarchy, utilization
56.8% and 52.8%, channels 8.67 um, outline 1.59, loop bound edge 5); flat
timing fails (setup -95.1 ps, func hold -146.4 ps at FF, shift hold -169.3
ps at FF); clock insertion fails 6 of 9 (top clk_core registers 504 to
872 ps, SRAM pins to 748 ps, skew 430 ps); scan: the partition's chains pass,
and the top's trace reported chains 1 and 2 broken because more than 16
buffers stood before their first register; with the trace's bound raised to
64 (commit 044e439) all 8 chains shift on t8's database (4,465 cycles a
pass). Divider and four-state simulations pass.

The top's timing is worse than t7's: the tree at the clock-tree stage
already put the latest register at 813 ps (slow corner, estimated) against
a port-pin budget of 595 ps, and global routing's repair left hold at
-241 ps on ``mac3_ready``. On the estimated path to one late write-crossbar register
the tree has six delay buffers at its root (the tree builder's balancing of
the register tree against the macro tree) and eight buffers below them;
that depth is the next step, ahead of any ECO.

ECO tried on t7 (run t7e)
-------------------------

``flow/itm_top/eco.tcl`` (``make top-eco``) was run with the commands of
its make recipe on a copy of t7's routed top, with p5's partition views
(t7 was built on p5) and 6 threads, beside the clean run. Sessions, one
corner and mode each, figures as the session's own timer read them (the
changed nets only estimated):

.. list-table::
   :header-rows: 1

   * - Session
     - Start
     - End
     - New cells
   * - SS func: 9 SRAM clock taps, slew repair, setup repair
     - setup -57.3, hold -46.5 ps (equal to t7's sign-off)
     - setup +1.7 ps
     - 65 (56 slew buffers)
   * - FF func hold (MAC input nets freed of dont_touch)
     - -41.3 ps
     - +10.0 ps
     - 784
   * - FF shift hold
     - -91.6 ps
     - +10.0 ps
     - 1,181
   * - SS shift hold
     - +30.7 ps
     - +30.7 ps
     - 0
   * - SS func hold, then setup
     - hold -16.0, setup -16.3 ps
     - hold +10.2, setup +1.4 ps
     - 8
   * - route: every signal net again (58,759 wires taken off), antennas,
       fillers
     - 
     - 0 violations
     - 84 min

Sign-off of the result (``--only timing,routing``, its own ``--out``; IR,
DRC and the rest not run, and t7's bump points used since t7 has the old
grid): routing passes; setup -52.1 ps at SS on 35 endpoints (t7: -57.3 on
380); hold at FF in func -36.1 ps on 222 endpoints (t7: -118 on 678), at SS
none (t7: -46.5 on 89); shift hold -146.6 ps at SS and -127.6 ps at FF on 731
endpoints (t7: -156 on 969); slew 99 pins over at SS, worst 464 ps (t7: 182,
770 ps), one pin at 92.3 fF against 92.16; clock-pin slew 256 ps at TT on 131
pins; port skew 64.4 ps against 55.5. Own checks: SRAM clock insertion now
passes (581 ps against 595; t7: 651), the others as in t7; flat timing
setup -65.3 ps, func hold at FF -36.1 ps, clk_ring hold -29.6 ps, shift hold
at FF -10.8 ps; targets pass.

What the try showed:

* The timer the flow uses does not see the registers behind the clock
  gates in shift mode. The kit's ICG Liberty puts a ``when`` condition
  on the gate's clock arcs (``(ENA) + (!ENA * SE)``), and sign-off reads a
  copy without them; by the sign-off command's notes, an ICG whose ENA or SE
  is held at 1 passes no rising edge in OpenSTA, so such registers go
  untimed in the flow. The worst shift path starts at one (a write-data
  register behind bank 3's gate, to ``pending_word[5]``) and was never
  repaired; the FF shift session read -91.6 ps (after the func sessions)
  where sign-off read -139 ps on t7 and -127.6 ps on the result, and the
  project's flat timing reads -10.8 ps. The same would hold for the flow's
  shift-mode hold repair after the tree. Checked afterwards on t8 at FF in
  shift, one session each with its sign-off SPEF: with the kit's Liberty,
  ``u_wr_xbar.g_bank[3].data_register[181]`` has no clock arrival and the
  worst hold reads -169.3 ps (flat timing's figure); with sign-off's copy it
  arrives at 509 ps and the worst hold reads -184.6 ps (sign-off's).
* Routing every net again moves the clock tree's arrivals, so hold fixed on
  t7's wires did not stay fixed. Read from a database, the detailed router
  did not keep the wires of untouched nets (1.3 million violations by 30% of
  its first round, with and without their guides), so the session routes
  all of them; keeping the clock wires fixed is the open step.
* The taps' delay model is optimistic: bank 3's tap buffer took 94 ps at
  FF with its 79 um input wire, against an estimate of about 35 ps at SS,
  and bank 3 came 58 ps after its write-data registers (hold -36 ps).
* ``extract_parasitics`` alone leaves the timer without parasitics; the
  session writes them as SPEF and reads them back. That was the cause of
  the first try's -7.7 ps against sign-off's -118 ps.
