# Top macros by column, west to east: the four partitions stacked along the
# west edge (P0 south), the west channel, the link banks with their pins facing
# west, and two data-bank columns whose pins face the central spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $master"
  }
  return $found
}

# Index of a bank or partition: the last number in its name
proc index_of {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "macros: no index in [$inst getName]"
  }
  return [scan $index %d]
}

proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [index_of $inst] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The partitions go on a 0.192 um grid, common to the M4 to M7 tracks, so the
# pins and supply straps of every copy stay on track. Channels between them
# are 8.64 um, rounded up to that grid.
set partition_grid 0.192
set partitions [by_index [macros_of $block itm_port]]
lassign [size_of [lindex $partitions 0] $dbu] partition_width partition_height
set pitch [snap [expr {$partition_height + 8.64}] $partition_grid]
set stack [expr {3 * $pitch + $partition_height}]
set partition_west [snap [expr {$core_west + 6.48}] $partition_grid]
set partition_south [snap [expr {$core_south + ($core_north - $core_south - $stack) / 2}] $partition_grid]
foreach partition $partitions {
  set y [expr {$partition_south + [index_of $partition] * $pitch}]
  place $partition $partition_west $y R0
}
set partition_east [expr {$partition_west + $partition_width}]
if {$partition_south + $stack > $core_north} {
  error "macros: the partition stack does not fit the core height"
}

# Free width east of the partitions, shared by the west channel, the spine and
# the egress strip in proportion to the logic each one holds.
set links [by_index [macros_of $block fakeram7_256x32]]
set banks [by_index [macros_of $block fakeram7_256x256]]
lassign [size_of [lindex $links 0] $dbu] link_width link_height
lassign [size_of [lindex $banks 0] $dbu] bank_width bank_height
set halo 2.16
# Stacked SRAMs keep 0.144 um (three M4 tracks) between them. Abutted, each
# bank's lowest pin (rd_out[0], 0.048 um above its edge) broke the M4 spacing
# to the bank below once routed: 13 violations in run t5, one per abutment,
# left after 64 rounds of detailed routing.
set sram_gap 0.144
set free [expr {$core_east - $partition_east - $link_width - $halo - 2 * $bank_width}]
if {$free < 40} {
  error "macros: only $free um left for the channel, spine and egress strip"
}
# Run t10's placement held 3,738 um2 of cells in the 23 um west channel (41%
# of its area), where global routing was most crowded and one net from the
# allocator to two partitions' pins took about 950 um of routes for 220 um
# of distance; the egress strip held 270 um2 in 10 um (7%). The channel now
# takes half of that strip's share.
set west_channel [expr {0.49 * $free}]
set spine [expr {0.42 * $free}]

# link banks: one column, pins on the west edge towards the channel
set link_west [snap [expr {$partition_east + $west_channel}] 0.432]
set column [expr {[llength $links] * ($link_height + $sram_gap) - $sram_gap}]
set link_south [snap [expr {$core_south + ($core_north - $core_south - $column) / 2}] 2.16]
foreach link $links {
  place $link $link_west [expr {$link_south + [index_of $link] * ($link_height + $sram_gap)}] R0
}

# Data banks: even banks west of the spine, mirrored so their pins face east,
# odd banks east of it with their pins facing west. Bank 0 and 1 are south.
set bank_west [snap [expr {$link_west + $link_width + $halo}] 0.432]
set bank_east [snap [expr {$bank_west + $bank_width + $spine}] 0.432]
set column [expr {[llength $banks] / 2 * ($bank_height + $sram_gap) - $sram_gap}]
set bank_south [snap [expr {$core_south + ($core_north - $core_south - $column) / 2}] 2.16]
foreach bank $banks {
  set index [index_of $bank]
  set y [expr {$bank_south + ($index / 2) * ($bank_height + $sram_gap)}]
  if {$index % 2} {
    place $bank $bank_east $y R0
  } else {
    place $bank $bank_west $y MY
  }
}

# The gaps between the partitions carry only the ring and the rails (the
# specification, Floorplan), and are closed to cells. In runs t9 and t10 the
# placer spread about 550 of the link controller's registers, mostly its
# spill queue, from the west channel through the gaps into them and on into
# the MAC strip, and their nets then crossed the partition column.
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set gap_south [[$lower getBBox] yMax]
  set gap_north [[$upper getBBox] yMin]
  odb::dbBlockage_create $block [expr {round($partition_west * $dbu)}] $gap_south [expr {round($partition_east * $dbu)}] $gap_north
}

puts [format "macros: strip %.2f, partitions %.2f-%.2f, channel %.2f, links %.2f, banks %.2f and %.2f, spine %.2f, egress %.2f um" \
  [expr {$partition_west - $core_west}] $partition_west $partition_east $west_channel $link_west $bank_west $bank_east \
  [expr {$bank_east - $bank_west - $bank_width}] [expr {$core_east - $bank_east - $bank_width}]]
