# view settings for layout_units_png.tcl, run inside the GUI: the top's
# registers coloured by unit and its clock buffers, other cells plain. Flat
# synthesis names only the registers by their unit.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# One highlight group a unit. The GUI draws the groups green, yellow, cyan,
# magenta, red, dark green and purple.
set groups {
  {^u_wr_xbar\.} {^(clock_|clkbuf|clkload)} {^u_link_ctrl\.} {^u_free_list\.}
  {^u_(wr_alloc|port_arb)\.} {^u_(regs|ring_head|clk_rst)\.} {^u_rd_xbar\.}
}
set counts [lrepeat 7 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  for {set group 0} {$group < 7} {incr group} {
    if {[regexp [lindex $groups $group] $name]} {
      gui::highlight_inst $name $group
      lset counts $group [expr {[lindex $counts $group] + 1}]
      break
    }
  }
}
puts "layout_units: cells a group $counts"
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(ITM_PNG_PIXELS)}] $::env(ITM_PNG)
