Leech-ITM integration notes
===========================

The slice is delivered as one hard block, ``itm_top``, with the four port
partitions placed inside it along its west edge. The MAC abuts the west edge,
the scheduler is reached from the east edge, and clk_core enters at the middle
of the south edge. The die is 252.342 x 401.220 um, long side north-south at
about 1:1.6, and the partition's 107.028 x 88.290 um; both outlines are frozen
in the flow's configuration. The block routes signals up to M7 and uses M8 and
M9 for power only. The cycle-by-cycle behaviour of every
pin is defined in the Leech-ITM interface.

Pins and budgets
----------------

Delays are counted from the mean clock arrival at the slice's port registers.
The MAC and the scheduler build their clk_core trees to the same 595 ps
insertion limit as the slice, and the pin-latency report (below) gives the
slice's real arrivals so that they can match them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Driver and load
   * - ``macN_valid``, ``macN_data``, ``macN_sop``, ``macN_eop``,
       ``macN_class``, ``macN_bytes``
     - West
     - clk_half
     - 1,000 ps
     -
     - ``BUFx2``, 5 fF
   * - ``macN_ready``
     - West
     - clk_half
     -
     - 1,000 ps
     - ``BUFx2``, 5 fF
   * - ``div_start_out``
     - West
     - clk_core
     -
     - 555 ps
     - ``BUFx2``, 5 fF
   * - ``egr_valid``, ``egr_data``, ``egr_meta``
     - East
     - clk_core
     -
     - 555 ps
     - ``BUFx4``, 10 fF
   * - ``egr_credit``
     - East
     - clk_core
     - 440 ps
     -
     - ``BUFx4``, 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - South
     - clk_ring
     - 3.2 ns
     - 3.2 ns
     - ``BUFx2``, 5 fF
   * - ``clk_core``, ``clk_ring``, ``scan_clk``
     - South
     -
     -
     -
     - ``BUFx8``, 5 fF
   * - ``rst_core_n``, ``rst_ring_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - asynchronous, static or scan_clk
     -
     -
     - ``BUFx2``, 5 fF

Minimum input and output delays are 0 ps on every port. Each MAC port's 270
pins sit beside the partition that serves it, port 0 at the south end and
port 3 at the north end. ``div_start_out`` sits between the groups of ports 1
and 2. Every output is driven straight from a flop.

Inside the slice the MAC pins go to clk_core flops in each partition that
load only at the clk_core edges where clk_half rises, and ``macN_ready`` comes
from such a flop. The MAC still sees a clk_half interface, on the edges that
its divider takes from ``div_start_out``.

``div_start_out`` has no budget of its own in the requirements. We give it
half the clk_core cycle, 555 ps, like the egress, because both ends are
registered and the receiver abuts.

MAC divider start
-----------------

The MAC must start its clk_half divider from ``div_start_out`` and not from its
own synchronized reset. The MAC samples ``div_start_out`` with a clk_core flop,
and its divider output rises at the clk_core edge that samples it high, the
same edge at which all ten divider outputs of the slice rise. After each
release of ``rst_core_n`` the pulse rises at the tenth clk_core edge after the
edge at which the slice's synchronizer first reads the pin high and is high for
one cycle, so every divider rises at the eleventh. A MAC divider started any
other way can run half a clk_half period off, which leaves the MAC ports about
44 ps.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low, and
synchronized inside the slice. Each must be held low for at least 4 cycles of
its own clock (4.4 ns and 32 ns). After ``rst_core_n`` rises, the slice keeps
its core domains in reset for 24 more clk_core cycles. ``macN_ready`` and
``egr_valid`` fall within 5 clk_core edges (6 in silicon) of the first edge at
which the slice sees ``rst_core_n`` low, stay low until the stretch ends, and
cells already in the buffer or taken before they fall are lost. The reset does
not act on ``macN_ready`` before the fourth of those edges (the fifth in
silicon).
The ring keeps working through a core reset and answers accesses to core
registers with status 2. A ring reset leaves the core domains running, and a
ring frame may start in the first clk_ring cycle after ``rst_ring_n`` rises. A
request left unanswered gets a time-out response (status 4) about 61 clk_ring
cycles after its first byte, within 64.

The scheduler's reset rule
--------------------------

The scheduler's buffer and credit logic for this slice must be reset by the
same ``rst_core_n``, and no credit for a cell sent before a reset may arrive
after that reset ends. The slice cannot tell an old credit from a new one.

The scheduler returns one pulse on ``egr_credit`` for each cell that it frees,
and it must be able to hold ``CREDIT_LIMIT`` cells from this slice, 24 after
reset and at most 63. The round trip from grant to usable credit is 10 cycles
when the scheduler drives the credit from a flop one cycle after it samples
the cell. The reset value then keeps the egress busy for a scheduler that
holds each cell up to 14 cycles longer. A credit that arrives with no cell
outstanding is ignored and counted in ``CREDIT_ERRORS``.

