# Timing ECO on the routed top: one corner and one mode a session
#
# ITM_ECO_STEP names the session:
#   clock        SS, func: clock tree edits on the routed wires (eco_clock.tcl);
#                its nets are routed before the repair sessions, so that those
#                read the clock from extracted wires
#   slow_func    SS, func: clock touch-ups (slow leaves split, early port
#                registers' leaves delayed; eco_clock.tcl), drivers of pins over
#                the slew or capacitance limit sized up or buffered (near
#                their loads where the wire sets the slew), setup repair
#   fast_func    FF, func: port registers' leaves early at FF delayed
#                (eco_clock.tcl), hold repair
#   fast_shift   FF, shift: hold repair
#   slow_shift   SS, shift: hold repair
#   slow_hold    SS, func: hold repair
#   slow_setup   SS, func: setup repair again, buffers kept (the hold
#                buffers took run t7's estimated setup from +0.6 to -24 ps)
#   extract      parasitics of ITM_ODB's routed nets into ITM_SPEF, ahead of
#                each repair session
#   route        detailed routing of the nets without wires, antennas, fillers
#
# A repair session reads ITM_ODB and the SPEF extracted from it with the kit's
# rules (rcx_patterns.rules, model 0), changes cells, legalizes the new and
# changed ones with all others locked, takes the wires off every net whose
# pins changed or moved, appends those nets to ITM_NETS and writes ITM_OUT.
# The edits sit inside an incremental global route, which gives those nets
# new guides and leaves every other net its wires and the guides of the
# flow's global route. The sessions after the first find the changed nets
# without wires; they get placement estimates before the extracted SPEF is
# read. Whether the timer keeps the estimates for nets that the SPEF leaves
# out has not been checked: without them such a net has only its pin loads,
# which makes its paths faster, so hold repair errs on the safe side and
# setup on the other.
#
# One corner a session: with both loaded, the divided clocks take the slow
# latency up to their divider at the fast corner too (the flow's hold repair
# after the tree has the same note).

set step $::env(ITM_ECO_STEP)
set block_time [clock seconds]
proc note {text} {
  puts "eco: $text"
}

# extract_parasitics rewrites every wire of the database it reads, moving
# wire ends by a few nm. Written out, such a database showed 36,000 violations
# in a 20 um square to the detailed router's checker (12 before), and in run
# t7's ECO the router reported 1.3 million by 30% of its first round. The
# extraction therefore runs in a session of its own, which writes no database.
if {$step eq "extract"} {
  read_db $::env(ITM_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ITM_SPEF)
  note "extract: [expr {[clock seconds] - $block_time}] s"
  exit
}

