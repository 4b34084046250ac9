# Clock ECO on the routed top: slow corner, func mode, extracted wires
#
# Sourced by eco.tcl in its session "clock", inside the incremental global
# route. The tree stage balanced the trunk taps against estimated wires
# (clock_balance.tcl); on run t11's routed wires the taps' register means
# came at 480 to 612 ps (late arrival with the constraints' derate, slow
# corner): the south strip 95 ps before the others, the east half of the
# spine's second tap, where the egress registers sit, 70 ps after its west
# half, and 28 clock pins behind data bank 5's gate over the clock slew limit
# at TT. Five edits, in this order:
#
#  1. Late branches. Below each register tap, a leaf buffer whose input comes
#     more than ITM_ECO_CLOCK_LATE_PS after the median of the tap's leaves
#     is fed by a new buffer of its parent's size, taken from the parent's
#     input net and placed at the centroid of such leaves (t11: the egress
#     registers' leaves at the die's east edge, 74 ps of wire from their
#     parent).
#  2. Slow leaves. A leaf net whose latest register clock pin has a slew over
#     ITM_ECO_CLOCK_SLEW_PS is split in two at the widest gap (10 um or more,
#     else at the median) between its pins along the longer side of their
#     bounding box; the part whose centroid lies farther from the leaf buffer
#     gets a copy of that buffer, fed from the same net and placed at that
#     centroid. (Taking the half of the pins farthest from the buffer, as
#     before, put pins on both sides of the buffer on one copy: in run t11r a
#     copy between pins 134 um apart left one register clock pin at 112 ps at
#     TT.)
#  3. Tap balance. Each register tap's mean register arrival is brought to
#     within ITM_ECO_CLOCK_TOLERANCE_PS of ITM_ECO_CLOCK_TARGET_PS, by adding
#     BUFx4f delay buffers ahead of the tap (as clock_balance.tcl does) or by
#     taking off delay buffers that clock_balance.tcl put there. Each buffer
#     counts for the mean delay of that tap's own delay buffers (17 ps where
#     it has none).
#
#  4. Early leaves. A leaf buffer whose earliest register lies more than
#     ITM_ECO_LEAF_FLOOR_PS before the target gets delay buffers ahead of it,
#     short of putting its latest register ITM_ECO_LEAF_CEILING_PS after the
#     target (ck_leaf_floor).
#  5. SRAM pins. An SRAM clock pin that leads the earliest register of its
#     hold paths by more than ITM_ECO_SRAM_LEAD_PS + ITM_ECO_SRAM_EARLY_PS
#     gets delay buffers of its own (ck_sram_delays).
# Registers behind a data gate count for the gate's tap (clock_tap_gate_*).
#
# With the slow leaves, the partitions' clock pins get a buffer each beside
# the pin and their two taps are balanced (ck_partition_pins). The divided
# clocks are left as they are. New nets have no wires
# in this session, so the figures after the edits are estimates; the
# sessions that follow read them from extracted wires after the clock nets
# are routed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
set target $::env(ITM_ECO_CLOCK_TARGET_PS)
set tolerance $::env(ITM_ECO_CLOCK_TOLERANCE_PS)
set slew_limit $::env(ITM_ECO_CLOCK_SLEW_PS)
set late_limit $::env(ITM_ECO_CLOCK_LATE_PS)


proc ck_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ck_arrival {iterm} {
  set pin [ck_pin $iterm]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e6} {
    error "eco_clock: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  expr {$value - $::origin}
}

# the timer's properties are in the library's units (ps)
proc ck_slew {iterm} {
  get_property [ck_pin $iterm] slew_max
}

proc ck_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ck_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc ck_is_register {inst} {
  regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]
}

proc ck_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc ck_center {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]
}

# a cell name not yet taken, since each repair phase adds clock cells again
set ::ck_added 0
proc ck_free_name {prefix} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$::ck_added] ne "NULL" || [$block findNet ${prefix}_$::ck_added] ne "NULL"} {
    incr ::ck_added
  }
  set name ${prefix}_$::ck_added
  incr ::ck_added
  return $name
}

