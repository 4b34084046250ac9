# SRAM clock pins on the register tree, then the common steps after the tree
#
# Each SRAM is clocked from the net above the nearest leaf buffer of the free
# (ungated) clk_core tree, so its clock arrives about one buffer delay before
# the flops that drive its inputs. The SRAMs need 50 ps of hold, more than a
# flop's clock-to-output at FF (the specification, Clock latency plan).

set block [ord::get_db_block]
# The core clock's root: the core clock mux's output where the level has one
# (the top selects scan_clk there in shift mode), else the clk_core port.
set root [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[regexp {u_core_mux\.mux$} [$inst getName]]} {
    set root [[$inst findITerm Y] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A buffer belongs to the free tree when only buffers stand between it and
# the root.
proc on_free_tree {buffer root} {
  set net [input_net $buffer]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

# leaf buffers of the free tree: they drive flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set drives_flop 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flop 1
      break
    }
  }
  if {$drives_flop && [on_free_tree $inst $root]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf buffer on the free tree of [$root getName]"
}

foreach entry $::sram_clocks {
  lassign $entry sram original
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [input_net $best]
  $pin connect $parent
  puts [format "post_cts: %s clocked from %s, above %s, %.1f um away" [$sram getName] [$parent getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

source $::env(ITM_FLOW)/scripts/post_cts.tcl
