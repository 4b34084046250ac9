# SRAM clock pins come off the clock before the tree is built
#
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the flops that drive them. The pins are hung on the register tree
# after it is built (post_cts.tcl).

source $::env(ITM_FLOW)/scripts/pre_cts.tcl

set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins taken off the clock"

source $::env(ITM_FLOW)/itm_top/clock_trunk.tcl
