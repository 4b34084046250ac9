Run t13: make signoff from an empty build folder, and a fourth repair pass
==========================================================================

The machine that held the build cache was replaced, so run t13 is ``make
signoff`` in a clean clone at ff45483 (RTL at 9d4f3e6, the ECO of f98b665)
from an empty build folder, at 7 flow threads. It rebuilt both levels, ran
``make top-eco`` once, sign-off on both levels, the project's checks and the
hand-off folder. Stage times are in runs/signoff_t13.txt.

What it rebuilt
---------------

- The partition, in 47 minutes of flow stages (routing 1,991 s). Sign-off:
  SIGNOFF PASS, 28 checks; its record check passes against the figures
  recorded for p8.
- The top's placement, tree and route: the tree stage read the same figures
  as t12 (clk_core mean 473.7 ps, setup +7.0 ps on estimates), and detailed
  routing ended with no violation and 1,147,861 um of wire, t12's figure.
  The ECO fixes of f98b665, tried in single sessions on t12's final
  database, therefore ran on the route they were tried on.

The ECO (make top-eco, 8,422 s)
-------------------------------

From ``build/flow/itm_top/reports/asap7/itm_top/base/eco_summary.txt``
(worst slacks as each session read them, before and after its repair; the
sessions after the first of a phase time the rerouted nets on placement
estimates):

.. list-table::
   :header-rows: 1

   * - Phase
     - Sessions, in order
     - Cells added, nets rerouted
     - Route
   * - clock
     - partition clock pins buffered beside each pin (slews 83.6 to
       193.7 ps before, spread 49.4 ps), the south partition tap delayed by
       two buffers, 12 delay buffers on register taps, 7 leaves split;
       setup -60.7 to -63.1 ps, hold -33.8 to -19.3 ps
     - 26 cells, 49 clock nets
     - 1,892 s, 0 violations
   * - repair
     - slow_func setup -74.5 to +0.9 ps (66 cells, slew drivers buffered
       near their loads); fast_func hold -26.4 to +10.0 ps (1,559 cells);
       fast_shift -60.6 to +10.0 ps (785); slow_shift -25.8 to +10.1 ps;
       slow_hold -5.0 to +20.2 ps; slow_setup -34.0 to +0.5 ps
     - 2,417 cells, 4,929 nets
     - 2,404 s, 0 violations
   * - final
     - slow_func -26.1 to -1.4 ps; fast_func hold -7.7 to +10.0 ps (377
       cells; the two credit leaves behind delay buffers at FF);
       fast_shift -9.5 to +10.0 ps; slow_shift and slow_hold no change;
       slow_setup -29.5 to +2.0 ps (21 nets resized)
     - 390 cells, 817 nets
     - 2,091 s, 0 violations

Sign-off of t13 (runs/signoff_t13.txt): SIGNOFF FAIL, 27 checks pass. Slack
is open on setup alone: -15.4 ps at SS on 3 endpoints,
``u_link_ctrl.g_bank[2].u_queue.read_index[2]`` into
``u_link_ctrl.lr_word[70]``, ``[95]`` and ``[81]``. Hold passes in both
modes at SS, TT and FF; port skew, clock-pin slew, data slew, routing, DRC,
LVS, IR drop, equivalence, gate-level simulation, mutants and levels pass.
The electrical and clocks checks failed only because their pending rows had
nothing left to cover; the rows are removed.

The failing path, as flat timing reads it (runs/flat_t13.txt gives the
same -15.4 ps): launch clock 578.7 ps, capture clock 489.3 ps (the
``lr_word`` registers sit early, 89 ps before the launch); a hold buffer of
the tree stage (HB4xp67, 86.9 ps) on the launch net, then a BUFx5 with 39
loads, the read-index decode and two buffers in series on a 34 fF wire
(84.5 ps) into the ``OA222`` select (153.1 ps with that wire). The final
phase's last session read +2.0 ps on estimates of the 21 nets it had
resized; the final route gave -15.4 ps, the same kind of gap as t12's
(+1.8 ps against -32.4 ps).

Own checks on t13
-----------------

