# Clock insertion, skew and slack of one level after its tree, one corner a session

set corner [expr {[info exists ::env(ITM_CORNER)] ? $::env(ITM_CORNER) : "slow"}]
source $::env(PLATFORM_TCL)
define_corners $corner
set libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libs) {
  read_liberty -corner $corner $lib
}
read_db $::env(ITM_ODB)
set ::clock_tree_built 1
read_sdc $::env(ITM_SDC_CHECK)
source $::env(SET_RC_TCL)
if {[info exists ::env(ITM_SPEF)]} {
  read_spef -corner $corner $::env(ITM_SPEF)
} else {
  source $::env(ITM_FLOW)/scripts/pre_cts.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set out [open $::env(ITM_REPORT) w]

# mean arrival at the registers and worst slack of each capture clock
# One search for each kind of check: searching one path group for setup and
# then for hold crashes this OpenSTA.
set worst {}
foreach kind {max min} {
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $kind,$clock] || $slack < [dict get $worst $kind,$clock]} {
      dict set worst $kind,$clock $slack
    }
  }
}
puts $out "corner $corner"
puts $out "clock mean_arrival_ps setup_wns_ps hold_wns_ps"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set row [list $name [format %.1f [mean_clock_arrival $name]]]
  foreach kind {max min} {
    lappend row [expr {[dict exists $worst $kind,$name] ? [format %.1f [dict get $worst $kind,$name]] : "none"}]
  }
  puts $out [join $row " "]
}

# latency range and skew of each clock
tee -variable latency {report_clock_latency -include_internal_latency -digits 1}
tee -variable skew {report_clock_skew -setup -include_internal_latency -digits 1}
tee -variable totals {report_worst_slack -max}
tee -variable hold_totals {report_worst_slack -min}
tee -variable tns {report_tns}
puts $out "\n$latency\n$skew\n$totals\n$hold_totals\n$tns"
close $out

report_clock_skew -hold -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
