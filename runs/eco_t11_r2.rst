Timing ECO on run t11, second round: clock edits on the routed wires
====================================================================

The first round (runs/eco_t11_r1.rst) moved SRAM clock pins to other taps and
ended with setup at -92.4 ps. This round reads the clock where t11 missed
(the taps' means after routing, the egress registers' branch, slow leaves)
and edits it on the routed database before any repair. Both runs below are in
the working checkout, on t11's routed database (flow at 49d4085 up to the
route, partition p8), on 7 threads.

Reading t11
-----------

Late register arrivals at SS with the constraints' derate, from t11's
extracted wires (``flow/itm_top/eco_clock.tcl``'s report; the tree stage had
put every tap's mean within 10 ps of 511 ps on estimated wires)::

    tap                 registers   range (ps)       mean
    south_strip            414     470.0 to 493.0   480.0
    spine_3                405     524.4 to 558.0   543.8
    spine_1                164     548.1 to 565.3   553.3
    west_1                 694     546.4 to 573.0   553.9
    west_2               1,276     566.1 to 610.4   581.0
    spine_4                545     576.3 to 595.1   584.3
    west_4               1,163     575.1 to 604.3   584.2
    gap_4                  114     586.1 to 589.6   587.6
    spine_2                301     559.9 to 653.2   604.4
    west_3               1,089     591.8 to 640.9   612.4

The port-skew miss (105 ps at SS) came from two groups: 112 ``egr_data``
registers at the die's east edge at 640 to 653 ps, behind six leaf buffers
whose parent, 40 um west, reached them over 74 ps of wire, and the nine
credit and valid registers in the south strip at 472 ps. The worst setup
path (``first_ptr`` to ``lr_word``, -66.3 ps) launched from west_3 at 611 ps
and was captured from west_4 at 507 ps (early arrival); the second
(``list_push_bank`` to the link queue's ``entry_word``, -61.5 ps) was
captured from the south strip. The 28 clock pins over 60 ps at TT sat on two
leaves behind data banks 2 and 5's gates, 90 ps at SS.

Run t11e: ``make top-eco``, clock and repair phases
---------------------------------------------------

``make top-eco`` in the working build, with ``eco.tcl`` and
``eco_clock.tcl`` as committed in 9e82d88 except for the buffer that the
sizing step now puts after a driver that may not be resized (added while the
run went on; its first repair session sized only). The clock session::

    spine_2: 6 leaves fed by a new BUFx24 from the tap's root net (inputs at 592 ps, median 539 ps)
    5 slow leaves split (data gates 2, 3 and 5; 67 to 91 ps at SS)
    south_strip +5, spine_1 +1, spine_3 +2, west_1 +1 delay buffers; west_3 -2, gap_4 -1
    tap means after, estimated: 562.6 to 584.3 ps

Its 31 clock nets were routed in 41 min to 0 violations; t11's M4 spacing at
data bank 3's pin went with them. The repair phase then read::

    slow_func:  setup -80.7 ps (u_port0/deq_valid to u_wr_xbar.pending_lane), 72 slew or
                capacitance misses at 46 drivers, 50 sized; setup +1.7 ps after repair
    fast_func:  hold -60.8 -> +10.0 ps, 2,164 cells
    fast_shift: hold -60.3 -> +10.0 ps, 673 cells
    slow_shift: hold -49.4 -> +10.1 ps, 10 cells
    slow_hold:  setup -84.6 ps (estimated), hold -14.2 -> +16.0 ps, 5 cells
    slow_setup: setup -84.6 -> +5.3 ps, resizing only

and routed 5,848 nets in 43 min to 0 violations.

``signoff run signoff/itm_top.toml`` on t11e gave SIGNOFF FAIL with 25 checks
passing: routing passes, and its only failure is the pending row for the
spacing that is gone. Against t11:

.. list-table:: Sign-off of t11e against t11 (ps, endpoints)
   :header-rows: 1

   * - Item
     - t11
     - t11e
   * - Setup, func, SS
     - -66.3 (211)
     - -34.0 (16), ``u_link_ctrl.g_bank[0].u_queue.read_index`` to ``lr_word``
   * - Hold, func, SS / TT / FF
     - -41.0 / -49.6 / -69.3
     - pass / -8.3 (7) / -41.5 (244)
   * - Hold, shift, SS / TT / FF
     - -53.3 / -53.8 / -78.2
     - pass / -8.3 (7) / -41.5 (244)
   * - Ring outputs, shift, FF
     - -19.9 (9)
     - pass
   * - Port skew against 55.5 (SS / TT / FF)
     - 105 / 113 / 121
     - pass / pass / 73.4 (9 of 290)
   * - Clock-pin slew at TT against 60
     - 86 (28 pins)
     - 84.5 (16 pins)
   * - Slew at SS against 320
     - 22 pins, worst 362
     - 10 pins, worst 354
   * - Routing
     - 1 spacing
     - pass

Every hold miss left is at data bank 3's write-data inputs: the sizing step
had resized the delay buffer that drives the bank's clock pin and its gate, so
that net was routed again in the repair phase, and came out with 121 ps of
wire at FF (273 ps of slew at the pin); the hold sessions had timed it from
an estimate. The credit registers were 20 ps before the clk_core mean at SS
but 52 at TT and 73 at FF, since the south strip's 20 delay buffers shrink
more from SS to FF than the trunk's wires do. The clock-pin slew misses moved
to leaves that the clock session had split. The slew misses left are nets
driven by scan flops, which the flow may not resize, a partition pin and a
cell of the largest size.

Own checks on t11e: flat timing fails (setup -51.6 ps, ``u_port_arb.grant_valid``
into partition 3; hold -41.5 ps at FF, the same SRAM pins; shift hold -29.5 ps
at SS from ``scan_in``; ring inputs -7.4 ps at FF); clock insertion passes 6
of 8 (SRAM clock pins up to 570.4 ps now pass; clk_core flops up to 646.2 ps
behind data bank 2's gate and the clk_core skew of 192.8 ps fail); the scan
shift of the top, the divider and the four-state checks pass.

These readings led to the third phase (``make top-eco`` from f215154): the
second phase's sessions again on the routes that it made, each repair
phase starting with clock touch-ups (slow leaves split again; a port
register's leaf more than 15 ps before the clk_core mean at SS delayed to
25 ps after it).

Run t11f: the final phase, by hand
----------------------------------

The final phase's commands (as in ``mk/flow.mk``: six repair sessions, each
after an extraction, then the route, fill, final report and GDS) were run by
hand on t11e's routed database in the working build, with the eco scripts of
f215154 (``/var/cache`` scratch script; make itself would have run all three
phases again from t11). Its first session's touch-ups split two leaves (87
and 89 ps at SS) and put three delay buffers ahead of each of three
south-strip leaves that hold the credit and valid registers, and two ahead of
one egress leaf. The sessions::

    slow_func:  setup -34.0 ps; after the touch-ups -77.1 ps (estimated); 10 drivers
                sized or buffered; setup +1.1 ps after repair
    fast_func:  hold -41.5 -> +10.0 ps, 407 cells (data bank 3's inputs among them)
    fast_shift: hold -21.0 -> +10.0 ps, 69 cells
    slow_shift: hold +10.0 ps, 1 cell
    slow_hold:  setup -69.9 ps (estimated), hold +17.2 ps, no change
    slow_setup: setup -69.9 -> +0.8 ps, 6 cells

and 1,025 nets were routed in 38 min to 0 violations.

.. list-table:: Sign-off of t11f (runs/signoff_t11f.txt) against t11e and t11 (ps, endpoints)
   :header-rows: 1

   * - Item
     - t11
     - t11e
     - t11f
   * - Setup, func, SS
     - -66.3 (211)
     - -34.0 (16)
     - -28.6 (8), ``u_link_ctrl.g_bank[0].u_queue.read_index[0]`` to ``lr_word``
   * - Hold, all modes and corners
     - -78.2 worst
     - -41.5 (244, FF)
     - pass
   * - Port skew (SS / TT / FF)
     - 105 / 113 / 121
     - pass / pass / 73.4
     - pass / pass / pass
   * - Clock-pin slew at TT
     - 28 pins, 86.3
     - 16 pins, 84.5
     - 2 pins, 68.6 (``u_clk_rst.u_divider.half_phase``)
   * - Slew at SS
     - 22 pins
     - 10 pins
     - pass
   * - Routing, DRC, LVS
     - 1 spacing
     - pass
     - pass

Sign-off failed otherwise only on the pending rows of routing and
electrical, which t11f passes and which were then removed. The setup miss
left is of the touch-up's own making: the three delay buffers went ahead of
the whole south-strip leaf, so the link queue's ``read_index`` registers on
it launched 73 ps later (623 ps at SS, without the derate) into the refill
word. The two clock pins left are a divider register's, on a net of fewer
than four clock pins, which the leaf split leaves alone.

Own checks on t11f: flat timing fails (setup -52.5 ps from
``u_port_arb.grant_valid[3]`` into partition 3's ``waiting``, where the
partition's abstract reads +0.1 ps; hold -3.1 ps at FF on 21 ``mac3_data``
pins into partition 3, where the abstract reads +11.0 ps; ring inputs
-7.7 ps at FF; shift hold -23.5 ps at SS and -19.6 ps at FF from ``scan_in``,
2 endpoints each; runs/flat_t11f.txt). Clock insertion passes 6 of 8
(runs/clock_insertion_t11f.txt): clk_core flops up to 649.0 ps behind data
bank 2's gate, and clk_core skew 195.7 ps with data bank 4's clock pin at
453.3 ps and the partitions at 464 to 521 ps.

The port touch-up was then changed to move only the port registers to a copy
of their leaf behind the delay buffers, taking off the whole-leaf delays that
an earlier phase put in (run t11g).

Run t11g: the final phase once more, by hand
--------------------------------------------

The final phase's commands again, by hand on t11f's routed database, with the
eco scripts of 27d5b41. Its first session took off the 11 whole-leaf delay
buffers of t11f, moved the port registers alone (1, 7 and 1 credit and valid
registers of three south-strip leaves, 72 egress registers of four spine
leaves) to copies of their leaves behind 2 or 3 delay buffers, split one
slow leaf, and repaired setup to +0.1 ps (estimated). Hold repair put in 14
cells at FF func and 9 at FF shift; slow_setup found +0.2 ps. 88 nets were
routed in 36 min to 0 violations.

Sign-off of t11g (runs/signoff_t11g.txt) gave SIGNOFF FAIL with 27 checks
passing: setup +1.2 ps and hold +9.2 ps, so slack passes in every mode and
corner, and its only failure was the pending row of slack, which was then
removed. Open: clocks, with 2 clock pins over 60 ps of slew at TT (76.5 ps at
``u_wr_xbar.g_bank[2].data_register[108]``, on a net of three clock pins left
by an earlier split, and 68.6 ps at the divider's ``half_phase``, which no leaf
buffer drives; the leaf split passed over both), and record (the recorded run
is t7).

Own checks on t11g: flat timing fails as on t11f (setup -51.5 ps into
partition 3, which the abstract passes; hold -3.1 ps at partition 3's MAC
inputs, -6.9 ps at the ring inputs, -36.9 ps at SS and -19.4 ps at FF at two
``scan_in`` pins; runs/flat_t11g.txt); clock insertion passes 6 of 8
(runs/clock_insertion_t11g.txt). The leaf split now gives a register clock
pin over the limit on such a net a buffer of its own (run t11h).

Run t11h: the final phase once more, by hand; SIGNOFF PASS
----------------------------------------------------------

The final phase's commands again, by hand on t11g's routed database, with the
eco scripts of 87206fa. Its first session gave the two slow clock pins
(84.3 ps at SS at the divider's ``half_phase``, 82.0 ps at
``u_wr_xbar.g_bank[2].data_register[108]``) a BUFx12f each beside them, and
sized one driver; setup stayed +1.2 ps, and the hold sessions put in 2 cells.
10 nets were routed in 32 min to 0 violations.

``signoff run signoff/itm_top.toml --record`` on t11h, with the pending rows
of clocks and record taken out, gave **SIGNOFF PASS** with 29 checks passing
(record N/A, since the run recorded its figures into runs/signoff.csv):
setup +1.0 ps, hold +9.2 ps (worst of both modes and three corners), clock-pin
slew 54.8 ps at TT, IR drop 1.40%, cell area 8,754.5 um2, wire 1,171,672 um
(runs/signoff_t11h.txt). A plain ``signoff run`` (no ``--record``) on the same
databases, after runs/signoff.csv was committed, gave SIGNOFF PASS with 30
checks, the record check among them.

Own checks on t11h: flat timing fails (setup -51.6 ps into partition 3,
which the partition's abstract passes; ring inputs -7.0 ps at FF; two
``scan_in`` pins at -36.8 ps at SS and -19.4 ps at FF; func hold now passes
at FF, +4.9 ps; runs/flat_t11h.txt); clock insertion passes 6 of 8 (clk_core
flops up to 660.4 ps, the register that got its own clock buffer; clk_core
skew 207.0 ps; runs/clock_insertion_t11h.txt).

What this does not show: t11h was not built by one ``make signoff``. Its
ECO ran as ``make top-eco``'s first two phases (scripts as in 9e82d88 apart
from the buffer fallback) and then the final phase three times by hand, with
the scripts of f215154, 27d5b41 and 87206fa. The committed ``make top-eco``
runs the three phases once with the scripts of 87206fa; that has not been
run, in the working build or from a clean checkout.
