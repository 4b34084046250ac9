# Top pins by edge: each MAC port beside its partition on the west, egress on
# the east, ring, clocks, resets and scan on the south with clk_core mid-south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# MAC port N faces partition N
set placed {}
foreach inst [$block getInsts] {
  if {![regexp {^u_port(\d)$} [$inst getName] -> port]} {
    continue
  }
  set box [$inst getBBox]
  set south [expr {double([$box yMin]) / $dbu}]
  set north [expr {double([$box yMax]) / $dbu}]
  set names [ports_matching $block "mac${port}_*"]
  set_io_pin_constraint -region "left:$south-$north" -pin_names $names
  set bits {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend bits "mac${port}_data\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $bits
  lappend placed {*}$names
}

set west [ports_matching $block {div_start_out}]
set east [lsearch -all -inline -not -exact [ports_matching $block {egr_*}] egr_credit]
set south [ports_matching $block {ring_* clk_ring scan_clk rst_core_n rst_ring_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
# The credit return feeds the port arbiter by the south channel. Left to the
# pin placer it went to the north end of the east edge (run t19), and its
# 500 um to the arbiter missed setup by 138 ps after repair at global route.
set_io_pin_constraint -region "right:4-24" -pin_names egr_credit
set_io_pin_constraint -region bottom:* -pin_names $south

# clk_core within 5 um of the middle of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region "bottom:[expr {$middle - 5}]-[expr {$middle + 5}]" -pin_names clk_core

lappend placed {*}$west {*}$east {*}$south clk_core egr_credit
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] has no edge"
  }
}
