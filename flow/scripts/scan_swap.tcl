# Swap every flop for a scan flop of the same drive and threshold voltage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN. Both have QN only, so the chains invert.
proc scan_master {db name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    return ""
  }
  return [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match "DFF*" $name] && ![string match "DFFHQN*" $name]} {
    error "scan: $name on [$inst getName] has no scan twin"
  }
  set scan [scan_master $db $name]
  if {$scan eq ""} {
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan $inst_name]
  dict for {pin net} $nets {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${inst_name}_$pin"]
      dict set nets $pin $net
    }
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Each scan input takes its own output until the chains are stitched after
  # global placement, so no long net pulls the placement.
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
