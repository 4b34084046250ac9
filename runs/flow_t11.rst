Run t11: the top with a wider west channel and closed partition gaps
=====================================================================

Run t11 has the RTL of t10 (9d4f3e6) and partition p8, and three changes of
the flow that the reading of t10 called for. It ran in the working checkout
on 7 threads, flow at 49d4085.

Changes
-------

- Floorplan (``flow/itm_top/macros.tcl``). The west channel takes 49% of the
  width that the partitions, the link column and the data columns leave
  (28.17 um, from 23.00), the east strip 9% (4.82 um, from 10.00), the spine
  42% as before. In t10 the channel held 3,738 um2 of cells in its
  9,131 um2 (41%) and the east strip 270 um2 in 3,970 um2 (7%).
- Placement blockages close the three gaps between the partitions to cells,
  as the plan intends (the specification, Floorplan). The global placer
  still left 44 cells in them, which ``flow/itm_top/gap_cells.tcl`` moves to
  the channel's edge before legalisation, and it removes the 102 tap cells
  of the gaps' rows, on which the legaliser's row check failed. After global
  routing a repair put one buffer in the middle of a gap, and the run
  stopped there (DPL-0036) until the legaliser was allowed to move a cell up
  to 150 um sideways (``flow/itm_top/pre_grt.tcl``).
- The partitions' timing views carry no slew limit on their pins, so the
  repairs never saw long nets into them. After the tree the flow sets the
  kit's 320 ps on the design (``flow/itm_top/post_cts.tcl``). With that limit
  read on t10's global routes, 138 pins were over it, the worst a 3.2 ns
  slew at ``u_port0/wr_resp_ptr[3]``.

Placement
---------

No register of the link controller is placed west of the channel (t10:
about 550 in the MAC strip and the gaps). By column, from
``3_3_place_gp.odb``::

    column                     cells (um2)   registers
    MAC strip                       78.8            0
    partition column (ends)        415.2          526
    west channel                 4,622.2        4,573
    spine                        2,353.0        3,077
    east strip                     146.6          292

The channel is 41% full, as before, but on a wider strip. Setup with ideal
clocks: +24.6 ps (t10: +27.8 ps).

Tree stage
----------

Slow corner, estimated parasitics::

    clock_balance: target 511.4 ps, sinks 488.2 to 535.8 ps     (t10: 533.0, 454 to 588)
    clocks_cts: clk_core setup -4.6 ps, mean arrival 465.9 ps, latest 556.3 ps

Hold repair at FF put in 602 buffers in func and 2,152 in shift (t10: 2,079
and 4,245).

Global routing
--------------

Global routing took 12 min 32 s and left no overflow after 14 iterations
(t10: 64 min, 30 iterations). Track usage fell from 34.6% to 30.8%::

    layer   t10      t11
    M2     26.0%    21.9%
    M3     47.2%    44.6%
    M4     21.9%    15.7%
    M5     47.3%    44.2%
    M6     27.8%    23.6%
    M7     32.9%    29.9%

With global-route parasitics the repair found 93 slew misses (162 buffers),
and setup went from -138.4 ps on 475 endpoints to -35.0 ps
(``u_port_arb.recent[1]``; t10: -654 to -559.6 ps). Six pins stayed over the
slew limit, the worst the clock pin of data bank 3 (396 ps) (t10: 138 pins).

The trunk is still slower on its global routes than at the tree stage,
though less than in t10 (rising arrival at the buffer's input, slow corner)::

    buffer                    t10, placement est.  t10 global route   t11 global route
    clock_hub_north                239.3               326.5             315.5
    clock_hub_north_spine          306.9               439.5             375.6
    partitions' pins               299 to 313          299 to 393        284 to 321

Detailed routing and sign-off
-----------------------------

Global routing with its repairs took 29 min and detailed routing 83 min
(24 rounds, on 7 threads, beside a CI run for part of it). The router's
violations went 33,008, 6,899, 5,439, 230, 8 and then 1 from round 5 to 24:
an M4 spacing between data bank 3's pin and net23183 at (233.6, 200.6) um.

``signoff run signoff/itm_top.toml`` on t11 gave SIGNOFF FAIL with 24 checks
passing (t8: 24). It failed routing (that one spacing) and levels (the
partition's report predates the link controller's RTL, which its bench reads;
its sign-off was run again after this and gave SIGNOFF PASS with 28 checks,
and ``signoff run --only lock,levels`` on the top then passed). Slack,
clocks, electrical and record were open:

.. list-table:: Sign-off of t11 against t8 (ps, endpoints)
   :header-rows: 1

   * - Item
     - t8
     - t11
   * - Setup, func, SS
     - -78.8 (342)
     - -66.3 (211), ``u_link_ctrl.first_ptr`` to ``lr_word``
   * - Hold, func, SS
     - -114 (98)
     - -41.0 (370)
   * - Hold, func, FF
     - -146 (353)
     - -69.3 (1,626), ``u_port1/wr_data`` to ``u_wr_alloc.lane_data``
   * - Hold, shift, SS and FF
     - -190 (586)
     - -53.3 (34) and -78.2 (610)
   * - Ring outputs, shift, FF
     - -21 (9)
     - -19.9 (9)
   * - Port skew against 55.5 (SS)
     - 132 (89 of 290)
     - 105 (99 of 290), ``u_port_arb.outstanding``
   * - Clock-pin slew at TT against 60
     - 148 (47 pins)
     - 86 (28 pins)
   * - Slew at SS against 320
     - 506 (173 pins)
     - 362 (22 pins)

The project's own checks on t11 (``runs/flat_t11.txt``,
``runs/clock_insertion_t11.txt``, ``runs/targets_t11.txt``):

- Flat timing fails: func setup -71.0 ps at SS (``u_port0/deq_valid`` to
  ``u_wr_xbar.pending_lane``, through the partition's output buffer and
  141 ps of wire at the end), hold -41.9 ps at SS and -71.1 ps at FF,
  shift hold -99.4 ps at SS and -78.2 ps at FF.
- Clock insertion: 5 of 8 checks pass (t8: 3 of 9). The top's clk_core
  registers come at 453 to 660 ps (mean 584), the partitions' at 463 to
  525 ps. The latest are the write-data registers behind data bank 2's gate,
  the earliest clock pin data bank 4's. clk_half and clk_qtr insertion and
  every divided skew pass.
- Targets: all pass but the top's utilization, 54.7% against 52%.
- Scan shift through every chain of the top, the divider start and the
  four-state reset pass.

What follows
------------

- Balance the trunk's taps again on the routed clock (the north hubs' inputs
  come at 315 and 376 ps on t11's global routes, where the placement
  estimate gave 239 and 307 ps in t10), and bring the partitions' registers,
  now about 100 ps ahead of the top's mean, to it.
- Run the timing ECO (``make top-eco``) on t11: its misses are now tens of
  picoseconds, and its router pass can take the last spacing.
- The worst setup paths are the link controller's refill word and the
  partition-to-top dequeue path, the same classes as in t8.
