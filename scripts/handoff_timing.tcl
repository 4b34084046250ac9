# Liberty, abstract LEF or written constraints of a routed level at one corner

set corner $::env(ITM_CORNER)
define_corners $corner
foreach lib $::env(ITM_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ITM_ODB)
read_spef -corner $corner $::env(ITM_SPEF)

# Budgets count from the mean clock arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(ITM_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(ITM_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(ITM_SDC_OUT)
}

# write_timing_model adds the source latency to every arc
if {[info exists ::env(ITM_LIB)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -cell_name $::env(ITM_DESIGN) $::env(ITM_LIB)
  report_clock_min_period
}

if {[info exists ::env(ITM_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ITM_LEF)
}
