# Trees of two levels below the data gates (ITM_GATE_TREE = script)
#
# In run t13 a branch buffer of the tree builder below data gate 2 drove
# leaves 80 um away, past the other branch buffer, and global routing put
# that leaf stage at 163 ps against 45 ps at the tree stage. Here a leaf is a
# slice of the gate's registers by height, cut early at gaps over 10 um, and
# a branch is a run of leaves no taller than ITM_GATE_BRANCH_SPAN um.
#
# Sourced by clock_trunk.tcl, so the work is done in procs.

# Wire estimate: half a perimeter and 2 um a pin, at 0.19 fF/um (M4 and M5)
proc gate_tree_load {points pin_cap} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 2.0 * [llength $points]}]
  return [expr {0.19 * $length + $pin_cap * [llength $points]}]
}

proc gate_tree_master {load} {
  foreach {limit master} {20 BUFx12f_ASAP7_75t_L 35 BUFx16f_ASAP7_75t_L} {
    if {$load < $limit} {
      return $master
    }
  }
  return BUFx24_ASAP7_75t_L
}

proc gate_tree_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc gate_tree_buffer {name master x y input} {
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

proc gate_tree_build {gate index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_size $::env(ITM_GATE_LEAF_SIZE)
  set branch_span $::env(ITM_GATE_BRANCH_SPAN)
  set gate_net [[$gate findITerm GCLK] getNet]

  # registers by height
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
  }
  if {[llength $sinks] < 2 * $leaf_size} {
    error "gate_tree: [$gate getName] drives [llength $sinks] pins, too few for two levels"
  }
  set sinks [lsort -real -index 1 $sinks]

  # Leaves of equal size, cut early at gaps. A leaf of fewer than four
  # registers joins the leaf next to it, so that no buffer drives one
  # register.
  set count [expr {int(ceil(double([llength $sinks]) / $leaf_size))}]
  set size [expr {int(ceil(double([llength $sinks]) / $count))}]
  set leaves {}
  set members {}
  foreach sink $sinks {
    if {[llength $members] && ([llength $members] >= $size || [lindex $sink 1] - [lindex $members end 1] > 10.0)} {
      lappend leaves $members
      set members {}
    }
    lappend members $sink
  }
  lappend leaves $members
  set merged {}
  foreach members $leaves {
    if {[llength $members] < 4 && [llength $merged]} {
      lset merged end [concat [lindex $merged end] $members]
    } elseif {[llength $merged] && [llength [lindex $merged end]] < 4} {
      lset merged end [concat [lindex $merged end] $members]
    } else {
      lappend merged $members
    }
  }
  set leaves $merged
  set centres {}
  foreach members $leaves {
    lappend centres [gate_tree_centre $members]
  }

  # branches of consecutive leaves, no taller than the span
  set branches {}
  set first 0
  for {set leaf 1} {$leaf <= [llength $leaves]} {incr leaf} {
    if {$leaf == [llength $leaves] || [lindex $centres $leaf 1] - [lindex $centres $first 1] > $branch_span} {
      lappend branches [list $first [expr {$leaf - 1}]]
      set first $leaf
    }
  }
  set branch_points {}
  foreach range $branches {
    lappend branch_points [gate_tree_centre [lrange $centres {*}$range]]
  }

  # Gate at its branches' centre, then the branch and leaf buffers. With
  # ITM_GATE_SPLIT = 1 every branch after the first gets a copy of the gate
  # beside its buffer, on the same clock, enable and test enable, so that
  # the wire between branches lies ahead of the gates.
  lassign [gate_tree_centre $branch_points] gate_x gate_y
  if {$::env(ITM_GATE_SPLIT) && [llength $branches] > 1} {
    lassign [lindex $branch_points 0] gate_x gate_y
  }
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set branch_index 0
  foreach range $branches point $branch_points {
    lassign $range first last
    lassign $point x y
    set input $gate_net
    if {$::env(ITM_GATE_SPLIT) && $branch_index > 0} {
      set copy [odb::dbInst_create $block [$gate getMaster] data_gate_${index}_copy_$branch_index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set input [odb::dbNet_create $block data_gate_${index}_copy_${branch_index}_net]
      [$copy findITerm GCLK] connect $input
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      puts [format "gate_tree: %s copied for branch %d at (%.1f, %.1f)" [$gate getName] $branch_index $x $y]
    }
    set load [gate_tree_load [concat [list $point] [lrange $centres $first $last]] 2.26]
    set branch_net [gate_tree_buffer data_gate_${index}_branch_$branch_index [gate_tree_master $load] $x $y $input]
    for {set leaf $first} {$leaf <= $last} {incr leaf} {
      set members [lindex $leaves $leaf]
      lassign [lindex $centres $leaf] leaf_x leaf_y
      set master [gate_tree_master [gate_tree_load $members 0.46]]
      set leaf_net [gate_tree_buffer data_gate_${index}_leaf_$leaf $master $leaf_x $leaf_y $branch_net]
      foreach sink $members {
        [lindex $sink 2] connect $leaf_net
      }
      puts [format "gate_tree: %s leaf %d at (%.1f, %.1f), %d registers, %s" [$gate getName] $leaf $leaf_x $leaf_y \
        [llength $members] $master]
    }
    puts [format "gate_tree: %s branch %d at (%.1f, %.1f), leaves %d to %d, %.1f fF estimated" [$gate getName] \
      $branch_index $x $y $first $last $load]
    incr branch_index
  }
  puts [format "gate_tree: %s at (%.1f, %.1f), %d registers, %d branches, %d leaves" [$gate getName] $gate_x $gate_y \
    [llength $sinks] [llength $branches] [llength $leaves]]
}

set gate_tree_gates {}
foreach gate_tree_inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$gate_tree_inst getMaster] getName]]} {
    lappend gate_tree_gates $gate_tree_inst
  }
}
if {![llength $gate_tree_gates]} {
  error "gate_tree: no data gate found"
}
set gate_tree_count 0
foreach gate_tree_inst $gate_tree_gates {
  gate_tree_build $gate_tree_inst $gate_tree_count
  incr gate_tree_count
}
