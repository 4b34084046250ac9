Fourth clock structure: run t15c and the corrected clock phase t15c-x
=====================================================================

Three structures had missed the top's clock insertion and skew (the tree
builder's tree in t8, the trunk balanced at the tree stage in t11, the same
trunk balanced again by the ECO in t12 to t14; runs/clock_insertion_t13e_cause.rst).
This record follows the fourth: the data gates' trees of trial E
(runs/gated_tree_r1.rst) at the tree stage, and an ECO clock phase that
balances every register tap, the gated ones too, to a lower target, raises
early leaves to a floor and holds the SRAM clock pins a little ahead of
their writers. Every figure below is slow corner, late arrivals with the
constraints' 5% derate, from the clk_core port, and the SRAMs have a
typical view only, so the figures are estimates. The partitions are their
timing views here and count at their clk_core pin plus 202 ps
(``ITM_PORT_CORE_OFFSET_PS``), as ``make tree-groups`` counts them; the
project's flat check (``make clock-insertion``) was not run on t15c-x.
The listings are in runs/clock_groups_t15c.txt.

How it was run
--------------

Run t15c is ``make signoff`` (``RUN_NAME=t15c``) at 7 threads in a clone on
a branch whose RTL is the release's (a0cf4f2) and whose flow is main's with
the fourth structure, in a copy of release run t14's build folder. The
RTL is the release's so that the top starts from the release's netlist:
main's RTL differs only in simulation checks, but those change the
partition's synthesized cell mapping. Make reran the top's synthesis and
placement (the top's netlist names the checkout's path in its source
attributes, so its content differed from t14's), then the tree, routing and
the ECO; the partition and its views were t14's. Before this run the stage
hashes named absolute paths, so a build folder copied to another checkout
rebuilt every stage; they are now relative to the checkout (e279e80).

The changes, in the order they ran:

- Tree stage (``flow/itm_top/backend.mk``): ICGx8DC data gates, two-level
  script trees below them, a gate for each branch, balancing delay ahead of
  the gate's tap (trial E's settings, now the defaults).
- ECO clock phase (``flow/itm_top/eco_clock.tcl``), target 555 ps instead of
  575 ps, tolerance 10 ps: registers behind a data gate count for the gate's
  tap; after the tap balance, a leaf whose earliest register lies more than
  40 ps before the target gets delay buffers ahead of it, short of putting
  its latest register 30 ps after the target; an SRAM clock pin that leads
  the earliest register of its hold paths by more than 28 ps gets delay
  buffers of its own, to about 20 ps.
- ECO hold sessions (``flow/itm_top/eco.tcl``): the ring inputs (func) and the
  scan inputs (shift) are repaired with 30 ps more hold margin, since the
  flat check counts their budgets from a mean that takes in the partitions'
  registers (on t14's final database the top's FF shift session read
  ``scan_in`` hold +16.0 ps where the flat check read -10.3 ps).

Tree stage and global route (t15c)
----------------------------------

The tree stage gave trial E's figures again: target 514.9 ps, 99 delay
buffers, setup -1.2 ps on placement estimates. Global routing converged with
no overflow, and its repair took setup from -102.0 to +0.1 ps (403 hold
buffers; -63.8 ps left at a MAC input, which the tree stage leaves to the
ECO). On global-route parasitics:

.. code-block:: text

   top clk_core flops: 8206, 483.2 to 592.4 ps, mean 550.1, over 595 ps: 0
   clk_core sinks across the hierarchy: 467.7 to 592.4 ps, skew 124.7 ps

Detailed routing ended after its 24 rounds with one M4 spacing violation
between data bank 3's macro and ``g_data[5].u_data_bank.read_data[40]``.

