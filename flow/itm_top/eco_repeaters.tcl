# Timing ECO on the routed top, first session of the final phase (SS, func):
# the repeaters of a path that misses setup at a partition's input pin are
# spaced evenly along the shortest way from their source to that pin.
#
# Why: in run t20 the port arbiter stood in the south strip, under partition
# 0, and its grant register for partition 3 drove u_port3/grant_valid about
# 356 um to the north through an inverter and five buffers that the flow had
# placed along 470 um, one 190 um stretch among them (82 ps of wire, 248 ps
# of slew at its end). After the repair phase that pin read -44.0 ps at SS,
# and u_port1/grant_valid -13.1 ps (three small buffers over 175 um).
# repair_timing sized and swapped pins there but could not rebuffer the
# routed nets (RSZ-0075) and left -44.0 ps in every session, while the
# register's own data input had +198 ps. The register also feeds the
# arbiter, so it stays where it is.
#
# For each partition input pin (instances of ITM_REPEATER_MASTERS) with negative
# setup slack, the session walks back from the pin over buffers and
# inverters that drive only the next stage; the first cell that is not such
# a repeater is the source. The repeaters keep their order and their cells
# and go along an L from the source's output to the pin, horizontal leg
# first or vertical first, whichever puts fewer of them where none can go
# (deep in a block, in a placement blockage, off the rows): the first beside the source, which may be a weak
# register output (where it stays if it stands within 10 um), and the
# others at equal steps that divide the L by the number of repeaters.
# Legalization then takes them to the nearest free sites. No netlist
# change: the following sessions (slow_setup on placement estimates, then
# the close phase on extracted wires) size them. The moved cells are legalized with all other cells locked, and
# every net whose pins moved loses its wires and is listed in ITM_NETS for
# the phase's route.

set block_time [clock seconds]
proc note {text} {
  puts "eco: $text"
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ITM_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ITM_FLOW)/itm_top/layer_rc.tcl
source $::env(FASTROUTE_TCL)
# as in eco.tcl: the SPEF before and after the SDC, no estimate (the
# database is routed in full)
read_spef $::env(ITM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ITM_FLOW)/sdc/itm_top_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ITM_SPEF)

set dbu [$block getDbUnitsPerMicron]

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc worst_setup {pin_name} {
  set paths [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
# cells and net pins as they stand before the session
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# the partitions' instances
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(ITM_REPEATER_MASTERS)} {
    lappend partitions $inst
  }
}
# Where a repeater cannot go: more than 5 um inside a block (a point on a
# partition's pin edge is taken to the free sites beside it), inside a
# placement blockage, or more than 5 um off every row (the partition gaps).
set ::blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::blocks [$inst getBBox]
  }
}
set ::blockages {}
foreach blockage [$block getBlockages] {
  lappend ::blockages [$blockage getBBox]
}
set ::rows {}
foreach row [$block getRows] {
  lappend ::rows [$row getBBox]
}
proc inside {box x y margin} {
  expr {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin
        && $y > [$box yMin] + $margin && $y < [$box yMax] - $margin}
}
proc bad_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::blocks {
    if {[inside $box $x $y [expr {5 * $dbu}]]} {
      return 1
    }
  }
  foreach box $::blockages {
    if {[inside $box $x $y 0]} {
      return 1
    }
  }
  foreach box $::rows {
    if {$x >= [$box xMin] - 5 * $dbu && $x <= [$box xMax] + 5 * $dbu && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}
# points at equal steps along a Manhattan path from (x0, y0) to (x1, y1),
# horizontal leg first or vertical leg first
proc along {x0 y0 x1 y1 count horizontal_first} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set s [expr {$length * $i / ($count + 1.0)}]
    if {$horizontal_first} {
      if {$s <= abs($dx)} {
        lappend points [list [expr {$x0 + ($dx < 0 ? -$s : $s)}] $y0]
      } else {
        set t [expr {$s - abs($dx)}]
        lappend points [list $x1 [expr {$y0 + ($dy < 0 ? -$t : $t)}]]
      }
    } else {
      if {$s <= abs($dy)} {
        lappend points [list $x0 [expr {$y0 + ($dy < 0 ? -$s : $s)}]]
      } else {
        set t [expr {$s - abs($dy)}]
        lappend points [list [expr {$x0 + ($dx < 0 ? -$t : $t)}] $y1]
      }
    }
  }
  return $points
}

set candidates {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [worst_setup $pin_name]
    if {$slack ne "" && $slack < 0} {
      lappend candidates [list $iterm $pin_name $slack]
    }
  }
}
note "repeaters: [llength $candidates] partition input pins miss setup"

set spaced 0
foreach candidate $candidates {
  lassign $candidate pin_iterm pin_name slack
  # walk back from the pin over repeaters that drive only the next stage
  set chain {}
  set sink $pin_iterm
  set source NULL
  while {1} {
    set net [$sink getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[repeater $inst] eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      set source $driver
      break
    }
    set chain [linsert $chain 0 $inst]
    set sink [$inst findITerm A]
  }
  if {$source eq "NULL" || ![llength $chain]} {
    note [format "repeaters: %s (%.1f ps): no repeater chain, left" $pin_name $slack]
    continue
  }
  lassign [centre $source] x0 y0
  lassign [centre $pin_iterm] x1 y1
  set best ""
  foreach horizontal_first {1 0} {
    # the first repeater beside the source, where it stays if it stands
    # within 10 um of it, the others at equal steps
    lassign [centre [[lindex $chain 0] findITerm A]] fx fy
    set keep_first [expr {abs($fx - $x0) + abs($fy - $y0) <= 10 * $dbu}]
    if {!$keep_first} {
      set fx $x0
      set fy $y0
    }
    set points [list [list $fx $fy] {*}[along $x0 $y0 $x1 $y1 [expr {[llength $chain] - 1}] $horizontal_first]]
    set hits 0
    foreach point $points {
      incr hits [bad_point {*}$point]
    }
    if {$best eq "" || $hits < [lindex $best 0]} {
      set best [list $hits $points]
    }
  }
  set points [lindex $best 1]
  set path 0.0
  set previous [list $x0 $y0]
  foreach inst $chain {
    lassign [centre [output_iterm $inst]] cx cy
    set path [expr {$path + abs($cx - [lindex $previous 0]) + abs($cy - [lindex $previous 1])}]
    set previous [list $cx $cy]
  }
  set path [expr {$path + abs($x1 - [lindex $previous 0]) + abs($y1 - [lindex $previous 1])}]
  foreach inst $chain point $points {
    if {$inst eq [lindex $chain 0] && $keep_first} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
      [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    note [format "repeaters: %s (%s) to (%.2f, %.2f)" [$inst getName] [$master getName] \
      [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]]
  }
  note [format "repeaters: %s (%.1f ps): %d repeaters from %s/%s spaced along %.1f um (their path %.1f um), %d points where none can go" \
    $pin_name $slack [llength $chain] [[$source getInst] getName] [[$source getMTerm] getName] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] [expr {$path / $dbu}] [lindex $best 0]]
  incr spaced
}

# the moved repeaters are legalized, all others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $before $iname] || [dict get $before $iname] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ITM_OUT).congestion.rpt
note "repeaters: $spaced chains spaced, [llength $changed] nets to route again"
set out [open $::env(ITM_NETS) a]
foreach name $changed {
  puts $out $name
}
close $out
write_db $::env(ITM_OUT)
note "repeaters: [expr {[clock seconds] - $block_time}] s"