proc ck_new_buffer {master input_net location loads prefix} {
  set block [ord::get_db_block]
  set name [ck_free_name $prefix]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# the register tap above a register: a clock_tap_* buffer reached through
# buffers, and through a data gate to its gate tap (clock_tap_gate_*), so
# that the gated registers are balanced with the others (registers behind a
# divider or a mux have none). In run t13e the gated registers were left as
# the tree stage had balanced them, and those of five gates came at 595 to
# 676 ps while the ECO brought the other taps to 575 ps
# (runs/clock_insertion_t13e_cause.rst).
proc ck_tap_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [ck_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set buffer [$driver getInst]
    if {[string match ICG* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm CLK] getNet]
      continue
    }
    if {![ck_is_buffer $buffer]} {
      return ""
    }
    if {[regexp {^clock_tap_(west|spine|south_strip|gap|column|gate)} [$buffer getName]]} {
      return $buffer
    }
    set net [[$buffer findITerm A] getNet]
  }
  return ""
}

# SRAM clock pins and their lead. For each SRAM, the earliest clock arrival
# of the registers that start its worst hold paths, less the pin's own
# arrival (slow corner, late arrivals, routed wires). The specification's
# latency plan puts an SRAM's clock about 40 ps before the registers that
# write it, for its 50 ps of hold; a pin that leads them by much more only
# widens the clk_core skew, which counts the SRAM pins (trial E of
# runs/gated_tree_r1.rst: bank 2's pin 47 ps and bank 0's 73 ps before their
# registers, 462 ps against 588 ps for the latest register).
proc ck_sram_leads {} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm clk]
    set inputs [get_pins -quiet "[$inst getName]/*"]
    set inputs [lmap pin $inputs {expr {[get_property $pin direction] eq "input" \
      && [get_property $pin name] ne "clk" ? $pin : [continue]}}]
    set paths [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    set starts [lmap path $paths {get_property $path startpoint}]
    set earliest ""
    foreach pin $starts {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set register [sta::sta_to_db_inst $cell]
      if {$register eq "NULL" || ![ck_is_register $register]} {
        continue
      }
      set arrival [ck_arrival [$register findITerm CLK]]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    if {$earliest eq ""} {
      error "eco_clock: no register found that writes [$inst getName]"
    }
    dict set leads [$inst getName] [list [ck_arrival $clock] $earliest]
  }
  if {[dict size $leads] != 16} {
    error "eco_clock: [dict size $leads] SRAMs found, 16 expected"
  }
  return $leads
}

# An SRAM pin that leads its registers by more than lead + early gets BUFx4f
# delay buffers of its own beside the pin, from its clock net, to bring the
# lead back to about lead ps (17 ps a buffer).
proc ck_sram_delays {leads lead early} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set added 0
  dict for {name entry} $leads {
    lassign $entry arrival earliest
    set gap [expr {$earliest - $arrival - $lead}]
    if {$gap <= $early} {
      note [format "clock: SRAM %s at %.1f ps, registers from %.1f ps, lead %.1f ps, kept" $name $arrival $earliest \
        [expr {$earliest - $arrival}]]
      continue
    }
    set count [expr {max(1, round($gap / 17.0))}]
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    # outside the macro, on the side of its clock pin (the west edge of an
    # unmirrored bank, the east edge of a mirrored one); legalized later
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    for {set i 0} {$i < $count} {incr i} {
      set delay_name [ck_free_name clock_eco_sram]
      set delay [odb::dbInst_create $block $master $delay_name]
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block ${delay_name}_net]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $delay setLocation [expr {$x + $outward * 2160 * ($i + 2) - ($outward < 0 ? 1080 : 0)}] [expr {max(0, $y - 1620)}]
      $delay setPlacementStatus PLACED
      incr added
    }
    $pin disconnect
    $pin connect $net
    note [format "clock: SRAM %s at %.1f ps, registers from %.1f ps, lead %.1f ps, %d delay buffers ahead of its pin" \
      $name $arrival $earliest [expr {$earliest - $arrival}] $count]
  }
  return $added
}

