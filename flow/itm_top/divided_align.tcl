# The top's divided clocks aligned with the partitions'
#
# Each partition divides clk_core itself, and its clk_half and clk_qtr flops
# are clocked about 396 and 366 ps after its clk_core pin (slow corner, flat
# timing of run t4; ITM_PORT_HALF_OFFSET_PS and ITM_PORT_QTR_OFFSET_PS). The
# top's divider registers hang one buffer below the clock root, so the top's
# own clk_half and clk_qtr flops (the free-count registers and the register
# file) came about 250 ps before the partitions' in run t4, against the
# specification's 100 ps of skew in each domain across the hierarchy, and the
# MAC input budget counted from that early clk_half mean (design review DR-26
# and DR-28). A chain of buffers now stands between the divider tap and the
# top's divider registers, one buffer at a time, until the top's clk_half
# flops reach the partitions' mean.

set block [ord::get_db_block]
set half_offset $::env(ITM_PORT_HALF_OFFSET_PS)
set qtr_offset $::env(ITM_PORT_QTR_OFFSET_PS)

proc align_partition_pin_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins u_port*/clk_core] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count != 4} {
    error "divided_align: $count partition clock pins, expected 4"
  }
  return [expr {$sum / $count}]
}

# mean late arrival at the top's registers of one clock
proc align_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF|DLL)} $ref]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "divided_align: no register of $clock"
  }
  return [expr {$sum / $count}]
}

# The divider tap (divider_taps.tcl) hangs on the core mux's output. Its
# wire to the dividers loaded the mux (an AO22x2) with about 34 fF, a 220 ps
# slew and a 92 ps delay on every clk_core path. The tap's buffer now stands
# beside the root buffer and takes its output, so the mux drives one short
# wire and the long wire to the dividers follows the tap's buffer.
set tap_buffer [$block findInst divider_clock_buffer]
set root_net [$block findNet core_clock_root]
if {$tap_buffer eq "NULL" || $root_net eq "NULL"} {
  error "divided_align: no divider_clock_buffer or core_clock_root"
}
[$tap_buffer findITerm A] connect $root_net
# beside the root buffer, so that the root net stays short too
lassign [[$block findInst clock_root_buffer] getLocation] root_x root_y
$tap_buffer setLocation [expr {$root_x + 2160}] $root_y

# the top's divider registers, on the divider tap's net
set tap_net [$block findNet divider_clock]
if {$tap_net eq "NULL"} {
  error "divided_align: no divider_clock net"
}
set registers {}
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $iterm
  }
}
if {[llength $registers] != 2} {
  error "divided_align: [llength $registers] divider registers on divider_clock, expected 2"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pins [align_partition_pin_mean]
set half_target [expr {$pins + $half_offset}]
set qtr_target [expr {$pins + $qtr_offset}]
set half [align_clock_mean clk_half]
set qtr [align_clock_mean clk_qtr]
puts [format "divided_align: partition pins %.1f ps, clk_half %.1f (target %.1f), clk_qtr %.1f (target %.1f)" \
  $pins $half $half_target $qtr $qtr_target]

set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
lassign [[[lindex $registers 0] getInst] getLocation] x y
set driver_net $tap_net
set added 0
# Stop at the buffer that brings the mean of both errors nearest zero.
while {($half_target - $half) + ($qtr_target - $qtr) > 0} {
  if {$added == 24} {
    error "divided_align: 24 buffers did not reach the targets"
  }
  set net [odb::dbNet_create $block divider_delay_net_$added]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master divider_delay_$added]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach iterm $registers {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - 1080 * ($added + 2)}] $y
  $buffer setPlacementStatus PLACED
  set driver_net $net
  incr added
  estimate_parasitics -placement
  set before [expr {($half_target - $half) + ($qtr_target - $qtr)}]
  set half [align_clock_mean clk_half]
  set qtr [align_clock_mean clk_qtr]
  set after [expr {($half_target - $half) + ($qtr_target - $qtr)}]
  if {$after < 0 && -$after > $before} {
    # one buffer too many: take it out again
    foreach iterm $registers {
      $iterm connect [lindex [[$buffer findITerm A] getNet] 0]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr added -1
    estimate_parasitics -placement
    set half [align_clock_mean clk_half]
    set qtr [align_clock_mean clk_qtr]
    break
  }
}
puts [format "divided_align: %d buffers, clk_half %.1f ps (target %.1f), clk_qtr %.1f (target %.1f)" \
  $added $half $half_target $qtr $qtr_target]
detailed_placement
global_connect
