Leech-ITM specification
=======================

Leech-ITM is one ingress slice of a 128 x 100GbE top-of-rack switch. Four MAC
ports deliver 32-byte cells into a shared buffer of 2,048 cells, two cells per
core cycle for the slice, and one egress port sends one cell per core cycle to
the scheduler. The slice is therefore 2:1 oversubscribed, and a dynamic
threshold decides which cells are kept. Each port has eight priority queues,
kept as linked lists in shared link memory. The egress is shared by strict
priority and deficit round-robin, first among the queues of a port and then
among the ports.

We build the slice in ASAP7 at 900 MHz on two levels. The port partition
``itm_port`` is hardened once and placed four times. The top ``itm_top`` holds
the 16 SRAMs, the write and read crossbars, the free lists, the port arbiter
and the ring head. What is seen at the pins and registers of both levels is
defined in the Leech-ITM interface, and this page does not repeat it. Figures
marked "est." rest on estimated cell areas, on the SRAM abstracts or on the
typical-only SRAM model. A measured figure names the run that made it (bench
r1 and r2, partition p1 and p2, top t1, model r1).

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cell area (est.)
     - Synthesized cells
   * - Port partition
     - ``itm_port``
     - ``u_port0`` to ``u_port3``
     - 24,000 each
     - 3,300 um2 each
     - 36,670 each, ``STATS_PER_QUEUE`` = 2 (partition flow after the DR-5
       change)
   * - Top
     - ``itm_top``
     - one
     - 18,000 own, plus 16 SRAMs
     - 2,700 um2 of logic
     - 48,109 own (t1)

Both levels are larger than planned, and nothing was padded or cut to meet
the plan. The partition is about 53% over its 24,000 cells with
``STATS_PER_QUEUE`` at 2 (see Statistics and registers). Most of the top's
difference is the link-write queues and the two 256-bit crossbars.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Job
   * - ``port_ingress``
     - partition
     - clk_half, pin registers on clk_core
     - MAC input register, skid FIFO, framing checks, class map
   * - ``port_admit``
     - partition
     - clk_half, free-count register on clk_core
     - Dynamic-threshold admission, truncation and error marking
   * - ``port_retime``
     - partition
     - clk_core
     - 2:1 transfer of admitted cells into the port's write slot
   * - ``port_queues``
     - partition
     - clk_core
     - Head queues, tails and lengths of 8 queues, link writes, refills
   * - ``port_sched``
     - partition
     - clk_core
     - Candidate selection among the 8 queues
   * - ``port_stats``
     - partition
     - clk_qtr
     - ``STATS_PER_QUEUE`` counters per queue
   * - ``port_regs``
     - partition
     - clk_qtr
     - Class map, threshold shifts, quanta, status
   * - ``port_ring_node``
     - partition
     - clk_ring
     - Ring node and its handshake to clk_qtr
   * - ``clk_div``
     - both
     - clk_core
     - /2 and /4 dividers with synchronous start and scan bypass
   * - ``top_clk_rst``
     - top
     - clk_core
     - Shift-mode clock muxes, reset synchronizers, divider start sequencer,
       phase register
   * - ``top_wr_alloc``
     - top
     - clk_core
     - Write lanes, ``wr_ready``, bank choice, write responses
   * - ``top_wr_xbar``
     - top
     - clk_core
     - 2x8 write crossbar and the write register beside each data bank
   * - ``top_free_list``
     - top
     - clk_core
     - Free lists, prefetch FIFOs, fresh-cell counters, free count
   * - ``top_link_ctrl``
     - top
     - clk_core
     - Link bank ports, link-write queues, forwarding, parity
   * - ``top_port_arb``
     - top
     - clk_core
     - Port arbiter and egress credits
   * - ``top_rd_xbar``
     - top
     - clk_core
     - 8x1 read crossbar and the egress register
   * - ``top_ring_head``, ``top_regs``
     - top
     - clk_ring, clk_qtr
     - Ring head and the top's registers
   * - ``data_bank``, ``link_bank``
     - top
     - clk_core
     - Wrappers of ``fakeram7_256x256`` and ``fakeram7_256x32``
   * - ``sync_2ff``, ``clock_gate``, ``clock_mux``
     - both
     - any
     - Wrappers of synchronizers, ICG cells and clock muxes

.. list-table:: The specification's targets
   :header-rows: 1

   * - Target
     - Limit
   * - Clocks
     - clk_core 900 MHz, clk_half 450 MHz, clk_qtr 225 MHz, clk_ring 125 MHz,
       scan_clk 100 MHz
   * - Corners
     - Setup at SS, 0.63 V, 100 C with 5% OCV. Hold at SS and FF
   * - Uncertainty
     - Setup 3% of each clock's period, hold 8 ps
   * - Clock insertion from the clk_core pin
     - 595 ps to clk_core flops and SRAM clock pins, 714 ps to divided-clock
       flops
   * - Skew
     - 100 ps within each clock domain, across both levels
   * - Dequeue loop
     - Next head pointer in the head register within 6 core cycles of the grant
   * - Throughput
     - 2,000 cells in and 1,000 cells out per 1,000 core cycles with every port
       at line rate
   * - SLVT share
     - 28% of cells at most
   * - Utilization
     - 58% in the partition, 52% at the top
   * - Channels between partitions
     - 12 um at most
   * - Outline
     - About 1:1.6, long side north-south, partitions along the west edge
   * - Routing layers
     - Partition up to M6, top up to M7
   * - Static IR drop
     - 2.5% per rail, shared as 0.8% in the partition and 1.7% at the top

Enqueue path
------------

Ingress
~~~~~~~

A MAC port presents a cell on clk_half with 256 data bits and 12 sideband bits.
The partition takes it into the MAC input register and writes it into the skid
FIFO. When the cell leaves the FIFO, the partition checks its framing and maps
its class to a queue if it is a start cell. The queue chosen on the start cell
is kept for the whole packet, so a write to ``CLASS_MAP`` in mid-packet never
splits a packet over two queues.
``macN_ready`` is driven straight from a flop.

The MAC input register and the ready flop are clk_core flops that load only
at the core edges where clk_half rises (enable ``half_edge``), so the
partition's abstract times these pins against its clk_core pin (see Clocks and
dividers). A clk_half flop cannot read such a register directly. Both load on
the same edge, so in RTL simulation the clk_half flop would take the new value
and in silicon the old one. The cell is therefore copied in the middle of the
clk_half cycle (enable ``half_middle``), and only the copy feeds clk_half
logic. The copy is written at the odd core edge between two clk_half edges, so
a cell still reaches the skid FIFO at the next clk_half edge, as it would from
a clk_half input register.

The skid FIFO is four cells deep. The ready flop for the next cycle is computed
from the occupancy during the current cycle, so after it is decided two more
cells can still arrive: the one taken at the edge where the flop changes and
the one taken at the following edge. Ready may therefore stay high only while
the occupancy is at most the depth less 2. At line rate one cell sits in the
input register and one at the head of the FIFO while it is admitted, an
occupancy of 2, so a depth of 4 keeps ready high in steady state. A write slot
that is lost to a low ``wr_ready`` raises the occupancy by one cell for good,
because the slot rate equals the line rate. Ready then falls for one cycle, and
a deeper FIFO would only delay that.

Admission
~~~~~~~~~

Every cell is checked, not only the start cell. Queue q accepts a cell while
its length (cells admitted and not yet dequeued) is below
``free_cells >> SHIFT[q]``. The free count comes from a clk_half register in
the top, which loads a copy of the top's clk_core sum written at the core edge
between two clk_half edges, for the reason given under Ingress. The sum takes
three core cycles, over the two banks of each row, then over each pair of
neighbouring rows, and then over both pairs, because the banks span the whole
spine. The partition
registers it like the MAC pins, with a clk_core flop on ``half_edge`` and a
copy on ``half_middle`` for the admission logic.

With the reset value ``SHIFT`` = 1, n queues held at their thresholds each hold
F/2 cells, where F is the free count. Then 2,048 - F = nF/2, so
F = 4,096/(n + 2). One busy queue settles at F = 1,365 with 682 cells, and all
32 queues at F = 120 with 60 cells each. The free count reaches the partitions
a few clk_half cycles late, which lets in at most the cells of those cycles
beyond the threshold, a small number against 120. The rule that ``wr_ready``
needs three banks with prefetched pointers keeps the buffer from running dry in
any case.

A start cell that fails drops its whole packet. A later cell that fails, or one
beyond ``MAX_PKT_CELLS``, is stored as the packet's end with ``err`` set, and
the rest of the packet is dropped. Ingress holds a packet's latest cell until
the next one shows whether the packet goes on, so a packet whose end was lost
is closed the same way when the next start cell arrives. Only a queue that
fails on a link parity error can send a packet without an end, and a broken
stream cannot take the buffer. The exact cases are listed in the Leech-ITM
interface, Admission.

Write lanes and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports 0 and 1 share write lane 0, and ports 2 and 3 share write lane 1. The
top marks each partition's slot with ``wr_slot``, so the hardened partition
needs no strap, and ``port_retime`` moves one admitted cell onto clk_core in
each slot. Two cells per core cycle can therefore be written, one per lane.

The top registers each request in the lane register in the spine (edge e),
picks a bank and pops a prefetched pointer in the next cycle, returns the
pointer to the partition (registered at e+1), and writes the data through the
write register beside the chosen bank at edge e+2. The chosen bank is never
the bank read at e+2 and never the other lane's bank. The allocator knows the
read bank two cycles ahead from the first top register of the dequeue loop.
Lane 0 takes the first bank with a prefetched pointer at or above the
round-robin pointer, and lane 1 the first at or below the bank under it. Each
lane moves to its second choice when its first is the bank read in the write
cycle.

The round-robin pointer steps by 1 and by 2 in turn, 3 banks every two
cycles. A lane writes for one port in alternate cycles, so with a step of 1
each port used only four of the eight banks (bench r1). The free cells then
collected on the lists of the other four, and a list refills its prefetch FIFO
at most every other cycle, which starved the FIFOs and dropped ``macN_ready``.
With the odd step every port spreads its cells over all eight banks.

The pointer spreads the allocations evenly, but not the free cells. A freed
cell goes back to its own bank in the order the queues are served, so each
bank's free count drifts at random and nothing pulls it back. In the workload
at seed 6 the banks already differ by 36 cells when the fresh cells run out,
and when admission later holds the free count near 60, three banks hold none
and most free cells (42 of 59 at cycle 7,500) sit on the lists of three
others. Those lists refill their FIFOs at most every other cycle, the promise
below fails and ``wr_ready`` falls (DR-24).

