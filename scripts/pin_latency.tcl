# Clock latency of the registers at the MAC and scheduler ports, one corner a session (OpenSTA)

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
if {$view ne "flat" || $mode ne "func" || $corner ni {slow fast}} {
  error "pin_latency: the report is of the flat view in mode func at the slow or fast corner, not $view $mode $corner"
}
set label [dict get {slow SS fast FF} $corner]
set failures $problems

# the latency the MAC and the scheduler are balanced to, in ps
set balance 595

# functional budgets of the top's ports, in ps
set budgets {}
set handle [open [need_file $::env(ITM_BUDGETS)]]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line pattern direction modes low high
  if {$modes eq "*" || "func" in [split $modes ,]} {
    lappend budgets [list $pattern $direction [expr {round($low * 1000)}] [expr {round($high * 1000)}]]
  }
}
close $handle

proc budget_of {ports direction} {
  global budgets
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    set values {}
    foreach entry $budgets {
      lassign $entry pattern entry_direction low high
      if {$entry_direction eq $direction && [string match $pattern $name]} {
        lappend values "$low/$high"
      }
    }
    if {[llength $values] != 1} {
      error "pin_latency: $direction $name has [llength $values] budgets: $values"
    }
    lappend found {*}$values
  }
  return [join [lsort -unique $found] ,]
}

proc instance_of {pin_name} {
  return [regsub {/[^/]+$} $pin_name {}]
}

# Clock pins of each register. The timer also counts the clock pins of a
# timing model, so only cells with exactly one are taken as flops.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict lappend clock_pins [instance_of [get_full_name $pin]] $pin
}
set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]

set groups {
  mac0_ {mac0_*}
  mac1_ {mac1_*}
  mac2_ {mac2_*}
  mac3_ {mac3_*}
  egr_ {egr_valid egr_data* egr_meta*}
  egr_credit {egr_credit}
  div_start_out {div_start_out}
}
set path_cap 100000

set table [open $out_dir/pin_latency_$corner.txt w]
set listing [open $out_dir/pin_latency_registers_$corner.txt w]
puts $table "Pin latency, $corner corner ($label), mode func"
puts $table "Clock latency is the late arrival at a port register's clock pin less that at the clk_core pin,\
  with the constraints' OCV derate, in ps, as the insertion check counts it. The MAC and the scheduler are\
  balanced to $balance ps (a slow-corner figure), and the diff columns give the latency less $balance ps.\
  port_clock is the clock of the port's constraint and register_clock that of its registers. The budget is\
  the port's external delay (min/max, ps)."
puts $table "Top netlist $::env(ITM_TOP_NETLIST), partition netlist $::env(ITM_PORT_NETLIST) in [llength $partitions] copies,\
  parasitics $::env(ITM_TOP_SPEF) and $::env(ITM_PORT_SPEF)."
puts $table ""
puts $table [format "%-6s %-14s %-4s %5s %-10s %-10s %9s %-14s %-8s %7s %7s %7s %8s %8s %8s" \
  corner group dir ports port_clock budget_ps registers register_clock level \
  min_ps mean_ps max_ps min_diff mean_diff max_diff]
puts $listing "corner group dir latency_ps clock clock_pin"

dict for {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports -quiet $pattern]
  }
  if {![llength $ports]} {
    lappend failures "$group: no port matches $patterns"
    continue
  }

  foreach direction {input output} {
    set selected {}
    foreach port $ports {
      if {[get_property $port direction] eq $direction} {
        lappend selected $port
      }
    }
    if {![llength $selected]} {
      continue
    }
    set dir [dict get {input in output out} $direction]

    # Registers that capture from the inputs or launch to the outputs, with
    # the clock that the constraints give the ports.
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $selected -path_delay max -group_path_count $path_cap \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to $selected -path_delay max -group_path_count $path_cap \
        -endpoint_path_count $path_cap -unique_paths_to_endpoint]
    }
    if {[llength $paths] >= $path_cap} {
      lappend failures "$group $dir: $path_cap paths or more, the register list may be short"
    }
    set registers {}
    set port_clocks {}
    set others {}
    foreach path $paths {
      set port_clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      lappend port_clocks [expr {$port_clock eq "" ? "none" : [get_name $port_clock]}]
      set end [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      set instance [instance_of $end]
      if {[dict exists $clock_pins $instance] && [llength [dict get $clock_pins $instance]] == 1} {
        set pin [dict get $clock_pins $instance]
        dict set registers [get_full_name $pin] $pin
      } else {
        lappend others $end
      }
    }
    if {[llength $others]} {
      puts $table "note: $group $dir also reaches [llength $others] pins that are no register's, first [lindex $others 0]"
    }
    if {![dict size $registers]} {
      lappend failures "$group $dir: no register"
      puts $table [format "%-6s %-14s %-4s %5d %-10s %-10s %9d" $label $group $dir [llength $selected] \
        [join [lsort -unique $port_clocks] ,] [budget_of $selected $direction] 0]
      continue
    }

    set latencies {}
    set register_clocks {}
    set levels {}
    dict for {name pin} $registers {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6} {
        error "pin_latency: no clock arrival at $name"
      }
      set latency [expr {$arrival - $origin}]
      lappend latencies $latency
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      lappend register_clocks {*}$clocks
      lappend levels [expr {[regexp {^(u_port\d+)/} $name -> instance] ? $instance : "top"}]
      puts $listing [format "%s %s %s %.1f %s %s" $label $group $dir $latency [join $clocks ,] $name]
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $table [format "%-6s %-14s %-4s %5d %-10s %-10s %9d %-14s %-8s %7.1f %7.1f %7.1f %+8.1f %+8.1f %+8.1f" \
      $label $group $dir [llength $selected] [join [lsort -unique $port_clocks] ,] \
      [budget_of $selected $direction] [llength $latencies] [join [lsort -unique $register_clocks] ,] \
      [join [lsort -unique $levels] ,] $low $mean $high \
      [expr {$low - $balance}] [expr {$mean - $balance}] [expr {$high - $balance}]]
  }
}

if {[llength $failures]} {
  puts $table "\nPIN LATENCY FAIL ($label): [join $failures {; }]"
} else {
  puts $table "\nPIN LATENCY COMPLETE ($label)"
}
close $listing
close $table
exit [expr {[llength $failures] ? 1 : 0}]
