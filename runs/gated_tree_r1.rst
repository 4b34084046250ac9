Gated branches of the data gates, trials at the tree stage and global route
===========================================================================

On the routed top of run t13e the registers behind five of the eight
write-data clock gates arrive at 595 to 676 ps, against the specification's
595 ps (runs/clock_insertion_t13e_cause.rst). Their branch runs from the
gate's tap through a BUFx4f delay buffer, which also drives the data bank's
clock pin with a 157 ps slew, into an ICGx4 and the tree builder's three
levels below it. These trials look only at that gated branch, from the
gate's clock input to its 256 registers: how short it can be made, and how
well the tree stage's estimate holds once the design is globally routed.
Every trial figure rests on estimated wires (placement estimates at the tree
stage, global-route parasitics after global routing). Figures marked
"routed" come from extracted wires. The SRAMs have a typical view only.

How the trials were run and measured
------------------------------------

Each trial ran the top's tree stage (``do-cts``, the two hold-repair
sessions left out) from t13's own ``3_place.odb``, in a build folder of its
own, and then the global-route step as ``make top-route`` starts it
(``PRE_GLOBAL_ROUTE_TCL=flow/itm_top/pre_grt.tcl``), at 4 threads. To save
time the global-route step ran with ``SKIP_INCREMENTAL_REPAIR=1``, so its
slew and timing repair did not run. That repair leaves clock nets alone, but
the trials' setup figures after global routing are before repair and t13's
after it. A trial took 6 to 8 minutes at the tree stage and 15 to 19 at
global route, which converged with no overflow in every trial. With every
setting at its default, the same tree stage at 4 threads gave t13's own
clock to 0.1 ps at every gate and register group (70 delay buffers, target
520.0 ps) and its setup WNS (+7.0 ps), so the trials compare with t13's
tree. Only its hold differed (-84.7 against -49.5 ps), since the hold
sessions were left out.

``make tree-groups`` (``scripts/tree_groups.tcl``) reads the clock as
``scripts/clock_groups.tcl`` does (slow corner, late arrivals with the
constraints' 5% derate, counted from the clk_core port), but in a session of
the top alone, on placement estimates, global-route parasitics or a SPEF. A
partition's registers count as its clk_core pin plus 202 ps
(``ITM_PORT_CORE_OFFSET_PS``). For each gate it lists the gate's clock
input, its registers' earliest, mean and latest arrival, the branch (latest
register less the gate's input) and the data bank's clock pin on the gate's
input net. The skew is taken as the clock-insertion check takes it, over
the top's clk_core flops without the divider registers, the partitions and
the SRAM clock pins. Asked for global-route parasitics on t13's
``4_cts.odb``, it stopped:

.. code-block:: text

   Error: tree_groups.tcl, 51 tree_groups: 4_cts.odb has no global routes
   make: *** [mk/flow.mk:240: tree-groups] Error 2

The trials, each from t13's placement and trunk:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - What changes
   * - t13 (baseline)
     - as committed
     - the tree builder's three levels below each ICGx4, delay buffers ahead
       of the gate
   * - A
     - ``ITM_GATE_TREE=script ITM_GATE_DELAY=tap``
     - two levels built by ``flow/itm_top/gate_tree.tcl``, delay ahead of
       the gate's tap buffer instead of the gate
   * - B
     - A with ``ITM_GATE_MASTER=ICGx8DC_ASAP7_75t_L``
     - the largest ICG of the kit in place of ICGx4
   * - C
     - B with ``ITM_GATE_SPLIT=1``
     - a copy of the gate beside each branch
   * - D
     - ``ITM_GATE_DELAY=tap ITM_GATE_MASTER=ICGx8DC_ASAP7_75t_L``
     - the tree builder's tree again, with B's gate and tap delay
   * - E
     - C again, after the change to ``post_cts.tcl``
     - a split bank's clock pin on the copy of the gate nearest it

The script tree cuts a gate's registers, in order of height, into leaves of
at most 24, puts a leaf buffer at each leaf's centre (BUFx12f or BUFx16f by
its pin and wire load) and joins consecutive leaves into branches no taller
than 60 um, each with a buffer at its leaves' centre. The gate moves to the
centre of its branch buffers, or with split gates to its first branch. Every
setting defaults to the committed behaviour, and ``make top-cts`` hashes the
settings given on its command line.

What t13's own tree shows
-------------------------

