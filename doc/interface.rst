Leech-ITM interface
===================

This page defines what is seen at the pins of the slice (``itm_top``) and of the
port partition (``itm_port``), cycle by cycle, and the registers that the
register ring reaches. It is written so that a testbench can be built from it
alone. Where two requests can meet on one address or resource, the outcome is
stated. The plan behind it is in the Leech-ITM specification.

Edges are counted on ``clk_core`` unless a port says otherwise. "Registered
output" means the pin is driven straight from a flop of the named clock.
"Sampled at edge e" means a flop of the named clock captures the pin at edge e.

Clocks and the divider start
----------------------------

``clk_half`` and ``clk_qtr`` are made from ``clk_core`` by a /2 and a /4
divider in the top and in each partition. Each divider is started by the
one-cycle pulse ``div_start``. At the ``clk_core`` edge that samples
``div_start`` high, every divider output rises. From then on ``clk_half`` rises
on every second and ``clk_qtr`` on every fourth ``clk_core`` edge, counted from
that edge, with a 50% duty cycle. Before its first ``div_start`` a divider runs
from an undefined phase.

The top issues ``div_start`` once after each release of ``rst_core_n`` (see
Resets). The pulse reaches the top's own divider, the four partitions'
``div_start`` pins and the west-edge output ``div_start_out`` after the same
number of registers, so all ten divider outputs, and a MAC divider that samples
``div_start_out`` at its own ``clk_core`` edge, rise on the same edge. The
pulse is high in the cycle that ends at edge 11 of the core reset sequence
(see Resets), and the dividers rise at edge 11.

