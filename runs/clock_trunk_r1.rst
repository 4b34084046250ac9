Top clock trunk, trials at the tree stage
=========================================

Run t8 left the top's clk_core registers between 504 and 872 ps once routed
(flat, slow corner, with the 5% derate), against 595 ps. At its tree stage the
latest register was already at 813 ps (estimated). The tree builder had built
one tree over the whole die and balanced it against the partitions' clock
pins, whose Liberty carries the partitions' own insertion: six delay buffers
at the root of the register tree, then eight levels.

We replaced that tree with a trunk of our own (``flow/itm_top/clock_trunk.tcl``)
and a balancing step after the tree (``flow/itm_top/clock_balance.tcl``), and
worked the structure out at the tree stage on t8's placement. Each trial ran
the top's tree step (the trunk, clock_tree_synthesis on the tap nets, the
long-net repair, the balancing) in a scratch folder from t8's ``3_place.odb``,
with estimated wires, slow corner, no derate. The partition's own mean (its
pin to its clk_core registers) was taken as 233 ps for the first trials and
as 209 and then 202 ps after its tree was made SLVT.

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Target (latest tap)
     - Sinks after balancing
     - Delay buffers
   * - t8
     - one tree, delay at its root
     - none
     - up to 813 ps
     - 6 (tree builder's)
   * - A
     - repeater, hub, half hubs, a tap a half and column, pair taps for the partitions
     - 552 ps (north partitions)
     - 501 to 610 ps
     - 29
   * - B
     - fishbone: repeaters at each quarter, a tap for each partition pin
     - 570 ps (bank 4's data gate)
     - not balanced (stopped)
     - none
   * - C
     - A with a tap beside each data gate, SLVT trunk
     - 548 ps
     - 524 to 593 ps
     - 52
   * - D
     - C with quarter taps, a strip tap, gates moved to their registers, partition tree SLVT
     - 532 ps (bank 4's gate)
     - 510 to 585 ps
     - 83
   * - E
     - D with a line of its own for the partitions, gates upsized to ICGx4
     - 491 ps
     - 472 to 548 ps
     - 58
   * - F
     - E with clusters of 20 within 40 um below the taps
     - 494 ps
     - 474 to 520 ps
     - 62

What each step showed:

- In the fishbone (B) each level of the trunk cost about 70 ps, since every
  repeater drove the next one, a spine hub and taps. The partition pins came at
  347, 429, 497 and 556 ps less their own 209 ps, one level apart.
- Through a shared hub the north partition pins came at 318 ps: the hub drove
  both pair taps over 194 um, and the long-net rule put two repeaters on that
  net. A line of their own took them to 277 ps (E).
- Bank 4's data gate was 65 ps slower than its neighbours'. It sat 70 um from
  its registers, and an ICGx1 drove its tree's BUFx24 root with a 108 ps slew.
  Moving every gate to its registers' centre (D) did not cure it; ICGx4 did
  (E).
- The long tails (up to 55 ps after a tap's mean) sat behind buffers that the
  tree builder put on long leaf nets. Moving such registers one level up was
  tried on D and made the latest sink later (596 ps), since the leaf net's load
  grew, so that step was dropped. Clusters of 20 within 40 um (F) took the
  tails to about 25 ps.

The partition's tree with SLVT buffers (``-buf_list BUFx12_ASAP7_75t_SL``),
tried on p7's placement, took its clk_core registers' mean from 233 to 209 ps
after its pin; in run p8's tree stage it was 202 ps (clk_half 304, clk_qtr 292).

Not checked here: how much routing and extraction add to these estimates. In
t8 the latest register moved from 813 ps (tree, estimated) to 872 ps (routed,
flat, with the 5% derate), about 7%. Run t9 is the first full run with this
structure.

SRAM taps of their own (tried on t9's placement, withdrawn)
-----------------------------------------------------------

In run t9 a data bank's clock, hung on the net above the nearest free-tree
leaf, came after its gated write-data registers at FF (bank 0: 353 against
310 ps, estimated), and hold repair put in about 15,000 buffers. We tried a
tap beside every SRAM clock pin, from the nearest spine hub for a data bank
and from the half's hub for a link bank, balanced to 40 ps before the target.
On t9's placement the sixteen taps loaded the hubs, whose far taps came
40 to 60 ps later: the target rose from 558 to 619 ps, the sinks spread from
549 to 691 ps, and the balance used 284 delay buffers. The change was taken
back (commit ded67b0, reverted after this trial). An SRAM tap needs a driver
of its own that does not load the register hubs, or a choice of free-tree net
judged at both corners.

Taps for the partitions' column (on run t10's placement)
--------------------------------------------------------

In runs t9 and t10 the placer put about 550 of the link controller's spill
queue registers into the MAC strip west of the partitions and into the gaps
between them. On the west channel's taps they spread those taps' registers
over about 100 ps (t10 at the tree stage: sinks from 454 to 588 ps, target
533 ps, estimated). A tap for each quarter of the strip, at x of about 5 um,
and one for each gap between partitions, fed from the half hubs, brought t10's
placement to a target of 510 ps and sinks from 487 to 530 ps (92 delay
buffers). A first try with one tap for each quarter of the whole column
(strip and gaps together) left those taps spread over 70 to 95 ps, since their
registers lay in separate places. The wire from a half hub to a strip tap
crosses a partition on M7; it has not been routed yet.
