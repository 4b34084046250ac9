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
  # The model's pin checks leave out the derate and the pins' slews, as in
  # the partition's views: time them again from the slice's own paths over
  # the same slew budgets (flow/scripts/view_constraints.tcl). The MAC pins
  # are launched on clk_half in the constraints and keep the model's values;
  # egr_credit and the ring inputs are corrected.
  source [file join [file dirname [info script]] .. flow scripts view_constraints.tcl]
  set data_slew $::env(ITM_VIEW_DATA_SLEW)
  set clock_slew $::env(ITM_VIEW_CLOCK_SLEW)
  set shift {}
  if {$corner eq "slow"} {
    set shift [view_constraints::output_shift [all_outputs] $clock_slew $::env(ITM_VIEW_LATE_DERATE)]
  }
  set found [view_constraints::paths [get_ports egr_credit] clk_core 1 $data_slew $clock_slew]
  set found [dict merge $found [view_constraints::paths [get_ports {ring_in_*}] clk_ring 1 $data_slew $clock_slew]]
  set limits {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    dict set limits $name [expr {$name in {clk_core clk_ring} ? $clock_slew : $data_slew}]
  }
  set report [view_constraints::patch $::env(ITM_LIB) $found $shift $limits]
  set f [open [file rootname $::env(ITM_LIB)]_pins.txt w]
  puts $f "# $::env(ITM_LIB): pin checks from the slice's paths (flow/scripts/view_constraints.tcl)"
  puts $f "# corner $corner, data slew $data_slew ps, clock slew $clock_slew ps"
  puts $f [join $report "\n"]
  close $f
}

if {[info exists ::env(ITM_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ITM_LEF)
}
