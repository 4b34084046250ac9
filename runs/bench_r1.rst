Bench runs r1 and r2: port arbiter, bank spread and ring reset
==============================================================

Run r1 was the first ``signoff run signoff/itm_top.toml --only design,bench``
on the full RTL. Seven of the eleven runs passed. The four misses, as the tool
printed them::

    fail run/test=workload: BENCH FAIL 6234000: macN_ready low in 2504 port-cycles of a steady-state window, first at cycle 1611
    fail run/test=one_class: BENCH FAIL 17536000: one class per port at line rate: port 1 got 1498 of 3000 egress cells
    fail run/test=resets: BENCH FAIL 5099000: ring response to node 3 address 0x03 carries address 0x00
    fail run/test=drr: BENCH FAIL 9572000: port quanta 96 and 32: byte ratio 0.99, expected 3

The port arbiter gave a new deficit round only to ports whose candidate was
valid in that one cycle, and a pending replenish made every port look in
credit for a cycle. A port whose candidate fell for a cycle after each grant
lost its rounds. The arbiter was rewritten: strict queues first, round-robin
among ports at one strict level, then ports in credit, with an out-of-credit
port still granted so no cycle idles, and a new round only when no backlogged
port is in credit.

Ready fell because ``wr_ready`` lost its promise of three banks with
prefetched pointers. A lane writes in alternate cycles and the bank pointer
stepped by one, so each port used only four of the eight banks. The free cells
collected on the lists of the other four, and a list refills a prefetch FIFO at
most every other cycle. The pointer now steps 1 and 2 in turn.

The ring head was still in reset for the two synchronizer cycles after
``rst_ring_n`` rose, so the first two bytes of a frame sent at once were lost.
The ring inputs now pass two flops without reset, so the head sees the reset
and the data from the same pin edge.

With the fixes, one hold of the link-write watermark still appeared in one
seed of the workload. The link-write queues went from 8 entries with a
watermark of 4 to 16 entries with a watermark of 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs passed
     - ingress_cells_per_kcycle
     - egress_cells_per_kcycle
   * - r1
     - 7 of 11
     - 1928
     - 1000
   * - r2
     - 11 of 11, and 88 of 88 over seeds 2 to 9
     - 2000
     - 1000

Not covered yet: no run forces free pointers into chosen banks, so the
worst case of the link-write queues is reached by reasoning only (see the
specification's free-list section), and gate-level runs have not been made.
