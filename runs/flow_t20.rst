Run t20: the partition with the scheduler's second lap, and the top again
=========================================================================

Run t20 is ``make port-views`` and then the top's stages (``RUN_NAME=t20``,
``FLOW_THREADS=10``) in a clean clone of main with an empty build folder.
The partition was built at cb8575a, whose scheduler reads a queue's debt on
six bits and searches a second lap of the turn beside the first (the
specification, Dequeue loop), so that a cell of 33 to 63 bytes no longer
stops it. ``make signoff`` then started the top at cb8575a. Its placement
read setup -212.0 ps on the free count's last sum (below), so the run was
stopped in the tree stage, the sum was given a third step (dd7c2a6), and the
top's stages were run again from synthesis in the same clone, the
partition's stages being up to date.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Stage (partition)
     - Time
     - Result
   * - Synthesis
     - 1 min 30 s
     - 38,108 cells (37,927 in t19)
   * - Global placement
     - 3 min 52 s
     - 59.7% of the 9,032 um2 core (``scripts/check_floorplan.py`` on 3_3_place_gp.odb; 59.0% in t19), target 58%; setup -35.7 ps on 9 endpoints, ``u_queues`` to ``u_sched.cand_bytes`` (t19: -59.8 ps on 81), estimated
   * - Tree and its repair
     - 1 min 38 s
     - setup -2.3 ps after repair on ``u_sched.cand_valid``, estimated
   * - Global route and its repair
     - 10 min 4 s
     - no overflow; setup +0.2 ps after repair (``u_sched.cand_bytes``), estimated
   * - Detailed route
     - 43 min 35 s
     - no violations (beside run t19's top ECO, 10 threads each)
   * - Synthesis to views, wall time
     - 84 min
     - with run t19's top ECO on the machine

Sign-off (runs/signoff_port_t20.txt) ran with ``--record`` in a clean clone
of d3fbcef under the project folder, with t20's build folder, the lock
compared: **SIGNOFF PASS, 27 checks** (the record check is not applicable in
a run that writes the figures). Setup +17.7 ps at SS, hold +17.8 ps at FF,
13.55 mW at TT, IR drop 0.27%, 27 of 30 and 18 of 20 mutants with the bench
of d3fbcef (the drr run with cells of 33 to 63 bytes), gate-level simulation
24 of 24. The survivors are the statistics' ``half_bytes`` read and a
``core_cells`` write address bit, the ring node's state bit, and, of the
control draw, ``half_edge`` stuck at 1 on the input data register and
``rst_half_n`` stuck at 1 on the half-rate counts. The sign-off inside the
first ``make signoff``, with the bench of cb8575a and no lock beside the
clone, passed every check but the record.

Partition picture: runs/port_units_t20.png (``scripts/layout_units_png.tcl``
on ``6_final.odb``; ingress green, queues yellow, statistics cyan, retiming
magenta, admission red, registers dark green, scheduler purple).

The top
-------

First start, at cb8575a: synthesis 446 s, placement 1,784 s (with the
partition's sign-off beside it). Setup at placement was -212.0 ps on six
endpoints, all ``u_free_list.row_free`` to ``u_free_list.free_total``
(estimated): about 1.0 ns of adder logic at SS and three 80 ps buffer stages
of wire, where t19's placement of the same RTL left -3.5 ps on that path.
The four-way sum of the rows was therefore split (dd7c2a6): each pair of
neighbouring rows is summed and registered first, and the last step adds two
numbers. The tree stage was stopped, and the top's stages run again at
dd7c2a6.

Second start, at dd7c2a6:

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Time
     - Result
   * - Synthesis
     - 162 s
     -
   * - Placement
     - 842 s
     - setup +34.4 ps at SS, no failing endpoint (estimated); utilization 55.2% of the 60,642 um2 outside the partitions (``scripts/check_floorplan.py``; target 52%, listed in signoff/pending)
   * - Tree
     - 743 s
     - setup -3.6 ps after repair on one endpoint (``u_port3/grant_valid``), estimated; t19: -35.4 ps
   * - Global route with its repair
     - 31 min 18 s
     - no overflow (1,352,682 um); setup +0.3 ps after repair (``u_link_ctrl.lr_word``), estimated; hold -170.5 ps at ``mac0_ready`` after 745 hold buffers (RSZ-0064; with both corners loaded the stage's hold is read against the slow corner's latency up to the dividers, and the ECO repairs hold one corner a session)
   * - Detailed route, fill, final report and GDS
     - route stage 7,083 s in all
     - 0 violations

The ECO (``make top-eco``, 10 threads)
--------------------------------------

Figures are the sessions' own (``eco:`` lines of the ECO's logs): each
repair session times the routed nets from a SPEF extracted with the kit's
rules and the nets it changed on placement estimates, so its last figure is
an estimate; the routes after it are read by the next phase's first session.

.. list-table::
   :header-rows: 1

   * - Phase
     - Sessions (worst setup at SS, worst hold, before and after)
     - Route
   * - Clock
     - setup -72.8 to -73.1 ps, hold -28.3 to +4.1 ps; 40 new cells, 4 partition clock pins buffered, 9 delay buffers added and 8 taken off at the taps
     - 73 clock nets, 2,137 s, 0 violations
   * - Repair
     - slow_func -75.6 to -69.1 ps (slew and capacitance repair in three rounds, then repair_timing); fast_func hold -35.5 to +10.0 ps (2,775 cells); fast_shift hold -48.4 to +10.0 ps (973 cells); slow_hold and slow_setup -307.4 to -71.4 ps
     - rounds 1 and 2 stopped on DRT-1231 (``_05819_``, ``_16035_``), round 3 1,937 s, 0 violations
   * - Final, first try (stopped by hand)
     - slow_func -59.1 to -44.0 ps at ``u_port3/grant_valid``, where repair_timing stopped on the grant register's output with RSZ-0075 and left -44.0 ps; slow_setup -53.2 to -52.2 ps, same endpoint
     - stopped in its first round to add the repeaters session (5f5b4f3)
   * - Final
     - repeaters: ``u_port3/grant_valid`` (-44.0 ps) and ``u_port1/grant_valid`` (-13.1 ps), 8 repeaters spaced along the shortest way from their sources (356.9 um, where the flow had placed the chain along 474.4 um, and 196.4 um); slow_func -57.7 to +0.3 ps; fast_func hold -9.4 to +10.1 ps (42 cells); slow_setup -50.7 to +0.4 ps
     - 249 nets, 1,831 s, 0 violations
   * - Close
     - repeaters: no partition input pin misses setup; slow_func -53.2 to +0.3 ps (``u_link_ctrl.lr_word``, repair_timing stopped on ``_77290_/Y`` and a link queue's ``read_index[2]`` with RSZ-0075); fast_func hold +3.8 to +10.1 ps; slow_setup -29.2 to +0.3 ps
     - 154 nets, 1,832 s, 0 violations

The ECO took 5,900 s from the final phase's second start to the GDS.

Sign-off of the close phase's layout (``signoff run signoff/itm_top.toml
--record`` in a clean clone of 0017612 whose build folder is t20's, the lock
compared; runs/signoff_top_t20.txt): setup -50.4 ps at SS on 13 endpoints
(-0.40 ns in all), ``u_link_ctrl.g_bank[0].u_queue.read_index[2]`` to
``u_link_ctrl.lr_word[71]``. On that path two gates in a row, OA21x2
``_76678_`` and OA211x2 ``_76696_``, each drive about 27 fF of wire from the
south strip towards the west channel, which reaches their loads with 234 and
210 ps of slew and 50 ps of wire delay each; a hold buffer (HB4xp67, 76 ps)
sits on the register's output ahead of the branch. Every other check that had
run by then passed, electrical among them (its pending row was removed).

The patch phase (15f7275) follows the close phase: a session buffers, half
way along its wire, each gate on a failing path whose net reaches a load of
the path with more than 150 ps of slew and 20 ps of wire delay. On the close
phase's layout it put eight BUFx12f (``eco_wire_buffer_0`` to ``_7``) and read
+0.8 ps at worst with the new nets estimated (a trial outside the flow), and
in the flow (``make top-eco``, the close phase's output kept as
``5_eco_close_routed.odb``) it did the same: 16 nets routed in 2,138 s with
0 violations, the ECO to GDS in 2,635 s.

Sign-off after the patch phase (``signoff run signoff/itm_top.toml --record``
in a clean clone of f07523d, build folder t20's, the lock compared;
runs/signoff_top_t20_final.txt): SIGNOFF PASS with 29 checks. Setup +0.9 ps
at SS on ``u_link_ctrl.g_bank[5].u_link_bank.u_ram/addr_in[2]`` from a link
queue's occupancy register, a path into an SRAM whose view is typical only
(an estimate), the next +1.8 ps (the same bank's address) and +1.9 ps
(``u_link_ctrl.lr_word[17]``); hold +7.1 ps; 149.03 mW; 55,012 synthesized
cells. An earlier run of the same check on this layout, with the setup row
still in signoff/pending, failed only on that row and was stopped.

The partition's plain sign-off at 15f7275 (its figures compared with the
record): SIGNOFF PASS with 28 checks (runs/signoff_port_t20_final.txt).

Own checks on the patched top (runs/checks_t20.txt): flat timing misses by
2.0 ps of setup at the ``egr_valid`` output and 1.9 ps of hold at the
``egr_credit`` input, and passes flat against abstract and in shift; clock
insertion passes 5 of 8 (clk_core flops up to 607.5 ps, clk_core skew 109.3
ps and clk_ring skew 102.3 ps fail); the top's utilization is 55.2% against
52%.