- Flat timing (runs/flat_t13.txt): setup -15.4 ps (the same path); hold
  -0.2 ps at FF on ``u_port0/u_retime.wr_data[215]`` into
  ``u_wr_alloc.lane_data[215]`` (the partition register's clock 295.1 ps,
  the top register's 386.4 ps at FF; the views read +6.6 ps), -3.7 ps at
  two ring inputs at FF, -14.3 ps (SS) and -10.4 ps (FF) in shift at
  ``scan_in``. Flat against abstract passes at SS and fails at FF on the
  ``wr_out`` group (-0.2 flat, +6.6 abstract).
- Clock insertion (runs/clock_insertion_t13.txt): 2 of 8 fail; clk_core
  flops up to 676.3 ps behind data bank 2's gate and clk_core skew
  225.5 ps (data bank 4's clock pin at 450.8 ps). The partitions' registers
  lie at 507.9 to 532.4 ps (t11r: 465.2 to 522.4 ps), behind the buffers
  the ECO put beside their clock pins. Each data gate sits 10 to 13 cells
  below the clock root (through the trunk's centre hub and its spine hub),
  with the ICG and a 3-level tree of 16 buffers below it for 256 registers
  (read on the tree-stage database).
- Targets: only the top's utilization fails (54.7% against 52%).
- Scan shift of both levels, divider start and four-state reset pass.

The fourth repair pass (t13e)
-----------------------------

Since every phase of the ECO ends with sessions that time their own reroutes
on estimates, one more pass of the final phase's six sessions, then its
route, fill, report and GDS, was run by hand on t13's ECO output in the
working build (a copy of t13's build folder), with the committed scripts and
the make target's settings. Its sessions read: slow_func setup -15.4 to
+2.4 ps (15 nets resized, no cell added); fast_func hold +6.6 to +10.1 ps (2
cells); fast_shift, slow_shift and slow_hold no change (setup +2.6 ps on
estimates). The make target now runs this pass as a fourth phase (close);
``make signoff`` has not run it.

The pass ended with slow_setup reading +2.6 ps and nothing to repair; its
route took 2,385 s for the 19 nets and ended with no violation. Fill,
report and GDS followed (``do-finish``, ``do-gds``). Sign-off on it in the
working checkout (runs/signoff_t13e.txt): setup +2.0 ps and hold +9.9 ps
(recorded in runs/signoff.csv with ``--record``), slack, electrical,
clocks, routing, DRC, LVS, IR drop, equivalence, gate-level simulation and
mutants pass. The first sign-off run on it failed ``levels`` only, since
the partition, copied from t13's build, had no sign-off run of its own in
that checkout; the partition's sign-off was run there again (PASS, 28
checks), started a second before the top's second run, which failed
``levels`` the same way. The levels check alone, run after both, passes,
and a third full run then gave SIGNOFF PASS with 29 checks (recorded).

The first run's power figure was 93.1 mW and the third's 145.97 mW (t12:
145.9 mW). The two runs' power reports (``report.json``, power check) were
read side by side: the activity file, the annotation (100% of 231,129 pins)
and every group but one are the same (internal 53.23 mW, switching 11.33,
leakage 2.19, clock 7.24); the macro group is 67.46 mW in the first and
120.29 mW in the third. The difference, 52.83 mW, is four times the 13.21 mW
that the third run's note gives each ``itm_port`` from the partition's own
sign-off run. The first run had no partition run in its checkout, so the
partitions counted only what their Liberty states (no power); 145.97 mW is
the figure with the partitions counted.

Flat timing on t13e (runs/flat_t13e.txt): setup +5.0 ps and func hold at FF
+2.8 ps pass; hold at two ring inputs at FF -3.3 ps and at ``scan_in`` in
shift -14.1 ps (SS) and -10.3 ps (FF) still miss. Clock insertion is t13's
to 0.1 ps (runs/clock_insertion_t13e.txt).

The risk that stays: every phase ends with sessions that time the nets
they reroute on placement estimates, and the routes then moved setup by 17
(t13) and 34 ps (t12) from what the last session read. The fourth phase
reroutes few nets, so its gap should be small, but +2.0 ps leaves little
room, and ``make signoff`` has not run the four phases.
