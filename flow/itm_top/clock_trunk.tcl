# Core clock trunk, placed from the floorplan
#
# The tree builder balanced one tree over the whole die against the
# partitions' clock pins and put six delay buffers at the root of the register
# tree (run t8). We now build the trunk here and leave the tree builder only
# the local trees below its taps. From the root buffer beside the core clock
# mux two lines run up the west channel. The partitions' line drives a tap
# halfway between each pair of clock pins, so that both pins of a pair see
# the same wire. The register line's repeater feeds a register hub at the
# die's middle height, which drives a hub for each half of the west channel
# and three hubs in the spine. Each quarter of the west channel and of the
# spine gets a tap at its registers' centre, and each data gate a tap beside
# it, so that every gated branch can be balanced with the free ones. The
# strip south of the SRAMs, beside the root, gets a tap from the root. The
# early taps are then delayed to meet the latest (clock_balance.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk buffers are SLVT, about 20 of them, for the shortest path to the
# partitions, whose own trees are the deepest.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# root buffer beside the core clock mux
set mux ""
foreach inst [$block getInsts] {
  if {[regexp {u_core_mux\.mux$} [$inst getName]]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  error "clock_trunk: no core clock mux"
}
set mux_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set root_x [expr {double($mux_x) / $dbu + 2.16}]
set root_y [expr {double($mux_y) / $dbu}]
set loads {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm getInst] ne $mux} {
    lappend loads $iterm
  }
}
set root_net [trunk_buffer clock_root_buffer BUFx24_ASAP7_75t_SL $root_x $root_y $mux_net]
$root_net rename core_clock_root
foreach iterm $loads {
  $iterm connect $root_net
}

# floorplan: the west channel between the partitions and the link banks, and
# the die's middle height
set core [$block getCoreArea]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set port_east 0
set port_west 1e9
set port_spans {}
set link_west 1e9
set strip_north 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "itm_port"} {
    set port_east [expr {max($port_east, double([$box xMax]) / $dbu)}]
    set port_west [expr {min($port_west, double([$box xMin]) / $dbu)}]
    lappend port_spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  } elseif {$master eq "fakeram7_256x32"} {
    set link_west [expr {min($link_west, double([$box xMin]) / $dbu)}]
  }
  if {[string match fakeram7_* $master]} {
    set strip_north [expr {min($strip_north, double([$box yMin]) / $dbu)}]
  }
}
if {$port_east == 0 || $link_west == 1e9} {
  error "clock_trunk: no partition or link bank found"
}
set channel_x [expr {($port_east + $link_west) / 2}]
set middle_y [expr {($core_south + $core_north) / 2}]

# Sinks of the core clock: the partitions' pins, the data gates, the
# registers of the strip south of the SRAMs west of the link banks, and those
# of the partitions' column, the west channel and the spine by quarter of the
# core's height
set sinks {}
foreach group {port gate south_strip column_1 column_2 column_3 column_4 gap_0 gap_1 gap_2 gap_3 gap_4 west_1 west_2 west_3 west_4 spine_1 spine_2 spine_3 spine_4} {
  dict set sinks $group {}
}
set kept 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {u_(half|qtr)_mux\.mux$|divider\.(half|qtr)_phase} [$inst getName]]} {
    # the divider taps take these after the tree (divider_taps.tcl)
    incr kept
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set quarter [expr {min(4, max(1, 1 + int(4 * (double($y) / $dbu - $core_south) / ($core_north - $core_south))))}]
  if {$master eq "itm_port"} {
    dict lappend sinks port $iterm
  } elseif {[string match ICG* $master]} {
    dict lappend sinks gate $iterm
  } elseif {$x < $link_west * $dbu && $y < $strip_north * $dbu} {
    dict lappend sinks south_strip $iterm
  } elseif {$x < $port_west * $dbu} {
    dict lappend sinks column_$quarter $iterm
  } elseif {$x < $port_east * $dbu} {
    # the gap above the partition below, counted from the south
    set gap 0
    foreach span [lsort -real -index 0 $port_spans] {
      if {double($y) / $dbu > [lindex $span 1]} {
        incr gap
      }
    }
    dict lappend sinks gap_$gap $iterm
  } elseif {$x < $link_west * $dbu} {
    dict lappend sinks west_$quarter $iterm
  } else {
    dict lappend sinks spine_$quarter $iterm
  }
}
foreach group [dict keys $sinks] {
  if {![llength [dict get $sinks $group]] && ![regexp {^(column|gap)_} $group]} {
    error "clock_trunk: no $group sinks"
  }
}

