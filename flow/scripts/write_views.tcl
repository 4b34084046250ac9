# Timing view of the routed partition at one corner, and its LEF
#
# One corner is loaded per session: with several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top. The SDC
# is read without set_driving_cell (ITM_VIEW), since write_timing_model counts
# the clock port's driver into every arc.

set corner $::env(ITM_CORNER)
source $::env(PLATFORM_TCL)
define_corners $corner
set libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
foreach lib $::env($libs) {
  read_liberty -corner $corner $lib
}
read_db $::env(ITM_ODB)

set ::env(ITM_VIEW) 1
if {[info exists ::env(ITM_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ITM_SDC_CHECK)
source $::env(SET_RC_TCL)
if {[info exists ::env(ITM_SPEF)]} {
  read_spef -corner $corner $::env(ITM_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -cell_name $::env(DESIGN_NAME) $::env(ITM_LIB)
report_clock_min_period
if {[info exists ::env(ITM_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ITM_LEF)
}