if {$step eq "route"} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(ITM_ODB)
  set block [ord::get_db_block]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)

  # The detailed router routes the nets without wires along the guides that
  # the repair sessions gave them and keeps all other wires, apart from
  # neighbours that it moves to clear its violations. A net without guides
  # it leaves unrouted.
  set listed 0
  if {[file exists $::env(ITM_NETS)]} {
    set listed [llength [lsort -unique [split [string trim [exec cat $::env(ITM_NETS)]] \n]]]
  }
  set signal 0
  set unrouted 0
  set clock 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {[$net getSigType] eq "CLOCK"} {
        incr clock
      }
    }
  }
  note "route: $unrouted of $signal signal nets without a wire ($clock clock nets), $listed listed by the repair sessions"

  # A net that the ECO left alone can stop the router with DRT-1231 (a pin
  # without access point). Its wires are taken off as well, and the database
  # goes to a new session through ITM_RETRY: run again in the same session,
  # the router on run t8 stopped working on its last 1,004 violations. Such a
  # stop comes in the router's pin access, a few minutes into a round, at a
  # different scan-enable pin each time (t15c, t16), and may come in any of
  # the six rounds but the last. In run t16 it came in the third round of the
  # clock phase, which was then the last, and stopped the ECO.
  if {![regexp {_eco_route_([a-z]+)_([0-9]+)\.odb$} $::env(ITM_RETRY) -> phase round]} {
    error "eco: no phase and round in ITM_RETRY $::env(ITM_RETRY)"
  }
  set last_round 6
  file delete $::env(ITM_ECO_DRC)
  set route_args [list -output_drc $::env(ITM_ECO_DRC) -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    # nets named by DRT-1231, by net or by inst/pin
    set stuck {}
    foreach line [split $log \n] {
      if {![string match {*DRT-1231*} $line]} {
        continue
      }
      foreach token [split $line " "] {
        set token [string trim $token {().,:;'"}]
        set net [$block findNet $token]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && $net ni $stuck} {
          lappend stuck $net
        }
      }
    }
    if {![llength $stuck] || $round >= $last_round} {
      error "eco: detailed_route stopped in round $round: $message"
    }
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_db $::env(ITM_RETRY)
    note "route: DRT-1231 on [lmap net $stuck {$net getName}], wires taken off, [file tail $::env(ITM_RETRY)] written"
    exit 1
  }
  set violations 0
  if {[file exists $::env(ITM_ECO_DRC)]} {
    set violations [regexp -all {violation type} [exec cat $::env(ITM_ECO_DRC)]]
  }
  note "route: detailed route [expr {[clock seconds] - $block_time}] s, $violations violations"

  # Violations that the router leaves after the last phase (close): the
  # wires of the nets it names are taken off and the database goes to a new
  # session through ITM_RETRY, as after DRT-1231, in the first two rounds;
  # from the third round on they stay, and sign-off's DRC reports them. After
  # an earlier phase they stay for the next phase's route, since a round
  # costs a whole detailed route (about 40 minutes at 7 threads, whatever the
  # number of nets) and had not cleared them: in the fourth clock structure's
  # first run (t15c) one M4 spacing violation beside data bank 3 was left by
  # the main route and every round of the clock phase and cleared by the
  # repair phase's route; in t16 the clock phase's rounds 2 and 4 each left
  # one beside data bank 4 (g_data[4]'s read_data[9]).
  if {$violations && $round < 3 && $phase eq "close"} {
    set violating {}
    foreach line [split [exec cat $::env(ITM_ECO_DRC)] \n] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      # tokens split on blanks, so that escaped names keep their backslashes
      foreach token [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $token -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "eco: net $name of a violation not found"
          }
          if {$net ni $violating && [$net getSigType] ni {POWER GROUND}} {
            lappend violating $net
          }
        }
      }
    }
    if {[llength $violating]} {
      foreach net $violating {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      write_db $::env(ITM_RETRY)
      note "route: $violations violations on [lmap net $violating {$net getName}], wires taken off, [file tail $::env(ITM_RETRY)] written"
      exit 1
    }
  }

  set rounds 0
  while {[check_antennas] && $rounds < 3 && [repair_antennas]} {
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(ITM_ECO_DRC).antennas
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(ITM_OUT)
  note "route: [expr {[clock seconds] - $block_time}] s"
  exit
}

set corner [dict get {clock slow slow_func slow fast_func fast fast_shift fast slow_shift slow slow_hold slow slow_setup slow} $step]
set mode [dict get {clock func slow_func func fast_func func fast_shift shift slow_shift shift slow_hold func slow_setup func} $step]
foreach lib $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(ITM_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ITM_FLOW)/itm_top/layer_rc.tcl
source $::env(FASTROUTE_TCL)

# parasitics of the routed nets, as the sign-off extraction makes them. The
# timer needs them from a SPEF: extract_parasitics alone leaves it without
# (run t7's first try read hold -7.7 ps where sign-off read -118 ps).
# (no estimate in the sessions that follow a detailed route, whose database
# is routed in full: there repair_design stopped with EST-0104 after the
# estimate and the SPEF)
# They come before the SDC: its port budgets count from the register nearest
# the clock's mean arrival (at_mean_arrival), chosen when the SDC is read. Read
# before the SPEF, the SDC took a register 76 ps from the one sign-off takes
# in shift mode at SS (run t12's final database: scan_in[0]'s hold +61.7 ps
# here, -14.5 ps in sign-off; with the SPEF first, -14.5 ps here too). The
# SPEF is read again after the SDC: with the estimate, the SPEF and then the
# SDC, repair_timing stopped with EST-0104 (inconsistent parasitics state).
if {$step ni {clock slow_func}} {
  estimate_parasitics -placement
}
read_spef $::env(ITM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ITM_FLOW)/sdc/itm_top_$mode.sdc
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ITM_SPEF)

