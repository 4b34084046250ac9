# Timing ECO on the routed top, the patch phase after the close phase (SS,
# func): a gate that drives a long wire on a path that misses setup gets a
# buffer half way along that wire, which then drives the wire's far half
# and the loads.
#
# Why: in run t20 the close phase's route left setup at -50.4 ps at SS on 13
# endpoints of u_link_ctrl.lr_word (sign-off): from the link queues'
# read_index registers in the south strip, two gates in a row
# (OA21x2 _76678_, OA211x2 _76696_) each drive about 27 fF of wire towards
# the west channel, which reaches their loads with 234 and 210 ps of slew
# and 50 ps of wire delay each. repair_timing stopped on those drivers with
# RSZ-0075 (it cannot rebuffer a routed net here) and read +0.3 ps on its
# estimates, and every phase's route read 30 to 55 ps below its last
# session.
#
# The session reads the database with the SPEF extracted from it, takes the
# worst path to each endpoint that misses setup (at most ITM_WIRE_PATHS), and
# marks each driver on it whose net reaches a load of the path with more
# than ITM_WIRE_SLEW_PS of slew and more than ITM_WIRE_DELAY_PS of wire
# delay. Each marked driver gets a buffer (ITM_WIRE_BUFFER) half way from it
# to its loads' centre, and the buffer drives all its loads. The buffers are
# legalized with all other cells locked, and every net whose pins changed
# loses its wires and is listed in ITM_NETS for the phase's route. The new
# nets are not timed here: sign-off reads them after the route.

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

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $::env(ITM_WIRE_PATHS) -endpoint_path_count 1]
note "wires: [llength $paths] endpoints miss setup"
set marked {}
foreach path $paths {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set previous [list $pin $arrival]
      continue
    }
    if {$previous eq ""} {
      continue
    }
    lassign $previous driver_pin driver_arrival
    set previous ""
    set slew [get_property $pin slew_max]
    set wire [expr {$arrival - $driver_arrival}]
    set name [get_full_name $driver_pin]
    if {$slew > $::env(ITM_WIRE_SLEW_PS) && $wire > $::env(ITM_WIRE_DELAY_PS) && ![dict exists $marked $name]} {
      dict set marked $name [format "%.1f ps of slew at %s, %.1f ps of wire" $slew [get_full_name $pin] $wire]
    }
  }
}

set count 0
set master [[ord::get_db] findMaster $::env(ITM_WIRE_BUFFER)]
if {$master eq "NULL"} {
  error "eco: no master $::env(ITM_WIRE_BUFFER)"
}
dict for {name reason} $marked {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    error "eco: driver pin $name not understood"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: driver $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    note "wires: $name ($reason): no loads to take over, left"
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [centre $load] lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  lassign [centre $iterm] dx dy
  set x [expr {round(($dx + $sx / [llength $loads]) / 2.0 - [$master getWidth] / 2.0)}]
  set y [expr {round(($dy + $sy / [llength $loads]) / 2.0 - [$master getHeight] / 2.0)}]
  while {[$block findInst eco_wire_buffer_$count] ne "NULL"} {
    incr count
  }
  set buffer_name eco_wire_buffer_$count
  incr count
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set new_net [odb::dbNet_create $block ${buffer_name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  note [format "wires: %s (%s): %s at (%.2f, %.2f) drives its %d loads" $name $reason $buffer_name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads]]
}

# the new buffers are legalized, all others locked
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
note "wires: [dict size $marked] drivers buffered, [llength $changed] nets to route again"
set out [open $::env(ITM_NETS) a]
foreach name $changed {
  puts $out $name
}
close $out
write_db $::env(ITM_OUT)
note "wires: [expr {[clock seconds] - $block_time}] s"