The registers of data banks 0, 1, 6 and 7 lie in one column 56 to 64 um tall
beside their bank. Those of banks 2 to 5 lie in two clumps 60 to 120 um
apart (bank 3: 20 registers near y = 57 um and 236 between 140 and 200 um).
The tree builder built the same three levels for both kinds. For bank 2 one
of its two level-1 buffers, at y = 88 um, drove two leaves at y = 160 and
171 um, past the other level-1 buffer at y = 156 um. Global routing gave that
net 256 um of route and 45 fF of wire, and the leaf stage took 163 ps where
the tree stage had 45 ps:

.. code-block:: text

   gate                                input regs_min   mean    max branch   sram buffers   levels
   u_wr_xbar.g_bank\[2\].u_data_gate.gate  378.7  526.7  536.5  553.3  174.5  461.5    16        3   (tree stage)
   u_wr_xbar.g_bank\[2\].u_data_gate.gate  442.9  627.1  656.4  738.8  295.9  505.9    16        3   (global route)

t13's branches at each stage (ps, estimated at the tree stage and global
route). "Routed" is t13's routed database before
its ECO (``5_route_pre_eco.odb``) with the SPEF that the ECO's first session
extracted from it; that session read the same worst setup (-60.7 ps) and
hold (-33.8 ps) as this measurement. t13e is the flat listing of
runs/clock_groups_t13e.txt, after the ECO's clock edits, which split four of
the gated leaves.

.. list-table::
   :header-rows: 1

   * - Gate
     - Input, tree / grt / routed / t13e
     - Branch, tree / grt / routed
     - Latest register, tree / grt / routed / t13e
   * - 0
     - 408 / 446 / 447 / 449
     - 138 / 142 / 140
     - 546 / 588 / 587 / 590
   * - 1
     - 407 / 446 / 445 / 447
     - 137 / 140 / 137
     - 545 / 587 / 582 / 585
   * - 2
     - 379 / 443 / 443 / 445
     - 174 / 296 / 281
     - 553 / 739 / 724 / 676
   * - 3
     - 387 / 410 / 416 / 418
     - 185 / 228 / 227
     - 572 / 638 / 643 / 632
   * - 4
     - 367 / 453 / 453 / 454
     - 155 / 174 / 173
     - 522 / 627 / 626 / 627
   * - 5
     - 371 / 454 / 453 / 454
     - 147 / 173 / 167
     - 518 / 627 / 620 / 621
   * - 6
     - 398 / 477 / 481 / 482
     - 136 / 141 / 136
     - 533 / 618 / 617 / 619
   * - 7
     - 399 / 479 / 482 / 482
     - 133 / 135 / 134
     - 532 / 614 / 616 / 616

The tree stage put the five failing gates' latest registers 85 to 123 ps
earlier than t13e. Most of that lies ahead of the gates: for those five the
trunk to the gate input came 66 to 87 ps later in t13e, and the branch below
the gate 1 to 57 ps longer. Over all eight gates, t13's routed branches were
within 3 ps of the tree stage's for the compact banks and 18 to 106 ps longer
for the clumped ones (bank 2's by 106 ps before the ECO split its leaves and
by 57 ps after). Global-route parasitics put every gate input within 6 ps and
every branch within 16 ps of the extracted figures, so global routing, not
the tree stage, is where this structure can be judged.

Trials
------

Per bank, the branch of a split bank (trials C and E) is its slower gate's,
and its registers span both gates. "Compact" are banks 0, 1, 6 and 7 and
"clumped" banks 2 to 5. Figures are in ps, at the tree stage (tree) and
after global routing (grt), both estimated.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Gate inputs
     - Branch, compact
     - Branch, clumped
     - Gated registers, latest
     - Data bank clock pins
     - Top flops over 595 ps
     - Skew
   * - t13
     - tree
     - 367 to 408
     - 133 to 138
     - 147 to 185
     - 572
     - 370 to 468
     - 0
     - 202
   * - t13
     - grt
     - 410 to 479
     - 135 to 142
     - 173 to 296
     - 739
     - 450 to 551
     - 1,708
     - 288
   * - A
     - tree
     - 335 to 403
     - 102 to 108
     - 142 to 163
     - 510
     - 371 to 431
     - 0
     - 155
   * - A
     - grt
     - 384 to 493
     - 106 to 110
     - 171 to 206
     - 618
     - 462 to 524
     - 1,323
     - 156
   * - B
     - tree
     - 376 to 404
     - 94 to 99
     - 116 to 133
     - 510
     - 396 to 455
     - 0
     - 118
   * - B
     - grt
     - 405 to 450
     - 97 to 104
     - 133 to 174
     - 606
     - 428 to 642
     - 158
     - 215
   * - C
     - tree
     - 403 to 432
     - 94 to 99
     - 87 to 101
     - 514
     - 428 to 560
     - 0
     - 133
   * - C
     - grt
     - 430 to 492
     - 97 to 103
     - 91 to 106
     - 580
     - 465 to 595
     - 142
     - 149
   * - D
     - tree
     - 370 to 394
     - 114 to 119
     - 138 to 164
     - 535
     - 372 to 419
     - 0
     - 164
   * - D
     - grt
     - 424 to 463
     - 116 to 123
     - 166 to 223
     - 661
     - 453 to 495
     - 998
     - 209
   * - E
     - tree
     - 403 to 432
     - 94 to 99
     - 88 to 101
     - 514
     - 428 to 445
     - 0
     - 102
   * - E
     - grt
     - 426 to 485
     - 97 to 103
     - 91 to 104
     - 571
     - 462 to 524
     - 0
     - 126