proc centre {members} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
}

# Trunk: from the root a repeater up the west channel feeds a partition hub
# level with the middle of the partitions' pins and a register hub at the
# die's middle height. The register hub feeds a hub for each half of the west
# channel and three spine hubs at the data gates' mean column, at a quarter,
# half and three quarters of the core's height.
set port_heights {}
foreach iterm [dict get $sinks port] {
  lappend port_heights [lindex [centre [list $iterm]] 1]
}
set port_heights [lsort -real $port_heights]
if {[llength $port_heights] != 4} {
  error "clock_trunk: [llength $port_heights] partition clock pins, expected 4"
}
set port_y [expr {([lindex $port_heights 0] + [lindex $port_heights end]) / 2}]
set trunk_net [trunk_buffer clock_trunk BUFx24_ASAP7_75t_SL $channel_x [expr {($root_y + $port_y) / 2}] $root_net]
set register_hub_net [trunk_buffer clock_hub_register BUFx24_ASAP7_75t_SL [expr {$channel_x + 2.16}] $middle_y $trunk_net]

# The partitions have a line of their own beside the trunk: a repeater level
# with the south pair's tap, which drives that tap and a second repeater
# level with the middle of all four pins, which drives the north pair's tap.
# Through a shared hub the north pins came at 318 ps, on this line at 277 ps
# (estimated).
set south_pair_y [expr {([lindex $port_heights 0] + [lindex $port_heights 1]) / 2}]
set port_line_net [trunk_buffer clock_port_line_1 BUFx24_ASAP7_75t_SL [expr {$channel_x - 2.16}] $south_pair_y $root_net]
set port_line_2_net [trunk_buffer clock_port_line_2 BUFx24_ASAP7_75t_SL [expr {$channel_x - 2.16}] $port_y $port_line_net]

# partition taps halfway between the two pins of each pair
foreach half {south north} pair [list [lrange $port_heights 0 1] [lrange $port_heights 2 3]] driver [list $port_line_net $port_line_2_net] {
  set y [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set tap_net [trunk_buffer clock_tap_${half}_port BUFx24_ASAP7_75t_SL [expr {$port_east + 4.0}] $y $driver]
  foreach iterm [dict get $sinks port] {
    if {[lsearch -real $pair [lindex [centre [list $iterm]] 1]] >= 0} {
      $iterm connect $tap_net
    }
  }
  puts [format "clock_trunk: tap %s_port at (%.1f, %.1f) drives two partition pins" $half [expr {$port_east + 4.0}] $y]
}

# The strip south of the SRAMs and the partitions (egress and MAC
# registers) has a tap of its own from the root: from the south half's west
# tap its registers were clocked about 30 ps after the rest (estimated).
set members [dict get $sinks south_strip]
lassign [centre $members] x y
set tap_net [trunk_buffer clock_tap_south_strip BUFx16f_ASAP7_75t_SL $x $y $root_net]
foreach iterm $members {
  $iterm connect $tap_net
}
puts [format "clock_trunk: tap south_strip at (%.1f, %.1f) drives %d sinks" $x $y [llength $members]]

# Half hubs in the west channel and spine hubs at the data gates' mean
# column, level with a quarter, half and three quarters of the core's height.
# A data gate is first moved to its registers' centre: the placer had put
# some up to 70 um from them, which made their trees up to 65 ps slower than
# their neighbours' (estimated).
foreach iterm [dict get $sinks gate] {
  set gate [$iterm getInst]
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  lassign [centre $loads] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  # An ICGx1 drives its tree's BUFx24 root with a 108 ps slew.
  $gate swapMaster [[ord::get_db] findMaster $::env(ITM_GATE_MASTER)]
}
if {$::env(ITM_GATE_TREE) eq "script"} {
  source $::env(ITM_FLOW)/itm_top/gate_tree.tcl
  set gate_pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    }
  }
  dict set sinks gate $gate_pins
}
lassign [centre [dict get $sinks gate]] spine_x gate_y
set half_nets {}
set spine_levels {}
set spine_nets {}
foreach half {south north} fraction {0.25 0.75} {
  set y [expr {$core_south + ($core_north - $core_south) * $fraction}]
  set half_net [trunk_buffer clock_hub_$half BUFx24_ASAP7_75t_SL $channel_x $y $register_hub_net]
  lappend half_nets $half_net $half_net
  lappend spine_levels $y
  lappend spine_nets [trunk_buffer clock_hub_${half}_spine BUFx24_ASAP7_75t_SL $spine_x $y $half_net]
}
lappend spine_levels $middle_y
lappend spine_nets [trunk_buffer clock_hub_middle_spine BUFx24_ASAP7_75t_SL $spine_x $middle_y $register_hub_net]

