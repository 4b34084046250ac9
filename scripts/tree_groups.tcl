# Clock arrivals of the top's register groups, top alone, at the tree stage or global route
#
# Slow corner, late arrivals with the constraints' derate, counted from the
# clk_core port, as scripts/clock_groups.tcl counts them in the flat session.
# The partitions are their timing views here, so a partition's registers are
# counted at its clk_core pin plus ITM_PORT_CORE_OFFSET_PS. Parasitics come
# from ITM_PARASITICS: placement (the tree stage's estimate, clock wires on
# M5 as the flow sets them), global_routing (the database's global routes)
# or spef (ITM_SPEF). It is a diagnostic and judges nothing, but it stops
# when it cannot find what it measures.

set parasitics $::env(ITM_PARASITICS)
set port_offset $::env(ITM_PORT_CORE_OFFSET_PS)
set limit 595

source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ITM_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ITM_SDC)
source $::env(SET_RC_TCL)
switch $parasitics {
  placement {
    source $::env(ITM_FLOW)/scripts/pre_cts.tcl
    estimate_parasitics -placement
  }
  global_routing {
    # The database must hold the global route's guides.
    set routed 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      error "tree_groups: [file tail $::env(ITM_ODB)] has no global routes"
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(ITM_SPEF)
  }
  default {
    error "tree_groups: ITM_PARASITICS must be placement, global_routing or spef, not $parasitics"
  }
}
set_propagated_clock [all_clocks]

set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value > 1e6} {
    error "tree_groups: no clock arrival at $name"
  }
  return [expr {$value - $::origin}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# top registers by group
set groups {}
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
    continue
  }
  set time [arrival $name]
  dict set registers $name $time
  regsub {/CLK$} $name {} group
  regsub {\[\d+\]\$.*$} $group {} group
  if {[string first . $group] >= 0} {
    regsub {\.[^.]*$} $group {} group
  } else {
    regsub {_\d+$} $group {} group
  }
  dict lappend groups $group $time
}
if {![dict size $registers]} {
  error "tree_groups: no clk_core register clock pin found"
}

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "itm_port"} {
    dict set partitions [$inst getName] [expr {[arrival [$inst getName]/clk_core] + $port_offset}]
  }
}
if {[dict size $partitions] != 4} {
  error "tree_groups: [dict size $partitions] partitions, expected 4"
}

# SRAM clock pins
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    dict set srams [$inst getName] [arrival [$inst getName]/clk]
  }
}
if {[dict size $srams] != 16} {
  error "tree_groups: [dict size $srams] SRAMs, expected 16"
}

# Registers below a clock gate, through buffers, with the buffer count and
# the depth in buffer levels
proc branch_of {gate} {
  set found {}
  set buffers 0
  set depth 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          # the tree builder's dummy loads drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            incr buffers
            lappend next $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found [$inst getName]/CLK
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set nets $next
  }
  return [list $found $buffers $depth]
}

puts "tree_groups: [file tail $::env(ITM_ODB)], $parasitics"
puts [format "%-40s %6s %8s %8s %8s %6s" group sinks earliest mean latest over]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set over 0
  foreach time $times {
    if {$time > $limit} {
      incr over
    }
  }
  lassign [stats $times] low mean high
  puts [format "%-40s %6d %8.1f %8.1f %8.1f %6d" $group [llength $times] $low $mean $high $over]
}
dict for {name time} $partitions {
  puts [format "%-40s %6s %8.1f %8s %8.1f %6d" "$name (pin + $port_offset)" - $time - $time [expr {$time > $limit}]]
}
dict for {name time} $srams {
  puts [format "SRAM %-50s %6.1f" $name $time]
}

# gated branches
puts [format "%-34s %6s %6s %6s %6s %6s %6s %5s %8s %s" gate input regs_min mean max branch sram buffers levels driver]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set name [$inst getName]
  set input [arrival $name/CLK]
  lassign [branch_of $inst] pins buffers depth
  if {![llength $pins]} {
    error "tree_groups: no register below $name"
  }
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin]
  }
  lassign [stats $times] low mean high
  set input_net [[$inst findITerm CLK] getNet]
  set sram -
  set driver -
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[string match fakeram7_* [[[$iterm getInst] getMaster] getName]]} {
      set sram [format %.1f [arrival [[$iterm getInst] getName]/clk]]
    }
  }
  puts [format "%-34s %6.1f %6.1f %6.1f %6.1f %6.1f %6s %5d %8d %s (%d registers, %s)" $name $input $low $mean $high \
    [expr {$high - $input}] $sram $buffers $depth $driver [llength $pins] [[$inst getMaster] getName]]
}
if {!$gates} {
  error "tree_groups: no clock gate found"
}

# Across the hierarchy as the clock-insertion check counts it: the top's
# clk_core flops without the divider registers, the partitions and the SRAM
# clock pins.
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $registers $name] && ![regexp {u_divider\.(half|qtr)_phase} $name]} {
    lappend flops [dict get $registers $name]
  }
}
if {![llength $flops]} {
  error "tree_groups: no clk_core flop found"
}
set late 0
foreach time $flops {
  if {$time > $limit} {
    incr late
  }
}
lassign [stats $flops] top_low top_mean top_high
lassign [stats [concat $flops [dict values $partitions] [dict values $srams]]] low mean high
puts [format "top clk_core flops: %d, %.1f to %.1f ps, mean %.1f, over %d ps: %d" [llength $flops] \
  $top_low $top_high $top_mean $limit $late]
puts [format "clk_core sinks across the hierarchy: %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach kind {max min} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  puts [format "worst %s path: %s to %s, %.1f ps" $kind [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