In the ``shift`` mode (``test_mode`` = 1) every divider is bypassed and every
flop of the slice is clocked by ``scan_clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 900 MHz master clock, mid-south
   * - ``clk_ring``
     - in
     - 1
     -
     - 125 MHz ring clock, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock, used only when ``test_mode`` = 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Resets every flop on ``clk_core``,
       ``clk_half`` and ``clk_qtr``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low. Resets the ring head and nodes on
       ``clk_ring``, and ``RING_STATUS`` keeps its count
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` on every flop and bypasses the dividers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``scan_clk``
     - Scan chain ends
   * - ``macN_valid``, N = 0..3
     - in
     - 1
     - ``clk_half``
     - MAC port N offers a cell
   * - ``macN_data[255:0]``
     - in
     - 256
     - ``clk_half``
     - Cell data, byte 0 in bits 7:0
   * - ``macN_sop``, ``macN_eop``
     - in
     - 1 each
     - ``clk_half``
     - The cell starts or ends a packet (both for a one-cell packet)
   * - ``macN_class[3:0]``
     - in
     - 4
     - ``clk_half``
     - Traffic class, read only on the start cell
   * - ``macN_bytes[5:0]``
     - in
     - 6
     - ``clk_half``
     - Valid bytes in the cell, 1 to 32; 32 on every cell but the end cell
   * - ``macN_ready``
     - out
     - 1
     - ``clk_half``
     - Registered. The slice takes the cell at a ``clk_half`` edge where
       ``macN_valid`` and ``macN_ready`` are both high. Outside a core reset,
       ``macN_ready`` falls only at the ``clk_half`` edge after one that took a
       cell or raised ``macN_ready``
   * - ``div_start_out``
     - out
     - 1
     - ``clk_core``
     - Registered copy of the divider start for the MAC's divider
   * - ``egr_valid``
     - out
     - 1
     - ``clk_core``
     - Registered. One cell on the egress bus in this cycle
   * - ``egr_data[255:0]``
     - out
     - 256
     - ``clk_core``
     - Cell data
   * - ``egr_meta[23:0]``
     - out
     - 24
     - ``clk_core``
     - Cell metadata, see below
   * - ``egr_credit``
     - in
     - 1
     - ``clk_core``
     - One credit returned by the scheduler per cycle in which it is high
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 1, 8
     - ``clk_ring``
     - Ring request bytes from the host
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 1, 8
     - ``clk_ring``
     - Registered. Ring response bytes to the host

Egress metadata
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``port``
     - Source port of the cell
   * - 4:2
     - ``queue``
     - Queue of the cell within its port
   * - 5
     - ``sop``
     - First cell of a packet
   * - 6
     - ``eop``
     - Last cell of a packet
   * - 7
     - ``err``
     - The packet was cut short or broken (see Admission), or this cell's
       link word failed parity
   * - 13:8
     - ``bytes``
     - Valid bytes in the cell, 1 to 32. A bad byte count is kept as given
       (see Admission)
   * - 17:14
     - ``class``
     - Traffic class of the packet, as given on its start cell
   * - 22:18
     - ``seq``
     - Egress cell number modulo 32, 0 for the first cell after reset
   * - 23
     - ``parity``
     - Even parity over bits 22:0

Egress and credits
~~~~~~~~~~~~~~~~~~

The top counts cells granted and not yet credited back. It grants a cell only
while that count is below ``CREDIT_LIMIT``, so at most ``CREDIT_LIMIT`` cells
are outstanding. Every cell granted appears on the egress bus exactly 6 cycles
after its grant edge. ``egr_credit`` high in the cycle that ends at edge c
lowers the count by one from edge c, and a grant at edge c+1 can use that
credit. For example, the scheduler samples a cell granted at edge 0 at edge 7.
If it drives the credit from a flop at edge 8, the slice samples the credit at
edge 9 and can use it for a grant at edge 10. A credit sampled while the count
is zero is ignored and counted in ``CREDIT_ERRORS``, even at the edge of a
grant. A new ``CREDIT_LIMIT`` takes effect one cycle after it reaches the
arbiter, and a limit below the count stops grants until enough credits have
returned. The scheduler's buffer and credit logic for this slice must be reset
together with ``rst_core_n``, and no credit for a cell sent before a reset may
arrive after that reset ends, because the slice cannot tell an old credit from
a new one.

Port partition ports
--------------------

The partition is hardened once and placed four times, so it carries no strap.
Its write slot and its ring position come from the top. Every output below is
registered in the partition, and every input is driven by a register in the top.

The ``mac_*`` pins and ``free_cells`` change and are sampled only at clk_half
edges, as the table says. Inside the partition their registers are clk_core
flops that load only at the clk_core edges where clk_half rises, so the
partition's timing abstract relates them to its ``clk_core`` pin. Their
behaviour is the same as for clk_half registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock from the top (``scan_clk`` in the ``shift`` mode)
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - Synchronized core reset from the top, active low
   * - ``div_start``
     - in
     - 1
     - ``clk_core``
     - Divider start pulse
   * - ``clk_ring``, ``rst_ring_n``
     - in
     - 1 each
     - ``clk_ring``
     - Ring clock and synchronized ring reset from the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``scan_clk``
     - As at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - ``scan_clk``
     - Scan chain ends
   * - ``mac_*``
     - 
     - 
     - ``clk_half``
     - The same signals as one MAC port of the top
   * - ``free_cells[11:0]``
     - in
     - 12
     - ``clk_half``
     - Free cells in the shared buffer
   * - ``wr_slot``
     - in
     - 1
     - ``clk_core``
     - High in the cycle in which this partition may launch a write request
   * - ``wr_ready``
     - in
     - 1
     - ``clk_core``
     - High in a slot cycle if a request launched at the end of it will be
       accepted
   * - ``wr_valid``
     - out
     - 1
     - ``clk_core``
     - Write request, high for one cycle
   * - ``wr_data[255:0]``
     - out
     - 256
     - ``clk_core``
     - Cell data of the request
   * - ``wr_resp_valid``, ``wr_resp_ptr[10:0]``
     - in
     - 1, 11
     - ``clk_core``
     - Write response: the cell pointer that the request was written to
   * - ``lw_valid``, ``lw_addr[10:0]``, ``lw_word[24:0]``
     - out
     - 1, 11, 25
     - ``clk_core``
     - Link write: link word ``lw_word`` into the link word of cell
       ``lw_addr``
   * - ``cand_valid``, ``cand_queue[2:0]``, ``cand_bytes[5:0]``
     - out
     - 1, 3, 6
     - ``clk_core``
     - The partition's candidate for the next grant
   * - ``grant_valid``, ``grant_queue[2:0]``
     - in
     - 1, 3
     - ``clk_core``
     - Grant of the head cell of queue ``grant_queue``
   * - ``deq_valid``, ``deq_ptr[10:0]``, ``deq_queue[2:0]``,
       ``deq_meta[12:0]``, ``deq_refill``
     - out
     - 1, 11, 3, 13, 1
     - ``clk_core``
     - The granted cell, its metadata, and whether its link word must be read
   * - ``lr_valid``, ``lr_queue[2:0]``, ``lr_word[24:0]``, ``lr_perr``
     - in
     - 1, 3, 25, 1
     - ``clk_core``
     - Refill: the link word of a dequeued cell and its parity result
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 1, 8
     - ``clk_ring``
     - Ring bytes from the previous node (south edge)
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 1, 8
     - ``clk_ring``
     - Ring bytes to the next node (north edge)

Cell pointer, metadata and link word
------------------------------------

A cell pointer is 11 bits: the bank in bits 10:8 and the word in bits 7:0. A
cell's data word and link word have the same bank and word. Cell metadata is 13
bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``sop``
   * - 1
     - ``eop``
   * - 2
     - ``err``
   * - 8:3
     - ``bytes``
   * - 12:9
     - ``class``

The link word is 25 bits, stored in bits 24:0 of a link bank word (bits 31:25
are written as zero):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Pointer of the cell that the word describes
   * - 23:11
     - That cell's metadata
   * - 24
     - Even parity over bits 23:0

Queues are kept as four interleaved linked lists. The link word of the cell at
position k of a queue describes the cell at position k + 4. A dequeue therefore
reads the link word of the cell it removes, and the refills of one queue can
overlap. In a free list, the link word of a free cell describes the next free
cell of the same bank, with zero metadata.

Write path
----------

Ports 0 and 1 share write lane 0, ports 2 and 3 share write lane 1. The top
drives ``wr_slot`` high for ports 0 and 2 in one cycle and for ports 1 and 3 in
the next, alternating, from the first cycle after reset on.

1. In a cycle where ``wr_slot`` and ``wr_ready`` are both high and the
   partition holds an admitted cell, the partition raises ``wr_valid`` with
   ``wr_data`` at the edge that ends that cycle (edge e-1). ``wr_valid`` is
   high for that one cycle. A request launched in a cycle where ``wr_slot`` or
   ``wr_ready`` is low is ignored by the top, and the partition never launches
   one.
2. The top samples the request at edge e. It is never refused.
3. The top returns ``wr_resp_valid`` and ``wr_resp_ptr`` registered at edge
   e+1, so the partition samples the response at edge e+2. Responses come in
   the order of the requests, each exactly 3 cycles after its launch edge.
4. The top writes the data bank at edge e+2 or later, and never in a cycle in
   which that bank is read.

``wr_ready`` is a promise made one slot ahead. It is high only while at least
three banks hold prefetched free pointers after the allocations already
promised, and only while the top's link-write hold is low (see Freed cells). It
is low while the core is in reset and in the first 8 cycles
after.

On the response for queue q, with ``L`` cells of q not yet granted (after any
grant of q in the same cycle is taken away):

* If ``L`` < 4, the new cell takes the next slot of q's head queue directly and
  no link write is sent. The cell can be offered from the candidate
  registered two edges after its response is sampled, in every queue.
* Otherwise the partition sends ``lw_valid`` with ``lw_addr`` set to the cell
  four places before the new one (q's oldest tail pointer) and ``lw_word``
  describing the new cell, registered one cycle after the response is sampled.

Dequeue loop
------------

A partition offers one candidate per cycle: ``cand_queue`` and the byte count
of its head cell, from queues whose head-queue entry is present and not yet
granted. The candidate registered at an edge already counts a grant that was on
the ``grant_*`` pins in the cycle before that edge.

Within a partition, queue 7 and then queue 6 are offered by strict priority,
and queues 0 to 5 by deficit round-robin with the quanta in ``QUANTUM``, each
cell charged its byte count. Across the ports, the top serves candidates of
queue 7, then of queue 6, round-robin among the ports that offer the same
queue. The other candidates share the egress by deficit round-robin over the
ports with the quanta in ``PORT_QUANTUM``. A grant also needs a credit (see
Egress and credits) and the top's link-write hold low (see Freed cells).

In a partition, a queue of 0 to 5 takes its quantum when its turn starts, and
so does every queue with a head-queue entry that the turn passes over. The
queue is offered while its deficit, counting every cell granted before, is
above zero, and then the turn moves on. A deficit is therefore never below
1 - b for the longest cell of b bytes (-31 with cells of 32 bytes or fewer,
-62 with the 63 bytes that a cell with an error can carry), and a debt is
carried into the queue's next turn. If the turn passes every queue with a
head-queue entry and none is lifted above zero, it goes round again and each
of them takes its quantum again. A queue that runs empty loses
any credit but keeps its debt. A queue whose head-queue entry is late while
cells of it wait keeps its credit when the turn moves on, and takes no quantum
while its deficit is 512 or more. While every queue of 0 to 5 with a head-queue
entry has a quantum below 32, all quanta are doubled alike until the largest of
those reaches 32 or more, so the queues share the bytes in proportion to their
quanta for any value from 1 to 255. A queue whose quantum is 0 takes nothing
while a queue with a nonzero quantum has a head-queue entry, so it is offered
only when those have none, and queues whose quanta are all 0 share equally. A
queue can be offered from the first edge after its head-queue entry arrives,
in queues 0 to 5 when the turn reaches it. From then on the partition
registers a candidate at every edge while a queue holds a head-queue entry not
yet granted.

The port arbiter chooses among the ports that offer a candidate and were not
granted at the edge before:

1. A candidate of queue 7, round-robin among the ports at that level.
2. Otherwise a candidate of queue 6, round-robin among the ports at that
   level.
3. Otherwise a candidate of queues 0 to 5, from the port with the earliest
   finish time. Of ports with equal finish times, the first in round-robin
   order wins. A cycle with a candidate, a credit and no hold is never idle.

Each of the three levels has its own round-robin pointer. A grant at a level
moves that level's pointer to the port after the granted one and leaves the
other two pointers where they are. Grants of queues 7 and 6 are never charged.

The deficit round-robin across the ports is kept as a 23-bit finish time per
port. Finish times are compared modulo 2^23, so a is earlier than b when
(a - b) mod 2^23 is at least 2^22. A grant of queues 0 to 5 charges the port
``cand_bytes`` times its stride, which is 16,384 divided by the port's
``PORT_QUANTUM`` and rounded to the nearest integer. A quantum of 0 is served
as 1. The charge is added at the edge after the grant, when that port cannot
be granted. Each such grant also sets the virtual time V to the winner's
finish time, raised to its floor at that edge. At every edge, the finish time
of a port is raised to at least V - 524,288 (32 times 16,384) while the port
is backlogged, and to at least V - 16,384 while it is not, each floor rounded
down to a multiple of 1,024. A port is backlogged while it offers a candidate
of queues 0 to 5, and for 7 cycles after a grant of queues 0 to 5, so a port
whose candidate drops for a cycle while its refill is on the way is not
raised to the idle floor. A core reset sets every finish time and V to 0 and
every pointer to port 0.

With every port backlogged, the ports' shares of the bytes of queues 0 to 5
are therefore in proportion to their quanta. A port is granted at most every
other cycle, so a share above one half is capped at one half and the rest is
shared by the same rule. Such a port falls behind V and is held at its floor,
so it builds up no credit that it cannot use. For example, quanta of 255, 1,
1 and 1 give shares of 0.5, 0.167, 0.167 and 0.167. Since 16,384 is one
quantum's worth of bytes at any stride, an idle port saves at most about one
quantum and a backlogged one about 32. The strides, being at least 64, keep
each port's weight within 1/128 of its quantum. A new ``PORT_QUANTUM`` is in
the strides within 80 core cycles of its write, and every grant after that is
charged with it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - What is registered
   * - 0
     - top
     - ``grant_valid``, ``grant_queue``, from the candidates registered at
       edge -1
   * - 1
     - partition
     - Grant sampled; the head entry of the queue is removed
   * - 2
     - partition
     - ``deq_*`` outputs: the removed cell's pointer, queue and metadata, and
       ``deq_refill`` = 1 if the queue held more than 4 cells not yet granted
       before the grant, counting the responses sampled at edge -1 or
       earlier (a response sampled at edge 0 counts after the grant)
   * - 3
     - top
     - Link bank of ``deq_ptr`` samples the read address when ``deq_refill``
       is 1; the top registers the dequeued pointer
   * - 4
     - top
     - Link word read and parity checked; second register of the pointer
   * - 5
     - partition
     - ``lr_*`` sampled; the link word enters the head-queue slot reserved for
       it; the data bank of the dequeued cell samples its read address
   * - 6
     - top
     - ``egr_*`` registered

The top grants one port in a cycle at most, and never the same port at two
edges in a row. The head queue of each queue holds 4 slots. A slot is reserved
in order, by a refill when it is launched or by a direct enqueue, and is filled
when its link word or response arrives. Only a filled head slot can be granted,
so cells leave each queue in the order they were written.

A refill reads a link word whose write may still be on its way. The top returns
the newest value of that word, counting every link write that was on a
partition's ``lw_*`` pins at edge 2 or earlier. The link write that a refill
needs is sent at edge 0 or earlier.

A link word that fails parity returns ``lr_perr`` = 1. The partition then marks
that queue failed at edge 5 of the table above. A failed queue is never offered
again, drops every later cell, and its cells not yet granted are counted in
``LOST_CELLS`` until ``rst_core_n``. The bad pointer is never used or freed. A
grant made from a candidate registered before the failure, at edge 5 or
earlier, is still served. The cell whose link word failed leaves with ``err``
set, and up to three more cells of its queue can follow it on the egress bus
within 6 cycles. No other cell of the queue leaves after them, so the last of
them can leave its packet without an end cell.

Freed cells
-----------

A cell is freed when it is dequeued, after its link word has been read. The
freed pointer enters its bank's prefetch FIFO (four entries) if there is room,
and otherwise the head of its bank's free list, by a link write queued at that
bank. A bank's link-write queue takes link writes from the partitions and these
free-list writes. Dequeue reads have priority at the link bank. The top sets a
hold when a forecast of any bank's queue two edges ahead passes its 8 entries,
and keeps it until the writes already committed have left a shared spill queue
of 20 entries. While the hold is set, the top lowers ``wr_ready`` and holds back
all grants. When the hold register is loaded high at edge h, the grant
registers and ``wr_ready`` loaded at edge h+1 are the first it holds low, so
the last grant is at edge h and the last launch at edge h+1. When it is loaded
low at edge h, grants resume at edge h+1 and launches at edge h+2. A hold lasts
at most 24 cycles. No link write is lost, and every refill returns the newest
value of its word. The Leech-ITM specification, Link-write queues, derives the
worst case.

A freed pointer can meet a free-list read in flight at a prefetch FIFO with
one free entry. The freed pointer takes that entry and the result of the read
is dropped.

Resources shared by requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Write response of queue q and the grant of q's last cell, in one cycle
     - The grant is taken first. The new cell becomes q's head directly, with
       no link write
   * - Link write to word X and a refill or free-list read of X
     - The read returns the new word (forwarding), wherever the write is
   * - Both write lanes and one data bank
     - Never: the two lanes choose different banks in each cycle
   * - A write and a read of one data bank in one cycle
     - Never: the allocator avoids the bank read in the write cycle
   * - A freed pointer and a full prefetch FIFO
     - The pointer goes onto the bank's free list by a link write
   * - A freed pointer and a free-list read in flight, at a prefetch FIFO
       with one free entry
     - The freed pointer takes the entry, and the read's result is dropped
   * - Refill read, link write and free-list read at one link bank
     - Refill read first, then the oldest queued write, then the prefetch read
   * - Two ring requests
     - One at a time; a request that arrives while another is outstanding is
       discarded and counted in ``RING_STATUS``
   * - A ring access to a core register while ``rst_core_n`` is asserted
     - Status 2, with no register changed, if it meets the core reset (see
       Resets)
   * - A ring request soon after the previous response
     - The request counts as arriving while the previous one is outstanding if
       its first byte is sampled at ``ring_in_*`` up to 3 ``clk_ring`` edges
       after the edge that puts the response's first byte on ``ring_out_*``.
       From the fourth edge on it is taken
   * - Grants of two ports in one cycle
     - Never; the arbiter grants one port a cycle

Admission
---------

Every cell is checked on ``clk_half`` when it leaves ingress, and counted in
``QLEN`` if it is admitted. A packet's latest cell stays in ingress until the
next cell arrives, unless it ends the packet. Queue q accepts a cell while
``QLEN[q]`` (cells admitted and not yet dequeued) is below
``free_cells >> SHIFT[q]``. The queue of a packet is taken from ``CLASS_MAP`` on
its start cell and kept for the whole packet. A ``CLASS_MAP`` write applies to
start cells that leave the skid FIFO after it reaches the partition.

* A start cell that fails drops its whole packet.
* A later cell that fails, or the first cell beyond ``MAX_PKT_CELLS``, is stored
  as the packet's end with ``err`` set, and the rest of the packet is dropped.
* A start cell that arrives while a packet is open ends the open packet, whose
  latest cell is stored as the end with ``err`` set.
* A cell without ``sop`` while no packet is open is dropped and sets
  ``STATUS`` bit 8.
* A cell whose ``bytes`` is 0 or above 32, or below 32 without ``eop``, ends its
  packet in every case, and the packet's later cells are cells without start.
  The cell is stored with ``err`` set, or dropped if its packet is being
  dropped. Such a cell keeps its byte count as given, on the egress and in the
  byte counters.

Only a queue that fails on a link parity error can send a packet without an end
cell (see Dequeue loop). A failed queue drops every cell offered to it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length at the pin
     - What it does
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Resets every flop on ``clk_core``, ``clk_half`` and ``clk_qtr``. The
       top holds the internal reset until edge 25 of the core reset sequence
       below, 24 cycles after its synchronizer's output rises, and starts the
       dividers at edge 11, so that the divided domains see at least 4
       ``clk_qtr`` edges in reset. It lowers every ``macN_ready`` and
       ``wr_ready`` until after the reset (see below). Cells in the buffer and
       queues are lost. The ring keeps working. During a core reset, op 0 and
       3 and nodes 5 to 7 get status 3, and every other request status 2,
       including one already handed to ``clk_qtr`` when the reset begins.
       Status 2 means that no register changed. For a request to node 0 the
       reset ends at edge 25 of the core reset sequence. The request meets
       the reset if its last byte is sampled at ``ring_in_*`` more than one
       ``clk_ring`` cycle before that edge, and it is carried out if the byte
       is sampled after the edge, even if the request began during the reset.
       A last byte sampled less than one cycle before the edge can give
       either outcome. For node n from 1 to 4 the reset ends at edge 31 less
       2n ``clk_ring`` cycles, because the partition's ``clk_qtr`` side
       signals the end at edge 31 and its node takes the request 2n cycles
       after the top does
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - Resets the ring head and nodes on ``clk_ring``. A ring frame in flight
       is lost. A register access that a node had handed to ``clk_qtr``
       either completes or is abandoned, and a write takes effect at most
       once. The core domains keep working, and ``RING_STATUS`` keeps its
       count

Each reset is synchronized to its own clock inside the top. While a domain is
in reset, no port in front of it accepts a transfer: ``macN_ready`` is low,
``egr_valid`` is low, ``ring_out_valid`` is low and ``ring_in_*`` is ignored.
Counted from the edge at which the top's synchronizer first reads
``rst_core_n`` low (edge 0), ``egr_valid`` is low from edge 3. The reset does
not act on ``macN_ready`` before edge 4, and lowers it at the first ``clk_half``
edge from edge 4 on, which is edge 4 or 5. In silicon the same holds from edge 5,
so ``macN_ready`` falls at edge 5 or 6, because a partition's ``clk_half``
reset register that reads its ``rst_core_n`` pin at the edge where the pin
falls takes the old value there (see the Leech-ITM specification, Core reset).
The silicon figures are read from the RTL and the clocking, not simulated. A
cell taken up to the fall is lost with the buffer.
The first access after a reset ends may come in the first cycle after the
reset's stretch ends. ``rst_ring_n`` has no stretch, and a ring frame whose
first byte is at the first ``clk_ring`` edge after the pin rises is taken.

The core reset sequence counts ``clk_core`` edges from the edge at which the
top's synchronizer first reads ``rst_core_n`` high (edge 0), so the
synchronizer's output rises at edge 1. ``div_start_out`` and the partitions'
``div_start`` pins are high from edge 10 to edge 11, and every divider samples
``div_start`` high at edge 11. The partitions' ``rst_core_n`` pins rise at edge
25, and ``wr_ready`` stays low until edge 34 at the earliest. ``macN_ready`` can
first be high at edge 27 in RTL simulation and at edge 29 in silicon, where the
partitions' clk_half reset registers rise one clk_half cycle later (see the
Leech-ITM specification, Core reset).

After either reset, the side of a ring node's handshake that was reset raises
or answers no request until it has seen the other side's signal low once. An
access from before a reset is therefore never carried out after it.

Register ring
-------------

The ring carries frames of six bytes on ``clk_ring``, one byte per cycle with
``valid`` high for six cycles in a row. The host sends a request on
``ring_in_*`` and gets the response on ``ring_out_*``. The top forwards the
frame through the nodes of partitions 0, 1, 2 and 3 in that order and back.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:6
     - ``op``: 1 read, 2 write (0 and 3 are answered with status 3)
   * - 0
     - 5:3
     - ``node``: 0 the top, 1 to 4 partitions 0 to 3. A partition node takes
       a request whose ``node`` is 1 and passes the others on with ``node``
       lowered by one, so no node needs its number
   * - 0
     - 2:0
     - ``status``: 0 in a request; in a response 1 done, 2 core in reset,
       3 no such node, operation or register, 4 time-out
   * - 1
     - 7:0
     - Register address
   * - 2 to 5
     - 7:0
     - Data, most significant byte first, with the write data in a request

A response carries its request's ``op``, ``node`` and address. Its data bytes
are the read data of a done read and are free otherwise.

A node hands an access to ``clk_qtr`` through a four-phase request and
acknowledge between ``clk_ring`` and ``clk_qtr``, each side through a two-flop
synchronizer. A response leaves the top at most 64 ``clk_ring`` cycles after
its request entered, or it carries status 4. The time-out response leaves about
61 cycles after the request's first byte. ``ring_in_*`` pass two flops in the
top before the ring head, which adds 2 ``clk_ring`` cycles to every response.

Registers
~~~~~~~~~

Registers are 32 bits. Bits not listed read as zero and ignore writes. Counters
wrap and are cleared by a write of any value. A write to a read-only register
completes with status 1 and changes nothing, unless the table says that a write
clears it. All registers reset with ``rst_core_n``.

Partition registers (``node`` 1 to 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CLASS_MAP_LO``
     - RW
     - 0x006D2240
     - Queue of classes 0 to 7, 3 bits each, class 0 in bits 2:0
   * - 0x01
     - ``CLASS_MAP_HI``
     - RW
     - 0x00FF6B64
     - Queue of classes 8 to 15
   * - 0x02
     - ``SHIFT``
     - RW
     - 0x11111111
     - Threshold shift of each queue, 4 bits each (0 to 11), queue 0 in 3:0
   * - 0x03
     - ``QUANTUM``
     - RW
     - 0x40404040
     - Deficit round-robin quantum in bytes of queues 0 to 3, 8 bits each
   * - 0x04
     - ``QUANTUM_HI``
     - RW
     - 0x00004040
     - Quantum of queues 4 and 5
   * - 0x05
     - ``MAX_PKT_CELLS``
     - RW
     - 288
     - Longest packet in cells, 9 bits. With 0, each start cell that passes is
       stored as its packet's end with ``err`` set. A new value applies from
       the next cell, also in an open packet
   * - 0x06
     - ``STAT_SELECT``
     - RW
     - 0x0002C688
     - Event of counter k in bits 3k+2:3k: 0 enqueued cells, 1 dropped
       cells, 2 dequeued cells, 3 enqueued bytes, 4 dropped bytes, 5 dequeued
       bytes, 6 and 7 no event. The reset selects event k for counter k. All
       six fields exist at every ``STATS_PER_QUEUE``, and a field without a
       counter is stored and selects nothing
   * - 0x07
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0 queue failed; bit 8 a cell without start was dropped (sticky
       until a core reset)
   * - 0x08
     - ``LOST_CELLS``
     - RO
     - 0
     - Cells of failed queues
   * - 0x10 to 0x17
     - ``QLEN0`` to ``QLEN7``
     - RO
     - 0
     - Admitted cells not yet dequeued
   * - 0x40 + 8q + k
     - ``COUNT_q_k``
     - RO, write clears
     - 0
     - Counter k (0 to ``STATS_PER_QUEUE`` - 1) of queue q. An address with
       a larger k is answered with status 3

Top registers (``node`` 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``PORT_QUANTUM``
     - RW
     - 0x40404040
     - Deficit round-robin quantum of each port, which sets its share of the
       bytes of queues 0 to 5 (see Dequeue loop), port 0 in 7:0
   * - 0x01
     - ``CREDIT_LIMIT``
     - RW
     - 24
     - Cells that may be sent and not credited back, 6 bits
   * - 0x02
     - ``FREE_COUNT``
     - RO
     - 2048
     - Free cells
   * - 0x03
     - ``LIST_STATUS``
     - RO
     - 0
     - Bits 7:0 free list of bank abandoned after a parity error
   * - 0x04
     - ``OUTSTANDING``
     - RO
     - 0
     - Cells sent and not yet credited back
   * - 0x05
     - ``EGRESS_CELLS``
     - RO, write clears
     - 0
     - Cells sent on the egress bus
   * - 0x06
     - ``CREDIT_ERRORS``
     - RO, write clears
     - 0
     - Credits that arrived with no cell outstanding
   * - 0x07
     - ``RING_STATUS``
     - RO, write clears
     - 0
     - Ring requests discarded while another was outstanding. A ring reset
       leaves it unchanged. A request discarded up to about three ``clk_qtr``
       cycles before a core reset's stretch ends is counted after the reset