The allocator therefore counts the cells in use in each bank, adding its pops
and taking off the dequeues on the ``deq_`` pins, both registered first. A
bank is preferred when its prefetch FIFO held at least three pointers at the
last edge and it holds fewer than the average of the eight banks plus four
cells. While at least three banks are preferred, both lanes search only those,
and otherwise every bank with a prefetched pointer, as before. A bank that has
fallen behind keeps its freed cells until it catches up, while the others
supply the lanes. A bank loses at most one pointer per cycle, so a preferred
bank still holds two, and the argument for three banks below holds for either
set. The preference comes from registers, so only the read bank acts late.

With the allowance of four cells the preferred set holds seven banks on
average in the workload, so the rule mostly leaves out one bank. Without it
the set held 3.7 banks on average, and over seeds 101 to 300 of the workload
the link-write hold (see Link-write queues) acted in 36 cycles, against 7 with
no preference and 4 with the allowance. We take this to be the new cells' link
writes going to fewer banks. Below about 24 free cells the rule cannot even
the banks out in time, since a bank only gains the cells that are freed in it.
The workload falls that low in 5 of 600 seeds, and in one of them (seed 488,
16 free cells) ``wr_ready`` still falls.

``wr_ready`` is registered one slot ahead and is high only while at least
three banks hold prefetched pointers after the allocations already promised.
Three is the smallest number that always serves both lanes. Lane 0 excludes the
read bank and still has two banks, and lane 1 excludes the read bank and lane
0's bank and still has one. A launched request is therefore never refused, and
cells of a packet keep their order. ``wr_ready`` also falls while the link
controller's ``hold`` is high (see Link-write queues).

Queues
------

Each queue is kept as four interleaved linked lists. The link word of the cell
at position k describes the cell at position k+4, so a dequeue reads the link
word of the cell that it removes, and the refills of one queue are independent
of each other. Each queue keeps its four tail pointers (its last four cells),
its length and a head queue of four slots.

As an example, take a queue that holds cells A to F at positions 0 to 5. The
link word of A describes E and the link word of B describes F. The head queue
holds A, B, C and D, and the tails are C, D, E and F. A new cell G takes
position 6, so the partition writes the link word of C, the oldest tail, with
G's pointer and metadata. When A is granted, the refill reads A's link word and
brings E into the slot that the grant freed.

A head slot is reserved in order, either by a refill when it is launched or by
a direct enqueue, and it is filled when its link word or write response
arrives. Only a filled slot can be granted. A new cell goes into the head queue
directly, with no link write, when fewer than four cells of its queue are not
yet granted, and a grant of the same queue in the same cycle is counted first.
Order is kept even when a direct enqueue lands while refills are in flight,
because the slots are reserved in the order of the cells.

Two of these rules come from counterexamples of the protocol model (model
r1). The refill decision (``deq_refill``) and the direct-enqueue decision must
take a grant and a response of the same queue in the same order, grant first.
With the refill deciding grant first and the enqueue response first, the model
lost a cell. Granting a filled slot behind a reserved one broke queue order.

Dequeue loop
------------

Each partition offers one candidate per cycle. ``port_sched`` serves queue 7,
then queue 6, by strict priority, and queues 0 to 5 by deficit round-robin with
the quanta in ``QUANTUM``, by the rule in the interface (Dequeue loop). The
grant pins also feed the candidate logic, so the candidate registered after a
grant already counts it.

Each cycle the turn is worked out twice from the registered debts and turn,
once as they stand and once as if the offered candidate is granted, with its
queue charged and its head entry replaced by the next one. The grant on the
pins picks one of the two at the edge, for the turn, the debts and the
candidate alike. The decision need not count the grant still pending for the
candidate on the pins, since the top never grants a port at two edges in a
row: the candidate registered now is granted only if that one is not. A queue
is therefore offered only while its deficit, counting every grant, is above
zero, and it overdraws by the cell it sends at most, so a debt is 62 bytes at
most (31 while no cell carries more than 32 bytes). Each queue keeps its
deficit as a registered debt, and the turn as a one-hot register, from which
the queues that the turn reaches before each queue are decoded ahead of the
search.

Quanta below a cell would leave every queue with a head entry in debt for
several rounds, and the partition without a candidate. We therefore double the
quanta of all queues alike until the largest of those with a head entry reaches
32 bytes, and the ratios stay as written. One lap of the turn then lifts that
queue above a debt of 31, and two laps lift it above one of 62, which only a
cell of more than 32 bytes leaves. Each decision searches both laps at once
and takes the second only when the first lifts no queue, so the partition has
a candidate at every edge whatever the byte counts. Each of the two decisions
takes the scale from the head entries present in it, so a queue that arrives
counts at once. Two assertions in ``port_sched`` check that no deficit falls
below -62 and that no two grants of a port come at consecutive edges.

The top arbiter (``top_port_arb``) grants one port per cycle, never the same
port in two cycles in a row, and only while credits are available and the
link controller's ``hold`` is low. Among the eligible candidates it
chooses in this order:

1. Candidates of queue 7, round-robin among the ports at that level.
2. Candidates of queue 6, round-robin among the ports at that level.
3. Candidates of queues 0 to 5, from the port with the earliest finish time,
   ties in round-robin order, so no cycle with a candidate idles.

Each level keeps its own round-robin pointer, which only that level's grants
move, so that grants at one level cannot keep turning another level's order
back to the same port.

The port deficit round-robin is kept as finish times, the form of deficit
round-robin whose shares stay exact when a port is limited to every other
cycle. A grant of queues 0 to 5 advances the port's finish time by the cell's
bytes times the port's stride, 16,384 over its quantum, so byte shares follow
the quanta. The grant also sets the virtual time to the winner's finish time,
and finish times are raised to a floor below it, a deep one while the port is
backlogged and one quantum's worth while it is not. A port that the
every-other-cycle limit holds back therefore gives up the credit it cannot
use, and its unused share goes to the others by their quanta. In rounds of
classic deficit round-robin, the credit of such a port stays unused and
stretches every round, so that the other ports' shares no longer follow their
quanta. Grants of queues 7 and 6 are not charged. The interface, Dequeue loop,
gives the exact rule.

A port counts as backlogged while it offers a candidate of queues 0 to 5 or
has had a grant of those queues in the last 7 cycles. A candidate that drops
for a cycle after each grant, while its refill is on the way, therefore keeps
the credit that its port has saved.

The strides come from one serial divider, which computes 32,768 over each
quantum one bit per cycle, 16 cycles per port, and rounds the result to the
stride. A new quantum is thus in use within 80 core cycles. The order of
every pair of finish times comes from registers, so that the late candidate
inputs meet only one AND-OR level of the shared choice on their way to the
grant registers.

.. list-table:: Dequeue loop, edges counted on clk_core from the grant
   :header-rows: 1

   * - Edge
     - Level
     - Register written
     - Placed
   * - 0
     - top
     - Grant (port, queue)
     - West channel, beside the partitions' east pins
   * - 1
     - partition
     - Grant input register, head entry removed
     - Partition east edge
   * - 2
     - partition
     - ``deq_`` outputs and refill address
     - Partition east edge
   * - 3
     - top
     - Link bank address, first dequeued-pointer register
     - Link column and west channel
   * - 4
     - top
     - Link word, parity checked, second dequeued-pointer register
     - West channel, at the link bank pins
   * - 5
     - partition
     - Link word in its reserved head slot. Data bank read address
     - Partition east edge, and the spine
   * - 6
     - top
     - Egress register
     - East strip

The next head pointer is in the head queue at edge 5, one cycle inside the
6-cycle bound. The spare stage is kept for the leg from the link bank to the
partition, which carries the SRAM access, the parity tree, the forwarding mux
and the wire across the west channel. Each leg crosses a partition boundary
from a register on one side to a register on the other.

Four head slots sustain a queue at the port's line rate. A slot freed by the
grant at edge 0 is filled at edge 5, the candidate logic sees it at edge 6, and
its cell can be granted at edge 7 at the earliest. A queue is granted at most
every other cycle, so a slot must serve one grant every 7 cycles while the
queue needs one every 2, which takes 7/2, rounded up to 4 slots. With four
slots the loop has one cycle of margin (8 against 7).

A link word that fails parity marks its queue failed. The queue is no longer
offered, the bad pointer is never used or freed, and the queue's cells are
counted in ``LOST_CELLS`` until the next core reset.

Egress and credits
------------------

The data bank of the dequeued cell is read at edge 5 from the second top
register, and the cell passes the 8x1 read crossbar in the spine and crosses
the east data column on M6 into the egress register at edge 6. The 24
metadata bits travel with the dequeued pointer through the west channel.

The top counts cells granted and not yet credited back, and grants only while
that count is below ``CREDIT_LIMIT``. The comparison is registered so that the
grant path starts from a flop, and a new limit therefore takes effect one
cycle after it reaches the arbiter. The limit has to cover the round trip.

1. A grant at edge 0 puts its cell on the egress bus in the cycle after
   edge 6, and the scheduler samples it at edge 7.
2. A scheduler that frees the cell's buffer entry at once drives ``egr_credit``
   from a flop at edge 8.
3. The slice samples the credit at edge 9, the count is one lower from
   edge 9, and the grant at edge 10 can use it.

The round trip is therefore 10 cycles. One of them comes from reading the data
bank at edge 5 rather than edge 4, which keeps the write allocator one stage
ahead of the read. If the scheduler holds each cell h cycles longer than the
minimum, the egress carries at most ``CREDIT_LIMIT``/(10 + h) cells per cycle.
We keep the reset value of 24. It sends a cell in every cycle for a scheduler
that holds each cell up to 14 cycles, and it asks the scheduler for 24 cells of
buffer for this slice. The 6-bit register can be raised to 63.

The scheduler's buffer and credit logic for this slice are reset with
``rst_core_n``. A credit for a cell sent before a core reset would otherwise be
counted against the new, empty count.

Free lists
----------

A cell pointer is 11 bits, the bank in bits 10:8 and the word in bits 7:0, and
a cell's data and link word share that bank and word. Each bank keeps its free
cells in three places.

* A fresh-cell counter gives the words never used since reset, so the banks
  need no initialization.
* A prefetch FIFO of four pointers feeds the allocator.
* A linked list through the link words of free cells holds the rest, with its
  head in a register of the top.

A dequeued cell is freed once its link word has been read. Its pointer goes
into its bank's prefetch FIFO if there is room and onto the head of the bank's
list otherwise. The push is a write of the freed cell's link word, queued at
that bank like a link write from a partition. The prefetch FIFO refills itself
from the fresh-cell counter and then from its list, by reads of the list head.

