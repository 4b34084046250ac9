# Bump feed points for signoff: one point every 50 um along each rail's M9
# straps, offset by half a pitch between VDD and VSS, printed as TOML

read_db $::env(ITM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 50.0

foreach name {VDD VSS} {
  set points {}
  set shift [expr {$name eq "VDD" ? 0.0 : $bump_pitch / 2}]
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$wire yMin]) / $dbu}]
      set top [expr {double([$wire yMax]) / $dbu}]
      for {set y [expr {$bottom + $bump_pitch / 2 + $shift}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