Clocks and scan
---------------

clk_core runs at 900 MHz and must be balanced with the MAC's and the
scheduler's clk_core. clk_ring (125 MHz) is asynchronous to everything else.
scan_clk (100 MHz) is used only when ``test_mode`` is high. ``test_mode`` is
static, and in the shift mode every flop of the slice runs on scan_clk with the
dividers bypassed. The slice has eight scan chains from ``scan_in[k]`` to
``scan_out[k]``, each through part of the top and one chain of one partition.

Pin-latency report
------------------

``make pin-latency`` reads the routed databases of both levels, flat with
their extracted parasitics, one corner a session, and lists for each group of
ports the clock latency from the clk_core pin to the port registers (minimum,
mean and maximum), with the constraints' 5% derate as the insertion check
counts it, the port's budget, and the difference from the 595 ps to which the
MAC and the scheduler are balanced. The MAC registers sit in the partitions
and the egress, credit and ``div_start_out`` registers in the top.

On release 1.0 (run t14, ``make signoff`` at a0cf4f2,
runs/pin_latency_t14.txt) the SS figures are those of run t13 below to
0.1 ps. t13's top missed setup by 15.4 ps on one internal path, which the
ECO's fourth phase closed, and the port registers' latencies moved by at most
0.1 ps. t11h's figures, from the top that passed sign-off against the earlier
partition views, are in runs/pin_latency_t11h.txt, and t11f's, t11's and
t8's in the files of those runs.

.. list-table:: Port register latency at SS, run t13
   :header-rows: 1

   * - Group
     - Registers
     - Mean (ps)
     - Mean less 595 ps
   * - ``mac0_`` to ``mac3_`` inputs
     - 269 a port
     - 516 to 525
     - -80 to -70
   * - ``egr_`` outputs
     - 281
     - 592 (571 to 617)
     - -3
   * - ``egr_credit``
     - 8
     - 609
     - +14
   * - ``div_start_out``
     - 1
     - 571
     - -24

The MAC and the scheduler should take the mean of each group as the slice's
latency at that interface and balance their own registers to it, within the
port budget's margin. At FF (run t13) the groups' means lie 180 to 256 ps below
595 ps, since 595 ps is a slow-corner figure. The top's Liberty (see Views)
relates the MAC pins to clk_core, so the chip's timing must apply the
multicycle constraints of the hand-off SDC.

Power
-----

VDD and VSS come from the flip-chip bumps on M9. The static IR-drop limit of
2.5% per rail is shared as 1.7% for the top level, bumps to partition pins,
and 0.8% inside each partition. The IR analysis counts each 256x256 SRAM at
2.5 mW and each 256x32 SRAM at 0.8 mW.

Views
-----

``make handoff`` writes the views from the final databases of both levels into
``build/handoff`` with a manifest (file, size, sha256, commit and run). A
missing input or a failed step stops it. The views of runs t8, t11 and t11h
were built this way, and those of t13 and of release 1.0 (t14) by
``make signoff``; nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The partition, and the slice with the four partitions and the SRAMs
       merged in
   * - LEF
     - Abstract of the slice (``write_abstract_lef``), pins on the sides the
       floorplan gives and ``clk_core`` at the middle of the south edge
   * - Liberty
     - Timing model of the slice at SS and at FF, each written in its own
       session from an SDC without ``set_driving_cell``, and the partition's
       models as the top reads them. From commit b45a0a2 on, both are
       corrected after ``write_timing_model`` (below)
   * - Netlist
     - Verilog netlists of ``itm_top`` and ``itm_port``
   * - SPEF
     - Extracted parasitics of both levels at SS and FF. The kit's extraction
       rules have one process model, so both corners' files hold the same
       values.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes of each level, as
       written on the routed netlist
   * - Pin latency
     - The report above

``write_timing_model`` writes nominal delays at ideal pin transitions, so its
setup and hold values leave out the 5% derate and the slews that a real
driver gives; against flat timing they read up to 52.6 ps optimistic (the
specification, Partition timing views). From commit b45a0a2 on, the views
are corrected in the session that writes them
(``flow/scripts/view_constraints.tcl``): the slice's ``egr_credit`` and ring
inputs and every data input of the partition get setup and hold timed from
their own paths, with the derate, over a data transition of up to 80 ps and
a clock transition of up to 100 ps; the slow views' output delays include
the clock budget. The MAC inputs of the slice keep the model's values, since
their constraints launch them on clk_half. Each view states the budgets as
``max_transition`` on its input pins (80 ps) and clock pins (100 ps): drive
the slice's pins within them, or the views' checks do not hold. Each
``*_pins.txt`` beside a view lists the values written. Views from earlier
commits are the uncorrected models; release 1.0 (a0cf4f2) has the corrected views.
