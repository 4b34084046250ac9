{
  "top": "itm_port",
  "files": [
    "rtl/itm_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clk_div.sv",
    "rtl/port_ingress.sv",
    "rtl/port_admit.sv",
    "rtl/port_retime.sv",
    "rtl/port_queues.sv",
    "rtl/port_sched.sv",
    "rtl/port_stats.sv",
    "rtl/port_regs.sv",
    "rtl/port_ring_node.sv",
    "rtl/itm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "itm_top_tb",
    "files": [
      "rtl/top_clk_rst.sv",
      "rtl/top_wr_alloc.sv",
      "rtl/top_wr_xbar.sv",
      "rtl/top_free_list.sv",
      "rtl/top_link_queue.sv",
      "rtl/top_link_ctrl.sv",
      "rtl/top_port_arb.sv",
      "rtl/top_rd_xbar.sv",
      "rtl/top_ring_head.sv",
      "rtl/top_regs.sv",
      "rtl/data_bank.sv",
      "rtl/link_bank.sv",
      "rtl/itm_top.sv",
      "tb/itm_tb_pkg.sv",
      "tb/itm_ref_model.sv",
      "tb/itm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=one_class",
      "+test=strict",
      "+test=resets",
      "+test=framing",
      "+test=parity",
      "+test=credits",
      "+test=banks",
      "+test=race",
      "+test=ring",
      "+test=drr",
      "+test=handshake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/itm_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/itm_port/config.mk",
    "sdc": [
      "flow/sdc/itm_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}