Run t9: the top with the new RTL and clock trunk, stopped at global routing
===========================================================================

Run t9 is the first top run with the link controller of DR-22, the allocator
of DR-24, the clock trunk (``flow/itm_top/clock_trunk.tcl``,
``clock_balance.tcl``), the sequential Liberty without the clock gates'
``when`` conditions and the frozen outline. It used partition p8 (SIGNOFF
PASS) and flow commit bbb756f, in the working checkout on 7 threads. It was
stopped in global routing, since the overflow was not converging.

Synthesis gave 53,357 cells (8,373 flops, 31,513 um2), against 46,245 cells
and 30,551 um2 in t8.

Placement
---------

About 580 registers were placed west of x = 100 um, away from the west
channel: 384 in the MAC strip west of the partitions, next to the 1,081 MAC
port buffers, and 194 in the gaps between the partitions. Nearly all belong
to the link controller's new spill queue::

    u_link_ctrl.spill_word      374
    u_link_ctrl.spill_address   148

At placement, with ideal clocks, the worst paths were the spill queue's
entries (-126 ps, its shift control fans out to about 700 flops) and the
refill word (-75 ps, ``first_ptr`` through the compare with the bank queue
and history entries to ``lr_word``).

Tree stage
----------

The trunk's taps on t9's own placement (slow corner, estimated wires)::

    clock_balance: target 557.8 ps
    clock_balance: 77 delay buffers, tap means 548.4 to 563.6 ps
    clock_balance: target 557.8 ps, sinks 497.5 to 625.9 ps

The west channel's taps spread widely (west_2 from 425 to 553 ps, west_3
from 481 to 604 ps before balancing), since their registers reach from the
west channel into the MAC strip and the gaps. The spine's north tap set the
target. On t8's placement the same scripts had given 474 to 520 ps
(runs/clock_trunk_r1.rst).

Setup repair after the tree ended at -70.9 ps on 69 endpoints
(``u_link_ctrl.lr_word``). Hold repair at FF put in 10,908 buffers in func and
4,300 in shift. The largest share is at the data banks' write inputs: a data
bank hangs on the net above the nearest free-tree leaf, and at FF that net
came after the bank's gated write-data registers (bank 0: the SRAM's clock at
353 ps against 310 ps at its data register, estimated), where the plan wants
it about 40 ps before. The taps are balanced at the slow corner only, and the
delay buffers, the SLVT trunk and the gates' trees scale differently at FF.

Global routing
--------------

Overflow after the congestion iterations (GCells over capacity, and the sum of
the overflow)::

    iteration  5: 9,105 GCells, 9,572
    iteration 10: 1,092 GCells, 1,253
    iteration 15: 1,015 GCells, 1,085

Of the 1,015 GCells at iteration 15, 530 lie in the west channel at x 100 to
150 um and y 100 to 200 um, beside partition 1's east edge and link banks 2 to
4, and 408 in the spine at x 200 to 225 um, y 100 to 200 um, among the read
crossbar's ``read_data`` and ``selected`` nets. The run was stopped there.

What follows
------------

- Restructure the link controller's spill queue and refill search for
  900 MHz (in hand), and keep its registers near the link banks.
- Choose each SRAM's clock tap against both corners.
- Balance the taps at FF as well as at SS, or compose every branch's delay
  of the same cells.
- Relieve the west channel and the spine at y 100 to 200 um before routing
  again.

Not run: detailed routing, sign-off and the own checks on t9.

Run t10, read after global routing
----------------------------------

Run t10 (flow at da35f67, RTL at 9d4f3e6) reached no overflow after 30
iterations of global routing (64 minutes). With global-route parasitics its
worst setup path, read from ``5_1_grt.odb`` after that stage's repair
(slow corner)::

    Startpoint: u_wr_alloc.wr_resp_ptr[3]$_DFF_P_
    Endpoint: u_port0 (rising edge-triggered flip-flop clocked by clk_core)
      2   13.04   32.66  121.32  371.94 ^ clock_hub_north/Y (BUFx24_ASAP7_75t_SL)
      5   34.71   34.65   81.05  481.27 ^ clock_hub_north_spine/Y (BUFx24_ASAP7_75t_SL)
                  23.68    2.10  670.25 ^ u_wr_alloc.wr_resp_ptr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      2  157.14   35.95   34.03  846.88 ^ place17324/Y (BUFx16f_ASAP7_75t_SL)
                3219.18 1070.80 1917.68 ^ u_port0/wr_resp_ptr[3] (itm_port)
                                -559.58   slack (VIOLATED)

Two causes show. The allocator's register sits in the north spine and drives
partition 0's pin at the south end through one net of 157 fF, with 1,071 ps of
wire and a 3.2 ns slew, which the repair at global routing left unbuffered.
And the north spine's trunk is much slower with global routes than with
placement estimates: the north half hub's net took 121 ps and the north spine
hub's 81 ps, and that register's clock came at 670 ps against about 540 ps at
the tree stage. The trunk's nets need routes fixed on the upper layers (a
non-default rule or a layer range of their own), and the nets from the top
to the partitions' pins need buffering before routing. t10 was not routed
further before the stop.
