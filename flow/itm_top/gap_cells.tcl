# Cells left in the gaps between the partitions
#
# The global placer leaves some cells in the gaps despite their blockages (141
# in run t11), beyond the legaliser's reach from the middle of a gap. They are
# moved east to the west channel's edge at the same height, from where
# detailed placement takes them. The tap cells of the gaps' rows go too:
# those rows hold no other cell, and the legaliser's row check fails on taps
# inside a blockage (102 in run t11).

read_db $::env(ITM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gaps {}
foreach blockage [$block getBlockages] {
  lappend gaps [$blockage getBBox]
}
if {[llength $gaps] != 3} {
  error "gap_cells: [llength $gaps] placement blockages, expected the 3 partition gaps"
}

set moved 0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $gaps {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$box xMax] + round(2.7 * $dbu)}] $y
        incr moved
      }
      break
    }
  }
}
foreach tap $taps {
  odb::dbInst_destroy $tap
}
puts "gap_cells: $moved cells moved from the partition gaps to the west channel, [llength $taps] tap cells removed"
write_db $::env(ITM_ODB)
