Placement runs: partition p1 and p2, top t1
===========================================

All figures are at global placement, slow corner, 5% derates and the
specification's setup uncertainty, read by ``flow/scripts/report_place.tcl``
(report ``timing_place.txt`` of each level).

Partition p1 showed six failing endpoints on the grant inputs::

    clk_core -25.928814 -145.7 6
    port u_sched 6 -25.928814 {grant_queue[1] -> u_sched.cand_bytes[1]$_DFF_P_/D}

The grant register stands in the top beside the partition's east pins, so the
top's side of ``grant_*`` was cut from 40% to 30% of the period, and the
partition's candidate logic gets the rest. Partition p2, on the RTL of the
first passing bench, placed with clk_core at +75 ps and no failing endpoint.

Top t1 missed by 413 ps::

    clk_core -413.062683 -235998.5 2690
    u_port_arb top 16 -413.062683 {u_port_arb.grant_queue[2]$_DFF_P_/QN -> u_port3/grant_queue[2]}
    u_free_list u_wr_xbar 2061 -196.599625 {u_free_list.prefetch_count[5]$_SDFF_PN0_/QN -> u_wr_xbar.g_bank[0].data_register[187]$_DFF_P_/D}
    u_free_list u_link_ctrl 396 -173.418060 {u_free_list.prefetch_count[5]$_SDFF_PN0_/QN -> u_link_ctrl.g_bank[7].u_link_bank.u_ram/wd_in[0]}
    u_link_ctrl top 29 -152.872833 {u_link_ctrl.lr_queue[0]$_DFF_P_/QN -> u_port2/lr_queue[0]}
    u_wr_alloc top 6 -86.929161 {u_wr_alloc.lane_ready[0]$_SDFF_PN0_/QN -> u_port0/wr_ready}

Each of these starts at one register that drives all four partitions or all
eight write registers across the 400 um of the die. The fix is in the RTL: a
grant and refill register per partition beside it, and the bank enables of
the write registers registered one stage earlier.

A second fault showed at the top: the partition abstract written by
``write_timing_model`` had no arc for ``mac_*``, ``mac_ready`` or
``free_cells``, because those ports were captured and launched by flops on
the partition's own ``clk_half``. The top's multicycles on those pins then
matched nothing and ``mac0_ready`` to ``mac3_ready`` were unconstrained. The
boundary registers of those ports move to ``clk_core`` with a ``clk_half``
phase enable, so the abstract times them against the partition's ``clk_core``
pin, as the architecture intends for DR-5.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - clk_core WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - Partition p1
     - not recorded
     - 4,980
     - -25.9
     - -0.146
     - 6
   * - Partition p2
     - 38,713
     - 4,955
     - +75.0
     - 0
     - 0
   * - Top t1
     - 48,109
     - 5,415 own, plus 25,153 of SRAM
     - -413.1
     - -236.0
     - 2,690
