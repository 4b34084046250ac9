Bench port r1: the partition's bench runs ``handshake``
=======================================================

The partition is tested where it stands, in the top's bench, and its list of
runs in ``designs/itm_port.json`` had 11 of the top's 12. The one left out was
``handshake``, which resets the core at each offset into a ring write to
nodes 1, 3 and 4. No record gives a reason. The run was added to the top's
list in 9012f0d, with the other checks aimed at the top's surviving mutants,
and the partition's list has not changed since the first full RTL (a9b9b63).
The file was left alone since because it is an input of the partition's
synthesis stage, so a change to it rebuilds the partition.

The partition's bench can run it. It is the same bench with the partition at
``dut.u_port0`` to ``dut.u_port3``, and twelve runs is the bench check's
limit. With it the check's reset item reads ``rst_core_n`` low for 0.08 to
5.75% of a run (4.7% at most before), where under half is asked for. It now
stands last in the list.

Runs
----

Both were run with ``-j 4`` and an output folder of their own under build/.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (11 runs)
     - After (12 runs)
   * - ``signoff run signoff/itm_port.toml --only lock,design,bench``
     - 11 of 11 pass, 5.9 s of simulation
     - 12 of 12 pass, 6.4 s of simulation
   * - ``signoff run signoff/itm_port.toml --only mutants``
     - not run here; 26 of 30 and 18 of 20 as recorded before
     - 26 of 30 and 18 of 20, the same six survivors
   * - Survivor 10, ``clk0`` inverted in ``u_clk_div.u_half_mux``
     - survives
     - survives

The clk_half-inverted mutant is not caught. The mutant check ran all twelve
runs on it, ``handshake`` last, and that run ended in ``BENCH PASS``::

    .../mutants/bench0/test=handshake.sh +verilator+seed+1 +verilator+rand+reset+1 +test=handshake +period_ns=1.111 +signoff_mutant=10
    NOTE handshake: 0 cells out, 0 packets dropped and 0 cut short as judged by the model
    BENCH PASS

This is what Mutant half r1 expected. In ``handshake`` the mutant moves only
the cycle at which ``macN_ready`` falls after a core reset, never the edge on
which it changes, and the Leech-ITM interface states no rule that fixes that
cycle. The run checks the ring's status and ``QUANTUM`` after each reset, which
the mutant leaves alone. Without assertions, as the mutant check runs the
bench, ``half_edge_phase`` cannot see it either.

Not run: coverage and the gate-level runs with the new list, and the flow.
The partition's synthesis, and so its layout and sign-off, must be run again
for the changed file before the levels check passes.
