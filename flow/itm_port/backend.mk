# Port partition settings from the clock tree on

# clock tree and repair
export PRE_CTS_TCL = $(ITM_FLOW)/scripts/pre_cts.tcl
# Gated and free branches are balanced by level. CTS_ARGS replaces the
# flow's own tree options, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ITM_FLOW)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ITM_FLOW)/scripts/pre_grt.tcl
