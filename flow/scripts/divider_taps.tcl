# Divider registers and clock-mux bypass inputs one buffer below the clock root
#
# The tree builder clocks the divider registers at the full insertion of the
# register tree, and each divided clock then gets a tree of its own behind the
# register and its mux, so the divided domains arrived about 300 ps after
# clk_core. Clocked from the root net instead, they arrive about one
# register and one mux delay after it, as the latency plan expects.

set block [ord::get_db_block]
# The core clock's root: the core clock mux's output where the level has one
# (the top selects scan_clk there in shift mode), else the clk_core port.
set root [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[regexp {u_core_mux\.mux$} [$inst getName]]} {
    set root [[$inst findITerm Y] getNet]
  }
}
set moved 0

# One buffer from the root drives the divider registers and the bypass
# inputs, so that the root net meets no register directly and its slew stays
# within the clock limit. It is placed beside the first mux found.
set tap_net [odb::dbNet_create $block divider_clock]
set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] divider_clock_buffer]
[$tap_buffer findITerm A] connect $root
[$tap_buffer findITerm Y] connect $tap_net
$tap_net setSigType CLOCK

foreach mux [$block getInsts] {
  if {![regexp {u_(half|qtr)_mux\.mux$} [$mux getName]]} {
    continue
  }

  # divider register behind the mux's clk0 input (B1), through buffers
  set net [[$mux findITerm B1] getNet]
  set register ""
  set first ""
  for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$first eq ""} {
      set first $driver
    }
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      set register $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$register eq ""} {
    error "divider_taps: no divider register behind [$mux getName]"
  }

  [$register findITerm CLK] connect $tap_net
  [$mux findITerm A1] connect $tap_net
  if {$moved == 0} {
    lassign [$mux getLocation] x y
    $tap_buffer setLocation [expr {$x - 2160}] $y
    $tap_buffer setPlacementStatus PLACED
  }

  # The scan flop has only QN, so an inverter stands between it and the mux.
  # Both are upsized and moved beside the mux, which sits at its tree's root.
  $register swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
  lassign [$mux getLocation] x y
  $register setLocation [expr {$x + 1080}] $y
  if {$first ne $register && [string match INV* [[$first getMaster] getName]]} {
    $first swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
    $first setLocation [expr {$x - 540}] $y
  }
  incr moved
  puts "divider_taps: [$register getName] and [$mux getName]/A1 on [$tap_net getName], buffered from [$root getName]"
}
if {$moved == 0} {
  error "divider_taps: no divided-clock mux found"
}