A freed pointer must never meet a free-list read in flight at a prefetch FIFO
with one free entry, since the read would then take the list head into a full
FIFO. A list read of a bank is therefore not started in the cycle before a
freed cell of that bank arrives (the dequeue loop's first register announces
it). The freed pointer then takes the free entry, and the list is left as it
was. ``make formal`` proves this for ``top_free_list`` alone, one task a bank,
by 1-induction: no pointer is lost or duplicated, no FIFO is written when full,
and no freed cell meets a read in flight. It assumes that a list read returns
the newest link word, which the link controller's forwarding provides.
``make sim-free-list`` drives the collision itself and fails on a copy of the
module that starts the read.

A link bank serves, in order of priority, a refill read, then the oldest queued
write, then a prefetch read. Every link read returns the newest value of its
word, forwarded from the pending writes when a write to that word is still
pending. The search for a pending write runs in the cycle of the SRAM access
(edge 3 to 4), over the lanes' link writes of the last four edges (the input
stage and three history registers) and the bank's write queue. Only the
address compares run a cycle earlier, behind the ``deq_`` pins, as described
below. Writes that were on the ``lw_`` pins in the request cycle are in
the input stage by then, and the bank's queue loses no entry at edge 3 because
the bank is busy with the read, so the search sees the same writes as one made
behind the pins. Made behind the pins, it was about 1.3 ns deep and missed the
core period by 390 ps at placement. The protocol model needs the forwarding
from the link-write queue. Without it a refill read a link word that was never
written, because the response came two cycles before the grant. Link-write
queues works out which history registers a refill needs while writes spill,
and why the spill queue behind the bank queues never needs to be searched.

The search is kept shallow in three ways. A queue entry holds the parity of its
word, computed when the word is queued, and so does a history register. The
parity of each bank's read word and of each input-stage word is formed beside
it, so that the parity is selected with the word and no parity tree follows the
search. Within a queue the newest matching entry is found in one step: the age
of each entry, counted from the oldest, comes from registers alone, and an
entry is selected when it matches and no newer entry matches. With both
changes the link controller's worst path at placement went from -348 ps (run
t4) to -140 ps (run t5).

The third is that every searched register keeps a match bit. In the cycle
before the search, the pointer on the ``deq_`` pins (the one that the first
register takes at edge 3) is compared with the address that each queue entry,
input stage and history register will hold after edge 3. An entry written at
edge 3 is compared with its new address, and the others with the address they
keep. The match bits are loaded at edge 3 with the first register, so the
search starts from them, and the pointer's fanout of about a hundred compares
sits behind the pins, where only an 8-bit or 11-bit compare follows it. A bank
queue also keeps a live bit per entry, loaded with the same late choice between
a busy and a free bank as its counters. ``make formal`` proves this lookup equal
to a walk from the oldest entry to the newest that compares the addresses
itself with the registered pointer and keeps the last match, proves each match
and live bit equal to what it stands for, and proves the stored parity equal to
the word's parity in every live entry.

Link-write queues
~~~~~~~~~~~~~~~~~

Writes for a link bank come from two sources: link writes from the
partitions, at most two per cycle for the slice (one per lane), and pushes,
at most one per cycle. A bank whose cells are dequeued in consecutive cycles
is read in each of them and cannot write. Each bank has a queue of 8 entries of
36 bits (word address, link word, the word's parity, a match bit and a live
bit) in ``top_link_queue``, and these 8 entries are what a refill searches.
Behind them, ``top_link_ctrl`` keeps one spill queue of 20 entries of 36 bits
(bank, word address and link word), shared by the eight banks and never
searched. It takes the writes that are already committed when a bank queue
runs full.

.. list-table:: Link-write storage
   :header-rows: 1

   * - Storage
     - Entries
     - Searched by a refill
     - Flops
   * - Bank queues (``top_link_queue``)
     - 8 per bank
     - the refill bank's queue
     - 8 x 8 x 36 = 2,304
   * - Input stage (``top_link_ctrl``)
     - 1 per lane
     - yes, newest first
     - 2 x 38 = 76
   * - History registers (``top_link_ctrl``)
     - 3 per lane
     - yes, after the input stage
     - 2 x 3 x 39 = 234
   * - Spill queue (``top_link_ctrl``)
     - 20, shared
     - no
     - 20 x 36 + 36 = 756, with the head register

A link write is committed six edges before it reaches a queue (launch,
response, ``lw_`` register, input stage), and the top learns its bank only
from the ``lw_`` pins, two edges before it arrives. The bank is the one of the
queue's old tail, which the write request does not carry. Stopping link
writes before they are committed would therefore need a change of the
partition's pins. Instead the top keeps every bank queue within its 8
entries and parks whatever is already on its way in the spill queue.

The spill queue is a ring of 20 entries with a read and a write index. The
writes arriving in a cycle go in at the write index, in order, whatever the
spill queue does at its other end, so no entry waits on the move decision and
no entry shifts. A head register holds a copy of the oldest entry. It feeds the
bank queues and the SRAM write port and gives the bank that decides the move,
so no mux across the ring lies in front of them. When the oldest write moves,
the head takes the next entry of the ring, or the oldest arrival of the cycle
if no older write stays. A bank queue is full when the top bit of its
occupancy is set, which holds because it never passes 8 entries.

**The hold.** In every cycle the link controller forecasts each bank queue two
edges ahead. The forecast adds the entries in the queue, the writes entering
it at the next edge (a move from the spill queue among them), the link writes
for that bank on the ``lw_`` pins, and a freed cell of that bank in the second
dequeue register. The last two enter at the edge after next. A freed cell
becomes a push only if its prefetch FIFO is full in that cycle, and the
forecast counts it either way. Writes leaving for the bank are not
subtracted. The ``hold`` register is set at the next edge when any bank's
forecast exceeds 8, or when the spill queue will not be empty after that
edge.

Let the ``hold`` register be loaded at edge h. ``top_port_arb`` and
``top_wr_alloc`` read it directly, so the grant register and the ``wr_ready``
registers loaded at edge h+1 are the first that it stops. ``wr_ready`` is the
only register between the hold and the partition, and a partition launches at
the edge after it sees ``wr_ready`` high, so the first launch stopped is at
edge h+2. A hold that falls at edge h lets grants resume at edge h+1 and
launches at edge h+2. While ``hold`` is high:

* ``top_port_arb`` grants nothing and ``top_wr_alloc`` lowers ``wr_ready``.
* Every write that arrives (input stage or push register) enters the spill
  queue, in order, instead of its bank queue.
* At each edge the spill queue moves its oldest write into its bank queue if
  that queue holds fewer than 8 entries.
* No free-list read is granted, since a push still in the spill queue may be
  the word that the read would fetch.

The hold falls only with the spill queue empty. A bank queue therefore always
holds the oldest pending writes of its bank, in order, and the spill queue
holds only writes newer than all of them. The forecast must count the move of
the last spilled write. Take a bank queue of 7 in the cycle in which its last
spilled write moves in, the bank read in that cycle and the next, and a freed
cell of that bank in the second dequeue register. Without the move the
forecast reads 8, the hold falls, and the push of the freed cell enters the
full queue at the next edge while the bank is read: 9 entries.

**Worst case.** Let the forecast first exceed 8 in the cycle after edge t, so
that ``hold`` is high from edge t+1. The forecast of the cycle before was
within 8 and covered every write entering at edges t and t+1, so no bank
queue passes 8 entries, and the spill queue is empty after edge t+1. The last
grant is at edge t+1 and the last launch at edge t+2. A link write enters six
edges after its launch and a push six edges after its grant (``deq_`` pins,
two dequeue registers, push register), so what enters after edge t+1 is at
most:

* 14 link writes, from launches at edges t-4 to t+2.
* 6 pushes, from grants at edges t-4 to t+1.

That is 20 writes, the spill queue's depth, without counting any write that
moves out, so a bank's pending writes can reach 8 + 20 = 28. Nothing arrives
after that while the hold lasts. The bank writes again from edge t+5, when the
refill reads of the last grants are done, and the spill queue moves one write
a cycle into it from edge t+6. The last of 20 spilled writes moves at edge
t+25, and the hold falls at that edge, so it lasts at most 24 cycles. Under a
sustained attack on one bank the hold is set again soon after each fall, and
grants and launches run at about a quarter of their rate (table below).

**Refills.** A refill of cell X at grant edge g looks up X's link word. The
partition sets ``deq_refill`` only when more than four cells of the queue wait,
counting the responses it sampled at edge g-1 or earlier. A response sampled
at edge g meets the grant in the same cycle and is counted after it. The
response of the cell four places after X, which sent X's link write, is
therefore counted, and that write was on the ``lw_`` pins at edge g or earlier.
The lookup runs from edge g+3 to g+4 over, newest first, each lane's link
writes on the ``lw_`` pins at edges g+2 down to g-1 (the input stage and
history registers 1 to 3) and the refill bank's 8 queue entries. The grant at
g needed ``hold`` low after edge g-1, so the spill queue was empty after edge
g-1 and the writes entering at edge g went to their bank queues. A link write
sent at edge g-2 or earlier therefore entered its bank queue by edge g and is
there or in the bank. One sent at edges g-1 to g+2 can be in the spill queue,
because the hold may rise at edge g, and it is in the history or the input
stage. The spill queue never has to be searched. The assertion
``refill_not_spilled`` in ``top_link_ctrl`` checks this in simulation, and the
queue search keeps the depth of 8 that DR-27 timed.

With the partition as built, X's link write is in history register 2 or 3 at
the lookup (sent at edge g or g-1) or already queued. A temporary probe in the
top's ``workload``, ``banks``, ``one_class`` and ``strict`` runs (seed 1)
counted 172 refills forwarded from those two registers and none from the input
stage or history register 1. These two cover a write sent up to two edges later than the
partition sends it. History register 1 is needed for such a write, since a
write sent at edge g+1 is in the spill queue at the lookup when the hold rose
at edge g. ``make sim-link-worst`` sends refill words at edge g+1 and checks
that they are found.

``scripts/sim_link_worst.sh`` drives the worst case into ``top_link_ctrl``
alone, at the design's depths. A small bench stands in for the rest of the
slice. From edge 45 to edge 545, while the hold lets it, it launches two link
writes to bank 3 at every edge and grants at every edge a refill of bank 3 and
a push to bank 3, with the latencies above. Each refill reads a word written
by a link write on the pins between one edge after its grant and three edges
before it, and the bench checks the returned word. A directed case follows, the move case
above: link writes fill bank 3's queue to 8 by edge h while the bank is read
after edges h-2 and h-1, one more write sets the hold at edge h and spills,
the bank writes once, the spilled write moves in after edge h+1 while the bank
is read again, and the freed cell of the refill granted at edge h-3 arrives as
a push at edge h+2 while the bank is still read. The bench checks that no
assertion fails, that the bank queue stays within 8 and the spill queue within
20, that every write reaches the bank, that every refill returns the newest
word, and that the directed case was reached with no grant or launch against
the hold.

