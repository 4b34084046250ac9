# One strong buffer at the core clock mux's output
#
# The core clock mux (an AO22x2) drove the tree's root buffers, the divider
# tap and their wires, about 37 fF, with a 275 ps slew and a 105 ps delay,
# and the slow slew cost the next buffer another 30 ps. A BUFx16f beside the
# mux now drives the tree's roots, so the mux sees one input pin.

set block [ord::get_db_block]
set mux ""
foreach inst [$block getInsts] {
  if {[regexp {u_core_mux\.mux$} [$inst getName]]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  error "clock_root: no core clock mux"
}
set mux_net [[$mux findITerm Y] getNet]
set root_net [odb::dbNet_create $block core_clock_root]
$root_net setSigType CLOCK
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
set moved 0
foreach iterm [$mux_net getITerms] {
  if {[$iterm getInst] eq $mux} {
    continue
  }
  $iterm connect $root_net
  incr moved
}
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
lassign [$mux getLocation] x y
$root_buffer setLocation [expr {$x + 2160}] $y
$root_buffer setPlacementStatus PLACED
puts "clock_root: [$root_buffer getName] drives $moved loads of [$mux_net getName] on [$root_net getName]"