Change from the tree stage to global route, gate by gate (ps, estimated):

.. list-table::
   :header-rows: 1

   * - Trial
     - Branch, compact banks
     - Branch, clumped banks
     - Gate inputs
   * - t13
     - +2 to +5
     - +19 to +121
     - +23 to +86
   * - A
     - +3 to +5
     - +28 to +53
     - +43 to +90
   * - B
     - +4 to +6
     - +18 to +41
     - +29 to +58
   * - C
     - +4 to +6
     - 0 to +6
     - +26 to +72
   * - D
     - +2 to +4
     - +27 to +61
     - +50 to +88
   * - E
     - +4 to +6
     - +2 to +5
     - +17 to +65

Trial E's gates after global routing, as the report lists them (the
``data_gate_N_copy_1`` lines are the split banks' second gates):

.. code-block:: text

   gate                                input regs_min   mean    max branch   sram buffers   levels driver
   u_wr_xbar.g_bank\[0\].u_data_gate.gate  452.3  544.9  549.1  555.1  102.8  472.2    12        2 BUFx12f_ASAP7_75t_SL (256 registers, ICGx8DC_ASAP7_75t_L)
   u_wr_xbar.g_bank\[3\].u_data_gate.gate  470.7  530.7  533.7  536.7   66.0      -     2        2 BUFx12f_ASAP7_75t_SL (20 registers, ICGx8DC_ASAP7_75t_L)
   data_gate_3_copy_1                  431.3  520.2  525.2  534.8  103.6  514.6    11        2 BUFx12f_ASAP7_75t_SL (236 registers, ICGx8DC_ASAP7_75t_L)
   top clk_core flops: 8206, 483.4 to 587.7 ps, mean 546.2, over 595 ps: 0
   clk_core sinks across the hierarchy: 461.7 to 587.7 ps, skew 126.0 ps

What the trials show
--------------------

