Run t12: the top against the corrected partition views, to global routing
=========================================================================

Run t12 is run t11's top (RTL at 9d4f3e6, partition p8, the same netlist and
floorplan) placed and routed again after the partition's views were
corrected (commits b45a0a2 and 02d04da; the specification, Partition timing
views; runs/abstract_flat_r1.rst). It ran in the working build with the
committed make targets (`make port-views`, `make top-place`, `make
top-cts`) and then the route stage's global routing alone (ORFS
``do-5_1_grt`` with the top's ``pre_grt.tcl``), to judge the views at global
routing before a detailed route. Detailed routing, the ECO and sign-off have
not run on it.

The views differ from p8's earlier ones only in the pin checks, the slow
view's output delays and the pins' ``max_transition``; the partition's
layout is p8's.

.. list-table:: t12 against t11 (t11's placement figure from runs/flow_t11.rst, the rest from the logs of the clean clone's rebuild of t11, which gave the same layout)
   :header-rows: 1

   * - Stage
     - Figure
     - t11
     - t12
   * - Global placement
     - clk_core setup, ideal clocks (est.)
     - +24.6 ps
     - +27.2 ps
   * - Tree stage
     - register taps balanced to
     - 511.4 ps
     - 520.0 ps (sinks 485.9 to 556.2 ps)
   * - Tree stage
     - clk_core mean arrival, setup (est., after repair)
     - 465.9 ps, -4.6 ps
     - 473.7 ps, +7.0 ps
   * - Tree stage
     - hold buffers at FF, func and shift
     - 602 and 2,152
     - 1,254 and 2,241
   * - Global routing
     - overflow, wire length
     - none, 1,329,544 um
     - none, 1,307,871 um (the whole step 18 min 53 s, beside another run)
   * - Global routing
     - slew misses repaired
     - 93 (162 buffers)
     - 62 (114 buffers)
   * - Global routing
     - setup before and after repair (global-route parasitics)
     - -138.4 ps (475 endpoints), -10.2 ps
     - -132.5 ps (1,168 endpoints), +0.04 ps
   * - Global routing
     - hold repair beyond -60 ps, worst left
     - -192.8 ps at ``mac0_ready``
     - -212.5 ps at ``mac0_ready``

Reading: the corrected views cost the top nothing it could not repair at the
tree stage and at global routing; more endpoints start negative at global
routing (1,168 against 475, the partition inputs now carrying the derate)
but the repair reaches +0.04 ps where t11 stopped at -10.2 ps. The fast
view's larger hold values doubled the functional hold buffers at the tree
stage. ``mac0_ready``'s output hold, left by the global-route repair's
-60 ps margin, was repaired after routing in t11h as well. Whether the
routed top with its ECO closes sign-off against these views is the next
run's question.

Slews at the partition pins on the globally routed database (placement
estimates of the wires, SS): no data pin is over the views' 80 ps; the four
partition clock pins read 108.1 to 108.7 ps against the views' 100 ps. In
t11h the routed and extracted clock pin of partition 3 read 91.3 ps, so
routing may bring them inside; if not, the ECO has to buffer the trunk's
partition taps, which moves the partitions' clock and with it their
interface timing. Setup on the same estimates: -54.7 ps at the port
arbiter's credit counters (``outstanding``) and -19.4 ps at
``u_port3/grant_valid``.

Detailed routing (``make top-route``, which ran global routing again to the
same result) took 62 minutes at 7 threads (peak 19.9 GB) and ended with no
violation after 8 iterations (t11: one left), 1,147,861 um of wire (t11:
1,165,940 um). Sign-off's timing, electrical and clock checks on the routed
database before the ECO (runs/signoff_t12_route.txt), against the corrected
views:

.. list-table::
   :header-rows: 1

   * - Check
     - t12, routed, before the ECO
   * - setup, func SS
     - -60.7 ps, ``u_port3/deq_valid`` into the link queue's ``entry_word``
       (263 endpoints)
   * - hold, func FF
     - -44.8 ps (1,332 endpoints)
   * - hold, shift FF
     - -102.3 ps (470 endpoints); ring outputs -48.5 ps
   * - slew
     - ``u_port1/clk_core`` 199.3 ps against the view's 100 ps; one data
       pin (``u_port2/wr_ready``) 90.0 ps against 80 ps; 19 other pins over
       320 ps at SS
   * - clock-pin slew at TT
     - 110.3 ps, 16 pins over 60 ps
   * - port skew
     - 73.7 ps at SS against 55.5 ps (108 of 290 port registers)

