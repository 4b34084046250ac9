# Partition pins by edge: MAC on the west, the top's west channel on the east,
# the ring up the partition column through south and north

set block [ord::get_db_block]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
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

set west [ports_matching $block {mac_*}]
set south [ports_matching $block {ring_in_* clk_ring rst_ring_n}]
set north [ports_matching $block {ring_out_*}]
set east [ports_matching $block {wr_* lw_* cand_* grant_* deq_* lr_* free_cells* div_start rst_core_n clk_core test_mode scan_en scan_in* scan_out*}]

set placed [concat $west $south $north $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] has no edge"
  }
}

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north

# The wide buses stay in bit order, so the top's lanes meet them without crossing.
foreach bus {mac_data wr_data} {
  set bits {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $bits
}
