# Trunk taps and data gates balanced after the tree
#
# Each tap's local tree, each data gate's tree and each partition's own tree
# add their own delay below the trunk. We measure the mean register arrival
# below every tap and gate (slow corner, estimated wires), counting a
# partition's registers as its clock pin's arrival plus
# ITM_PORT_CORE_OFFSET_PS, and delay the early ones with buffers ahead of the
# tap buffer or gate until each lies within ITM_TAP_TOLERANCE_PS of the
# latest.

set block [ord::get_db_block]
set port_offset $::env(ITM_PORT_CORE_OFFSET_PS)
set tolerance $::env(ITM_TAP_TOLERANCE_PS)

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tap buffer or data gate above a register, through the local tree. Each data
# gate is balanced on its own, since its tree differs from its neighbours'.
proc tap_above {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [tap_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^clock_tap_[a-z]+_[a-z0-9]+$} [$driver getName]] || [string match ICG* $master]} {
      return [$driver getName]
    }
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# clock pins below each tap, found once
set ::tap_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "itm_port"} {
    set tap [tap_driver [[$inst findITerm clk_core] getNet]]
    dict lappend ::tap_pins [$tap getName] [list [$inst getName]/clk_core $port_offset]
  } elseif {[regexp {^(DFF|SDF|DLL)} $master]} {
    set tap [tap_above $inst]
    if {$tap ne ""} {
      dict lappend ::tap_pins $tap [list [$inst getName]/CLK 0]
    }
  }
}

proc tap_mean {tap {verbose 0}} {
  set values {}
  foreach entry [dict get $::tap_pins $tap] {
    lassign $entry name offset
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      error "clock_balance: no clock arrival at $name"
    }
    lappend values [expr {$arrival + $offset}]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  if {$verbose} {
    puts [format "clock_balance: %-36s %5d sinks %6.1f to %6.1f ps, mean %6.1f" $tap [llength $values] \
      [lindex $values 0] [lindex $values end] $mean]
  }
  return $mean
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means {}
set target 0.0
foreach tap [lsort [dict keys $::tap_pins]] {
  dict set means $tap [tap_mean $tap 1]
  set target [expr {max($target, [dict get $means $tap])}]
}
puts [format "clock_balance: target %.1f ps" $target]

# Delay buffers ahead of each early tap or gate, all taps a round, with one
# estimate of the wires a round. Each round adds as many buffers as the gap
# needs at the delay that one buffer gave that tap in the round before.
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set added 0
set step {}
foreach tap [dict keys $means] {
  dict set step $tap 18.0
}
for {set round 0} {$round < 6} {incr round} {
  set batches {}
  dict for {tap mean} $means {
    if {$target - $mean > $tolerance} {
      dict set batches $tap [expr {max(1, int(($target - $mean) / [dict get $step $tap]))}]
    }
  }
  if {![dict size $batches]} {
    break
  }
  dict for {tap batch} $batches {
    set buffer [$block findInst $tap]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      set input [$buffer findITerm CLK]
      # With ITM_GATE_DELAY = tap, a gate's delay goes ahead of its tap
      # buffer, which then drives the gate and the SRAM clock pin.
      if {$::env(ITM_GATE_DELAY) eq "tap"} {
        set buffer [tap_driver [$input getNet]]
        set input [$buffer findITerm A]
      }
    }
    lassign [$buffer getLocation] x y
    for {set i 0} {$i < $batch} {incr i} {
      set net [odb::dbNet_create $block clock_balance_net_$added]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $master clock_balance_$added]
      [$delay findITerm A] connect [$input getNet]
      [$delay findITerm Y] connect $net
      $input connect $net
      $delay setLocation [expr {$x - 1080 * ($i + 2)}] $y
      $delay setPlacementStatus PLACED
      incr added
    }
  }
  estimate_parasitics -placement
  dict for {tap batch} $batches {
    set mean [tap_mean $tap]
    dict set step $tap [expr {max(5.0, ($mean - [dict get $means $tap]) / $batch)}]
    dict set means $tap $mean
  }
}
dict for {tap mean} $means {
  if {$target - $mean > $tolerance} {
    error [format "clock_balance: %s still %.1f ps before the target after six rounds" $tap [expr {$target - $mean}]]
  }
}
set spread {}
foreach tap [lsort [dict keys $::tap_pins]] {
  lappend spread [tap_mean $tap 1]
}
puts [format "clock_balance: %d delay buffers, tap means %.1f to %.1f ps" $added \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
set arrivals {}
foreach tap [dict keys $::tap_pins] {
  foreach entry [dict get $::tap_pins $tap] {
    lassign $entry name offset
    lappend arrivals [expr {[get_property [get_pins $name] arrival_max_rise] + $offset}]
  }
}
puts [format "clock_balance: target %.1f ps, sinks %.1f to %.1f ps" $target \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