A gated net that stays inside one clump is estimated well by either tree.
Where a net spans the gap between two clumps, global routing adds 20 to
120 ps to the branch: the tree builder's level-1 net of bank 2 in t13, and in
trials A and B the gate's own output net, about 60 um from the gate at the
middle to each of the two branch buffers (bank 2 in trial A: the gate's
stage went from 54 to 65 ps and the branch buffer's from 56 to 96 ps, with
148 ps of slew at that buffer's input). In trials C and E every clump has a
gate beside its branch buffer, the long wire lies ahead of the gates on the
tap's BUFx12f, and every branch came within 6 ps of its estimate, at 64 to
106 ps.

The script tree alone (D against B, same gate and tap delay) saved 20 ps on
the compact banks and 22 to 31 ps on the clumped ones at the tree stage, and
19 and 32 to 51 ps at global route. The ICGx8DC (B against A) saved 8 to 9
and 26 to 30 ps at the tree stage, and 7 to 9 and 30 to 42 ps at global
route, most where it drives the long net. Without the delay buffer ahead of
the gate, the input slew of the gates looked at (banks 2 and 3 in trial A)
is 19 to 24 ps from their tap, against 118 to 153 ps through t13's BUFx4f
(banks 0 and 2).

Two parts still move by tens of ps between the tree stage and global route.
The trunk to the gate inputs comes 17 to 90 ps later, and the same trunk
differs by tens of ps from one global route to the next: the free list's
latest register was at 513 ps at the tree stage of both A and B, and at 604
and 574 ps after their global routes, and C and E, whose trees differ only
at the SRAM pins, had 142 and no top flops over 595 ps. And a data bank's
clock pin hangs at the end of a stub from its gate's input net. In t13 bank
3's pin came 117 ps after its gate's input once routed, in trial B 211 ps
after it (642 ps). In trial C bank 2's pin was hung on the copy of the gate
farthest from it and came at 595 ps, after its write registers (509 to
562 ps), and global routing read hold at -92.6 ps from one of them into the
bank. With the nearest copy (trial E) that bank's pin came at 462 ps, and the
worst hold went back to a path inside the free list.

Setup and hold
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage, setup WNS / TNS
     - Global route, setup WNS / TNS
     - Hold, slow corner (tree / grt)
   * - t13
     - +7.0 ps / 0 (after the tree's repair and both hold sessions)
     - 0.0 ps / 0 after that stage's repair; -132.5 ps before it (1,168
       endpoints, from its log)
     - -49.5 / -42.3 ps
   * - A
     - +0.7 ps / 0
     - -200.2 ps / -161.1 ns, before repair
     - -99.8 / -74.4 ps, not repaired
   * - B
     - +0.4 ps / 0
     - -65.0 ps / -10.9 ns, before repair
     - -99.8 / -57.9 ps, not repaired
   * - C
     - -2.0 ps / -0.002 ns
     - -129.5 ps / -37.0 ns, before repair
     - -99.8 / -92.6 ps, not repaired
   * - D
     - -12.6 ps / -0.03 ns
     - -86.8 ps / -8.5 ns, before repair
     - -99.8 / -77.0 ps, not repaired
   * - E
     - -1.2 ps / -0.001 ns
     - -142.0 ps / -74.6 ns, before repair
     - -99.8 / -72.3 ps, not repaired

The worst setup path at global route started at ``occupancy[3]`` of the
link controller's bank queue 2 in A, B, C and E, and t13's worst endpoint
before that stage's repair lay in the same queue (``entry_word[13]``). In D it
was ``grant_valid[3]`` into partition 3. No trial ran hold repair, so the
slow-corner hold figures show unrepaired data paths, at global route the free
list's ``free_total`` into ``free_cells`` in every trial but C.

Recommendation for the next clock structure
-------------------------------------------

For the gated branches we recommend trial E's structure:

- Build the gated trees by script, in two levels, not by the tree builder.
- Give every clump of a bank's write registers a gate of its own, so that no
  gated net crosses the gap between clumps. The branches were then 64 to
  106 ps at global route and within 6 ps of the tree stage, against t13's
  133 to 296 ps.
- Use ICGx8DC for the data gates, and put no delay buffer between a gate and
  its tap. Balancing delay belongs ahead of the tap buffer.
- Clock each data bank from the gate input net that ends nearest its pin, or
  from a driver of its own beside the pin, and judge its lead over its
  registers on global-route parasitics. In E bank 3's pin led its registers
  by only 6 ps, against the 40 ps planned for SRAM hold (the specification,
  Clock latency plan).
- With branches of about 105 ps, a gate's input must arrive by about 490 ps
  at global route to keep its registers under 595 ps. The trunk to the
  gates is now the part that the tree stage misses (17 to 90 ps, and tens of
  ps from one global route to the next), so the taps should be balanced, or
  at least checked, on global-route parasitics.

In trial E every gated register lay between 509 and 571 ps at global route
and no top flop lay over 595 ps, but the clk_core skew was still 126 ps,
from bank 2's clock pin (462 ps) to the link controller (588 ps). In C, with
the same trees, 142 flops of the ungated taps lay over 595 ps (free list 76,
link controller 53, allocator 11, and one each in the read crossbar and the
reset synchronizers).

Not run or not checked
----------------------

- No trial was detailed-routed or extracted, and none ran the ECO, sign-off
  or the flat clock-insertion check. Every trial figure rests on placement or
  global-route estimates, with the SRAMs' typical view.
- The global-route step of the trials ran without its repair
  (``SKIP_INCREMENTAL_REPAIR=1``), and the tree stage without its two
  hold-repair sessions, so no trial's setup or hold can be compared with
  t13's final figures.
- Each structure ran once, apart from C and E, which differ at the SRAM pins,
  so the spread between global routes was seen only across trials.
- The copied gates of C and E were not checked by equivalence, scan or
  sign-off's clock-gating checks. A copy takes the gate's clock, enable and
  test-enable nets, so its function is the gate's.
- Fast-corner hold, and the data bank clock pins' lead over their registers
  at FF, were not judged.
- The ungated taps' registers, whose tails reach 588 to 618 ps at global
  route in these trials, were not worked on, nor the trunk itself.