.. list-table:: ``make sim-link-worst`` at the design's depths
   :header-rows: 1

   * - Figure
     - Measured
   * - Bank queue peak
     - 8 of 8
   * - Spill queue peak
     - 17 of 20, when all 20 writes of a window have arrived and three have
       moved on
   * - Longest hold
     - 24 cycles
   * - Grants per cycle under the attack, from the first hold
     - 0.245
   * - Link-write launches per lane and cycle under the attack
     - 0.247
   * - Refills checked
     - 127, 4 of them in the directed case

``make sim-link-worst`` also runs the bench on four broken copies of the
controller and requires each to fail: a forecast that never sets the hold and
one that leaves out the move overflow a bank queue (the second only in the
directed case), and refills that skip the history, or only history register
1, return stale words.

In the workload a bank receives about a quarter of a write per cycle and can
write in seven cycles out of eight. In the workload runs at seeds 1 to 9 the
forecast of the busiest bank reached 6 at most (counted with a temporary
probe), so the hold was never set, and no other run of the top's bench set it
either. A hold in the workload would show as a missing egress cell against the
run's exact goal. Queues of 16 entries, searched in full, took the top from
48,109 to 72,107 cells (top synthesis t2), mostly in the search, which is why
the searched depth stays at 8 and the extra room is an unsearched spill queue.

A parity error on a prefetch read abandons that bank's list. The bank then
allocates only from its fresh-cell counter and prefetch FIFO, its listed cells
are lost until the next core reset, and ``LIST_STATUS`` shows the bank.

Statistics and registers
------------------------

Each queue has ``STATS_PER_QUEUE`` counters of 32 bits on clk_qtr, 2 in
this design. Each counter has an event select, so enqueued, dropped and dequeued
cells and bytes stay available at any setting. Events are summed in their own
domains (enqueues and drops on clk_half, dequeues on clk_core) over one clk_qtr
period, at most 2 cells or 64 bytes, and added to the counters on clk_qtr. A
byte counter at line rate wraps after 2^32 / (32 x 450 MHz) = 0.30 s, and a
cell counter after 9.5 s, so the host must read byte counters more often than
every 0.3 s.

Each step of ``STATS_PER_QUEUE`` adds or removes one counter in each of the 8
queues, 256 flops and about 740 cells, or about 140 um2 (est., 4% of the
partition). The accepted range of 2 to 6 therefore moves the partition by about
8% either way. No setting brings the partition to its planned 24,000 cells.

.. list-table:: Partition size against ``STATS_PER_QUEUE``
   :header-rows: 1

   * - ``STATS_PER_QUEUE``
     - Cells
     - Run
   * - 4
     - 38,713
     - Partition p2
   * - 2
     - 36,670
     - Partition flow after the DR-5 change

We set it to 2, the value nearest the plan. The partition is still about 53%
over its planned cell count, and nothing was padded or cut to change that. The
outline is sized from the synthesis. The six event-select fields exist at
every setting, and only counters 0 and 1 have addresses.

The ring carries 6-byte frames on clk_ring from the head in the top through the
nodes of partitions 0 to 3 and back. Each node hands an access to clk_qtr by a
four-phase request and acknowledge, each side through a two-flop synchronizer,
and each register access takes effect at most once. The frame format, status
codes and register map are in the Leech-ITM interface.

The top's registers are on clk_qtr. Five of the values they read come from
clk_core (``FREE_COUNT``, ``LIST_STATUS``, ``OUTSTANDING``, ``EGRESS_CELLS``
and ``CREDIT_ERRORS``), and so does the core reset. For the reason given under
Ingress, each of them changes only at the core edges between two clk_half
edges, which a phase register in ``top_clk_rst`` marks (``half_middle``) and
where clk_qtr never rises. The two counters are updated only at those edges,
an event of the other cycle one cycle late, and the other values and the
reset are read from copies written at those edges. A read therefore returns a
value up to two core cycles older than at its clk_qtr edge, the same in RTL
simulation and in silicon. In every bench run, the assertions named
``*_steady`` in ``top_regs`` and ``itm_top`` check that each clk_core value
that a clk_half or clk_qtr register of the top reads holds at every edge of
that clock.

Clocks and dividers
-------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain contents
   * - clk_core
     - 1.111 ns
     - Pin, mid-south
     - Queues, loop, crossbars, memories, arbiter, egress
   * - clk_half
     - 2.222 ns
     - /2 in the top and in each partition
     - MAC interface, skid FIFO, admission, free-count broadcast
   * - clk_qtr
     - 4.444 ns
     - /4 in the top and in each partition
     - Counters and registers
   * - clk_ring
     - 8 ns
     - Pin, asynchronous
     - Register ring
   * - scan_clk
     - 10 ns
     - Pin
     - Every flop, shift mode only

The top and each partition carry their own /2 and /4 dividers, ten divider
outputs in all. One ``div_start`` pulse from the top's sequencer reaches the
top's dividers, each partition's ``div_start`` pin and the west-edge output
``div_start_out`` through the same number of registers. Every divider output
rises on the edge that samples the pulse, and the MAC's divider, started from
``div_start_out``, rises on the same edge. A divided clock from one copy can
therefore meet a flop of another copy on the same edges.

A restart can shorten one low phase of clk_qtr to one core cycle when the
dividers were already running. It happens only inside the reset stretch, while
the divided domains hold their reset values, so no data path is timed across
it.

Generated clocks are defined on a gate after each divider register. Every path
between two of clk_core, clk_half and clk_qtr is timed at its nearest edge
pair, one cycle of the faster clock, unless a written multicycle reason with a
testbench assertion covers it. The project's flat timing of both levels judges
the same paths without the abstracts, and the two must agree.

A partition's MAC pins, ``mac_ready`` and ``free_cells`` behave as clk_half
pins. The MAC and the top's free-count register launch on clk_half, and the
MAC samples ``mac_ready`` on clk_half. Inside the partition, though, their
boundary registers are clk_core flops that load only at the core edges where
clk_half rises (``half_edge`` in ``itm_port``), with the copy on ``half_middle``
described under Ingress. An abstract written from clk_half flops had no arc
for these pins, so the top's exceptions on them matched nothing (partition p2
and top t1). With clk_core flops the abstract has arcs to the partition's
clk_core pin, for example setup 106.6 ps and hold -85.2 ps on ``mac_valid`` at
the slow corner (partition flow after the DR-5 change).

clk_half rises on the even clk_core edges counted from ``div_start`` in the
top, in every partition and in the MAC. The assertion ``half_edge_phase`` in
``itm_port`` checks that, from the first ``div_start`` on, ``half_edge`` is high
exactly in the core cycles that end with a rising clk_half edge. It is the
written reason for the multicycle exceptions below. Data launched on clk_half
is captured at the second core edge after its launch, and its hold is checked
against the launch edge, as between two clk_half registers.

.. list-table:: Multicycle exceptions on the clk_half pins
   :header-rows: 1

   * - Constraints
     - Paths
     - Setup
     - Hold
   * - Partition, ``func``
     - From the ``mac_*`` inputs and ``free_cells``
     - 2
     - 1
   * - Partition, ``func``
     - To ``mac_ready``
     - 2
     - 1
   * - Top, ``func``
     - From clk_half to ``u_port*/mac_*`` and ``u_port*/free_cells*``
     - 2 (end)
     - 1 (end)
   * - Top, ``func``
     - From clk_core through ``u_port*/mac_ready`` to clk_half
     - 2 (start)
     - 1 (start)

What the MAC sees at the pins is unchanged. It still exchanges cells and
ready on clk_half edges.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum at the pin
     - Internal length
     - Clears
   * - ``rst_core_n``
     - 4 clk_core cycles
     - Pin length plus 23 clk_core cycles
     - Every flop on clk_core, clk_half and clk_qtr, the buffer contents, the
       clk_qtr side of the ring handshakes
   * - ``rst_ring_n``
     - 4 clk_ring cycles
     - Pin length
     - Every flop on clk_ring but the ring head's discard toggle, including
       the ring side of the handshakes

Each reset is asynchronous at its pin and is synchronized to its own clock by
a two-flop synchronizer in the top. A low level that spans two edges at the
synchronizer is caught at least once without metastability. The pin's phase
against the flops is unknown by up to one cycle (insertion of up to 595 ps plus
100 ps of skew), and we keep one cycle spare, which gives 4 cycles at the pin
and at least 3 cycles of synchronized reset. Beyond that, the length of the
pin does not matter, because the top supplies what each domain needs.

Core reset
~~~~~~~~~~

We count clk_core edges from the edge at which the top's synchronizer first
reads the pin high (edge 0).

.. list-table:: Core reset sequence
   :header-rows: 1

   * - Edge
     - Event
   * - before 0
     - Every core domain is in reset, ``macN_ready``, ``wr_ready`` and
       ``egr_valid`` are low
   * - 1
     - The synchronizer's output rises, and the stretch counter starts at the
       next edge
   * - 10
     - The sequencer's second register raises ``div_start`` at the top's
       divider, at the partitions' ``div_start`` pins and at ``div_start_out``
       for one cycle
   * - 11
     - ``div_start`` is sampled high at every divider and at the MAC, and all
       ten divider outputs of the slice and the MAC's divider rise
   * - 25
     - The stretched reset at the partitions' ``rst_core_n`` pins and at the
       top's units rises, 24 cycles after the synchronizer's output
   * - 34
     - ``wr_ready`` may rise, after 8 cycles for the prefetch FIFOs to fill and
       one for its own register

The stretch is long enough for every clock, pipeline and handshake that the
core reset clears.

* clk_core. The reset reaches the farthest clk_core flop through at most four
  registers (synchronizer output, stretch, distribution and the partition's
  input register). A synchronous reset acts at the first edge, and every stage
  keeps the length, so each flop is reset for at least 26 cycles.
* Divider start. The sequencer sends the pulse so that the dividers sample it
  at edge 11, after the reset has cleared every register on its way, so no
  stale pulse can follow it.
* clk_half and clk_qtr. From edge 11 to edge 23 the divided domains see 7
  clk_half edges and 4 clk_qtr edges in reset. A divider that is already high
  when the pulse arrives makes no rising edge at edge 11, but it then rose at
  edge 9 or 10, which are in reset too. Each reset reaches its flops through
  its own reset register and one fanout register, so it acts at the third edge
  of its clock, and the 4 clk_qtr edges leave one spare.
