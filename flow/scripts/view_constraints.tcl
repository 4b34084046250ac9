# Pin timing of the partition's view, from its own paths, over a slew range
#
# write_timing_model writes nominal delays: it leaves out the partition's
# set_timing_derate (early 0.95, late 1.05), and it times every pin at an
# ideal input transition. The top's timer derates the view's delay arcs
# itself, but not its setup and hold values, which are checks. Read against
# the partition's own path reports at the slow corner (run t11h), the
# view's setup values were 15 to 40 ps below the paths (grant_valid: 443.2
# against 481.4 ps) and its hold values 14 to 21 ps below; the top's flat
# timing then failed where sign-off, reading the view, passed
# (runs/abstract_flat_r1.rst).
#
# These procedures correct the view written in the open session:
#  - Each single-cycle input is timed again from the pin to every register it
#    reaches, with the pin at time 0 of its clock and no clock uncertainty
#    (the top adds its own). Setup is taken with the data budget on the data
#    pins and an ideal clock pin, hold with ideal data pins and the clock
#    budget on the clock pins, the worst case of each over the range. The
#    larger of this and the model's value is written.
#  - Each output's delay arcs are raised by what the clock budget at the
#    clock pin adds to its launch, divided by the late derate that the top
#    applies to the arc (slow view only: at the fast view, which serves hold,
#    an ideal clock pin is the early case and the model's delays stand).
#  - Every data input and clock pin gets the budget as its max_transition,
#    so that the top's repair and sign-off keep the slews inside the range
#    the view was timed over.
#
# The clk_half pins (mac_*, free_cells) have two core cycles of setup in the
# partition's constraints and in the top's; their value here is counted
# against one, as the model's is. Pins whose worst path is captured by
# another clock keep the model's value (listed in the report), as do pins
# without a timed path.
# Anything the procedures cannot read or match stops the view with an error.

namespace eval view_constraints {}

proc view_constraints::clock_ports {} {
  return [get_ports {clk_core clk_ring}]
}

# pins: data inputs whose input delays the constraints set against `clock`
# and whose setup they give `cycles` periods; returns
# {pin {setup {rise entry fall entry} hold {...}}}, entry = {value v endpoint}
# or {skip reason}. The input delays stay as the constraints set them (the
# sign-off helpers refuse to replace one with a reference pin, since OpenSTA
# can crash after it): each value is the path's slack read back against the
# pin's own arrival, setup = cycles x period - slack - arrival, hold =
# arrival - slack, which is the pin's check with the pin at time 0.
proc view_constraints::paths {pins clock cycles data_slew clock_slew} {
  set period [get_property [get_clocks $clock] period]
  set found {}
  set_clock_uncertainty 0 [all_clocks]
  foreach {kind delay pin_slew ck_slew} [list setup max $data_slew 0 hold min 0 $clock_slew] {
    set_input_transition $pin_slew $pins
    set_input_transition $ck_slew [view_constraints::clock_ports]
    foreach pin $pins {
      set name [get_full_name $pin]
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $pin -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
          continue
        }
        # every property of the path first: reading an arrival may search
        # again and free the path
        set end [lindex $ends 0]
        set launch [get_full_name [get_property $end startpoint_clock]]
        set capture [get_full_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        unset end ends
        if {$launch ne $clock || $capture ne $clock} {
          dict set found $name $kind $rf [list skip "timed from $launch to $capture"]
          continue
        }
        set arrival [get_property [sta::get_port_pin $pin] arrival_${delay}_$rf]
        if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
          error "view_constraints: no slack or arrival at $name ($kind $rf)"
        }
        set value [expr {$kind eq "setup" ? $cycles * $period - $slack - $arrival : $arrival - $slack}]
        dict set found $name $kind $rf [list value $value $endpoint]
      }
    }
  }
  return $found
}

