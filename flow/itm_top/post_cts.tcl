# SRAM clock pins on the register tree, then the common steps after the tree
#
# Each link bank is clocked from the net above the nearest leaf buffer of the
# free (ungated) clk_core tree, so its clock arrives about one buffer delay
# before the flops that drive its inputs, and each data bank from its
# write-data clock gate's input (below). The SRAMs need 50 ps of hold, more
# than a flop's clock-to-output at FF (the specification, Clock latency
# plan).

# Tree nets longer than 100 um get buffers. In run t5 the tree branched in
# the west channel, and one level-4 net (clknet_4_7) crossed the link and data
# bank columns to eight leaf buffers in the spine and the egress strip: once
# routed it carried 76 fF, with 162 ps of wire delay and a 537 ps slew at a
# leaf buffer's input, which put its registers at up to 794 ps against a tree
# estimate of 648 ps.
# The buffers that this repair puts on leaf nets, between a leaf buffer and
# its registers, are taken out again: in run t7 it put a BUFx4f at the far
# end of a 54 fF leaf net, and that buffer alone took 167 ps to the latest
# register (777 ps). Only nets whose loads are all register clock pins count
# as leaf nets here. The macro tree's leaves drive the write-data clock gates
# and, after the hook-up below, data banks: in the clean run of commit
# 0c9c300, which took out the buffers on every net below a clkbuf_leaf_*,
# clkbuf_leaf_1_core_clock drove 159 fF and bank 5's gate passed its clock
# 248 ps late (816 ps to its registers at the tree, slow corner, estimated).
# The trunk's long nets (clock_trunk.tcl) get their repeaters from this
# repair too, and clock_balance.tcl then balances the taps below.
# The partitions' timing views carry no slew limit on their pins, so the
# flow's repairs left long nets into those pins alone: in run t10, after
# global routing, 138 pins were over the kit's 320 ps limit, the worst a
# 3.2 ns slew at u_port0/wr_resp_ptr[3] at the end of about 950 um of routes,
# which alone cost 1,071 ps of setup. The kit's limit is set on the design
# here, so that every later repair sees those pins; the SDC written after
# this stage carries it to global routing.
set_max_transition 320 [current_design]

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
set on_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set from_leaf 0
  set registers_only 1
  foreach iterm [[$input getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set from_leaf 1
    } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $inst \
        && !([[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]])} {
      set registers_only 0
    }
  }
  # the buffer's own loads count too
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && !([[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]])} {
      set registers_only 0
    }
  }
  if {$from_leaf && $registers_only} {
    lappend on_leaves [$inst getName]
  }
}
# remove_buffers with no argument would strip every buffer, the tree too
if {[llength $on_leaves]} {
  remove_buffers {*}$on_leaves
}
puts "post_cts: [llength $on_leaves] long-net buffers on leaf nets taken out"

source $::env(ITM_FLOW)/itm_top/clock_balance.tcl

set block [ord::get_db_block]
# The core clock's root: the core clock mux's output where the level has one
# (the top selects scan_clk there in shift mode), else the clk_core port.
set root [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[regexp {u_core_mux\.mux$} [$inst getName]]} {
    set root [[$inst findITerm Y] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A buffer belongs to the free tree when only buffers stand between it and
# the root.
proc on_free_tree {buffer root} {
  set net [input_net $buffer]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

# leaf buffers of the free tree: they drive flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set drives_flop 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flop 1
      break
    }
  }
  if {$drives_flop && [on_free_tree $inst $root]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf buffer on the free tree of [$root getName]"
}

# Register behind a pin, through up to four buffers or inverters
proc source_register {net} {
  for {set depth 0} {$depth < 5} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock gate above a register's clock pin, through the tree's buffers
proc gate_above {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

foreach entry $::sram_clocks {
  lassign $entry sram original
  set pin [$sram findITerm clk]

  # A data bank's write data comes from registers behind its clock gate. It
  # is clocked from the gate's own clock input, ahead of those registers,
  # since the gated branch itself would stop the SRAM's reads. In run t9 the
  # nearest free-tree leaf came after those registers at FF (bank 0: 353
  # against 310 ps, estimated), and hold repair put in about 15,000 buffers.
  # With split gates (ITM_GATE_SPLIT = 1) the bank's write registers lie
  # below several gates, and the one nearest the clock pin is taken.
  set gate ""
  set gate_distance 0
  lassign [$pin getAvgXY] found px py
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![string match wd_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [source_register [$iterm getNet]]
    set candidate ""
    if {$register ne ""} {
      set candidate [gate_above $register]
    }
    if {$candidate eq ""} {
      continue
    }
    lassign [$candidate getLocation] gx gy
    set distance [expr {abs($gx - $px) + abs($gy - $py)}]
    if {$gate eq "" || $distance < $gate_distance} {
      set gate $candidate
      set gate_distance $distance
    }
    if {!$::env(ITM_GATE_SPLIT)} {
      break
    }
  }
  if {$gate ne ""} {
    set parent [[$gate findITerm CLK] getNet]
    $pin connect $parent
    puts "post_cts: [$sram getName] clocked from [$parent getName], the clock input of [$gate getName]"
    continue
  }

  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [input_net $best]
  $pin connect $parent
  puts [format "post_cts: %s clocked from %s, above %s, %.1f um away" [$sram getName] [$parent getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# MAC input pins: left to sign-off's hold check, not repaired. In run t4
# they missed hold by about 100 ps at FF on some 1,100 pins, because the
# top's clk_half mean, which their budget counts from, came about 250 ps
# before the partitions' registers; the repair's buffers did not fit the
# 6.5 um strip west of the partitions (DPL-0036). The top's divided clocks
# are now aligned with the partitions' (divided_align.tcl), which should
# clear those misses; the input nets stay marked dont_touch, which the hold
# repair respects, so that any miss left shows at sign-off instead of
# filling the strip. The four mac_ready outputs are repaired as usual.
set untouched 0
foreach bterm [$block getBTerms] {
  if {![string match mac* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  $net setDoNotTouch 1
  incr untouched
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          [$other getNet] setDoNotTouch 1
          incr untouched
        }
      }
    }
  }
}
puts "post_cts: $untouched MAC input nets left to sign-off's hold check"

# test_mode selects scan_clk at every clock mux (211 select pins). Held by
# case analysis, it was never buffered in run t5 (2.4 ns slew at SS), so the
# case is lifted for the repair_design of the common script, as for scan_en.
unset_case_analysis [get_ports test_mode]

# The common script ends with detailed placement and global_connect. On the
# head's netlist (clock4-head) its detailed placement failed with DPL-0036 on
# three buffers that the repairs put where no row lies within the default
# window (500 sites, 100 rows); they are placed again within 150 um.
if {[catch {source $::env(ITM_FLOW)/scripts/post_cts.tcl} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "post_cts: detailed placement failed ($message), again within 150 um"
  detailed_placement -max_displacement {150 150}
  global_connect
}

source $::env(ITM_FLOW)/itm_top/divided_align.tcl