proc worst {} {
  note [format "%s: worst setup %.1f ps, worst hold %.1f ps" $::step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
worst

# Drivers of pins over the slew or capacitance limit, sized up within their
# family and threshold voltage. repair_design cannot serve here: without an
# estimate it times with wire-load models (EST-0027) and sees none of the
# misses that the extracted wires show (run t11's ECO: 22 slew misses before,
# 23 after). ITM_ECO_SLEW_PS is the design's slew limit in this session, below
# the kit's 320 ps, since the new cells' wires are not extracted yet.
proc eco_bigger {master} {
  if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size flat tail]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach candidate [list $stem%d$flat$tail $stem%df$tail $stem%d$tail] {
    for {set n [expr {$size + 1}]} {$n <= 24} {incr n} {
      set name [format $candidate $n]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$n < $best_size && !$barred && [[ord::get_db] findMaster $name] ne "NULL"} {
        set best $name
        set best_size $n
      }
    }
  }
  return $best
}

# A driver without a larger size (a scan flop, which the flow may not resize,
# a partition's or an SRAM's pin, a cell of the largest size) gets a buffer
# instead, a quarter of the way from it to its loads' centre, which then
# drives the loads. A net whose slew comes from its wire (below) gets it
# half way, and its driver is sized up too where it can be.
set ::eco_buffers 0
proc eco_buffer_driver {iterm {fraction 0.25}} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {![llength $loads]} {
    return ""
  }
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$iterm getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set x [expr {round($dx + $fraction * ($sx / [llength $loads] - $dx))}]
  set y [expr {round($dy + $fraction * ($sy / [llength $loads] - $dy))}]
  while {[$block findInst eco_slew_buffer_$::eco_buffers] ne "NULL"} {
    incr ::eco_buffers
  }
  set name eco_slew_buffer_$::eco_buffers
  incr ::eco_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
}

proc eco_size_violators {} {
  set block [ord::get_db_block]
  set_max_transition $::env(ITM_ECO_SLEW_PS) [current_design]
  for {set round 0} {$round < 3} {incr round} {
    set file $::env(ITM_OUT).violators_$round.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set drivers {}
    set misses 0
    foreach line [split [exec cat $file] \n] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      incr misses
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        # A top-level output port (run t16's repair phase: egr_data[26]).
        # get_nets takes no port, so its driver comes from the database.
        set port [get_ports -quiet $pin_name]
        set bterm [$block findBTerm $pin_name]
        if {$port eq "" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "eco: violator $pin_name is neither a pin nor a connected port"
        }
        set slew [get_property $port slew_max]
        set pin {}
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
      } else {
        set slew [get_property $pin slew_max]
        if {[get_property $pin direction] ne "output"} {
          set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
      }
      if {[llength $pin] == 1} {
        set name [get_full_name $pin]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
          dict set drivers $name $slew
        }
      }
    }
    note "$::step: round $round, $misses slew or capacitance misses at [dict size $drivers] drivers"
    if {![dict size $drivers]} {
      break
    }
    set sized 0
    set buffered 0
    foreach pin_name [dict keys $drivers] {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # A clock net is the clock touch-ups' (eco_clock.tcl): a data buffer
      # after a trunk tap would slow and move every clock pin behind it (the
      # partitions' clock pins carry the views' max_transition since
      # b45a0a2, and run t12 read them over it at global routing).
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        note "$::step: $pin_name ($master) drives a clock net, left to the clock touch-ups"
        continue
      }
      # A load over the limit while the driver's own pin is below half of it:
      # the wire sets the slew, and a larger driver changes little (run t12:
      # a BUFx6f 110 um from its 15 loads, 24.6 ps at its pin, 332 ps and
      # 216 ps of wire delay at the far loads after the final phase rerouted
      # the net). A buffer half way takes the loads off the far half of the
      # wire. At three quarters of the way, run t16's close phase left the
      # buffer's input at 406 ps behind a BUFx3 and 0.75 of the wire.
      set wire_slew [expr {[get_property [get_pins $pin_name] slew_max] < 0.5 * [dict get $drivers $pin_name]}]
      set bigger [eco_bigger $master]
      if {$wire_slew && ![info exists ::eco_buffered($pin_name)] && [set buffer [eco_buffer_driver $iterm 0.5]] ne ""} {
        set ::eco_buffered($pin_name) $buffer
        if {$bigger ne "" && ![string match {SDF*} $master] && ![string match {DFF*} $master]} {
          $inst swapMaster [[ord::get_db] findMaster $bigger]
        }
        note [format "%s: %s (%s, %.1f ps at its pin, %.1f ps at a load) buffered near its loads by %s" $::step \
          $pin_name $master [get_property [get_pins $pin_name] slew_max] [dict get $drivers $pin_name] $buffer]
        incr buffered
      } elseif {$bigger ne "" && ![string match {SDF*} $master] && ![string match {DFF*} $master]} {
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        incr sized
      } elseif {[info exists ::eco_buffered($pin_name)]} {
        # its net keeps the extracted load of the whole wire in this session
        continue
      } elseif {[set buffer [eco_buffer_driver $iterm]] ne ""} {
        set ::eco_buffered($pin_name) $buffer
        note "$::step: $pin_name ($master) buffered by $buffer"
        incr buffered
      } else {
        note "$::step: $pin_name ($master) neither sized nor buffered"
      }
    }
    note "$::step: round $round, $sized drivers sized up, $buffered buffered"
    if {!$sized && !$buffered} {
      break
    }
  }
}