Before the ECO (t15c's routed database, extracted)
---------------------------------------------------

The ECO's first session read setup -65.3 ps and hold -4.9 ps, and the
register taps' means at 482.6 ps (the south strip) to 583.4 ps (data gate 9),
with ``clock_tap_west_2``'s latest register at 604.7 ps. The partitions'
clock pins came at 284.6 to 340.3 ps, 55.6 ps apart, with slews of 80.5 to
95.7 ps.

The ECO's clock phase, first edits (t15c)
-----------------------------------------

The phase added 32 cells and routed 51 clock nets (three rounds, two of them
after DRT-1231 on scan-enable pins). On its extracted wires:

.. code-block:: text

   top clk_core flops: 8206, 534.3 to 631.7 ps, mean 557.2, over 595 ps: 152
   clk_core sinks across the hierarchy: 478.3 to 631.7 ps, skew 153.4 ps

All 152 late registers hang below ``clock_tap_spine_4`` (traced by clock
path on the extracted wires):

- The slow-leaf step had split a level-2 buffer of that tap, and the copy
  drove four leaf buffers and one register. The floor step took the copy
  for a leaf, because of that register (477.5 ps), and put three delay
  buffers ahead of it; the four leaves below it then got one more each, for
  their own early registers. Their 75 registers came at 628 to 632 ps.
- The tap balance put one delay buffer ahead of the tap for its mean
  (543.5 ps), and its latest registers went from 579 to 600 ps (77
  registers).
- Data bank 6's clock pin came at 478.3 ps: its lead had been read before
  the tap balance, which then took a delay buffer off its gate's tap, while
  its writers hang on other taps.

Corrected clock phase (t15c-x, acd1919)
---------------------------------------

The floor step now takes only true leaves (every load a register clock
pin), the tap balance adds no delay that would put the tap's latest register
over the target plus 30 ps, and the SRAM leads are read after the other
edits. The clock phase was run again, alone, from t15c's pre-ECO database in
a work folder of its own, by a session-local script that calls the ECO's
sessions as ``make top-eco`` does (extraction, the clock session, routing
rounds, extraction). It added 28 cells and routed 46 clock nets; spine_1 and
spine_4 took no tap delay under the ceiling, three of spine_4's leaves took
one delay buffer each, and seven data banks' pins took one or two. On its
extracted wires:

.. code-block:: text

   top clk_core flops: 8206, 506.0 to 588.1 ps, mean 556.0, over 595 ps: 0
   clk_core sinks across the hierarchy: 503.0 to 588.1 ps, skew 85.1 ps
   worst slack max -59.0
   worst slack min 7.5

The data banks' pins lie at 503.0 to 553.9 ps and the link banks' at 529.3
to 553.9 ps; the partitions' pins plus 202 ps at 534.2 to 544.3 ps. This is
the first structure whose routed clock lies inside both limits, 595 ps and
100 ps, on this measure. Setup is -59.0 ps before the repair phases (t15c:
-63.7 ps at the same point).

What this does not show
-----------------------

- t15c-x ran only the clock phase. The repair phases, which change data
  nets and, in two sessions, the port registers' leaves, were not run after
  it, nor sign-off, the flat check or the FF corner.
- The skew counts the partitions' registers at their pin plus 202 ps, a
  mean. Their own spread, about 15 ps in each partition in t13e (507.9 to
  523.0 ps in ``u_port0``, runs/clock_insertion_t13e.txt), is left out; at
  534.2 to 544.3 ps plus or minus 8 ps they would still lie inside the top's
  range here.
- The head's netlist (main's RTL) has not been routed with this structure:
  its tree stage stopped with DPL-0036 on three repair buffers out of the
  default placement window, which d202f07 answers by placing them again
  within 150 um. With it the head's top was treed and routed at 7 threads;
  detailed routing left two M4 spacing violations where nets pass the top
  edge of data banks 2 and 3 (y = 200.54 um, as t15c's one at bank 3),
  which the ECO's routing rounds now reroute (d04a89c). Its ECO has not
  run.

Run t15c after its clock phase
------------------------------

t15c went on through the ECO's repair phases with its first clock edits
(worst slacks as each session read them, before and after its repair; the
sessions after the first of a phase time the rerouted nets on placement
estimates):

.. list-table::
   :header-rows: 1

   * - Phase
     - Sessions
     - Cells added, nets rerouted
     - Route
   * - repair
     - slow_func setup -63.7 to +0.3 ps; fast_func hold -30.5 to +10.0 ps
       (2,396 cells); fast_shift -33.2 to +10.0 ps (778); slow_shift -30.7
       to +18.7 ps; slow_hold -8.6 to +18.7 ps; slow_setup -49.3 to
       +2.8 ps
     - 3,224 cells, 6,685 nets
     - 2,627 s, 0 violations (the M4 spacing violation at data bank 3 was
       cleared here)
   * - final
     - slow_func -18.2 to +0.5 ps; fast_func hold +10.0 ps (37 cells);
       fast_shift -4.6 to +10.0 ps (11); slow_shift, slow_hold, slow_setup
       no change
     - 53 cells, 142 nets
     - routed
   * - close
     - slow_func -14.7 to +0.4 ps (40 nets resized); every other session
       no change (hold +10.0 ps at FF, +19.0 ps at SS)
     - 0 cells, 40 nets
     - stopped

The run was stopped with the session, while the close phase routed its 40
nets, so t15c has no final database, no sign-off and no own checks. Its
setup on extracted wires came at -63.7, -18.2 and -14.7 ps at the start of
the repair, final and close phases, where t13's first sessions of its repair
and final phases read -74.5 and -26.1 ps and its sign-off -15.4 ps before the
close phase existed (runs/flow_t13.rst), so the lower target did not make
setup closure harder than in t13, as far as t15c ran.
