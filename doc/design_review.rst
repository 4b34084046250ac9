Leech-ITM design review
=======================

The plan was reviewed against the requirements before design work began. Each
case was worked through the plan step by step, the budgets were recomputed, and
only faults that could be shown with a failing case were kept. The plan was
then fixed, and no requirement was eased. A second review covered the later
changes to the plan and is recorded in the second table.

The last column names the bench run, model, flow run or project script that
covers each case, with its result and the run that gave it, or "not yet run".
Bench r2, model r1, partition p2 and top t1 are described in runs/. Faults
found after integration are listed at the end, each with its state.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - One port sends one class at line rate and the other ports are idle. A
       queue could be granted only once in 7 core cycles, so it drained at
       1/7 cell per cycle (about 33 Gb/s). Two thirds of its cells were
       dropped while the egress idled, and strict priority lost 3/7 of the
       egress to lower queues.
     - serious
     - A head queue of four slots per queue, refilled behind the grants, so a
       queue can be granted at its port's rate of every other cycle.
     - ``one_class`` and ``strict`` runs, pass (bench r2)
   * - DR-2
     - Grants in consecutive cycles whose heads are in banks 2 and 5. The
       write allocator saw the read bank one stage late, avoided bank 2 and
       picked bank 5, and single-port bank 5 was read and written on one edge.
     - serious
     - The data bank is read at edge 5 from a second top register, and the
       allocator picks its banks from the first.
     - ``banks`` run, with the top's assertion that no data bank is read and
       written in one cycle (``read_write_apart``), pass (bench r2)
   * - DR-3
     - Start cell A is refused in slot s, cell B of the same packet is
       launched at s+2 and accepted, and A is sent again at s+4. The egress
       sends B before A.
     - serious
     - ``wr_ready`` is registered one slot ahead and raised only while three
       banks hold prefetched pointers after the allocations already promised,
       so a launched request is never refused.
     - ``banks`` run, with free pointers in two or three banks, pass (bench
       r2)
   * - DR-4
     - The MAC and the slice synchronize the release of ``rst_core_n``
       separately and resolve it one cycle apart. The MAC's clk_half is then
       half a period off, and the MAC ports have about 44 ps left.
     - serious
     - ``div_start_out`` on the west edge, from the same register stage as
       the partitions' ``div_start``, starts the MAC's divider.
     - ``scripts/sim_divider.sh`` with a model of the MAC's divider and
       releases at random phases, passes on 4 seeds. ``resets`` run, pass
       (bench r2)
   * - DR-5
     - Through the partition's abstract, ``mac_ready`` is timed from the
       partition's clk_core pin. Launched at an odd core edge against the
       1,000 ps output delay, it shows about -0.15 ns where the real slack is
       about +0.9 ns, and top sign-off fails.
     - serious
     - The partition registers ``mac_*``, ``mac_ready`` and ``free_cells``
       with clk_core flops that load on the clk_half phase, so its abstract
       has arcs for them to its clk_core pin. Multicycle exceptions (setup 2,
       hold 1) in both levels' constraints name the phase. The assertion
       ``half_edge_phase`` ties the enable to the divider phase and is their
       written reason. The project's flat timing judges the same paths.
     - Abstract arcs on these pins, for example setup 106.6 ps and hold
       -85.2 ps on ``mac_valid`` at slow (partition flow after the change). Top
       ``signoff run`` timing and the flat report of every path between
       ratio domains, which must agree, not yet run
   * - DR-6
     - Queue q holds only X and is granted at edge 0, and the write response
       for Y arrives at edge 2. The partition writes X.link = Y into a freed
       cell and leaves q empty with its tail at Y. A cycle earlier, the link
       read of X can overtake X.link = Y while it is still in a register.
     - serious
     - A new cell enters the head queue directly, with no link write, while
       fewer than four cells of its queue are not yet granted, and a grant in
       the same cycle counts first. A link read returns a word still in the
       partition's ``lw_`` register, the top's input stage or the bank's
       write queue. The protocol model needs only the last of these, and the
       other two stay as margin (model r1).
     - ``race`` run with responses at each offset from 0 to 5, pass (bench
       r2). ``make model``, no error found (model r1)
   * - DR-7
     - Admission decided on the start cell. Four ports admitting 1,500-byte
       frames together drew 94 cells more than the 62 free at the threshold's
       equilibrium, and a stream that lost its end took all 2,048 cells.
     - serious
     - Every cell is checked. A later cell that fails, or one beyond
       ``MAX_PKT_CELLS``, is stored as the end with the error flag, and the
       rest of the packet is dropped. A missing end is closed the same way,
       and the queue is latched on the start cell.
     - ``framing`` run, pass (bench r2)
   * - DR-8
     - With ports 0 and 1, which share a lane, the Murphi models never made
       two allocations in one cycle. With 4 cells and a four-entry prefetch,
       no freed cell reached the linked list and no refill read a link word.
     - serious
     - Ports 0 and 2, 2 banks of 3 cells, a prefetch depth of 1 and a head
       queue of 2. The specification states what the models leave out.
     - ``make model``, no error found at 2 cells per bank (model r1). At 3
       cells both models ran past five minutes, so a freed cell never meets
       a free-list read in flight (DR-23)
   * - DR-9
     - At FF the SRAM hold of 55 ps with the derate, plus 8 ps of
       uncertainty, against a flop's clock-to-output of about 40 ps leaves
       each of about 2,460 SRAM inputs 20 ps short, about 2,500 to 5,000 hold
       buffers in the bank pin bands.
     - serious
     - The SRAM clock pins are placed about 40 ps before the registers that
       drive them, within the 100 ps skew.
     - Clock-tree run's latency report at the SRAM pins, FF hold at the top,
       and the hold-buffer count in the runs table, not yet run (nothing is
       routed)
   * - DR-10
     - Freed cells go to the bank just read, so a link bank read on
       consecutive cycles keeps losing its writes to dequeue reads.
     - minor
     - Round-robin bank choice, and a link-write queue above its watermark
       lowers ``wr_ready`` (extended by DR-20).
     - ``banks`` run with many dequeues of one bank in a row, pass (bench
       r2). The worst case is DR-22
   * - DR-11
     - A port can be granted at most every other cycle, so its share of the
       egress is at most half.
     - minor
     - None in hardware. Half equals the port's line rate, and the
       specification states the limit for the weights.
     - ``drr`` run with two ports, pass (bench r2)
   * - DR-12
     - A partition hardened once cannot know whether it owns the even or the
       odd write slot.
     - minor
     - ``wr_slot`` from the top.
     - ``workload`` run with all four ports at line rate, pass, 2,000 cells
       in and 1,000 out per 1,000 core cycles (bench r2)
   * - DR-13
     - The egress bus cannot cross a macro column on M5 or M7, which are
       vertical.
     - minor
     - The crossings use M6, and the top's M6 straps over the columns leave
       room for them.
     - Global-route congestion over the columns in the top's run record, not
       yet run (nothing is routed)
   * - DR-14
     - The top's 52% had no definition. Counting the partitions gives 61.5%,
       leaving them out gives 46.6%, on the same die.
     - minor
     - A level's own cells and macros over the core area in which it places
       them, so the partitions' footprints are left out.
     - ``scripts/check_floorplan.py`` in CI, passes, top utilization 52.9%
       (t1)
   * - DR-15
     - With ``STATS_PER_QUEUE`` = 2 the dequeue counter was lost.
     - minor
     - Each counter has an event select.
     - ``ring`` run, counters with each event select at ``STATS_PER_QUEUE``
       = 2, pass (bench r2)
   * - DR-16
     - A link parity error had no action, so a flipped pointer could free a
       live cell.
     - minor
     - The parity result travels with ``lr_``. The queue is marked failed and
       the bad pointer is never used or freed. A free-list error abandons
       that bank's list, and both are counted.
     - ``parity`` run with errors injected through the SRAM model, pass
       (bench r2)
   * - DR-17
     - Loading the credit counter from the limit register could overrun the
       scheduler when the limit changed under traffic.
     - minor
     - Outstanding cells are counted and compared with the live limit.
     - ``credits`` run, pass (bench r2)
   * - DR-18
     - A class-map write in mid-packet split the packet over two queues,
       because the map was applied per cell.
     - minor
     - The queue is latched on the start cell.
     - ``framing`` run, pass (bench r2)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-19
     - One port sends one class at line rate. With a single list per queue,
       each refill needed the result of the one before it, so refills of one
       queue could not overlap and the port ran at half its line rate.
     - serious
     - Four interleaved lists per queue. A dequeue reads the link word of the
       cell it removes, each queue keeps four tails, and head slots are
       reserved in order.
     - ``one_class`` run, pass (bench r2). ``make model``, no error found
       (model r1)
   * - DR-20
     - Dequeues in consecutive cycles all take cells of bank 3, whose
       prefetch FIFO is full. Each freed pointer needs a write at bank 3,
       which is read in every one of those cycles, so the freed pointers had
       nowhere to go.
     - serious
     - Freed pointers go onto the bank's list by a link write queued at that
       bank. While any link-write queue is above its watermark, the top
       lowers ``wr_ready`` and holds every grant. The allocation order is
       varied, the bank pointer stepping 1 and 2 in turn.
     - ``banks`` run, pass (bench r2). The worst case is DR-22
   * - DR-21
     - The slice is reset with cells outstanding, and the scheduler returns
       their credits after the reset. The new count is then too low, and the
       slice can send more cells than the scheduler holds.
     - serious
     - The scheduler's buffer and credit logic are reset with
       ``rst_core_n`` and send no old credit. The testbench's scheduler model
       does the same.
     - ``credits`` run, pass (bench r2)