proc ck_tap_registers {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[ck_is_register $inst]} {
      set tap [ck_tap_above $inst]
      if {$tap ne ""} {
        dict lappend taps [$tap getName] [$inst findITerm CLK]
      }
    }
  }
  return $taps
}

proc ck_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [ck_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

proc ck_report {label taps} {
  foreach tap [lsort [dict keys $taps]] {
    set values [lsort -real [lmap iterm [dict get $taps $tap] {ck_arrival $iterm}]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    note [format "clock: %-6s %-22s %5d registers %6.1f to %6.1f ps, mean %6.1f" $label $tap \
      [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
  }
}

# The farther half of the clock pins of a leaf net whose latest pin's slew is
# over the limit get a copy of the leaf buffer, fed from the same net.
# The part of a leaf's pins to move to a copy of its buffer: the pins are
# sorted along the longer side of their bounding box and cut at the widest
# gap between neighbours if it is 10 um or more, else at the median, and the
# part whose centroid is farther from the buffer at (lx, ly) moves. (A cut
# at the median alone left one of three pins 127 um away from the other two
# on the t11r leaf above.)
proc ck_far_half {pins lx ly} {
  set points [lmap iterm $pins {
    lassign [ck_center [list $iterm]] x y
    list $x $y $iterm
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {[llength $sorted] / 2}]
  set widest [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap >= $widest} {
      set widest $gap
      set cut $i
    }
  }
  set halves [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  set best {}
  set best_distance -1
  foreach half $halves {
    set iterms [lmap point $half {lindex $point 2}]
    lassign [ck_center $iterms] cx cy
    set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
    if {$distance > $best_distance} {
      set best_distance $distance
      set best $iterms
    }
  }
  return $best
}

proc ck_split_slow_leaves {slew_limit} {
  set block [ord::get_db_block]
  set slow_splits 0
  set seen {}
  foreach inst [$block getInsts] {
    if {![ck_is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [ck_driver $net]
    if {$driver eq ""} {
      continue
    }
    set worst 0.0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [ck_slew $iterm])}]
        lappend pins $iterm
      }
    }
    if {$worst <= $slew_limit} {
      continue
    }
    # A net of fewer than four clock pins, or one that no leaf buffer drives
    # (t11f: a divider register; t11g: three pins left by an earlier split),
    # gives each register clock pin over the limit a buffer of its own
    # beside it.
    if {[llength $pins] < 4 || ![ck_is_buffer [$driver getInst]]} {
      foreach iterm $pins {
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"
            || ![ck_is_register [$iterm getInst]] || [ck_slew $iterm] <= $slew_limit} {
          continue
        }
        set slew [ck_slew $iterm]
        set new [ck_new_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $net \
          [ck_center [list $iterm]] [list $iterm] clock_eco_pin]
        note [format "clock: %s: slew %.1f ps at %s, now fed by %s" [$net getName] $slew \
          [[$iterm getInst] getName] [$new getName]]
        incr slow_splits
      }
      continue
    }
    set leaf [$driver getInst]
    lassign [ck_center [list $driver]] lx ly
    set far [ck_far_half $pins $lx $ly]
    set new [ck_new_buffer [$leaf getMaster] [[$leaf findITerm A] getNet] [ck_center $far] $far clock_eco_leaf]
    note [format "clock: %s: slew %.1f ps at its latest pin; %d of %d pins now on %s" [$net getName] $worst \
      [llength $far] [llength $pins] [$new getName]]
    incr slow_splits
  }
  return $slow_splits
}

# Port registers (those that launch to egr_*, div_start_out or capture from
# egr_credit): a flat list of leaf buffer name, register name and clock pin
proc ck_port_registers {} {
  set found {}
  foreach {ports direction} {{egr_valid egr_data* egr_meta* div_start_out} out {egr_credit} in} {
    set selected [get_ports $ports]
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $selected -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to $selected -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    # the paths' pins first: a timing query frees the path objects
    set pins [lmap path $paths {get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]}]
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![ck_is_register $inst]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set driver [ck_driver [$clock_pin getNet]]
      if {$driver eq "" || ![ck_is_buffer [$driver getInst]]} {
        continue
      }
      lappend found [[$driver getInst] getName] [$inst getName] $clock_pin
    }
  }
  return $found
}

