Mutant half r2: the edge at which a core reset lowers ready
============================================================

Mutant half r1 found that the partition's ``clk_half`` inverted changes only
the cycle in which ``macN_ready`` reacts, and that the interface stated no
rule to catch it. The interface then gave a latest edge for the fall at a core
reset but no earliest one. This run worked out the exact window from the RTL,
measured it in both phases of ``clk_half``, wrote it into the Leech-ITM
interface (Resets) and added a bench check of it.

The window
----------

Edges are counted from the one at which the top's synchronizer first reads
``rst_core_n`` low (edge 0). Its output is low after edge 1, and the
distribution register puts the partitions' ``rst_core_n`` pins low after edge
2. ``rst_half_n`` reads the pin at the next ``clk_half`` edge, and the ready
flop, a clk_core flop that loads only where ``clk_half`` rises, reads
``rst_half_n`` at the ``clk_half`` edge after that. The top's ``wr_ready`` and
the partition's clk_core reset register go low after edge 3 and reach the
ready flop only through the retime credits, which are ``clk_half`` registers,
so they act on it only after that fall.

.. list-table::
   :header-rows: 1

   * - ``clk_half`` rises at
     - ``rst_half_n`` low after
     - ``macN_ready`` low from, RTL
     - ``macN_ready`` low from, silicon
   * - even edges
     - edge 2 (RTL), edge 4 (silicon)
     - edge 4
     - edge 6
   * - odd edges
     - edge 3
     - edge 5
     - edge 5

In RTL simulation a ``clk_half`` flop takes the new value of a clk_core flop
that changes at its own edge, and in silicon the old one, which is the
release race that the Leech-ITM specification (Core reset) describes. So the
reset does not act on ready before edge 4 (edge 5 in silicon) and lowers it
at the first ``clk_half`` edge from there on. The silicon column is read from
the RTL and the clocking, not simulated.

A probe bound to the bench (not kept) read the synchronizer's first stage and
``macN_ready`` at every core edge, on the real RTL and on a copy of ``rtl/``
in which all four partitions take ``~half_phase`` in ``u_clk_div.u_half_mux``,
built with ``--no-assert``. Every reset at which ready was high is counted,
four ports each.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_half`` rises at
     - Resets
     - Real RTL, ready low from
     - Mutant, ready low from
   * - ``resets``
     - even edges
     - 37
     - edge 4
     - edge 4
   * - ``resets``
     - odd edges
     - 29
     - edge 5
     - edge 3
   * - ``handshake``
     - even edges
     - 70
     - edge 4
     - edge 4
   * - ``handshake``
     - odd edges
     - 65
     - edge 5
     - edge 3

Mutant half r1 counted cycles from the bench's first sight of the pin, one
more than the edge numbers here.

Before the reset's edge ``macN_ready`` follows the skid FIFO as usual, so a
check of the earliest edge must know when the FIFO alone can lower ready. The
ready flop keeps room for the cell in the input register and one more, so
ready that was high at the last two ``clk_half`` edges can fall at the next
only if a cell was taken at the last one. The interface now states this in
the Top ports table: outside a core reset, ``macN_ready`` falls only at the
``clk_half`` edge after one that took a cell or raised it.

The check
---------

The bench samples ``rst_core_n`` at each rising edge of ``clk_core``, as the
synchronizer does, to find edge 0. In every run, once its checks are on, it
fails when ``macN_ready`` of any port falls at a ``clk_half`` edge that is
neither edge 4 or 5 of a core reset nor after a ``clk_half`` edge that took a
cell or raised ready, and when ready is still high after the first
``clk_half`` edge from edge 4 on, up to edge 10, where the check of ready in
reset already took over. The runs were built as the bench check builds them,
with assertions on for the real RTL and off for the copies.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench at main
     - Bench with the check
   * - real, start from ones, seed 1
     - 12 of 12 pass
     - 12 of 12 pass
   * - real, seeds 2 to 5
     - not run
     - 48 of 48 pass
   * - real, random starts 1 to 10
     - ``strict`` at start 4 fails (the open strict item)
     - 119 of 120 pass, the miss is ``strict`` at start 4
   * - ``clk_half`` inverted in all four partitions
     - 12 of 12 pass
     - 6 of 12 fail (``resets``, ``parity``, ``banks``, ``ring``, ``drr``,
       ``handshake``), ``mac0_ready fell at edge 3 of a core reset``
   * - ``rst_half_n`` through a second ``clk_half`` register
     - 12 of 12 pass
     - 7 of 12 fail, ``mac0_ready high after edge 4 of a core reset``
   * - ready held low for one ``clk_half`` cycle after a ``CLASS_MAP`` change
     - 12 of 12 pass
     - 2 of 12 fail (``framing``, ``ring``), ``fell ... after a clk_half edge
       that took no cell and did not raise it``

In the twelve runs of the real RTL the rule on falls outside a reset is met
at every fall, but only two such falls occur (``parity``), so that part of the
check is thinly exercised.

``make bench-port`` and ``make bench`` pass with the check (16 of 16 and 17 of
17 items). The partition's mutant check
(``signoff run signoff/itm_port.toml --only lock,design,mutants``, 206 s)::

    FAIL  mutants      2 of 3 items passed, 206 s
            fail pending/*: nothing fails under the pending row itm_port:mutants: remove the row

with ``all`` at 26 of 30 (86.7%, bar 85%) and ``control`` at 18 of 20. Mutant
10, ``u_clk_div.u_half_mux.clk0`` inverted, is caught, first by ``parity``. The
four survivors are those listed before (``rtl/port_stats.sv:67``, the
statistics write address of ``u_stats.core_cells``, ``rtl/port_sched.sv:46``
and ``rtl/port_ring_node.sv:178``). With the pending rows ``itm_port:mutants``
and ``half_inverted_mutant`` removed, the same check reads
``PASS  mutants      2 of 2 items passed, 194 s`` with the same figures.

The top's mutant check with the new bench passes with 27 of 30 and 19 of 20
(620 s). Its control survivor is ``fits[s][q]`` stuck at 1 in
``rtl/port_sched.sv:168`` of ``u_port3``. A bench with more checks can only
catch more, so that mutant would survive the bench at main as well, which was
not run here.

Not run: the gate-level runs, where the check holds a netlist to the RTL
figures, coverage, and any simulation of the silicon figures.
