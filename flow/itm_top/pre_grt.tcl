# Top's steps before global routing

source $::env(ITM_FLOW)/scripts/pre_grt.tcl

# The repairs after global routing put buffers where their nets run, which
# can be the middle of a gap between two partitions, closed to cells and
# 54 um from the nearest row on either side. The legaliser's default reach
# (500 sites, 27 um) stopped run t11 there with DPL-0036, so it may move a
# cell up to 150 um sideways here.
rename ::detailed_placement ::detailed_placement_default
proc ::detailed_placement {args} {
  ::detailed_placement_default -max_displacement {150 30} {*}$args
}
