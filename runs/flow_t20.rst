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

The ECO (``make top-eco``, 10 threads) followed at once and had finished its
clock and repair phases (``stamps/eco_clock.done``, ``eco_repair.done``) and
begun its final phase when this record was written; its figures are read
when it ends. Nothing of the top has been signed off in t20.
