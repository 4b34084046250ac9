# SRAM clock pins on taps of their own, sourced by eco.tcl at SS in func
#
# The specification's clock latency plan puts each SRAM's clock pin on the
# register tree, about 40 ps before the registers that drive its inputs
# (DR-9). After routing in run t7 the data banks' clock pins arrived at 383 to
# 651 ps (SS, late, derated), against 494 to 550 ps for the earliest of their
# input registers: bank 2 hung at the far end of a 310 um clock net that it
# shared with bank 1 and two clock gates (150 ps of wire at SS, hold -118 ps
# at FF on its address), and bank 3 came 110 ps before its registers (hold
# -46 ps at SS on its read data).
#
# For an SRAM whose clock pin is more than ITM_SRAM_TAP_TOLERANCE ps from its
# target (the earliest input register less 40 ps), a BUFx12f is put beside
# the pin and fed from the free clk_core tree net whose estimated arrival at
# the buffer comes closest to the target. The estimate: the tap driver's
# arrival, plus 0.0019 ps/um2 times the distance squared (an M5 wire of
# 19 ohm/um and 0.2 fF/um), plus 25 ps for the buffer. Routing decides the
# rest; the make stage routes before any hold repair.

set block [ord::get_db_block]
set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
set tolerance $::env(ITM_SRAM_TAP_TOLERANCE)
set dbu [$block getDbUnitsPerMicron]

proc eco_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e6} {
    return ""
  }
  expr {$value - $::origin}
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# free tree: only buffers between the net and the core clock mux
proc eco_free {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {u_core_mux\.mux$} [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # the divider registers' own taps stay as divided_align.tcl set them
  if {[string match divider_* [$net getName]] || ![eco_free $net]} {
    continue
  }
  set pin [get_pins "[[$driver getInst] getName]/Y"]
  set arrival [eco_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net $arrival $x $y]
}
note "sram taps: [llength $taps] free clk_core tree nets"
if {![llength $taps]} {
  error "eco_sram_taps: no free clk_core tree net found"
}

set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moved 0
set index 0
set used {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [get_pins $name/clk]
  set now [eco_arrival $clock]
  set earliest ""
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$name/clk"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set register_clock [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
      if {$register_clock eq ""} {
        continue
      }
      set arrival [eco_arrival $register_clock]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  if {$now eq "" || $earliest eq ""} {
    error "eco_sram_taps: no clock arrival at $name or its input registers"
  }
  set target [expr {$earliest - 40.0}]
  if {abs($now - $target) <= $tolerance} {
    note [format "sram taps: %s at %.1f ps, target %.1f ps, kept" $name $now $target]
    continue
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found px py
  # beside the pin, outside the macro: pins lie on the west edge, or the
  # east edge of a mirrored SRAM
  set box [$inst getBBox]
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set bx [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + 1 * $dbu}]
  }
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tx ty
    # two new loads a net at most, so that its own registers stay put
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= 2} {
      continue
    }
    set distance [expr {double(abs($tx - $bx) + abs($ty - $py)) / $dbu}]
    if {$distance > 150} {
      continue
    }
    set estimate [expr {$arrival + 0.0019 * $distance * $distance + 25.0}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error $estimate $distance]
    }
  }
  if {$best eq ""} {
    error "eco_sram_taps: no free tree net within 150 um of $name"
  }
  lassign $best net error estimate distance
  dict incr used [$net getName]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set buffered [odb::dbNet_create $block sram_clknet_$index]
  $buffered setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm A] connect $net
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  incr index
  incr moved
  note [format "sram taps: %s at %.1f ps, target %.1f ps: fed from %s (%.1f um), estimate %.1f ps" \
    $name $now $target [$net getName] $distance $estimate]
}
global_connect
note "sram taps: $moved SRAM clock pins moved"
