Mutant half r1: clk_half inverted in the partition
==================================================

The partition's mutant check draws ``rtl/clock_mux.sv:9`` with ``clk0``
inverted in ``u_clk_div.u_half_mux``, so the partition's ``clk_half`` rises on
the core edges where it should fall. The mutant survives the top's bench,
which the check runs without assertions. This run looked for a bench check
at the pins, from a rule of the Leech-ITM interface, that would catch it.

The rule
--------

The Leech-ITM interface (Top ports, and the note above the table in Port
partition ports) makes ``macN_ready`` a registered ``clk_half`` output and
says that the ``mac_*`` pins change and are sampled only at ``clk_half``
edges. Clocks and the divider start puts those edges on the MAC's divider,
started from ``div_start_out``. The bench already checks the output half of
this rule in every run. It keeps the MAC's copy of ``clk_half`` (``mac_half``)
and fails on::

    mac%0d_ready changed at cycle %0d, not on a rising edge of the MAC's clk_half

The input half cannot be seen at the pins. A MAC that meets the 1,000 ps
input delay of the MAC pins holds them through both core edges of a
``clk_half`` cycle, so a register that samples on the wrong core edge takes
the same cell.

The mutant keeps the rule. The MAC input register and the ready flop are
``clk_core`` flops loaded on ``half_edge``, which the phase counter in
``itm_port`` makes from ``div_start``, not from ``clk_div`` (the Leech-ITM
specification, Ingress). Only the ``clk_half`` flops behind them move:
``rst_half_n``, the skid FIFO, admission and the statistics sums on
``clk_half``. At the pins this changes the cycle in which ``macN_ready``
reacts, never the edge on which it changes.

Runs
----

The mutant was built as a copy of ``rtl/`` in a build folder, with a copy of
``itm_port`` whose half mux takes ``~half_phase``. Either ``u_port0`` alone or
all four partitions use that copy. In the mutant check the mutated netlist
replaces the module ``itm_port``, so all four partitions carry it there. The
bench was built with Verilator as the bench check builds it, and the mutant
copies with ``--no-assert`` as well. A pin trace bound to the bench printed
every core cycle and was compared line by line with the real RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Assertions
     - Runs
     - Result
   * - real
     - on
     - 12 runs, start from ones
     - 12 pass
   * - mutant in ``u_port0``
     - off
     - 12 runs, start from ones
     - 12 pass
   * - mutant in all four
     - off
     - 12 runs, start from ones
     - 12 pass
   * - real
     - on
     - 12 runs, random starts 1 to 5
     - 59 of 60 pass
   * - mutant in ``u_port0``
     - off
     - 12 runs, random starts 1 to 5
     - 59 of 60 pass
   * - mutant in ``u_port0``
     - on
     - ``handshake``, start from ones
     - ``half_edge_phase`` fails at 29 ns

The one miss at random starts is the same on both (``strict`` at start 4,
``port 0 queue 7 cells waited up to 202 cycles``), which is the open strict
item. In every run of both mutants the ready phase check held: the mutant in
all four partitions changed ``macN_ready`` 271 times in ``handshake`` and 137
times in ``resets``, always on the MAC's rising edge.

The pins match the real RTL in ``workload``, ``one_class``, ``strict``,
``framing``, ``credits``, ``race``, ``ring`` and ``drr``. In ``resets``,
``parity``, ``banks`` and ``handshake`` the first difference is a
``macN_ready`` of a mutated partition. After that the MAC model's random
stream moves apart. At a core reset the ready falls one ``clk_half`` cycle
earlier in one of the two MAC phases. The cycles are counted from the first
core cycle in which the bench sees ``rst_core_n`` low.

.. list-table::
   :header-rows: 1

   * - Run
     - MAC ``clk_half`` then
     - Resets
     - Real
     - Mutated partition
   * - ``handshake``
     - low
     - 70
     - 5
     - 5
   * - ``handshake``
     - high
     - 65
     - 6
     - 4
   * - ``resets``
     - low
     - 37
     - 5
     - 5
   * - ``resets``
     - high
     - 29
     - 6
     - 4

Under backpressure (``banks``, ``parity``) a mutated ready follows the skid
FIFO one ``clk_half`` cycle sooner, so its low stretches begin and end on
other edges. The reference model found no lost or reordered cell.

Result
------

No check was added. The Leech-ITM interface states neither the cycle at which
``macN_ready`` falls after ``rst_core_n`` goes low nor how quickly ready
follows the skid FIFO. It gives only that ready is low in reset and that a
cell is taken where valid and ready are both high, and the mutant keeps both.
A check that compares the ports with each other would not catch the mutant
either, since all four partitions carry it in the mutant check. To catch it
at the pins, the interface must first state a rule, for example the edge by
which ``macN_ready`` is low after the pin is sampled low. Until then
``half_edge_phase`` and ``make sim-divider`` are the checks that see it, and
the mutant check runs neither.

Seen on the way
---------------

* Edge numbers. The Leech-ITM interface (Clocks and the divider start,
  Resets) has the dividers rise at edge 8 and the partitions' ``rst_core_n``
  pins rise at edge 24, counted from the synchronizer's first read of the pin.
  In RTL simulation the dividers rise at edge 11 and the pins at edge 25
  (``div_start_out`` high after edge 10). Counted from the synchronizer's
  output, the figures are 10 and 24.
* The partition's ``rst_core_n`` pin rises 14 edges after the dividers start,
  which is a ``clk_half`` edge, and ``rst_half_n`` is a ``clk_half`` flop that
  reads it. In RTL simulation it takes the new value on that edge. In silicon
  it would take the old one and rise one ``clk_half`` cycle later. This is the
  race that the ``half_middle`` copy avoids for the cell data. The mutant's
  early fall in RTL comes from the same race, in the phase where its
  ``clk_half`` rises on the edge where the pin falls. The silicon figures here
  are inferred from the clocking, not simulated.

Not run: the mutant check itself, which would give the same 26 of 30 because
the bench has not changed; the mutated netlist that the check simulates (only
the RTL copies were run); gate-level simulation; ``make sim-divider``.
