# Top level settings from the clock tree on

# clock tree and repair
export PRE_CTS_TCL = $(ITM_FLOW)/itm_top/pre_cts.tcl
# Gated and free branches are balanced by level. CTS_ARGS replaces the
# flow's own tree options, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ITM_FLOW)/itm_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# M8 and M9 carry straps, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(ITM_FLOW)/itm_top/layer_rc.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ITM_FLOW)/scripts/pre_grt.tcl

# Timing repair works on the worst fifth of the failing endpoints, 300
# iterations at most. The link controller's forwarding search misses the
# period by about 390 ps at placement, and the repair ran past 15 minutes at
# the tree without converging.
export TNS_END_PERCENT = 20
export ITM_REPAIR_ITERATIONS = 300
