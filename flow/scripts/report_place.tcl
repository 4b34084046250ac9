# Setup timing after global placement at the slow corner, by clock and by unit

source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ITM_ODB)
read_sdc $::env(ITM_SDC_CHECK)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set out [open $::env(ITM_REPORT) w]

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[regexp {^\\?([A-Za-z][A-Za-z0-9_]*)\.} $inst -> unit]} {
    return $unit
  }
  return top
}

# worst and total negative slack of each capture clock
puts $out "clock WNS_ps TNS_ps failing_endpoints"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $out [format "%s %s %.1f %d" $name $wns $tns [llength $paths]]
}

# failing endpoints of each pair of units, worst first
puts $out "\nfrom_unit to_unit endpoints worst_ps example"
set units {}
foreach path [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] [unit_of $end]"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 [get_property $path slack] "[get_full_name $start] -> [get_full_name $end]"]
  }
  dict set units $key [lreplace [dict get $units $key] 0 0 [expr {[lindex [dict get $units $key] 0] + 1}]]
}
dict for {key value} $units {
  puts $out "$key $value"
}
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