# Port registers (those that launch to egr_*, div_start_out or capture from
# egr_credit, the ports that the sign-off port-skew check counts) that come
# early against the mean of all clk_core registers are moved, alone, to a copy
# of their leaf buffer behind delay buffers from the leaf's input net, enough
# to put them 25 ps after the mean at SS. (Delaying the whole leaf, as run
# t11f did, also delayed the link queue's read_index registers on it and cost
# 29 ps of setup into lr_word.) A chain of delay buffers shrinks more from SS to FF than the trunk's
# wires do: in run t11e the credit registers behind the south strip's chain
# were 20 ps before the mean at SS, 52 at TT and 73 at FF (limit 55.5).
proc ck_port_leaves {early} {
  set block [ord::get_db_block]
  # Delay buffers that an earlier phase put ahead of a whole leaf (the first
  # form of this step, run t11f) come off first, so that only port registers
  # sit behind port delays.
  set undone 0
  set behind {}
  foreach inst [$block getInsts] {
    if {![ck_is_buffer $inst] || [string match clock_eco_port* [$inst getName]]} {
      continue
    }
    set driver [ck_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [regexp {^clock_eco_port_[0-9]+$} [[$driver getInst] getName]]} {
      lappend behind $inst
    }
  }
  foreach inst $behind {
    set input [$inst findITerm A]
    while {[set driver [ck_driver [$input getNet]]] ne ""
           && [regexp {^clock_eco_port_[0-9]+$} [[$driver getInst] getName]]} {
      set delay [$driver getInst]
      set upstream [[$delay findITerm A] getNet]
      set output [$input getNet]
      odb::dbInst_destroy $delay
      $input disconnect
      $input connect $upstream
      odb::dbNet_destroy $output
      incr undone
    }
  }
  if {$undone} {
    note "clock: $undone delay buffers taken off ahead of whole leaves"
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value < 1e6 && [regexp {/CLK$} [get_full_name $pin]]} {
      set sum [expr {$sum + $value - $::origin}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set leaves {}
  foreach {leaf_name inst_name clock_pin} [ck_port_registers] {
    dict set leaves $leaf_name $inst_name [list $clock_pin [ck_arrival $clock_pin]]
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set added 0
  dict for {leaf_name registers} $leaves {
    set clock_pins [lmap entry [dict values $registers] {lindex $entry 0}]
    set leaf_min [tcl::mathfunc::min {*}[lmap entry [dict values $registers] {lindex $entry 1}]]
    if {$mean - $leaf_min <= $early} {
      continue
    }
    set count [expr {round(($mean + 25.0 - $leaf_min) / 17.0)}]
    set leaf [$block findInst $leaf_name]
    set net [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name [ck_free_name clock_eco_port]
      set delay [odb::dbInst_create $block $master $name]
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $delay setLocation [expr {$x - 1080 * ($i + 2)}] $y
      $delay setPlacementStatus PLACED
      incr added
    }
    set copy [ck_new_buffer [$leaf getMaster] $net [ck_center $clock_pins] $clock_pins clock_eco_port_leaf]
    note [format "clock: port leaf %s: %d port registers from %.1f ps, clk_core mean %.1f ps, moved to %s behind %d delay buffers" \
      $leaf_name [llength $clock_pins] $leaf_min $mean [$copy getName] $count]
  }
  return $added
}

# Port registers early at FF. The south strip's registers hang behind a chain
# of about 20 BUFx4f delay buffers, which shrinks more from SS to FF than the
# mean's path does: in run t12 the credit counters u_port_arb.outstanding[1]
# to [3] were about 13 ps before the clk_core mean at SS (inside the SS rule's
# 15 ps) and 57.7 ps before it at FF (sign-off's port skew, limit 55.5 ps).
# In the FF hold session, a leaf whose port registers' earliest arrival (the
# mean of the early and the late arrival, which gave sign-off's 316.7 ps for
# outstanding[1]) lies more than ITM_ECO_PORT_EARLY_FF_PS before the clock's
# mean arrival at FF (mean_clock_arrival, sign-off's 374.5 ps) gets its port
# registers moved to a copy of it behind BUFx4f delay buffers, at 9 ps a
# buffer at FF, enough to bring them to 40 ps before the mean, three at
# most. Each buffer adds about 19 ps at SS, where such registers sat near the
# mean, so two would put outstanding[1] 40 ps before the mean at FF and about
# 25 ps after it at SS.
proc ck_port_leaves_fast {early} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk_core]
  set leaves {}
  foreach {leaf_name inst_name clock_pin} [ck_port_registers] {
    set early_value [get_property [ck_pin $clock_pin] arrival_min_rise]
    set late_value [get_property [ck_pin $clock_pin] arrival_max_rise]
    if {$early_value eq "" || $early_value > 1e6 || $late_value eq "" || $late_value > 1e6} {
      error "eco_clock: no clock arrival at $inst_name"
    }
    dict set leaves $leaf_name $inst_name [list $clock_pin [expr {($early_value + $late_value) / 2.0}]]
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set added 0
  dict for {leaf_name registers} $leaves {
    set clock_pins [lmap entry [dict values $registers] {lindex $entry 0}]
    set leaf_min [tcl::mathfunc::min {*}[lmap entry [dict values $registers] {lindex $entry 1}]]
    if {$mean - $leaf_min <= $early} {
      continue
    }
    set count [expr {min(3, int(ceil(($mean - 40.0 - $leaf_min) / 9.0)))}]
    set leaf [$block findInst $leaf_name]
    set net [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name [ck_free_name clock_eco_port]
      set delay [odb::dbInst_create $block $master $name]
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
      $delay setLocation [expr {$x - 1080 * ($i + 2)}] $y
      $delay setPlacementStatus PLACED
      incr added
    }
    set copy [ck_new_buffer [$leaf getMaster] $net [ck_center $clock_pins] $clock_pins clock_eco_port_leaf]
    note [format "clock: port leaf %s at FF: %d port registers from %.1f ps (early), clk_core mean %.1f ps, moved to %s behind %d delay buffers" \
      $leaf_name [llength $clock_pins] $leaf_min $mean [$copy getName] $count]
  }
  return $added
}

# Touch-ups at the start of each repair phase's first session, on the wires
# that the phase before routed: slow leaves and early port leaves.
# Partition clock pins. The partitions' views state a max_transition on their
# clock pins (their clock budget, flow/scripts/view_constraints.tcl), and the
# plan balances the four pins within 20 ps. If any pin is over its limit, or
# the four arrivals spread over 20 ps, each pin gets a BUFx12f beside it, fed
# from the tap that drove it, so that the tap's long wires end at buffer
# inputs and each pin's own wire is a few um. With balance set (the clock
# session), the earlier partition tap then gets BUFx4f delay buffers ahead of
# it, as many as its gap to the later one over ITM_ECO_CLOCK_TOLERANCE_PS
# takes at the tap's own delay step (ck_delay_step). The tap's inputs carry
# routed, extracted wires here, and the copies are symmetric about each tap,
# so the gap between the taps' inputs is the gap the pins will show.
# (t12's routed and extracted pins: 83.6 to 199.3 ps at SS against the
# views' 100 ps, from the taps' wires of 110 and 144 um to two pins; and the
# north pair 41 ps after the south pair, the south tap's input at 230.8 ps,
# the north tap's at 271.7 ps, since the tree stage balanced them on
# estimated wires. A copy of the tap beside the tap, fed from its input net,
# as in t12's ECO, left the pins at 92 to 110 ps: the wire to the pin, not
# the driver, sets their slew.)
proc ck_partition_pins {balance} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "eco_clock: report_check_types failed: $message"
  }
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(u_port[0-9]+/clk_core)\s.*\(VIOLATED\)} $line -> pin_name]} {
      lappend over $pin_name
    }
  }
  set pins [lsort [lmap pin [get_pins u_port*/clk_core] {get_full_name $pin}]]
  if {[llength $pins] != 4} {
    error "eco_clock: [llength $pins] partition clock pins, expected 4"
  }
  set arrivals [lmap pin_name $pins {ck_arrival [sta::sta_to_db_pin [get_pins $pin_name]]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {![llength $over] && $spread <= 20.0} {
    return 0
  }
  set copy_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set added 0
  set taps {}
  foreach pin_name $pins arrival $arrivals {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set slew [ck_slew $iterm]
    set driver [ck_driver [$iterm getNet]]
    if {$driver eq "" || ![ck_is_buffer [$driver getInst]]} {
      error "eco_clock: $pin_name at $slew ps is not driven by a clock buffer"
    }
    set leaf [$driver getInst]
    if {[string match clock_eco_partition* [$leaf getName]]} {
      # a copy from an earlier session already drives it alone
      set tap [ck_driver [[$leaf findITerm A] getNet]]
      dict set taps [[$tap getInst] getName] [$tap getInst]
      continue
    }
    dict set taps [$leaf getName] $leaf
    # east of the pin, outside the partition; the legalizer puts it on a site
    set box [$iterm getBBox]
    set location [list [expr {[$box xMax] + 1000}] [expr {max(0, [$box yMin] - 270)}]]
    set new [ck_new_buffer $copy_master [$driver getNet] $location [list $iterm] clock_eco_partition]
    note [format "clock: %s: slew %.1f ps, arrival %.1f ps (over the views' limit: %s; spread of the four %.1f ps), now fed by %s beside it from %s" \
      $pin_name $slew $arrival [expr {[llength $over] ? [join $over ", "] : "none"}] $spread [$new getName] [$leaf getName]]
    incr added
  }
  if {!$balance} {
    return $added
  }
  set tap_arrivals {}
  dict for {name tap} $taps {
    dict set tap_arrivals $name [ck_arrival [$tap findITerm A]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
  dict for {name tap} $taps {
    set gap [expr {$latest - [dict get $tap_arrivals $name]}]
    if {$gap <= $::tolerance} {
      note [format "clock: partition tap %s input at %.1f ps, kept" $name [dict get $tap_arrivals $name]]
      continue
    }
    lassign [ck_delay_step $tap] chain step
    set count [expr {max(1, round($gap / $step))}]
    ck_add_delays $tap $count
    note [format "clock: partition tap %s input at %.1f ps, %.1f ps before the latest, %d delay buffers added (%.1f ps each)" \
      $name [dict get $tap_arrivals $name] $gap $count $step]
  }
  return $added
}

# the clock_balance_* delay buffers ahead of a tap, nearest first, and the
# mean delay of one (17 ps where it has none)
proc ck_delay_step {buffer} {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [ck_driver $net]
    if {$driver eq "" || ![string match clock_balance_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set delay_step 17.0
  if {[llength $chain]} {
    set first [lindex $chain end]
    set total [expr {[ck_arrival [$buffer findITerm A]] - [ck_arrival [$first findITerm A]]}]
    set delay_step [expr {max(10.0, $total / [llength $chain])}]
  }
  list $chain $delay_step
}

# count BUFx4f delay buffers ahead of a buffer's input, placed west of it
proc ck_add_delays {buffer count} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name [ck_free_name clock_eco_delay]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block $delay_master $name]
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation [expr {$x - 1080 * ($i + 2)}] $y
    $delay setPlacementStatus PLACED
  }
}

proc ck_touch_up {slew_limit early} {
  set partition_pins [ck_partition_pins 0]
  set splits [ck_split_slow_leaves $slew_limit]
  set added [ck_port_leaves $early]
  note "clock: touch-up: $partition_pins partition clock pins buffered, $splits slow leaves split, $added delay buffers ahead of port leaves"
}

# Early leaves. The tree builder's local trees below a tap spread their
# registers over up to 100 ps (t14 before its ECO: spine_2 537 to 639 ps,
# west_2 542 to 591 ps), so balancing tap means leaves the clk_core skew
# over its 100 ps limit. After the tap balance, a leaf buffer below a tap
# whose earliest register lies under the floor gets BUFx4f delay buffers
# ahead of it (17 ps each, as many as bring it to the floor without putting
# its latest register over the ceiling). Arrivals here are those after the
# edits above, on routed wires for the nets that kept theirs.
proc ck_leaf_floor {floor ceiling} {
  set block [ord::get_db_block]
  set added 0
  set leaves {}
  dict for {tap iterms} [ck_tap_registers] {
    foreach iterm $iterms {
      set driver [ck_driver [$iterm getNet]]
      if {$driver eq ""} {
        continue
      }
      set leaf [$driver getInst]
      if {![ck_is_buffer $leaf] || [string match clock_tap_* [$leaf getName]]} {
        continue
      }
      dict lappend leaves [$leaf getName] [ck_arrival $iterm]
    }
  }
  # Only true leaves, whose loads are all register clock pins: in run t15c a
  # split copy of a level-2 buffer that drove four leaves and one register
  # took three delay buffers for its register, and its four leaves one more
  # each, which put 75 registers at 628 to 632 ps (routed).
  dict for {name arrivals} $leaves {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && !([[$iterm getMTerm] getName] eq "CLK" && [ck_is_register [$iterm getInst]])} {
        dict unset leaves $name
        break
      }
    }
  }
  dict for {name arrivals} $leaves {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$earliest >= $floor} {
      continue
    }
    set count [expr {min(int(ceil(($floor - $earliest) / 17.0)), int(floor(($ceiling - $latest) / 17.0)))}]
    if {$count < 1} {
      note [format "clock: leaf %s %d registers %.1f to %.1f ps, under the floor %.1f ps, no room under the ceiling" \
        $name [llength $arrivals] $earliest $latest $floor]
      continue
    }
    ck_add_delays [$block findInst $name] $count
    incr added $count
    note [format "clock: leaf %s %d registers %.1f to %.1f ps, %d delay buffers ahead of it" $name \
      [llength $arrivals] $earliest $latest $count]
  }
  return $added
}

