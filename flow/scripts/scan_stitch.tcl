# Stitch the scan chains by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(ITM_SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Clock branch of a register: its clock net, traced back through clock gates
# to the port or clock mux that starts the branch.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# Serpentine order in bands of 5.4 um, west to east and back
proc by_location {insts} {
  set band 5400
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [$box xMin]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage feeds its second stage and nothing else, so no
# chain or segment may end on it.
proc first_stage {inst} {
  return [regexp {(^|\.)meta(\[|\$|_|$)} [$inst getName]]
}

proc avoid_first_stage_end {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $segment $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a segment holds only synchronizer first stages"
  }
  set keep [lindex $segment $index]
  set segment [lreplace $segment $index $index]
  return [linsert $segment end $keep]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# A net left with no load loses its tie cell too
proc drop_if_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "TIE*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The RTL ties the scan outputs low. Free the port from the tie cell.
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    drop_if_dead $net
  }
}

proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ne $net} {
      drop_if_dead $old
    }
  }
  $iterm connect $net
}

# A negative-level latch on the launching register's clock holds the bit for
# half a cycle where the chain moves to another clock branch.
proc lockup {block master from_inst net index} {
  set latch [odb::dbInst_create $block $master "scan_lockup_$index"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
  set out [odb::dbNet_create $block "scan_lockup_${index}_q"]
  [$latch findITerm Q] connect $out
  set box [$from_inst getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $out
}

# scan registers by clock branch
set branches {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict lappend branches [[clock_branch [$inst findITerm CLK]] getName] $inst
  }
}
if {![dict size $branches]} {
  error "scan: no scan registers"
}

# clk_core, the largest branch, starts and ends each chain
set core ""
dict for {name insts} $branches {
  if {$core eq "" || [llength $insts] > [llength [dict get $branches $core]]} {
    set core $name
  }
}
set others [lsort [lsearch -all -inline -not -exact [dict keys $branches] $core]]

# Each branch is cut into one piece a chain, in serpentine order, so that the
# pieces stay compact.
set pieces {}
foreach name [concat [list $core] $others] {
  set ordered [by_location [dict get $branches $name]]
  set total [llength $ordered]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    dict set pieces $name $chain [lrange $ordered $first $last]
  }
}

# hardened partitions, south to north by name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "itm_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core_piece [dict get $pieces $core $chain]
  set half [expr {[llength $core_piece] / 2}]
  set segments [list [lrange $core_piece 0 [expr {$half - 1}]]]
  foreach name $others {
    lappend segments [dict get $pieces $name $chain]
  }
  lappend segments [lrange $core_piece $half end]

  set scan_in [port_net $block "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set length 0
  foreach segment $segments {
    if {![llength $segment]} {
      continue
    }
    set segment [avoid_first_stage_end $segment]
    if {$previous ne ""} {
      set net [lockup $block $lockup_master $previous $net $lockups]
      puts $report "chain $chain lockup scan_lockup_$lockups"
      incr lockups
    }
    foreach inst $segment {
      connect_input [$inst findITerm SI] $net
      set net [output_net $block $inst QN]
      set previous $inst
      incr length
    }
  }
  puts $report "chain $chain registers $length"

  # At the top, the chain goes on through partition chain%2 of partition chain/2
  set scan_out [port_net $block "scan_out\[$chain\]"]
  free_output $scan_out
  if {[llength $partitions]} {
    set partition [lindex $partitions [expr {$chain / 2}]]
    set pin [expr {$chain % 2}]
    set net [lockup $block $lockup_master $previous $net $lockups]
    incr lockups
    connect_input [$partition findITerm "scan_in\[$pin\]"] $net
    set net [output_net $block $partition "scan_out\[$pin\]"]
    puts $report "chain $chain partition [$partition getName] chain $pin"
  }
  $scan_out connect $net
}
close $report
global_connect
puts "scan: $chain_count chains, $lockups lockup latches"
