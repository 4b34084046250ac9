# After the tree: divider taps, scan enable buffering, then the port budgets
# follow the built tree and setup is repaired

source $::env(ITM_FLOW)/scripts/divider_taps.tcl

# repair_design leaves nets under case analysis alone, and scan_en reaches
# every flop, so it is buffered with the case lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

set ::clock_tree_built 1
read_sdc $::env(ITM_SDC)
estimate_parasitics -placement

# Setup only. With both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, which showed
# 2,000 hold misses of up to 87 ps that the fast corner alone does not have.
# Hold is repaired in a session of its own (repair_hold.tcl).
repair_timing_helper -setup
detailed_placement