Open after integration
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-22
     - Every link write in the window targets one bank while that bank is
       read on consecutive cycles. The hold stops grants one edge and
       launches two edges after the queue passes its watermark of 5, so
       what was committed before it can take the queue to 5 + 22 = 27
       entries, against 8.
     - serious
     - Fixed in the top. The top learns a link write's bank only two edges
       before it arrives, so it keeps the committed writes instead of
       stopping them. A forecast of each bank queue two edges ahead sets
       the hold before any queue passes 8. While the hold is up, arriving
       writes go to a spill queue of 20 entries shared by the banks, which
       covers the 14 link writes and 6 pushes that can still come. Refills
       search the bank queue and the lanes' link writes of the last four
       edges only, and the hold rule puts every word a refill can need in
       one of them (specification, Link-write queues). The forecast counts
       a move from the spill queue, so the hold cannot fall while the last
       spilled write enters a queue of 7 whose bank is read and a freed
       cell's push follows.
     - ``make sim-link-worst`` at 8 entries passes: bank queue peak 8,
       spill queue peak 17 of 20, longest hold 24 cycles, 0.245 grants per
       cycle under the attack, no lost write, every refill word checked.
       Its directed case is that move, and refill words sent one edge after
       the grant are found while writes spill. It fails on a copy without
       the forecast and on one whose forecast leaves out the move, only in
       the directed case (``no_overflow``), and on copies whose refills skip
       the history or only its first register (stale word). Top bench
       passes, and no run of it sets the hold (workload seeds 1 to 9,
       forecast at most 6)
   * - DR-23
     - A freed pointer meets a free-list read in flight at a prefetch FIFO
       with one free entry. The protocol model at 2 cells per bank never
       reaches this case.
     - serious
     - The RTL starts no list read of a bank in the cycle before a freed
       cell of that bank arrives, so the freed pointer takes the entry and
       the list is left as it was. The specification now states this rule.
     - ``make formal`` (one 1-induction proof a bank, 33 s) and
       ``make sim-free-list`` pass; both fail on a copy whose read can start
       into the collision
   * - DR-24
     - The free count falls to about 60 cells and most free cells sit on the
       lists of three banks. Each list refills its prefetch FIFO at most
       every other cycle, so the write-pointer promise fails and
       ``wr_ready`` falls. The lost slots fill the partitions' skid FIFOs
       and ``macN_ready`` falls, although the Verification table says it
       never does in steady state. The cause is that the bank choice takes
       no account of each bank's free cells, so their spread drifts.
     - serious
     - Fixed in the allocator. It counts the cells in use in each bank and,
       while at least three banks qualify, searches only those with fewer
       cells in use than the average plus four and at least three
       prefetched pointers (the specification, Write lanes and
       allocation). Below about 24 free cells ``wr_ready`` can still fall.
     - Workload at seed 6 passes with 2,000 cells in and 1,000 out per
       1,000 cycles (before: 1,994 in). Over seeds 1 to 600, 597 pass
       against 576 before. Seed 488 (16 free cells) still loses 2
       port-cycles, and seeds 165 and 176 fail on the link-write hold
       (DR-22), as before the change. The ``banks`` run ends with the
       workload at traffic seeds 12 and 44, which fail when bank 6's count
       is off by one, from the mutant check's start only (mutant alloc r2)
   * - DR-25
     - After a core reset, the ring node's clk_qtr side read its request
       synchronizer's reset value as the request falling, and then carried
       out a register access raised before the reset, against the interface
       (Resets). Found from a line that coverage did not reach.
     - serious
     - Fixed. The request synchronizer is no longer reset with the core, so
       the clk_qtr side waits for the ring's real request to fall.
     - ``handshake`` run, now checking the response within three 4-cycle
       steps after a status-2 response: fails 9 times on the old RTL, passes
       on the fixed RTL
   * - DR-26
     - The top's stock clock tree crosses the 400 um core from the south pin
       in about 450 ps. Across the hierarchy clk_core reaches flops at 311 to
       770 ps and the SRAM pins at up to 667 ps, against 595 ps, and the skew
       in each domain is 265 to 459 ps against 100 ps.
     - serious
     - Partly fixed. A BUFx16f after the core clock mux (which had driven
       34 fF at a 220 ps slew), tree clusters of 30 registers within 80 um
       with BUFx24 and BUFx16f buffers, and the top's divided clocks delayed
       to the partitions' (spec, Clock tree implementation). At run t5's
       clock-tree stage the SRAM pins pass (542 ps), clk_half and clk_qtr
       skew is 74 and 78 ps, and the partitions' clk_core flops reach at
       most 587 ps. Open: the top's gated and channel registers reach
       648 ps, the top's divided flops 738 and 717 ps, and clk_core skew is
       250 ps because the partitions' divider registers are clocked one
       buffer below their pin by design. After routing (t5) the top's
       registers spread to 439 to 794 ps. Run t7 buffered the tree nets
       over 100 um and spread them over 383 to 777 ps; its latest register
       hangs behind a small buffer that this repair put on a leaf net, and
       such buffers are now taken off again (not yet routed).
     - ``make clock-insertion`` on run t5 at its clock-tree stage fails 4
       of 9 checks (estimated), against 7 of 9 on run t4; on routed t7 it
       fails 6 of 9
   * - DR-27
     - The link controller's search of the pending writes for a refill is
       about 1.3 ns deep. Behind the ``deq_`` pins it missed the period by
       390 ps, and moved into the SRAM access cycle it misses by about 240 ps
       into ``lr_perr``.
     - serious
     - Fixed. Each queued word keeps its parity, the parity of every
       forwarding source is formed beside it, and the queue's newest match
       is selected in one step. Each searched register also keeps a match
       bit, compared behind the ``deq_`` pins a cycle ahead, so the search
       starts from registers. ``make formal`` proves the lookup, with its
       match and live bits, equal to the old oldest-to-newest walk and fails
       on a copy that takes the oldest match.
     - Top bench passes; run t5's worst path at placement -140 ps against
       -348 ps (t4), flat setup -19.7 ps at its clock-tree stage against
       -241 ps (estimated)
   * - DR-28
     - The MAC pins meet the partitions' input registers about 100 ps inside
       the hold window at FF, because the registers' clock arrives after the
       top's clk_half mean that the MAC budget counts from. Hold buffers for
       1,100 pins did not fit the 6.5 um strip west of the partitions.
     - serious
     - Fixed by the divided-clock alignment of DR-26, which moves the top's
       clk_half mean to the partitions' divided flops. The MAC input nets
       stay out of hold repair, so any miss shows at sign-off.
     - Flat timing of run t5 at its clock-tree stage: MAC pins +176 ps at
       SS and no hold miss at FF (estimated), against -128 ps in run t4
   * - DR-29
     - The partition's timing views come from ``write_timing_model``, which
       writes nominal delays and times every pin at an ideal transition. The
       top's timer derates the views' delay arcs but not their setup and
       hold values, so the views read the partition inputs' setup up to
       52.6 ps and their hold up to 24.9 ps optimistic against flat timing,
       and sign-off of the top, which reads the views, passed a setup path
       that flat timing fails by 51.6 ps (run t11h, ``grant_valid[3]`` into
       partition 3).
     - serious
     - Fixed in the views: each input's setup and hold are timed again from
       the partition's own paths over slew budgets of 80 ps (data) and
       100 ps (clock), the slow view's output delays are raised by the
       clock budget, and the budgets are stated as the pins'
       ``max_transition`` (the specification, Partition timing views). The
       outputs' hold at SS stays up to 14 ps optimistic (one delay an arc).
       The top of run t11h, signed off on the old views, misses setup by
       54.5 ps against the new ones; no top has been routed and signed off
       against them yet.
     - ``make test-view-constraints`` (CI) on a small view, with its
       refusals; the project's flat-against-abstract check on t11h: every
       pin group's setup pessimistic or within 2.2 ps
       (runs/abstract_flat_r1.rst); run t12 to global routing against the
       new views, setup +0.04 ps after repair (runs/flow_t12.rst)