# The edits run inside a procedure, so that their variables stay apart from
# those of eco.tcl, which sources this file.
proc ck_main {target tolerance slew_limit_arg late_limit} {
  set block [ord::get_db_block]
  set taps [ck_tap_registers]
  ck_report before $taps

  # 1. late branches: leaf buffers (drivers of register clock pins) below each tap
  set late_moves 0
  dict for {tap iterms} $taps {
    set leaves {}
    foreach iterm $iterms {
      set leaf [[ck_driver [$iterm getNet]] getInst]
      dict set leaves [$leaf getName] $leaf
    }
    set inputs {}
    dict for {name leaf} $leaves {
      dict set inputs $name [ck_arrival [$leaf findITerm A]]
    }
    set median [lindex [lsort -real [dict values $inputs]] [expr {[dict size $inputs] / 2}]]
    set groups {}
    dict for {name leaf} $leaves {
      if {[dict get $inputs $name] - $median > $late_limit} {
        set parent [[ck_driver [[$leaf findITerm A] getNet]] getInst]
        if {[ck_is_buffer $parent] && [$parent getName] ne $tap} {
          dict lappend groups [$parent getName] $leaf
        }
      }
    }
    dict for {parent_name group} $groups {
      set parent [$block findInst $parent_name]
      set loads [lmap leaf $group {$leaf findITerm A}]
      set inputs_before [lmap leaf $group {format %.1f [dict get $inputs [$leaf getName]]}]
      set new [ck_new_buffer [$parent getMaster] [[$parent findITerm A] getNet] [ck_center $loads] $loads clock_eco_branch]
      note [format "clock: %s: %d leaves of %s (inputs %s ps, median %.1f) now fed by %s" $tap [llength $group] \
        $parent_name [join $inputs_before ,] $median [$new getName]]
      incr late_moves
    }
  }

  # 2. slow leaves, and the partition clock pins' slew and balance
  set partition_pins [ck_partition_pins 1]
  set slow_splits [ck_split_slow_leaves $slew_limit_arg]

  # 3. tap balance against the target
  set added 0
  set removed 0
  set taps [ck_tap_registers]
  foreach tap [lsort [dict keys $taps]] {
    set buffer [$block findInst $tap]
    set mean [ck_mean [dict get $taps $tap]]
    # the delay buffers ahead of the tap, nearest first
    lassign [ck_delay_step $buffer] chain delay_step
    set gap [expr {$target - $mean}]
    if {abs($gap) <= $tolerance} {
      note [format "clock: %-22s mean %6.1f ps, kept (%d delay buffers)" $tap $mean [llength $chain]]
      continue
    }
    if {$gap > 0} {
      # no more delay than keeps the tap's latest register under the
      # ceiling: in run t15c spine_4's mean asked for one buffer and its tail
      # went from 579 to 600 ps (routed)
      set latest [tcl::mathfunc::max {*}[lmap iterm [dict get $taps $tap] {ck_arrival $iterm}]]
      set ceiling [expr {$target + $::env(ITM_ECO_LEAF_CEILING_PS)}]
      set count [expr {min(round($gap / $delay_step), int(floor(($ceiling - $latest) / $delay_step)))}]
      if {$count < 1} {
        note [format "clock: %-22s mean %6.1f ps, latest %6.1f ps, no delay added under the ceiling" $tap $mean $latest]
        continue
      }
      ck_add_delays $buffer $count
      incr added $count
      note [format "clock: %-22s mean %6.1f ps, %d delay buffers added (%.1f ps each)" $tap $mean $count $delay_step]
    } else {
      set count [expr {min([llength $chain], round(-$gap / $delay_step))}]
      for {set i 0} {$i < $count} {incr i} {
        set delay [lindex $chain $i]
        set input_net [[$delay findITerm A] getNet]
        set output_net [[$delay findITerm Y] getNet]
        set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        odb::dbInst_destroy $delay
        foreach iterm $loads {
          $iterm connect $input_net
        }
        odb::dbNet_destroy $output_net
        incr removed
      }
      note [format "clock: %-22s mean %6.1f ps, %d of %d delay buffers taken off (%.1f ps each)" $tap $mean \
        $count [llength $chain] $delay_step]
    }
  }
  # 4. early leaves and SRAM pins
  set floor [expr {$target - $::env(ITM_ECO_LEAF_FLOOR_PS)}]
  set leaf_added [ck_leaf_floor $floor [expr {$target + $::env(ITM_ECO_LEAF_CEILING_PS)}]]
  # SRAM leads after the edits above: in run t15c, leads read before them
  # left data bank 6's pin 25 ps earlier once its gate tap lost a delay
  # buffer, since its writers hang on other taps (478 ps routed)
  set sram_added [ck_sram_delays [ck_sram_leads] $::env(ITM_ECO_SRAM_LEAD_PS) $::env(ITM_ECO_SRAM_EARLY_PS)]
  note "clock: $late_moves late branches fed anew, $partition_pins partition clock pins buffered,\
    $slow_splits slow leaves split, $added delay buffers added, $removed taken off,\
    $leaf_added delay buffers ahead of early leaves, $sram_added ahead of SRAM clock pins"
  ck_report after [ck_tap_registers]
}

