Run t17: both levels laid out again after the seven mends
=========================================================

Run t17 is ``make signoff`` (``RUN_NAME=t17``, ``FLOW_THREADS=10``) in a
clean clone of main at 85b7574, whose RTL holds the mends of the port
arbiter, the partition scheduler, the ring head's discard count and the
clk_half and clk_qtr copies of both levels, and the free count summed over
two core cycles (README, RTL freeze). The build folder started empty. The
partition's stages and the top's synthesis were started by hand at
10 threads on the same inputs while the partition scheduler's last commit was
being written, and ``make signoff`` found them up to date (its stage times
read 0 to 1 s for them).

The run had not finished when this record was written: the session ended
it after the stages below. Nothing of it has been signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Partition synthesis to views
     - about 47 min (routing about 30 min)
     - 40,013 synthesized cells (36,460 before the mends), 0 routing violations
   * - Partition sign-off (beside the top's flow)
     - 542 s
     - SIGNOFF FAIL: slack, mutants, record (below)
   * - Top synthesis
     - 130 s
     - 54,905 cells (53,445 in t16)
   * - Top placement
     - 660 s
     - setup -2.7 ps at placement on one endpoint (``egr_credit`` to the arbiter's ``outstanding``); no free-list path among the misses
   * - Top tree
     - 596 s
     - setup -24.4 ps and hold -0.7 ps at the tree (estimated, slow corner), mean clk_core arrival 480.3 ps
   * - Top global route with its repair
     - 1,800 s
     - no overflow (1,417,136 um); setup -130.5 ps before the repair (``u_link_ctrl`` bank paths and ``u_free_list.free_total`` among the first), -25.4 ps after it on ``u_link_ctrl.g_bank[2]``; hold -215.9 ps at ``u_free_list.free_cells[8]`` after 163 hold buffers (RSZ-0064, the stage's hold margin is -60 ps and the ECO repairs hold), all estimated
   * - Top detailed route
     - running when recorded
     -

The partition
-------------

Sign-off of the routed partition (runs/signoff_port_t17.txt): 24 checks
pass, among them DRC, LVS, gate-level simulation, equivalence, IR drop
(0.37%) and hold (+11.2 ps, shift at FF). Three fail:

* ``slack``: setup -20.2 ps at SS on 4 of 6,709 endpoints, all from
  ``u_sched.granted_before`` to ``u_sched.deficit_charged``. The path is 33
  cells deep with about 990 ps of logic and little wire, so it is the
  scheduler's new deficit update itself, which the flow's repair did not
  bring under the clock (-5.4 ps after the tree's repair, estimated).
* ``mutants``: 20 of 30 caught in the general draw (bar 85%), with 1 proved
  equivalent. Before the scheduler's rewrite the partition caught 26. Four
  survivors lie in ``rtl/port_sched.sv`` (two in the search for the next
  queue, two on the paths that carry a second choice's credit).
* ``record``: cell area 6,774.2 um2 and power 13.87 mW against the figures
  recorded for the released partition (6,300.2 um2, 13.28 mW). The figures
  are recorded once a new layout signs off.

Utilization at global placement (runs/targets_t17_place.txt) is 61.8% for
the partition against its 58% target, up from 57.0% in t16, and 55.2% for the
top (55.1% in t16). The dequeue loop's register stages, read from the
netlists by the same check, still close at edge 6 after the grant.

The top's tree
--------------

After the tree the worst setup path (``report_clocks.log``, estimated) runs
from partition 3's ``cand_queue`` pin, which its view gives 505 ps after the
partition's clock pin, through the port arbiter's shared-level decode to
``u_port_arb.charge_stride[8]`` (-24.4 ps), with three hold buffers that the
tree stage's hold repair put on it. The next is the old grant path into
partition 3 (-10.1 ps). Both are left to the ECO's repair phases, which the
run did not reach.

The hold figure at global routing was read from the repair's log and not
traced further. ``free_cells`` is the clk_half register that loads the free
count's copy, written only at the core edges between clk_half edges, so its
same-edge hold check is met in operation by a core cycle; the constraints
still time it at the same edge, and the ECO's hold repair or a hold
multicycle with the ``free_count_half_steady`` assertion as its proof must
settle it.

Run t18: the partition at bafde6b
---------------------------------

Run t18 built the partition alone (``make port-views`` at 5 flow threads,
then ``signoff run signoff/itm_port.toml``) in a clean clone of bafde6b,
whose scheduler keeps each deficit as a registered debt that the grant picks
and works out the quanta's scale a cycle ahead, with the same outputs as
5139b15 on every cycle of a scratch comparison. Setup at SS now passes with
+14.8 ps (t17: -20.2 ps) and hold with +20.6 ps at FF, read from the
sign-off's timing reports; sign-off's slack check then failed only on its
pending row, which no longer had a miss under it (runs/signoff_port_t18.txt).
The other 24 checks pass but for mutants (18 of 30 in the general draw) and
record, both open through their rows. The head's scheduler (decd7eb) makes
the turns follow the interface's rule and is deeper again in its second
choice (estimated), and has not been laid out.

What the run shows
------------------

The free count's two-step sum left no free-list path among the top's misses
at placement. The partition needs its scheduler's deficit update shortened
before it can sign off, and its utilization target is missed by the
scheduler's extra cells. Both levels must be laid out again once the
scheduler is changed, since the top reads the partition's views.