# cells and net pins as they stand before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

if {$step eq "clock"} {
  source $::env(ITM_FLOW)/itm_top/eco_clock.tcl
  ck_main $target $tolerance $slew_limit $late_limit
} elseif {$step eq "slow_func"} {
  source $::env(ITM_FLOW)/itm_top/eco_clock.tcl
  ck_touch_up $slew_limit $::env(ITM_ECO_PORT_EARLY_PS)
  eco_size_violators
  worst
  repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(ITM_REPAIR_ITERATIONS) -skip_buffer_removal -verbose
} elseif {$step eq "slow_setup"} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(ITM_REPAIR_ITERATIONS) -skip_buffer_removal -verbose
} else {
  # Delay cells serve hold here: the shift-mode misses of run t7 were up to
  # 156 ps on some 970 scan inputs, a dozen BUFx2 each. The flow bars them
  # with every other *xp* cell.
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  # The MAC input nets were left to sign-off's hold check after the tree
  # (post_cts.tcl). In run t7, 112 of partition 3's MAC data pins still missed
  # hold in shift mode (worst -28 ps at FF after this ECO's other repairs), so
  # they are repaired here, where all other cells are locked.
  set freed 0
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr freed
    }
  }
  note "$step: $freed nets no longer marked dont_touch"
  if {$step eq "fast_func"} {
    source $::env(ITM_FLOW)/itm_top/eco_clock.tcl
    # new clock nets after the estimate: repair_timing stopped with EST-0104
    # until the estimate and the SPEF were read again
    if {[ck_port_leaves_fast $::env(ITM_ECO_PORT_EARLY_FF_PS)]} {
      estimate_parasitics -placement
      read_spef $::env(ITM_SPEF)
    }
  }
  # The ring inputs (func) and the scan inputs (shift) are repaired with
  # ITM_ECO_PORT_HOLD_EXTRA_PS more hold margin. Their budgets count from the
  # register nearest the clock's mean arrival, and the flat check's mean
  # takes in the partitions' registers, which the top's session sees only as
  # views: on t14 the flat check read hold -3.3 ps at FF on ring_in_data
  # into the ring head and -14.1 ps (SS) and -10.3 ps (FF) on scan_in in
  # shift, where sign-off read +9.9 ps on the same layout (runs/checks_t14.txt).
  # The tighter budget holds for this repair only and is set back after it.
  set extra $::env(ITM_ECO_PORT_HOLD_EXTRA_PS)
  set tightened [dict get {func {ring_clock ring_in_*} shift {scan_clock scan_in*}} $mode]
  lassign $tightened clock_words port_pattern
  set_input_delay {*}[set ::$clock_words] -min [expr {-$extra}] [get_ports $port_pattern]
  note "$step: $port_pattern repaired with $extra ps more hold margin"
  repair_timing -hold -hold_margin $::env(ITM_ECO_HOLD_MARGIN) -verbose
  set_input_delay {*}[set ::$clock_words] -min 0 [get_ports $port_pattern]
}
worst

# new and changed cells move, all others are locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or that meet a cell that was changed or moved
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $before $iname] || [dict get $before $iname] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr new_cells
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ITM_OUT).congestion.rpt
note "$step: $new_cells new cells, [llength $changed] nets to route again"
set out [open $::env(ITM_NETS) a]
foreach name $changed {
  puts $out $name
}
close $out
write_db $::env(ITM_OUT)
note "$step: [expr {[clock seconds] - $block_time}] s"
