Bench r3 and top synthesis t2: link-write queue depth
=====================================================

After bench r2 the link-write queues held 16 entries with a watermark of 6.
Top synthesis t2, with the per-partition pin registers, came out at 72,107
cells (64,727 logic cells), against the specification's plan of 36,000 cells
and the 1.5 times that a synthesized netlist may hold. A Yosys count of
``top_link_ctrl`` alone gave 19,523 generic cells at 8 entries and 39,021 at
16: each entry is written from three sources and searched for the newest
queued write of a refill's word.

The queues went back to 8 entries with a watermark of 5. Top synthesis t3
then gave 48,295 cells (43,687 logic cells, 7,288 flops).

Bench r3 on that RTL passed all 11 runs (ingress 2000, egress 1000 cells per
kcycle). Runs over seeds 2 to 13 of workload, one_class, banks, race, drr and
strict passed 71 of 72. The miss::

    seed 6 workload: BENCH FAIL 9129000: macN_ready low in 44 port-cycles of a steady-state window, first at cycle 6763

The same seed fails with a watermark of 6, so the hold of the link-write
queues is not its cause; the write-pointer promise (``wr_ready``) is the next
suspect. It is not diagnosed yet and stands as an open item. Neither depth
covers the worst case of the queues (DR-22 in the design review).
