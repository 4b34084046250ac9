Divider start on release run t14's routed netlists
==================================================

The divider start of the interface specification (Leech-ITM interface,
Clocks and the divider start) was simulated on RTL only. ``make
sim-divider-netlist`` now runs the same testbench, ``tests/sim/divider_tb.sv``,
on the routed top netlist with four instances of the routed partition netlist. With ``DIVIDER_NETLIST`` defined, the testbench
observes the ten divider flops by their netlist names instead of the RTL's
``clk_half`` and ``clk_qtr``. The netlists come from ``FINAL_TOP_NETLIST`` and
``FINAL_PORT_NETLIST``, which default to the flow's own ``6_final.v`` under
build/.

.. list-table::
   :header-rows: 1

   * - Output
     - Netlist flop
   * - Top half
     - ``u_clk_rst.u_divider.half_phase$_SDFF_PP1_``
   * - Top quarter
     - ``u_clk_rst.u_divider.qtr_phase$_SDFFE_PP1N_``
   * - Partition half (``u_port0`` to ``u_port3``)
     - ``u_clk_div.half_phase$_SDFF_PP1_``
   * - Partition quarter (``u_port0`` to ``u_port3``)
     - ``u_clk_div.qtr_phase$_SDFFE_PP1N_``

All ten are SDFHx4 cells, which have QN only, so the testbench reads the
inverse of QN. The cell models are written by Yosys from the kit's typical
Liberty, as in the scan simulation, with the same clock-gate models and empty
SRAM models. The simulation has zero delay, so it shows the start edge and the
phase of every copy. The arrival times at the divided-clock flops are left to
sign-off's skew check. Every flop starts from a random value
(``--x-initial unique``), so the first release begins from a different phase
in each copy.

Run
---

Both netlists are release run t14's routed netlists, the same files as the
hand-off folder's ``itm_top.v`` (SHA-256 ``f1c94a2ecfa60743...``) and
``itm_port.v`` (SHA-256 ``eac6310a1ffd35cc...``). The command was::

   make sim-divider-netlist FINAL_TOP_NETLIST=<t14 top 6_final.v> FINAL_PORT_NETLIST=<t14 partition 6_final.v>

The Verilator build took 276 s at 4 threads, and each seed simulates in under
0.1 s. Every seed passes, with the same start edges as ``make sim-divider``
on the RTL of this branch, which was run again alongside and passes.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release
     - Half before the start edge
     - Quarter before the start edge
     - Start edge (clk_core)
     - Result
   * - 1
     - 0, 1, 2
     - 01010, 00000, 00000
     - 10111, 00000, 00000
     - 23, 75, 127
     - DIVIDER PASS
   * - 2
     - 0, 1, 2
     - 00000, 11111, 11111
     - 00000, 11111, 11111
     - 21, 74, 127
     - DIVIDER PASS
   * - 3
     - 0, 1, 2
     - 11111, 11111, 11111
     - 11111, 11111, 11111
     - 22, 75, 128
     - DIVIDER PASS
   * - 4
     - 0, 1, 2
     - 11111, 11111, 11111
     - 11111, 11111, 11111
     - 22, 75, 127
     - DIVIDER PASS

The bits are in the order top, ``u_port0``, ``u_port1``, ``u_port2`` and
``u_port3``. After each start edge all ten outputs and the MAC copy were high
and stayed equal for 32 cycles. The script ends with::

   DIVIDER PASS: routed netlists, seeds 1 to 4

Seed 1 shows the random start state (half 01010, quarter 10111 before the
first start). From the second release on, the copies are already in step,
because the dividers have no reset and keep running together through it.

Bad input
---------

A copy of the testbench in build/ reads ``u_port2``'s half flop from QN
without the inversion. ``scripts/sim_divider_netlist.sh`` on the same two
netlists, with ``--tb`` on that copy and ``--out`` in a folder of its own,
fails at every seed with 99 errors, 33 in each release::

   seed 1: DIVIDER FAIL release 0: not every output high after the start edge: half 11101 qtr 11111 mac 11
   seed 1: DIVIDER FAIL release 0: copies differ from the MAC: half 00010 qtr 11111 mac 01
   seed 1: DIVIDER FAIL 99 errors
   seed 1: no pass line (simulator status 0)
   DIVIDER FAIL: routed netlists

The failing bit is ``u_port2``'s alone. Note that the testbench prints its
summary line for each release even when that release failed. The count and
the missing pass line decide.

The script also fails when it cannot run. With the default paths, which hold
no netlist in this clone, ``make sim-divider-netlist`` stops with
``DIVIDER FAIL: no .../itm_top/base/6_final.v`` and exit status 2. A missing
tool, Liberty file, cell models, a failed Verilator build, a simulator error
or a seed without ``DIVIDER PASS`` fail it in the same way.

Not run
-------

The check is not part of ``make signoff`` yet, and it has not run on a netlist
built from the head of the repository. No check with timing (SDF) was run.
