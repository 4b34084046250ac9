# view settings for layout_units_png.tcl, run inside the GUI: registers
# coloured by the unit their name starts with, the seven largest units, other
# cells plain. Flat synthesis names only the registers by their unit.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# registers by unit
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] && [regexp {^(u_[a-z_]+)[.\\]} [$inst getName] -> unit]} {
    dict lappend units $unit [$inst getName]
  }
}
set order [lsort -decreasing -integer -index 1 [lmap {unit names} $units {list $unit [llength $names]}]]

# The GUI draws highlight groups 0 to 6 green, yellow, cyan, magenta, red,
# dark green and purple.
set colours {green yellow cyan magenta red "dark green" purple}
set group 0
foreach entry [lrange $order 0 6] {
  lassign $entry unit count
  foreach name [dict get $units $unit] {
    gui::highlight_inst $name $group
  }
  puts [format "layout_units: %-12s %-14s %5d registers" [lindex $colours $group] $unit $count]
  incr group
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(ITM_PNG_PIXELS)}] $::env(ITM_PNG)