These are of the kind that t11 had before its ECO (t11: setup -66.3 ps,
hold -69.3 ps). ``u_port1``'s clock pin read 193.6 ps on the flow's own
extraction too (t11r's 106.5 ps): its route from the south partition tap
is the cause, which the ECO's new partition-pin edit splits off.

``make top-eco`` was started on t12 at 02:08 in the working build and ended
with that session. Its clock phase had given each partition clock pin a copy
of its tap placed beside the tap; read on the phase's routed and extracted
database, that left the pins at 92.2 to 109.9 ps of slew at SS (the view's
limit is 100 ps) and the north pair 40 ps after the south pair (294.9 and
289.2 ps against 336.6 and 334.1 ps): the wire from the tap to the pin, not
the driver, set their slew, and the tree stage had balanced the two taps on
estimated wires (tap inputs at 230.8 and 271.7 ps on the routed wires).

ECO at bcce973
--------------

The clock edit was changed (bcce973): each partition clock pin gets a
BUFx12f beside it, fed from its tap, and the earlier of the two taps gets
delay buffers for its gap to the later (two, 18.7 ps each, ahead of the south
tap). ``make top-eco`` then ran its three phases on t12's routed database in
the working build (2 h 29 min at 7 threads); the final route had no
violation. On the final database, with the flow's extraction, the four
partition clock pins arrive at 327.0, 329.8, 332.5 and 335.7 ps at SS (8.6 ps
apart; before the ECO 49.4 ps) with slews of 23.0 to 24.3 ps.

Sign-off on it (runs/signoff_t12.txt): SIGNOFF FAIL, 26 checks pass
(routing, DRC, LVS, IR drop, equivalence, gate-level simulation, clock-pin
slew, clk_core port skew at SS and TT among them). Open:

.. list-table:: t12 after the ECO at bcce973, sign-off's misses and their causes
   :header-rows: 1

   * - Check
     - Sign-off
     - Cause
   * - setup, func SS
     - -32.4 ps, ``u_port3/deq_valid`` into ``entry_word`` (162 endpoints)
     - the final phase swapped a pin on a load of ``place19188`` (BUFx6f,
       110 um north of its 15 loads), and the net's new route gave 216.5 ps
       of wire to the far loads (182.4 ps before); the phase's last sessions
       timed it on a placement estimate (+1.8 ps). The flow's own
       extraction of the final database gives -32.4 ps too.
   * - slew
     - 14 pins at 332.5 ps against 320 ps, all loads of that net
     - the same wire; sizing the driver cannot mend a slew that the wire
       sets
   * - hold, shift SS
     - -14.5 ps, ``scan_in[0]`` into ``u_core_sync.q``
     - the ECO sessions read the SDC before the SPEF, so ``at_mean_arrival``
       chose its reference register without the wires: 655.6 ps there,
       579.5 ps (another register) in sign-off. A session with the SPEF
       read first reads sign-off's -14.5 ps and sign-off's reference pin.
   * - port skew, FF
     - 57.7 ps against 55.5 ps, the credit counters
       ``u_port_arb.outstanding[1]`` to ``[3]`` 316.7 ps against the mean's
       374.5 ps
     - they hang behind the south strip's chain of about 20 BUFx4f delay
       buffers, which shrinks more from SS (about 13 ps before the mean
       there) to FF than the mean's path; the ECO's port rule looked at SS
       only.

Fixes (f98b665), each tried in a single session on t12's final database
with the flow's extraction (no route): the sessions read the estimate, the
SPEF, the SDC and the SPEF again (with the SDC between, repair_timing
stopped with EST-0104); a driver whose own slew is below half its worst
load's is buffered three quarters of the way to its loads, and the sizing
limit is 260 ps (slow_func: setup -32.4 to +1.1 ps, 38 drivers buffered, 52
sized); in the FF hold session, port leaves more than 45 ps before the mean
(the mean of early and late arrival, which gave sign-off's 316.7 ps) get up
to three BUFx4f (the two credit leaves, two each); shift hold at SS -14.5 to
+10.3 ps. The repair and final phases with these fixes were started by hand
on the clock phase's routed database of this ECO (run t12f), and
``make signoff`` in the clean clone at f98b665 (run t13).