# outputs: delay arcs to raise; returns {pin {rise delta fall delta}}
proc view_constraints::output_shift {outputs clock_slew late_derate} {
  set arrivals {}
  foreach pass {ideal budget} ck_slew [list 0 $clock_slew] {
    set_input_transition $ck_slew [view_constraints::clock_ports]
    foreach port $outputs {
      set pin [sta::get_port_pin $port]
      foreach rf {rise fall} {
        set arrival [get_property $pin arrival_max_$rf]
        if {![string is double -strict $arrival]} {
          error "view_constraints: no arrival at output [get_full_name $port]"
        }
        dict set arrivals [get_full_name $port] $rf $pass $arrival
      }
    }
  }
  set result {}
  dict for {name edges} $arrivals {
    foreach rf {rise fall} {
      set delta [expr {([dict get $edges $rf budget] - [dict get $edges $rf ideal]) / $late_derate}]
      dict set result $name $rf [expr {max(0.0, $delta)}]
    }
  }
  return $result
}

# Rewrites lib_file in place; returns report lines.
#  found: from paths (checks against clock)
#  shift: from output_shift, or {}
#  limits: {pin slew} max_transition to add to input pins
proc view_constraints::patch {lib_file found shift limits} {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  set out {}
  set report {}
  set pin ""
  set type ""
  set related ""
  set edge ""
  set done {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin]} {
      set type ""
      set related ""
      set edge ""
      lappend out $line
      if {[dict exists $limits $pin]} {
        lappend out "$indent  max_transition : [format %.5f [dict get $limits $pin]];"
        dict set done "$pin limit" 1
        lappend report [format "%-22s max_transition %.1f" $pin [dict get $limits $pin]]
      }
      continue
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set edge "cell_$edge"
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set edge ""
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail] && $edge ne ""} {
      if {[regexp {^(setup|hold)_rising$} $type -> kind] && [dict exists $found $pin $kind $edge]} {
        if {![string is double -strict $numbers]} {
          error "view_constraints: $pin $kind $edge is not a scalar: $numbers"
        }
        set entry [dict get $found $pin $kind $edge]
        if {[lindex $entry 0] eq "value"} {
          set implied [lindex $entry 1]
          set written [expr {max($numbers, $implied)}]
          set line "$head[format %.5f $written]$tail"
          lappend report [format "%-22s %-5s %-4s model %8.1f paths %8.1f written %8.1f  %s" \
            $pin $kind $edge $numbers $implied $written [lindex $entry 2]]
        } else {
          lappend report [format "%-22s %-5s %-4s model %8.1f kept: %s" $pin $kind $edge $numbers [lindex $entry 1]]
        }
        dict set done "$pin $kind $edge" 1
      } elseif {$type eq "rising_edge" && [string match cell_* $edge] && [dict exists $shift $pin]} {
        set rf [string range $edge 5 end]
        set delta [dict get $shift $pin $rf]
        set values {}
        foreach value [split $numbers ,] {
          set value [string trim $value]
          if {![string is double -strict $value]} {
            error "view_constraints: unreadable delay of $pin: $numbers"
          }
          lappend values [format %.5f [expr {$value + $delta}]]
        }
        set line "$head[join $values ,]$tail"
        lappend report [format "%-22s delay %-4s raised by %.1f" $pin $rf $delta]
        dict set done "$pin delay $rf" 1
      }
      set edge ""
    }
    lappend out $line
  }
  # every pin and arc asked for must have been found in the view
  dict for {pin kinds} $found {
    dict for {kind edges} $kinds {
      dict for {edge entry} $edges {
        if {![dict exists $done "$pin $kind $edge"]} {
          error "view_constraints: no ${kind}_rising $edge constraint of $pin in $lib_file"
        }
      }
    }
  }
  dict for {pin edges} $shift {
    foreach rf {rise fall} {
      if {![dict exists $done "$pin delay $rf"]} {
        error "view_constraints: no rising_edge cell_$rf arc of $pin in $lib_file"
      }
    }
  }
  dict for {pin slew} $limits {
    if {![dict exists $done "$pin limit"]} {
      error "view_constraints: pin $pin not in $lib_file"
    }
  }
  set tmp $lib_file.tmp
  set o [open $tmp w]
  puts -nonewline $o [join $out "\n"]
  close $o
  file rename -force $tmp $lib_file
  return $report
}