* Release on clk_half. Edge 25 is also a clk_half edge, so a clk_half flop
  reads the rising reset at the edge where it changes. It takes the old value
  in silicon, where hold is met, and the new one in RTL simulation. The
  partitions' clk_half reset registers therefore rise at edge 27 in silicon
  and at edge 25 in RTL simulation. The top's ``free_cells`` register has no
  reset and loads the free count's copy (see Admission), which holds 2,048
  through the stretch. The flat timing check
  times every path from the top's reset registers to a clk_half register and
  requires hold against the launch edge and setup from the core edge before,
  which shows the silicon side on the routed netlists. The partitions' clk_qtr
  reset registers rise at edge 27 in both.
* Pipelines. The write lanes, responses, link writes, refills and egress are
  all on clk_core and at most 6 stages deep. Their valid flops are reset in
  one edge, and whatever they carried is dropped with the buffer.
* Ring handshake. The ring side must see the core reset to answer core
  accesses with status 2 and to drop its request. Its two-flop synchronizer
  needs at most 3 clk_ring periods (24 ns), and the core reset lasts at least
  26 x 1.111 = 29 ns. After the reset the clk_qtr side acts on a request only
  after it has seen the request low once, so no access from before the reset
  is carried out after it.
* MAC and scheduler. ``macN_ready`` falls a few edges after the reset begins
  and stays low until after it ends (see the Leech-ITM interface, Resets). The
  scheduler is reset with the same pin and sends no old credit.

Ring reset
~~~~~~~~~~

``rst_ring_n`` needs no stretch. Every ring flop is at most two registers from
the synchronizer (the top's distribution register and the partition's own
flop), and a synchronous reset acts in one edge. A frame in flight is lost. An
access that a node had handed to clk_qtr either completes or is abandoned,
since the clk_qtr side acts once on a rising request. After the reset the ring
side raises no request until it sees the acknowledge low, so the handshake
needs no minimum length from either clock. The core domains keep working.

The ring head flips a toggle for each request that it discards, and the top's
registers count the toggle's changes on clk_qtr behind a two-flop
synchronizer. The toggle, the synchronizer and the edge detector have no
reset, so a ring reset, a core reset or both together never make the two sides
differ, and ``RING_STATUS`` keeps its count through a ring reset. A core reset
clears only the count, and a request discarded up to about three clk_qtr
cycles before the stretch ends is counted after it. After power-up the two
sides agree within three clk_qtr cycles, well inside the first core reset.

``ring_in_valid`` and ``ring_in_data`` pass two flops without reset before the
ring head, as ``rst_ring_n`` passes its two-flop synchronizer. The head
therefore sees the end of the reset and the data from the same pin edge, and
a frame that starts in the first clk_ring cycle after the pin rises is taken.
Before this change the head was still in reset for the two synchronizer
cycles, and the first two bytes of such a frame were lost (bench r1). The two
flops delay every response by 2 clk_ring cycles. A request left unanswered
gets its time-out response about 61 cycles after its first byte, within the
64 cycles of the Leech-ITM interface, Register ring.

Modes
-----

The slice has two modes. In ``func``, ``test_mode`` is low and every flop runs
on its functional clock. In ``shift``, ``test_mode`` and ``scan_en`` are high,
the clock muxes put ``scan_clk`` on every flop and the dividers are bypassed.
The top muxes clk_core and clk_ring once, near their pins, and each partition
muxes only its own divided clocks.

The top has eight scan chains and each partition two. Top chain k runs through
a segment of the top's own flops and then through chain k mod 2 of partition
k/2 (integer division), so the eight chains are about equal in length. A chain
changes clock branch only through a lockup latch and never ends on the first
stage of a synchronizer.

Clock latency plan
------------------

All figures are at SS and are the targets for clock tree synthesis. The
partition's latency is counted from its clk_core pin and added to the top's
trunk to that pin.

.. list-table:: Insertion delay from the clk_core pin
   :header-rows: 1

   * - Sinks
     - Top trunk
     - Partition
     - Total target
     - Limit
   * - clk_core flops
     - 315 +/- 10 ps
     - 230 +/- 25 ps
     - 545 +/- 35 ps
     - 595 ps
   * - SRAM clock pins
     - 505 +/- 10 ps
     - none
     - 505 +/- 10 ps
     - 595 ps
   * - clk_half and clk_qtr flops
     - 315 +/- 10 ps
     - 290 +/- 25 ps
     - 605 +/- 35 ps
     - 714 ps

The top's own clk_core flops take the same 545 +/- 35 ps. The clk_core domain
then spans 495 to 580 ps, 85 ps against the 100 ps limit, and its latest sink
has 15 ps to spare. The divided domains span 570 to 640 ps, with 74 ps to spare
against 714 ps. The four partition pins are balanced within 20 ps so that one
abstract serves all four.

The divided clocks arrive about 60 ps after clk_core, the delay of the divider
register and its gate. Paths from clk_core into a divided domain need that much
more hold, which the flow's hold repair adds, and paths the other way lose it
from their one core cycle.

The SRAM clock pins are placed about 40 ps before the flops that drive their
inputs, because the SRAM hold time of 50 ps, 55 ps with the derate for a
typical-only model, exceeds a flop's clock-to-output at FF. Without the offset
each of about 2,460 SRAM inputs misses hold by about 20 ps (55 + 8 against
about 40 ps), and with it each has about 17 ps of slack. Paths into the SRAMs
lose the same 40 ps of setup, and read paths gain it. We take the SRAM clock
pins off the macro tree and hang them on the register tree at the planned
offset. The fourth clock structure holds them about 20 ps ahead of their
writers instead (Clock tree implementation), since the SRAM pins count in
the 100 ps clk_core skew; each SRAM input then misses hold by about 3 ps at
FF before repair (55 + 8 against about 40 + 20 ps), which the ECO's hold
sessions repair, as they already did for the link banks, whose pins came
after some of their writers in t14's routed database before its ECO (up to 39 ps, read by the ECO's SRAM-lead procedure).

clk_ring has no insertion limit. Its flops are few and spread along the
partition column, and its skew is held to 100 ps like every other domain. In
``shift`` the same trees carry scan_clk through the muxes, and the chains cross
between branches only through lockup latches.

Clock tree implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder (TritonCTS, BUFx12 buffers, wires estimated on M5) builds
one tree for each clock net. Three steps around it put the sinks where the
plan wants them.