# Registers that the placer put in the partitions' column get taps of their
# own, in the MAC strip west of the partitions by quarter and in each gap
# between them: in run t10 about 550 of the link controller's spill queue sat
# there, and on the west channel's taps they spread those taps over about
# 100 ps (estimated).
set column_nets {}
foreach quarter {1 2 3 4} {
  set members [dict get $sinks column_$quarter]
  if {![llength $members]} {
    continue
  }
  lassign [centre $members] x y
  set tap_net [trunk_buffer clock_tap_column_$quarter BUFx16f_ASAP7_75t_SL $x $y [lindex $half_nets [expr {$quarter - 1}]]]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  lappend column_nets [$tap_net getName]
  puts [format "clock_trunk: tap column_%d at (%.1f, %.1f) drives %d sinks" $quarter $x $y [llength $members]]
}
foreach gap {0 1 2 3 4} {
  set members [dict get $sinks gap_$gap]
  if {![llength $members]} {
    continue
  }
  lassign [centre $members] x y
  set half [expr {$y < $middle_y ? 0 : 2}]
  set tap_net [trunk_buffer clock_tap_gap_$gap BUFx16f_ASAP7_75t_SL $x $y [lindex $half_nets $half]]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  lappend column_nets [$tap_net getName]
  puts [format "clock_trunk: tap gap_%d at (%.1f, %.1f) drives %d sinks" $gap $x $y [llength $members]]
}

# west channel taps at their registers' centre, a quarter of the height each
foreach quarter {1 2 3 4} {
  set members [dict get $sinks west_$quarter]
  lassign [centre $members] x y
  set tap_net [trunk_buffer clock_tap_west_$quarter BUFx16f_ASAP7_75t_SL $x $y [lindex $half_nets [expr {$quarter - 1}]]]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  puts [format "clock_trunk: tap west_%d at (%.1f, %.1f) drives %d sinks" $quarter $x $y [llength $members]]
}

# spine hub nearest to a height
proc spine_at {y} {
  upvar spine_levels levels spine_nets nets
  set best 0
  for {set index 1} {$index < [llength $levels]} {incr index} {
    if {abs([lindex $levels $index] - $y) < abs([lindex $levels $best] - $y)} {
      set best $index
    }
  }
  return [lindex $nets $best]
}

# spine taps at their registers' centre, and a tap beside each data gate
foreach quarter {1 2 3 4} {
  set members [dict get $sinks spine_$quarter]
  lassign [centre $members] x y
  set tap_net [trunk_buffer clock_tap_spine_$quarter BUFx16f_ASAP7_75t_SL $x $y [spine_at $y]]
  foreach iterm $members {
    $iterm connect $tap_net
  }
  puts [format "clock_trunk: tap spine_%d at (%.1f, %.1f) drives %d sinks" $quarter $x $y [llength $members]]
}
set index 0
foreach iterm [dict get $sinks gate] {
  lassign [centre [list $iterm]] x y
  set tap_net [trunk_buffer clock_tap_gate_$index BUFx12f_ASAP7_75t_SL [expr {$x - 2.16}] $y [spine_at $y]]
  $iterm connect $tap_net
  puts [format "clock_trunk: tap gate_%d at (%.1f, %.1f) drives %s" $index $x $y [[$iterm getInst] getName]]
  incr index
}

puts "clock_trunk: $kept divider sinks left on [$root_net getName]"

# The tree builder builds the local trees below the register taps, behind the
# data gates, and of the divided and ring clocks. The trunk and the partition
# taps are ours.
set tree_nets [concat clock_tap_south_strip_net $column_nets]
foreach quarter {1 2 3 4} {
  lappend tree_nets clock_tap_west_${quarter}_net clock_tap_spine_${quarter}_net
}
set gate 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename data_gate_clock_$gate
    if {$::env(ITM_GATE_TREE) ne "script"} {
      lappend tree_nets [$net getName]
    }
    incr gate
  }
}
foreach name {u_ring_mux u_half_mux u_qtr_mux} {
  set found 0
  foreach inst [$block getInsts] {
    if {[regexp "${name}\\.mux\$" [$inst getName]]} {
      lappend tree_nets [[[$inst findITerm Y] getNet] getName]
      set found 1
    }
  }
  if {!$found} {
    error "clock_trunk: no $name"
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "clock_trunk: local trees on [llength $tree_nets] nets: $tree_nets"
