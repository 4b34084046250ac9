# After the tree: divider taps, scan enable buffering, then the port budgets
# follow the built tree and setup is repaired

source $::env(ITM_FLOW)/scripts/divider_taps.tcl

# Scan ports were joined after the flow buffered its ports, so each gets a
# buffer of its own here.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set name [$bterm getName]
  regsub -all {[][]} $name _ base
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  set inner [odb::dbNet_create $block port_net_$base]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [lindex [$bterm getBPins] 0]
  set pin_box [$box getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

# repair_design leaves nets under case analysis alone, and scan_en reaches
# every flop, so it is buffered with the case lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

set ::clock_tree_built 1
read_sdc $::env(ITM_SDC)
estimate_parasitics -placement

# Setup only. With both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, which showed
# 2,000 hold misses of up to 87 ps that the fast corner alone does not have.
# Hold is repaired in a session of its own (repair_hold.tcl).
if {[info exists ::env(ITM_REPAIR_ITERATIONS)]} {
  repair_timing_helper -setup -max_iterations $::env(ITM_REPAIR_ITERATIONS)
} else {
  repair_timing_helper -setup
}
detailed_placement

# supplies of the cells added here
global_connect
