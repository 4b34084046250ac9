# Port budgets follow the built tree: read the SDC again, then repair

set ::clock_tree_built 1
read_sdc $::env(ITM_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
