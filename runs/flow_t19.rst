Run t19: the partition with the rewritten scheduler, and the top again
======================================================================

Run t19 is ``make signoff`` (``RUN_NAME=t19``, ``FLOW_THREADS=10``) in a
clean clone of main with an empty build folder. The partition was built by
``make port-views`` at d33cac1, whose partition inputs hold the rewritten
scheduler (560ec0b): each cycle the deficit round-robin turn is worked out
twice from the registered debts, once as they stand and once with the offered
candidate granted, and the grant picks one (the specification, Dequeue loop).
``make signoff`` then started the top at d33cac1. After the top's global
route showed a setup miss on ``egr_credit`` (below), that ``make signoff``
was stopped, the clone pulled to 003f109, which holds the credit pin at the
south end of the east edge, and ``make signoff`` run again. Its partition
stages were up to date (their inputs' content unchanged, 0 to 1 s each), and
the top started again from its floorplan.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Stage (partition)
     - Time
     - Result
   * - Synthesis
     - 1 min 25 s
     - 37,927 cells (40,013 in t17 at 85b7574, 36,616 released)
   * - Global placement
     - 2 min 6 s
     - 59.0% of the 9,032 um2 core (``make check-floorplan-port``; 61.8% in t17, 64.0% at decd7eb, 57.0% in t16), target 58%
   * - Tree and its repair
     - 2 min 16 s
     - setup +0.12 ps after repair (estimated), worst on ``u_sched.debt``
   * - Global route and its repair
     - 6 min 29 s
     - setup +0.31 ps after repair (estimated), worst on ``u_sched.debt``
   * - Detailed route
     - 22 min 4 s
     - no violations
   * - Synthesis to views, wall time
     - 51 min
     - with other jobs on the machine

Sign-off (runs/signoff_port_t19.txt) ran in a clean clone of 29d3004 with
t19's build folder, the lock compared: **SIGNOFF PASS, 28 checks**. Setup
+12.5 ps at SS (``u_queues.head`` to ``u_sched.cand_bytes``), hold +17.8 ps at
FF, 13.30 mW at TT, IR drop 0.29%, 26 of 30 and 18 of 20 mutants with the
bench of 29d3004 (the macN_ready reset window and the drr run's new turn-order
rounds among its checks), gate-level simulation 24 of 24. The figures were
recorded from t19 with ``--record`` first (runs/signoff.csv). An earlier
sign-off inside ``make signoff``, with the bench of d33cac1, read 25 of 30
mutants and the old record, and passed everything else.

Partition picture: runs/port_units_t19.png (``scripts/layout_units_png.tcl``
on ``6_final.odb``; ingress green, queues yellow, statistics cyan, retiming
magenta, admission red, registers dark green, ring node purple).

The top
-------

First start, at d33cac1: placement 859 s, tree 691 s. After the tree the
worst setup path was ``egr_credit`` to ``u_port_arb.outstanding[4]``
(-56.9 ps, estimated), and after the global route's repair -138.5 ps on the
same seven endpoints, the only ones failing. The pin placer had put
``egr_credit`` at the north end of the east edge (y = 395.2 um, 3_place.odb)
and the outstanding counter lay in the south channel (y = 16.7 to 21.3 um),
about 500 um of wire with 118 and 210 ps buffer stages on it. In t17 the pin
was at y = 360.6 um and the counter at y = 3.2 to 6.2 um, and the path passed
at global route. 003f109 holds the pin at y = 4 to 24 um; placed alone on
t19's skip-io placement it lands at 23.9 um.

Second start, at 003f109:

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Time
     - Result
   * - Placement
     - 922 s
     - setup -3.5 ps at placement on one endpoint (``u_free_list.row_free`` to ``free_total``), estimated
   * - Tree
     - 916 s
     - setup -35.4 ps (partition 3's candidate into ``u_port_arb.charge_stride``, as in t17), hold +7.6 ps, estimated
   * - Global route with its repair
     - 48 min 21 s (with CI's run on the machine)
     - no overflow (1,435,628 um); setup -7.8 ps after repair on one endpoint (``u_port1/grant_valid``), estimated; hold -220.1 ps at ``u_regs.access_read_data[0]`` after 326 hold buffers (RSZ-0064, the stage's hold margin is -60 ps and the ECO repairs hold one corner a session)
   * - Detailed route
     - 71 min 35 s (24 rounds at most)
     - 2 M4 spacing violations left where nets pass the top edges of data banks 2 and 3 (y = 200.54 um), as in t15c and the head's earlier route; the ECO's routing rounds reroute the nets of violations the router leaves

``make signoff``'s route stage, with fill, the final report and GDS, took
7,813 s in all. The top's ECO started at 003f109's successor ddeeb37 (the
clone was pulled before the ECO stage began; the top's stage inputs up to
the route are the same), with its four phases now stages of their own. Its
clock session read setup -80.4 ps and hold -10.7 ps before its edits
(estimated, slow corner) and moved the four partitions' clk_core pins onto
feeds of their own (pin arrivals 318.8 to 394.0 ps, spread 75.1 ps, before
the edit). The clock phase's first routing round stopped with DRT-1231 on
one net, whose wires were taken off; the second routed in 2,250 s with 2
violations left for the later phases' rounds, and the phase's stamp was
written (``stamps/eco_clock.done``).

The repair phase resumed from that stamp in a later session. Its sessions
read (estimated, with the placement estimate for new cells): slow func setup
-95.9 to -3.6 ps after sizing and buffering; fast func hold -33.8 to +10.0 ps
with 3,144 hold cells; shift hold at both corners repaired with 30 ps more
margin at ``scan_in``; slow setup -255.7 ps after the hold cells, repaired to
-5.3 ps (21 new cells). Its first two routing rounds stopped on DRT-1231
(``u_wr_xbar.lane_late[397]``'s pin, then ``net26447``), about 15 minutes in
each, and the third was at 20% when the run was stopped: the partition it was
laid out around had been superseded by cb8575a, and run t20 lays out both
levels again. Nothing of the top has been signed off in t19. Run t20 lays
out the top again (runs/flow_t20.rst).

On the first round's input database, OpenROAD's ``pin_access`` alone (8 min
at 4 threads) passed without DRT-1231, so the stop cannot be found ahead of
a routing round that way (a scratch script, not committed).
