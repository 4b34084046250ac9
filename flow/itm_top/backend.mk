# Top level settings from the clock tree on

# clock tree and repair
export PRE_CTS_TCL = $(ITM_FLOW)/itm_top/pre_cts.tcl
# CTS_ARGS replaces the flow's own tree options, so they are repeated here.
# The tree builder builds only the local trees below the trunk's taps
# (clock_trunk.tcl adds -clk_nets). Clusters of up to 20 registers within
# 40 um, a BUFx24 root and BUFx16f beside BUFx12: on t8's placement, clusters
# of 30 within 80 um left registers at the far ends of long leaf nets up to
# 55 ps after their tap's mean, and the sinks spread from 472 to 548 ps
# against 474 to 520 ps (slow corner, estimated, after balancing).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
	-sink_clustering_max_diameter 40 -root_buf BUFx24_ASAP7_75t_L -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
# The partitions' registers follow their clk_core pin by these mean times
# (slow corner, the partition's own tree stage, flow/itm_port/backend.mk's
# tree): clock_balance.tcl balances the top's taps against the clk_core
# figure, and divided_align.tcl aligns the top's divided clocks with the
# others.
export ITM_PORT_CORE_OFFSET_PS = 202
export ITM_PORT_HALF_OFFSET_PS = 304
export ITM_PORT_QTR_OFFSET_PS = 292
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ITM_FLOW)/itm_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# M8 and M9 carry straps, and the platform gives them no resistance
export PRE_FINAL_REPORT_TCL = $(ITM_FLOW)/itm_top/layer_rc.tcl

# routing
# In run t5, rounds 6 to 64 of detailed routing (an hour of its 111 minutes)
# left the same 14 violations; 24 rounds end it sooner.
export DETAILED_ROUTE_END_ITERATION = 24
export PRE_GLOBAL_ROUTE_TCL = $(ITM_FLOW)/scripts/pre_grt.tcl
export ITM_CLOCK_LAYERS = M4-M7

# Timing repair works on the worst fifth of the failing endpoints, 300
# iterations at most. The link controller's forwarding search misses the
# period by about 390 ps at placement, and the repair ran past 15 minutes at
# the tree without converging.
export TNS_END_PERCENT = 20
export ITM_REPAIR_ITERATIONS = 300

# timing ECO on the routed database (eco.tcl): hold margin in ps
export ITM_ECO_HOLD_MARGIN = 10

# trunk taps are balanced to within this of the latest (clock_balance.tcl)
export ITM_TAP_TOLERANCE_PS = 10

# Data gates. ITM_GATE_TREE = script builds their trees in two levels
# (gate_tree.tcl) in place of the tree builder's; ITM_GATE_DELAY = tap puts
# their balancing delay ahead of the gate's tap buffer instead of the gate,
# and ITM_GATE_SPLIT = 1 gives each branch of a script tree a gate of its own.
# The fourth clock structure takes trial E of runs/gated_tree_r1.rst: gated
# branches of 64 to 106 ps at global route, within 6 ps of the tree stage,
# against 133 to 296 ps with the tree builder's trees below ICGx4 gates
# (estimated, from t13's placement).
export ITM_GATE_MASTER ?= ICGx8DC_ASAP7_75t_L
export ITM_GATE_TREE ?= script
export ITM_GATE_SPLIT ?= 1
export ITM_GATE_DELAY ?= tap
export ITM_GATE_LEAF_SIZE ?= 24
export ITM_GATE_BRANCH_SPAN ?= 60
