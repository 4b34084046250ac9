# Hold repair at the fast corner alone, after the tree, in the mode whose
# SDC is ITM_SDC (func, then shift)
#
# Loaded with the slow corner as well, the divided clocks take the slow
# latency up to their divider, and the repair chases misses that the fast
# corner does not have.

source $::env(PLATFORM_TCL)
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ITM_ODB)
set ::clock_tree_built 1
read_sdc $::env(ITM_SDC)
source $::env(SET_RC_TCL)
source $::env(ITM_FLOW)/scripts/pre_cts.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(ITM_OUT)
