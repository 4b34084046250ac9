# Clock arrivals of the top's registers by unit, and of the SRAM clock pins
#
# Reads the flat session of the clock-insertion check (flat, func, slow
# corner, late arrivals with the constraints' derate, counted from the
# clk_core port) and lists, for each group of top registers (the instance
# path without the last name and index), the count, the earliest and latest
# arrival and how many lie over the specification's 595 ps. Then each SRAM
# clock pin, and the clock path of the latest top register. It is a
# diagnostic of the clock-insertion check's misses and judges nothing.

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
set limit 595
set groups {}
set latest {}
set latest_time -1
set counted 0
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[regexp {^u_port\d+/} $name]} {
    continue
  }
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    error "clock_groups: no clock arrival at $name"
  }
  set arrival [expr {$arrival - $origin}]
  regsub {/CLK$} $name {} group
  regsub {\[\d+\]\$.*$} $group {} group
  if {[string first . $group] >= 0} {
    regsub {\.[^.]*$} $group {} group
  } else {
    regsub {_\d+$} $group {} group
  }
  dict lappend groups $group $arrival
  incr counted
  if {$arrival > $latest_time} {
    set latest_time $arrival
    set latest $pin
  }
}
if {!$counted} {
  error "clock_groups: no clk_core register clock pin found in the top"
}
set over_all 0
puts [format "%-40s %6s %8s %8s %6s" group sinks earliest latest over]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set over 0
  foreach time $times {
    if {$time > $limit} {
      incr over
    }
  }
  incr over_all $over
  puts [format "%-40s %6d %8.1f %8.1f %6d" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $over]
}
puts "top clk_core registers: $counted, over $limit ps: $over_all"
set srams [get_pins -hierarchical */clk -filter "direction == input"]
if {![llength $srams]} {
  error "clock_groups: no SRAM clock pin found"
}
foreach pin $srams {
  puts [format "SRAM %-50s %6.1f" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] - $origin}]]
}
puts "clock path of the latest top register, [get_full_name $latest]:"
report_checks -path_delay max -from $latest -format full_clock_expanded -fields {fanout cap slew} -digits 1
