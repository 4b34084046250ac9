# Clock insertion and skew across the top and its partitions, flat, slow corner (OpenSTA)

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
if {$mode ne "func" || $corner ne "slow"} {
  error "clock_insertion: the limits hold in mode func at the slow corner, not $mode $corner"
}

set listing [open $out_dir/clock_insertion.txt w]
set failures 0

proc result {ok text} {
  global listing failures
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  puts $line
  puts $listing $line
  if {!$ok} {
    incr failures
  }
}

proc note {text} {
  global listing
  puts $text
  puts $listing $text
}

# Late arrivals, with the constraints' 5% derate, counted from the clock's port.
# The port's driving cell adds only its load-dependent delay, as in the SDC.
proc insertion {pins port} {
  set origin [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      error "clock_insertion: no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [expr {$arrival - $origin}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $found]
}

proc spread {name sinks} {
  set levels {}
  foreach sink $sinks {
    lassign $sink time pin
    set level [expr {[regexp {^(u_port\d+)/} $pin -> instance] ? $instance : "top"}]
    dict lappend levels $level $time
  }
  dict for {level times} $levels {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "  %-9s %-8s %6d sinks, %6.1f to %6.1f ps, mean %6.1f" $name $level \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
}

# the specification's limits, in ps
set core_limit 595
set divided_limit 714
set skew_limit 100

report_worst_slack -max
note "clock insertion from the clock ports, late arrivals at the slow corner ($tag)"
foreach problem $problems {
  result 0 "inputs: $problem"
}

# SRAM clock pins
set sram_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match fakeram7_* [get_property $cell ref_name]]} {
    lappend sram_pins [get_pins [get_full_name $cell]/clk]
  }
}
if {[llength $sram_pins] != 16} {
  result 0 "SRAM clock pins: [llength $sram_pins] found, 16 expected"
}
set sram [insertion $sram_pins clk_core]

# flops by clock
# all_registers -clock also returns the flops of clocks generated from the
# named one, so each flop's own clock is read instead.
set by_clock {}
set unclocked 0
set dividers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  # The divider registers generate the divided clocks and are clocked ahead
  # of the tree on purpose (the specification, Clock latency plan), so they
  # are reported apart and kept out of the clk_core insertion and skew.
  if {[regexp {(u_divider|u_clk_div)\.(half|qtr)_phase} [get_full_name $pin]]} {
    lappend dividers $pin
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  dict lappend by_clock [get_name [lindex $clocks 0]] $pin
}
if {$unclocked} {
  result 0 "$unclocked flops without exactly one clock"
}

if {[llength $dividers] != 10} {
  result 0 "divider registers: [llength $dividers] found, 10 expected"
}
spread "divider" [insertion $dividers clk_core]

# each domain
foreach {clock port limit} [list clk_core clk_core $core_limit clk_half clk_core $divided_limit \
    clk_qtr clk_core $divided_limit clk_ring clk_ring {}] {
  set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  if {![llength $flops]} {
    result 0 "$clock: no flop found"
    continue
  }
  set sinks [insertion $flops $port]
  spread "$clock" $sinks
  set latest [lindex $sinks end]
  set earliest [lindex $sinks 0]
  if {$limit ne ""} {
    result [expr {[lindex $latest 0] <= $limit}] [format "insertion %s flops: %.1f ps at %s (limit %d ps)" \
      $clock [lindex $latest 0] [lindex $latest 1] $limit]
  }

  # SRAMs belong to the clk_core domain and count in its skew.
  if {$clock eq "clk_core"} {
    spread "SRAM" $sram
    result [expr {[lindex $sram end 0] <= $core_limit}] [format "insertion SRAM clock pins: %.1f ps at %s (limit %d ps)" \
      [lindex $sram end 0] [lindex $sram end 1] $core_limit]
    set sinks [lsort -real -index 0 [concat $sinks $sram]]
    set latest [lindex $sinks end]
    set earliest [lindex $sinks 0]
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  result [expr {$skew <= $skew_limit}] [format "skew %s: %.1f ps, %.1f at %s to %.1f at %s (limit %d ps)" \
    $clock $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $skew_limit]
}

if {$failures} {
  note "CLOCK INSERTION FAIL: $failures of the checks above"
} else {
  note "CLOCK INSERTION PASS"
}
close $listing
exit [expr {$failures ? 1 : 0}]
