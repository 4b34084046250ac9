# Port partition settings from the clock tree on

# clock tree and repair
export PRE_CTS_TCL = $(ITM_FLOW)/scripts/pre_cts.tcl
# Gated and free branches are balanced by level. CTS_ARGS replaces the
# flow's own tree options, so they are repeated here. SLVT tree buffers took
# the clk_core registers' mean from 233 to 209 ps after the pin (slow corner,
# estimated, on the placement of p7), and the top's whole tree is balanced
# to the partition's.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ITM_FLOW)/scripts/post_cts.tcl
# Flat timing has read a block's hold 4 to 6 ps worse than the block alone,
# and p7 signed off with 4.2 ps, so the block keeps more margin.
export HOLD_SLACK_MARGIN = 25
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ITM_FLOW)/scripts/pre_grt.tcl
export ITM_CLOCK_LAYERS = M4-M6
