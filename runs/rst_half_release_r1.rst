Reset release r1: the core reset's release on clk_half, timed
==============================================================

The specification (Core reset, Release on clk_half) states that the
partitions' ``rst_half_n`` registers and the top's ``free_cells`` register,
both on clk_half, take the old reset level at edge 25, where the top's reset
registers release and clk_half also rises, and the new one a clk_half cycle
later, because hold is met on those paths. RTL simulation takes the new value
at edge 25. Until now no check showed the silicon side of that statement.

The check
---------

The flat timing check (``scripts/flat_timing.tcl``, section "Core reset
release on clk_half", func mode) now times every path from the top's reset
registers (``u_clk_rst.core_reset_n``, ``u_clk_rst.port_reset_n``) to a
clk_half register and fails unless

* hold is met against the clk_half edge at the launch edge itself (edge
  separation 0), so that the old value is taken at edge 25;
* setup is met from the core edge before a clk_half edge (separation one core
  period, stricter than the two periods the release edge has), so that the new
  value is taken at edge 27;
* ``rst_half_n`` is reached in all four partitions.

Run on release run t14's routed netlists and SPEF (main's build folder, from
``make signoff`` at a0cf4f2), with the script at this commit, one OpenSTA
session a corner as ``make flat-timing`` runs them:

============  =======  ===================  =========  ==========  ==============
corner        check    ends                 endpoints  separation  worst slack ps
============  =======  ===================  =========  ==========  ==============
SS            setup    top to partitions    4          1111        +194.9
SS            setup    top to top           12         1111        +203.1
SS            hold     top to partitions    4          0           +224.7
SS            hold     top to top           12         0           +350.1
FF            hold     top to partitions    4          0           +96.0
FF            hold     top to top           12         0           +228.1
============  =======  ===================  =========  ==========  ==============

The 4 partition endpoints are the four ``rst_half_n`` registers, the 12 top
endpoints the bits of ``free_cells``. The sessions' other results are t14's
(a clk_ring hold miss of -3.3 ps at FF, listed under flat_timing), so their
verdicts fail for that reason alone.

Seen to fail on a bad input: with ``set_clock_uncertainty -hold 300 -from
clk_core -to clk_half`` added to a copy of the flat clock file
(``make CHECKS_OUT=... FLAT_SDC=...``), the FF session reported "reset release
hold at -196.0 ps; reset release hold at -63.9 ps" among its problems.

Found on the way
----------------

Only two reset registers exist in the netlists: synthesis merges the RTL's four
equal ``port_reset_n`` copies into ``port_reset_n[0]``, and the four
``port_div_start`` copies into ``port_div_start[0]``, although the RTL comment
in ``rtl/top_clk_rst.sv`` says that ``(* keep *)`` on the process stops it. One
register drives the four partitions' ``rst_core_n`` and one their
``div_start``. Their timing is met at both corners in t14 (sign-off and the flat
check), so the merge costs no slack, but the netlist differs from the intent
stated in the comment. Not changed here: a change of the top's RTL reopens the
top's whole flow.