* The divider registers and the bypass inputs of the clock muxes are moved
  to one clock buffer below the root of the core clock (the clk_core pin in
  the partition, the core clock mux's output at the top), and the registers
  and the inverters behind them are upsized and placed beside their mux. Left
  on the register tree, they were clocked at its full insertion, and the
  divided domains arrived about 300 ps after clk_core (partition, SS: 567 ps
  against 257 ps). Moved, they arrive 55 ps after it when driven from the pin
  (303 ps against 247 ps) and about 90 ps after it behind the buffer, which
  the sign-off's clock checks need (327 ps against 234 ps, CTS stage). The
  divider registers are listed as timing offsets in the sign-off
  configurations, since ``div_start`` reaches them about 200 ps before the
  mean clock arrival.
* At the top the SRAM clock pins are taken off the clock before the tree is
  built and connected afterwards to the net above the nearest leaf buffer of
  the ungated core tree, about one buffer delay before the flops that drive
  them. A leaf behind a clock gate is never used, since the SRAM must see
  every edge.
* Hold is repaired at the fast corner alone, first in ``func`` and then in
  ``shift``. With both corners loaded, a divided clock takes the slow corner's
  latency up to its divider at the fast corner too, and the repair chased
  about 2,000 misses of up to 87 ps that the fast corner alone does not have.
  The repair after global routing keeps both corners and fixes only misses
  beyond 60 ps.

At the top the core clock has a trunk of our own, and the tree builder
builds only the local trees below its taps (``flow/itm_top/clock_trunk.tcl``
before the tree, ``flow/itm_top/clock_balance.tcl`` after it). Up to run t8
the tree builder built one tree over the whole die and balanced it against
the partitions' clock pins, whose Liberty carries the partitions' own
insertion. It put six delay buffers at the root of the register tree and
eight levels below them, and the latest register was at 813 ps at the tree
stage (t8, estimated) and 872 ps once routed.

The trunk is placed from the floorplan. A BUFx24 beside the core clock mux
drives two lines up the west channel. The partitions' line has a repeater
level with the south pair of clock pins, which drives a tap halfway between
that pair and a second repeater level with the middle of all four pins, which
drives the north pair's tap, so both pins of a pair see the same wire. The
register line's repeater feeds a register hub at the die's middle height,
which drives a hub for each half of the west channel and three spine hubs at
the data gates' mean column, at a quarter, half and three quarters of the
core's height. Each quarter of the west channel and of the spine has a tap at
its registers' centre, and the strip south of the SRAMs has one from the root.
Registers that the placer puts in the partitions' column get taps of their
own, one for each quarter of the MAC strip west of the partitions and one for
each gap between them (in run t10 about 550 of the link controller's spill
queue sat there).
Each data gate is moved to the centre of its registers, upsized (an ICGx1
drove its tree's BUFx24 root with a 108 ps slew), and gets a tap beside it
from the nearest spine hub. Trunk buffers are SLVT. Long trunk nets get
repeaters from the same 100 um rule as the tree's nets. Below the taps the
tree builder clusters up to 20 registers within 40 um.

Release 1.0 (run t14) has ICGx4 data gates with the tree builder's trees
below them and their balancing delay between tap and gate. The fourth clock
structure, main's flow since (runs/clock_structure4_r1.rst), has ICGx8DC
gates, and its trees below them are scripted in two levels
(``flow/itm_top/gate_tree.tcl``): a gate's registers are cut by height into
leaves of at most 24, early at gaps over 10 um, each with a buffer at its
centre, and consecutive leaves into branches no taller than 60 um, each with
a buffer at its leaves' centre. Every branch after the first gets a copy of
the gate beside it, on the gate's clock, enable and test enable, so that the
wire between two clumps of a bank's registers lies ahead of the gates, and
the balancing delay sits ahead of the gate's tap. A data bank's clock pin
hangs on the clock input of the copy nearest it. From t13's placement the
gated branches came at 64 to 106 ps at global route, within 6 ps of the tree
stage, against 133 to 296 ps before (runs/gated_tree_r1.rst, estimated).

After the tree every tap and every data gate is measured (mean register
arrival, slow corner, estimated wires, a partition's registers counted as its
pin's arrival plus the partition's own mean of 202 ps), and the early ones get
BUFx4f delay buffers ahead of their tap until each lies within 10 ps of the
latest. Balancing by the trunk replaces the tree builder's delay buffers at
the root: the delay sits in the branches that are short, and the longest
branch has none.

The structure was worked out at the tree stage on run t8's placement (slow
corner, estimated wires, record runs/clock_trunk_r1.rst):

.. list-table:: Trials of the top's clock structure on t8's placement
   :header-rows: 1

   * - Trial
     - Target
     - Registers and partitions
   * - t8, one tree from the tree builder
     - none
     - up to 813 ps
   * - Trunk through shared hubs, one tap a half
     - 552 ps
     - 501 to 610 ps
   * - Quarter taps, gate taps, partition tree SLVT
     - 532 ps
     - 510 to 585 ps
   * - Partition line, ICGx4
     - 491 ps
     - 472 to 548 ps
   * - Clusters of 20 within 40 um
     - 494 ps
     - 474 to 520 ps
   * - The same on run t10's placement
     - 533 ps
     - 454 to 588 ps
   * - t10's placement, taps for the MAC strip and the partition gaps
     - 510 ps
     - 487 to 530 ps

The partition pins then come at about 290 ps, slightly before the plan's
315 +/- 10 ps, and the partitions' registers at about 495 ps. With the
constraints' 5% derate and routing, the plan's 545 +/- 35 ps is what the last
trial should give.

Clock nets are globally routed on M4 to M7 at the top and M4 to M6 in the
partition (``set_routing_layers -clock`` in ``flow/scripts/pre_grt.tcl``),
around the M5 the tree is estimated on. In the partition this changed little:
its clock nets carried about 7,700 um on M2 and M3 (pin access, about 1.2 um a
sink) and 3,400 um on M4 and M5, in run p7 without the setting and in p8
with it.

A link bank's clock pin hangs on the net above the nearest leaf buffer of the
ungated tree, and a data bank's on its write-data gate's clock input, about
90 ps (SS) before the gated registers that drive its write data. Run t9 hung
the data banks on a free-tree leaf too: at FF that leaf came after the gated
registers (bank 0: 353 against 310 ps, estimated), and hold repair put in
about 15,000 buffers. A tap of its own beside each SRAM, from the trunk's
hubs, was tried and withdrawn (runs/clock_trunk_r1.rst).

The top's divided clocks are aligned with the partitions' by a chain of
BUFx4f buffers between the divider tap and the top's divider registers
(``flow/itm_top/divided_align.tcl``), to the partitions' pin mean plus their
own divided-clock means (304 ps for clk_half and 292 ps for clk_qtr at the
partition's tree stage).

The ten divider registers (two in each partition and two at the top) are
clock-generation cells. Each launches only its own divided clock and its
toggle, and captures only ``div_start``, whose timing counts from their early
clock, so they are left out of the clk_core insertion and skew, as the
sign-off configurations list them under timing offsets.

Tree nets longer than 100 um are buffered after the tree
(``repair_clock_nets -max_wire_length 100``), and the buffers that this puts
on a leaf net whose loads are all register clock pins are taken out again
(in t7 one such buffer alone added 167 ps to the latest register).
``test_mode`` selects scan_clk at every clock mux. The functional SDC holds it
by case analysis, which kept repair_design from buffering it (2.4 ns slew at
SS in run t5), so the case is lifted for that repair, as for ``scan_en``.

The flow's timer reads the kit's sequential Liberty through a copy whose
clock-gate output arcs carry no ``when`` condition
(``flow/scripts/icg_liberty.sh``, as sign-off reads the cell). With the
kit's Liberty and ``scan_en`` or ``test_mode`` held at 1, OpenSTA passes no
clock through the gates, and the registers behind them were untimed in shift
mode (t8: -169.3 ps at FF against sign-off's -184.6 ps), so shift-mode hold
repair never saw them.

``flow/scripts/report_clocks.tcl`` reports the mean arrival, slack and latency
range of each clock after the tree, one corner a session.

After routing, ``make top-eco`` (``flow/itm_top/eco.tcl``), which ``make
signoff`` runs after the top's route, works in two phases on the routed
database, one corner and mode a session, each session after an extraction of
its own. The first phase edits the clock on the routed wires
(``flow/itm_top/eco_clock.tcl``): a leaf buffer whose input comes more than
30 ps after the median of its tap's leaves gets a feed of its own from its
parent's input net; a leaf net whose latest clock pin has a slew over 65 ps
at SS is split, at the widest gap of 10 um or more between its pins along
the longer side of their bounding box (else at the median), the part farther
from the leaf buffer going to a copy of it (a split into the pins farthest
from the buffer put pins 134 um apart on one copy in run t11r and left a
clock pin at 112 ps at TT); if a partition clock pin is over its view's
100 ps, each partition tap is split into one copy a pin beside it (t11r's
pins read 73 to 107 ps; on its database the split took them from 108 to
90 ps on placement estimates and moved their arrival by under 2 ps); and
each register tap's mean register arrival is brought to
575 ps (+/- 12 ps; slow corner, late arrival with the derate, 20 ps inside
the 595 ps insertion limit) by adding delay buffers ahead of the tap or
taking off those that the tree stage put there. In the fourth structure the
target is 555 ps (+/- 10 ps) and the registers behind a data gate count for
the gate's tap; no delay is added that would put a tap's latest register
over 585 ps; after the balance, a leaf buffer whose loads are all register
clock pins and whose earliest register lies under 515 ps gets delay buffers
ahead of it, short of putting its latest register over 585 ps; and an SRAM
clock pin that leads the earliest register of its hold paths by more than
28 ps gets delay buffers of its own, to about 20 ps. The 40 ps lead of the
latency plan is shortened to 20 ps there, because the SRAM pins count in the
clk_core skew, and hold repair covers the rest of the SRAMs' 50 ps hold. The tree stage balanced the
taps on estimated wires; on run t11's routed wires their means came at 480 to
612 ps. Its nets are routed before the second phase, which first splits again any
leaf that the new routes left over 65 ps of slew (a register clock pin over
it on a net of fewer than four clock pins, or on one that no leaf buffer
drives, gets a buffer of its own beside it) and moves the port
registers (those at ``egr_*``, ``egr_credit`` and ``div_start_out``) that
come more than 15 ps before the clk_core registers' mean to a copy of their
leaf behind delay buffers, 25 ps after the mean at SS (delay buffers shrink
more from SS to FF than the trunk's wires, so the credit registers, 20 ps
early at SS in run t11e, were 73 ps early at FF), then sizes up the
drivers of slew and capacitance misses (or, where no larger size may be
used, puts a buffer after them; a driver of a clock net is left to the clock
touch-ups, since a data buffer after a trunk tap would move every clock pin
behind it), repairs setup at SS, then hold at FF and SS
in both modes, then setup again, and routes the nets it changed. Sessions
that follow a change read the changed nets from placement estimates, so a
third phase repeats the second, touch-ups included, on the routes that those nets got (in run
t11e, data bank 3's clock net, rerouted in the second phase, came out with
121 ps of wire at FF and left 244 hold misses at the bank's inputs). The SRAMs' clock pins stay on the taps that the tree stage gave
them: moving them to other taps in the ECO (runs t7e and the t11 ECO of
runs/eco_t11_r1.rst) cost setup, since the later sessions timed their new
clock nets from estimates only.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The top, its flow and sign-off read each partition through a Liberty view
written from the routed partition, one corner a session
(``flow/scripts/write_views.tcl``). OpenSTA's ``write_timing_model`` writes
nominal delays: it leaves out the partition's derate (early 0.95, late 1.05)
and times every pin at an ideal transition. The top's timer derates the
view's delay arcs itself, but not its setup and hold values, which are
checks. In run t11h the views' setup values lay 15 to 40 ps below the
partition's own paths (``grant_valid``: 443.2 ps against 481.4 ps at SS) and
the hold values 14 to 21 ps below, and the top's slews at the partition pins
(up to 285 ps at SS, 91 ps at the clock pins) added up to 22 ps more. Flat
timing of t11h failed setup by 51.6 ps into partition 3, which sign-off,
reading the view, passed (runs/abstract_flat_r1.rst).

The views are therefore corrected in the session that writes them
(``flow/scripts/view_constraints.tcl``):

* Each data input is timed again from the pin to every register it reaches,
  with no clock uncertainty, since the top adds its own, and its check is
  read back against the pin's own arrival (the constraints' input delays
  stay as they are: OpenSTA can crash after one with a reference pin is
  replaced). Setup is timed with the data budget of 80 ps at the data pins
  and an ideal clock pin, hold with ideal data pins and the clock budget of
  100 ps at the clock pins, the worst case of each over the range. The larger
  of this and the model's value is written. The clk_half pins (``mac_*``,
  ``free_cells``) count their setup against one core cycle, as the model
  does, and the top's multicycle exceptions add the second.
* In the slow view each output's delay arcs are raised by what the clock
  budget at the clock pin adds to its launch (11.4 ps on every output of p8), divided by
  the top's late derate. The fast view, which serves hold, keeps the model's
  delays: an ideal clock pin is the early case there.
* Every data input states the data budget as its ``max_transition`` and each
  clock pin the clock budget, so that the top's repair and sign-off keep the
  slews inside the range the views were timed over.

Against flat timing of t11h, views corrected this way (written from p8 by
the same script in a scratch session) read setup at SS pessimistic
or within 3 ps on every pin group (``grant`` -54.5 ps against -51.6 ps,
``deq`` -9.6 ps against -11.6 ps), where the model's views had read up to
52.6 ps optimistic, and the inputs' hold pessimistic at both corners. The
outputs' hold stays optimistic: at FF by up to 2.3 ps (``mac_ready`` 7.1 ps),
at SS by up to 14.2 ps (``mac_ready`` 22.9 ps), since the slow view's raised
delays serve hold there too (runs/abstract_flat_r1.rst). A view holds one
delay for an arc; an early and a late view for each corner would remove that.

Floorplan
---------

The sizes below are the plan, derived from the estimated areas. The flow sizes
each outline from its own synthesis at the target utilization and a fixed
shape for each level (``flow/scripts/outline.py``), and keeps the pin sides,
column order and macro orientations of the plan. Partition p2 synthesized to
4,955 um2 of cells against the estimated 3,300 um2, and top t1 to 5,415 um2 of
its own cells against 2,700 um2. At t1 the top's utilization is 52.9%,
measured by ``scripts/check_floorplan.py``.

Partition
~~~~~~~~~

At 58% utilization the partition's 3,300 um2 of cells (est.) need
3,300 / 0.58 = 5,690 um2. The height is set by the stack along the west edge
(see below) to 72 um, so the width is 5,690 / 72 = 79 um. The outline is
79 um east-west by 72 um north-south, 5,688 um2, rounded to the 0.27 um rows
and 0.054 um sites by the floorplan script. The partition holds no macro.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - West
     - ``mac_*``
     - 270
     - M4
   * - East
     - ``wr_``, ``lw_``, ``cand_``, ``grant_``, ``deq_``, ``lr_``,
       ``free_cells``, ``clk_core``, ``rst_core_n``, ``div_start``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 402
     - M4
   * - South
     - ``ring_in_*``, ``clk_ring``, ``rst_ring_n``
     - 11
     - M5
   * - North
     - ``ring_out_*``
     - 9
     - M5

The east edge carries 402 pins on 72 um, one per 3.7 M4 tracks of 48 nm.
``clk_core`` is at the middle of the east edge. The ring enters at the south
and leaves at the north, so it runs up the partition column.

Top
~~~

The top's own cells and macros are 2,700 um2 of logic (est.), 8 data banks of
33.25 x 84 um (22,344 um2) and 8 link banks of 8.36 x 42 um (2,809 um2), or
27,853 um2. The SRAM sizes come from the abstracts of the fakeram models and
are estimates like the cell areas. Utilization is defined as a level's own
cells and macros over the core area in which it places them, so the partitions'
footprints are left out. At 52% the top needs 27,853 / 0.52 = 53,563 um2
outside the partitions, and adding the four footprints of 5,688 um2 gives
76,315 um2 of core. At 1:1.6 the core is sqrt(76,315 / 1.6) = 218 um wide and
349 um high. We take 218 x 350 um (ratio 1.61). The top's utilization is then
27,853 / (76,300 - 22,752) = 52.0%. The die adds 2 um on every side, 222 x 354
um. The top's own logic came to 48,109 cells and 5,415 um2 at t1, about twice
the estimate, mostly in the link-write queues and the two 256-bit crossbars.

.. list-table:: Columns of the top, west to east
   :header-rows: 1

   * - Column
     - Width (um)
     - Contents
   * - West strip
     - 5.00
     - Buffers of the MAC pins, ``div_start_out`` register
   * - Partition column
     - 79.00
     - Partitions 0 (south) to 3 (north), orientation R0
   * - West channel
     - 18.00
     - Port arbiter, free lists, link control, dequeue pointer registers,
       ring head, clock and reset logic
   * - Link column
     - 12.36
     - Link banks 0 to 7, R0, pins facing west, 2 um halo
   * - West data column
     - 37.25
     - Data banks 0, 2, 4, 6, mirrored (MY), pins facing east, 2 um halo
   * - Spine
     - 22.00
     - Write lane registers, write registers beside each bank, read crossbar
   * - East data column
     - 37.25
     - Data banks 1, 3, 5, 7, R0, pins facing west, 2 um halo
   * - East strip
     - 7.14
     - Egress register, credit input register, buffers of the egress pins

The eight link banks stand in one column of 8 x 42 = 336 um, and each data
column holds four banks of 84 um, also 336 um. The flow leaves 0.144 um (three
M4 tracks) between stacked banks: each bank's lowest pin sits 0.048 um above
its edge, and abutted banks left one M4 spacing violation at every abutment
once routed (13 in run t5). With their halos they take
340 um of the 350 um core height. The partitions take 4 x 72 + 3 x 10 =
318 um, leaving 16 um at each end for the ring and clock routes. The channels
between partitions are 10 um, 37 rows (9.99 um), so rounding to the row grid
cannot take them past the 12 um limit. They carry only the ring and the top's
rails.

.. code-block:: text

          west                                                          east
     +----+-----------+---------+----+---------+--------+---------+-----+
     |    |   P3      |         | L7 | D6  MY  |        | D7  R0  |     |
     | M  +-----------+  west   | .. +---------+ spine  +---------+  e  |
     | A  |   P2      | channel | .. | D4  MY  | lanes  | D5  R0  |  g  |
     | C  +-----------+  arb    | .. +---------+ write  +---------+  r  |
     |    |   P1      |  free   | .. | D2  MY  | regs   | D3  R0  |  e  |
     | p  +-----------+  link   | .. +---------+ read   +---------+  s  |
     | i  |   P0      |  ring   | L0 | D0  MY  | xbar   | D1  R0  |  s  |
     | n  |           |         |    |         |        |         |     |
     +----+-----------+---------+----+---------+--------+---------+-----+
        south: ring and test pins, clk_core pin at mid-south

Figure 1. Column plan of ``itm_top``, drawn by hand from the column table
above. It is not taken from a layout.

The flow shares the width that the partitions, the link column and the data
columns leave among the west channel, the spine and the east strip at 49%,
42% and 9%, which gives 28.17, 24.21 and 4.82 um at the frozen outline. Up to
run t10 the shares were 40%, 42% and 18%. The channel then held 41% of its
area in cells and the east strip 7%, and the placer spread about 550 of the
link controller's registers from the channel through the gaps between the
partitions into the MAC strip. Placement blockages now close the gaps to
cells, as the plan above intends.

The west channel sits against the partitions' east pins because the dequeue
loop runs there, and the link bank pins face it. The data banks' pins face the
spine from both sides. M6 is the only horizontal signal layer free over the
macros (they block M1 to M4, and M5 and M7 are vertical), so every east-west
signal crosses the bank columns on M6. Over the west data column about 1,085
wires cross: the four partitions' 1,024 write data bits to the lane registers,
about 24 bank choices and word addresses, 12 read address bits and 25 egress
metadata bits. The column is 336 um high, 5,250 M6 tracks, and the top's M6
straps over the macros at twice the stock pitch (10.8 um) leave about 4,800, so
the crossings use 23%. Over the east data column the 281 egress bits and the
credit cross, 6% of the tracks.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - West
     - ``mac0_`` to ``mac3_``, ``div_start_out``
     - 1,081
     - Each port's 270 pins beside its partition, on M4, one per 5.6 tracks
   * - East
     - ``egr_*``
     - 282
     - Centred on the east edge, on M4
   * - South
     - ``clk_core``, ``clk_ring``, ``scan_clk``, resets, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``ring_*``
     - 41
     - ``clk_core`` at mid-south, on M5

The clock enters at mid-south and runs up the spine and the west channel, with
a branch across the west channel to each partition's clock pin.

Power
-----

The partition has its grid up to M6, with M1 and M2 rails along the rows, M5
and M6 straps at the stock pitch of 5.4 um, and its power pins on the M6
straps. The top uses the same rails in its own areas, M5 straps at 2.7 um so
that the rows ending beside an SRAM column stay close to a via stack, M6
straps at 10.8 um, a macro grid that joins the SRAMs' M4 rails from M5 with a
halo of half the rows' halo, and M7 straps over the whole core that join the
partitions' M6 pins. M8 and M9 carry power only and run to the die's edges.
They are fed from the flip-chip bumps given as ``power.sources``. The hand-off
gives no bump pitch, so the pattern assumes a full-area array at 25 um with VDD and VSS
in a checkerboard, a bump of each rail every 50 um along rows and columns,
with its columns over the M9 strap pairs. Signals stay at or below M6 in the
partition and M7 at the top.

The static IR-drop limit of 2.5% per rail is shared between the levels, since
their drops add. At 0.63 V the partition may drop 0.8%, 5.0 mV, from its M6
pins to any cell, and the top 1.7%, 10.7 mV, from the bumps to its own cells,
its macros and the partition pins, 15.8 mV in all.

.. list-table:: SRAM power counted in the IR analysis
   :header-rows: 1

   * - Macro
     - Each
     - Count
     - Total
     - Current at 0.63 V
   * - ``fakeram7_256x256``
     - 2.5 mW
     - 8
     - 20.0 mW
     - 31.7 mA
   * - ``fakeram7_256x32``
     - 0.8 mW
     - 8
     - 6.4 mW
     - 10.2 mA

The logic's power comes from the activity of the workload run. A data column
draws about 16 mA through 336 um of macros, which is why its M6 straps are
kept even though they take about 9% of the crossing tracks.

Verification
------------

The self-checking top-level testbench is written from this specification and
the Leech-ITM interface, with a transaction-level reference model. Each
partition is tested where it stands, in the top's bench, and all four copies
are exercised.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Bench r2
   * - ``workload``
     - Every port at line rate with mixed classes and packet lengths, over at
       least 4,000 core cycles
     - ``FIGURE ingress_cells_per_kcycle`` = 2,000 and
       ``FIGURE egress_cells_per_kcycle`` = 1,000, ``macN_ready`` never falls
       in steady state, every cell checked by the reference model. Gives the
       activity for power
     - pass
   * - ``one_class``
     - One class per port at line rate, with the slice not oversubscribed
     - No drops, each single-class queue granted at its port's line rate
     - pass
   * - ``strict``
     - Strict-priority traffic on every port, then queue 7 on one port and
       queue 6 on two others, both ways round
     - Queues 7 and 6 served before the others, within and across ports, and
       the two ports at queue 6 sharing their cycles about equally
     - pass
   * - ``resets``
     - Each reset alone and both together at their minimum lengths, in
       mid-traffic, from a random start state, in each cycle of a transfer
       between clocks
     - Behaviour in reset, the edge at which ``macN_ready`` falls, an access
       in the first cycle after each reset, all divider outputs rising on the
       MAC's edge
     - pass
   * - ``framing``
     - Jumbo frames over the threshold, missing ends and starts, bad byte
       counts, class-map writes in mid-packet
     - Every packet at the egress has an end, ``free_cells`` never reaches
       zero, queue latched on the start cell
     - pass
   * - ``parity``
     - Errors injected through the SRAM model on refill and free-list reads
     - Failed queue, ``LOST_CELLS``, ``LIST_STATUS``, no bad pointer used
     - pass
   * - ``credits``
     - Limit changed under traffic, credits exhausted, extra credits, core
       reset with credits outstanding
     - Never more than ``CREDIT_LIMIT`` outstanding, ``CREDIT_ERRORS``, no
       old credit after reset
     - pass
   * - ``banks``
     - Free pointers concentrated in two or three banks, long runs of
       dequeues from one bank, back-to-back grants under full write load,
       then the workload twice more from a core reset, with its traffic drawn
       from seeds 12 and 44
     - Cell order in every queue, no bank read and written in one cycle, no
       lost freed pointer, and ``macN_ready`` never falls in the steady state
       of either workload
     - pass
   * - ``race``
     - Write responses at each offset from 0 to 5 cycles around grants of a
       queue's last cells
     - Direct enqueue and slot order, no lost or reordered cell
     - pass
   * - ``ring``
     - Every register on every node, discarded requests before a ring reset,
       a core reset and both, ring reset mid-frame, accesses during
       core reset, overlapping requests
     - Register behaviour and status codes, counters with each event select,
       ``RING_STATUS`` through each reset
     - pass
   * - ``drr``
     - Quanta set differently on queues and on ports. Rounds of cells of any
       length in the queues of all four ports at once, 40 with quanta drawn
       from 0 to 255 and, from another core reset, 16 with every quantum below
       a cell (every third set of a port's quanta of 0 and 1 alone). Every
       port gets new quanta in the first round, and one port in each later
       round, in turn. One port alone at line
       rate on two and on six queues, at the reset quanta and at quanta below a
       cell, with a backlog. Six backlogged queues of one port with quanta
       below a cell, of 1 beside larger ones, and of 0. Then four backlogged
       ports, one class each, under seven sets of ``PORT_QUANTUM``, the last
       with short packets of cells of any length on two ports. Last, a queue
       with a quantum of 255 fed a cell every sixth cycle, so that it keeps
       credit far above its quantum, beside two backlogged queues with
       quanta of 32. From two more core resets, cells of 0 and of 33 to 63
       bytes, which carry an error: a 63-byte cell at the reset quanta,
       queues with quanta of 40 and 10 holding 120 cells of 32 and of 63
       bytes, and 8 rounds in which a quarter of the cells carry such counts
     - Every cell of the rounds in the order of the turn rule, with a turn
       and deficits kept for each port. Shares within a
       quantum of the weights, a port's share capped at half.
       The port alone sends exactly one cell every other cycle. Each queue's
       bytes within 3 scaled quanta plus 31 bytes, plus its share of 186 bytes,
       of its share of the total, and none for a quantum of 0 beside nonzero
       ones. Each port's byte share within the rule's tolerance of the
       water-filled share of the quanta, with no idle egress cycle. One cell
       per turn of a backlogged queue with a quantum of 32 beside the queue
       that keeps its credit. The 63-byte cell's debt of 62 carried into its
       queue's next turn, a byte share of 0.2 within 94 bytes of the total
       (the bound that the range of a deficit gives) for quanta of 40 and 10,
       and the rounds with long cells in the turn order, turns of two laps
       among them
     - pass

All eleven runs pass in bench r2, 88 of 88 over seeds 2 to 9, and the workload
measures 2,000 cells in and 1,000 cells out per 1,000 core cycles. Bench r1
passed seven of them, and its four faults are described with the changes they
led to (port arbiter, bank pointer step, ring inputs and link-write queues).
The runs are on RTL only. Gate-level runs have not been made, and no run forces
free pointers into chosen banks, so no run of this bench reaches the worst case
of the link-write queues. ``scripts/sim_link_worst.sh`` drives it into the link
controller alone (see Link-write queues).

The mutant check caught 20 of 30 mutants in the general draw and 16 of 20 in
the control logic on its first run. Checks aimed at the survivors (exact
counters after drains and resets, every writable register written and read
back, stray credits, short ring frames, small MAX_PKT_CELLS, deficits above
128, and a core reset at each offset into a ring write in the handshake run)
raised that to 27 of 30 and 19 of 20, against bars of 26 and 14. Of the
survivors, forwarding from the partitions' ``lw_`` pins (now from the input
stage) cannot be reached under the specified timing, as the protocol model
also found, and the divider
bypass is used only with ``test_mode`` high, which no bench run sets. The
top now catches 27 of 30 and 20 of 20. The partition's own draw caught 24 of
30 until two checks were added: each queue's admission threshold with its own
SHIFT in the ``framing`` run, and a queue emptied between two turns that may
not keep its credit in the ``drr`` run. With the scheduler as it stands, the
draw catches 26 of 30 and 18 of 20, at the bar of 26. Its one survivor in
``port_sched`` sets a low bit beside the highest one in the scale's one-hot
level, and the scale reads the highest bit first, so no output changes. The
other three survivors are older and change no pin in any run (a statistics
sum that is always zero when read, a stale sum cleared before any counter can
be read after a reset, and a ring wait state that the specified clocks never
reach). The partition's clk_half inverted lowers ``macN_ready`` at edge 3 of a
core reset in one phase of clk_half, one edge before the interface allows
(Resets), and the bench catches it in 6 of its 12 runs (mutant half r2).
From p6 on the partition's draw leaves six survivors and the top's three; the
README gives the reasoning for each, which for the ring-node timer and the
ring wait state rests on a count of cycles, not a proof.

From t11 on the top's draw also held bit 0 of the allocator's count of bank 6
inverted, which the twelve runs did not catch. The two seeded workloads at the
end of ``banks`` caught it from the mutant check's start only (mutant alloc
r2). In every run the bench now counts the cells in use in each data bank from
the writes and reads that the data bank models see, clears the counts on a core
reset, and holds each bank choice to the preference rule under Write lanes and
allocation while the bank still has fresh cells. The mutant then fails 9 of the
12 runs, and ``banks`` fails from every one of 60 starts (mutant alloc r3). The
allocator's count register itself is held only by its proof.

Two small Murphi models check the buffer-manager protocol, and ``make model``
runs them outside CI. One has the messages (allocate, write response, link
write, refill read, dequeue, free), each delivered after any delay. The other
has the enqueue and dequeue pipelines cycle by cycle, with the link-write
queues, forwarding and the watermark stall. Both use ports 0 and 2 with one
queue each, 2 banks, a prefetch of one pointer per bank, and a head queue of 2
slots with two interleaved lists. They check that every cell is in exactly one
place, that each queue keeps its order and that nothing deadlocks.

.. list-table:: Protocol models (model r1)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - messages
     - 122,924
     - 4 s
     - No error found
   * - pipeline
     - 123,983
     - 10 s
     - No error found

Banks hold 2 cells rather than the planned 3, because at 3 cells both models
ran past five minutes. A free list therefore never holds two cells, and a freed
cell never meets a free-list read in flight. That case is covered by the proof
and the directed simulation under Free lists. The pipeline model sets the watermark to 0 so that
so few cells still reach the stall, and its allocator does not avoid the bank
read in the write cycle, which two banks cannot do for two lanes. It keeps one
searched queue per bank and stalls on that queue alone. The forecast, the
spill queue and the history registers act only when a bank queue nears 8
entries, which two banks of two cells never reach, so they are covered by
``scripts/sim_link_worst.sh`` and the assertion ``refill_not_spilled``
instead. Both leave out admission, credits, parity errors, reset, the ring,
statistics and cell data other than the cell's identity. The counterexamples met while the models
were written are rules under Queues and Free lists, and the ``race`` run
covers offsets around the grant. With forwarding from the link-write queue
removed, the pipeline model fails after 42,199 states.

The project's own scripts are listed below. Each was seen to fail once on a
bad input, as the table says. Their results on the final layouts are in the
README and runs/.

.. list-table:: Project scripts
   :header-rows: 1

   * - Script
     - Checks
     - Status
   * - ``scripts/sim_divider.sh``
     - Verilator from random start states and reset release phases. The ten
       divider outputs and a model of the MAC's copy rise on one clk_core edge
       and stay equal
     - Passes on 4 seeds. Fails when the start of partition 3 is delayed by
       one cycle
   * - ``scripts/sim_fourstate.sh``
     - Icarus on the RTL as Yosys reads it. No control output is unknown after
       the reset stretch
     - Passes
   * - ``scripts/sim_link_worst.sh``
     - Verilator on ``top_link_ctrl`` with every link write and push of the
       hold window sent to one bank while it is read in every cycle. No
       assertion failure, bank queue within 8 and spill queue within 20, no
       lost write, every refill returns the newest word
     - Passes at the design's depths (DR-22). Fails on copies whose forecast
       never sets the hold or leaves out the spill queue's move
       (``no_overflow``) and on copies whose refills skip the history
       registers or only the first of them (stale word), all run by ``make
       sim-link-worst``
   * - ``scripts/sim_scan.sh``
     - Traces every chain of a level's database (through the partitions at
       the top) and shifts a pseudo-random sequence through all chains at
       once in Verilator, at each chain's traced length and polarity
     - Fails on a chain with two registers swapped (``make
       sim-scan-refuses``, in CI), on a database without chains and on a
       missing tool or file
   * - ``scripts/flat_timing.tcl``
     - OpenSTA on both levels' final netlists and SPEFs, one session for each
       mode and corner, with the partitions' divided clocks from
       ``scripts/flat_clocks.sdc``. Setup at SS, hold at SS and FF, the
       report of every path between ratio domains with its edge pair and
       exceptions, and the partition pins against the abstract-based run
     - Fails with the flat clocks left out (13,104 registers without a
       clock) and on a missing SPEF
   * - ``scripts/clock_insertion.tcl``
     - Insertion from the clk_core pin to every clk_core flop and SRAM clock
       pin (595 ps) and to every divided-clock flop (714 ps), and the skew
       of each domain across both levels (100 ps), at SS
     - Fails on a top without a clock tree
   * - ``scripts/check_targets.py``
     - SLVT share of each level and of the hierarchy (28%), utilization at
       global placement (58% and 52%), channels (12 um), outline ratio and
       long side, the partitions on the west edge, and the dequeue loop's
       register stages from the grant to the head slot (edge 5, bound 6)
     - Fails on a partition with 30% of its cells swapped to SLVT and on one
       with two extra stages on the ``lr_`` pins
   * - ``make formal``, ``scripts/sim_free_list.sh``
     - The free-list rule of DR-23 (see Free lists)
     - Fail on a copy whose list read can start into the collision
   * - ``scripts/sim_sched.sh``
     - Verilator on ``port_sched`` alone in 918 seeded runs, fed from
       modelled head queues with late entries, arrivals, quantum changes
       and core resets, and granted as the top grants, never at two edges in
       a row. In 306 of the runs 1% to 50% of the cells carry 0 or 33 to 63
       bytes. Its assertions hold, each candidate has its head entry and
       byte count as the edge saw them, every edge that saw an entry
       registers a candidate, queues 7 and 6 come first, and in rounds of
       cells that arrive together queues 0 to 5 follow the turn order of the
       interface (Dequeue loop), turns of two laps among them. A queue's
       parity failure is not modelled
     - Passes. Fails on copies that never charge a granted cell or that
       credit a passed-over queue twice (``make sim-sched-refuses``), and
       on the scheduler that judged a debt by its five low bits (its
       assertion in the runs with long cells, and the turn order in 152
       runs without it)
   * - ``scripts/check_floorplan.py``
     - Placed-level floorplan and scan targets (utilization, keep-outs, pin
       sides, macro orientation, chains, routing layers)
     - Passes on both levels, top utilization 52.9% at t1. Refuses a
       partition configured for M7

The four-state check starts after the reset stretch because before
``div_start`` the divided-clock flops are unknown in four-state simulation. The
dividers run from an undefined phase until their first start, and only the
start gives them a known one.
