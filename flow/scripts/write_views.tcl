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

# The model's pin checks leave out the derate and the pins' slews: time them
# again from the partition's own paths (view_constraints.tcl), over the
# slew budgets ITM_VIEW_DATA_SLEW and ITM_VIEW_CLOCK_SLEW (ps), which the
# view then states as its pins' max_transition. ITM_VIEW_LATE_DERATE is the
# top's late derate, which the top applies to the view's delay arcs.
source [file join [file dirname [info script]] view_constraints.tcl]
set data_slew $::env(ITM_VIEW_DATA_SLEW)
set clock_slew $::env(ITM_VIEW_CLOCK_SLEW)
set shift {}
if {$corner eq "slow"} {
  set shift [view_constraints::output_shift [all_outputs] $clock_slew $::env(ITM_VIEW_LATE_DERATE)]
}
# single-cycle inputs of each clock, and the clk_half pins, which the
# constraints give two core cycles for setup (see the SDC)
set found [view_constraints::paths [get_ports {div_start wr_slot wr_ready wr_resp_* lr_* grant_*}] \
  clk_core 1 $data_slew $clock_slew]
set found [dict merge $found [view_constraints::paths \
  [get_ports {mac_valid mac_data* mac_sop mac_eop mac_class* mac_bytes* free_cells*}] \
  clk_core 2 $data_slew $clock_slew]]
set found [dict merge $found [view_constraints::paths [get_ports {ring_in_*}] \
  clk_ring 1 $data_slew $clock_slew]]
set limits {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  dict set limits $name [expr {$name in {clk_core clk_ring} ? $clock_slew : $data_slew}]
}
set report [view_constraints::patch $::env(ITM_LIB) $found $shift $limits]
set report_file [file rootname $::env(ITM_LIB)]_pins.txt
set f [open $report_file w]
puts $f "# $::env(ITM_LIB): pin checks from the partition's paths (flow/scripts/view_constraints.tcl)"
puts $f "# corner $corner, data slew $data_slew ps, clock slew $clock_slew ps"
puts $f [join $report "\n"]
close $f
puts "view_constraints: [llength $report] lines, see $report_file"
report_clock_min_period
if {[info exists ::env(ITM_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ITM_LEF)
}
