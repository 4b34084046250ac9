# Timing of the top with its partitions, one mode and one corner a session (OpenSTA)

set view $::env(ITM_STA_VIEW)
set mode $::env(ITM_MODE)
set corner $::env(ITM_CORNER)
set out_dir $::env(ITM_OUT)
set tag ${view}_${mode}_${corner}
set problems {}

# Report text of a command, run in the caller's scope. OpenSTA's own
# with_output_to_variable runs it in a procedure and drops its errors.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

proc need_file {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

# libraries
foreach lib $::env(ITM_LIBS) {
  read_liberty [need_file $lib]
}
if {$view eq "abstract"} {
  read_liberty [need_file $::env(ITM_PORT_LIB)]
} elseif {$view ne "flat"} {
  error "flat_timing: ITM_STA_VIEW must be flat or abstract, not $view"
}

# netlists
# In the flat view the partition module comes from its own netlist, and no
# Liberty cell of that name may be loaded, or the copies would link to it.
if {$view eq "flat"} {
  if {[llength [get_lib_cells -quiet */itm_port]]} {
    error "flat_timing: a Liberty view of itm_port is loaded"
  }
  read_verilog [need_file $::env(ITM_PORT_NETLIST)]
}
read_verilog [need_file $::env(ITM_TOP_NETLIST)]
link_design itm_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "itm_port"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 4} {
  error "flat_timing: [llength $partitions] instances of itm_port, expected 4"
}
foreach name $partitions {
  set hierarchical [get_property [get_cells $name] is_hierarchical]
  if {$hierarchical != ($view eq "flat")} {
    error "flat_timing: $name is linked to the wrong view (hierarchical: $hierarchical)"
  }
}

# Cells without a Liberty view are black boxes to the timer. Only physical
# cells may be.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr black_boxes $master
    }
  }
}
if {[dict size $black_boxes]} {
  error "flat_timing: cells without a timing view: $black_boxes"
}

# parasitics
read_spef [need_file $::env(ITM_TOP_SPEF)]
if {$view eq "flat"} {
  foreach name $partitions {
    read_spef -path $name [need_file $::env(ITM_PORT_SPEF)]
  }
}

# Every driver with a load must carry parasitics, all the way to its loads in
# both levels. A copy read under the wrong path, or not read at all, shows here.
# Outputs that drive nothing (the tree builder's dummy loads, unused ports)
# have no net in the SPEF and are left out.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
    set section missing
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "missing" && [regexp {^ (\S+)$} $line -> name]} {
    lappend missing $name
  }
}
if {![info exists listed] || ![info exists partial] || $listed != [llength $missing]} {
  error "flat_timing: cannot read the parasitic annotation report:\n[string range $annotation 0 2000]"
}
set unannotated 0
set floating 0
# A long list fails anyway, and looking up each name would take minutes.
if {[llength $missing] > 5000} {
  set unannotated [llength $missing]
  set missing {}
}
foreach name $missing {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat_timing: driver $name of the annotation report not found"
  }
  set connected [$pin connected_pin_iterator]
  set loaded 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $connected finish
  incr [expr {$loaded ? "unannotated" : "floating"}]
}
if {$unannotated + $partial} {
  lappend problems "$unannotated unannotated and $partial partially annotated drivers"
}

# constraints
set ::clock_tree_built 1
read_sdc [need_file $::env(ITM_SDC)]
if {$view eq "flat"} {
  read_sdc [need_file $::env(ITM_FLAT_SDC)]
}
set_propagated_clock [all_clocks]

if {[info exists ::flat_load_only]} {
  return
}

# Ratio-domain paths
# Each path between two of clk_core, clk_half and clk_qtr is put in a group by
# the level of its ends and its edge pair, as the path report gives them.
proc level_of {name} {
  if {[regexp {^(u_port\d+)/} $name -> instance]} {
    return partition
  }
  return top
}

proc nearest_separation {launch_period capture_period} {
  set best {}
  for {set launch 0} {$launch < 8} {incr launch} {
    for {set capture 1} {$capture < 16} {incr capture} {
      set separation [expr {$capture * $capture_period - $launch * $launch_period}]
      if {$separation > 0.5 && ($best eq "" || $separation < $best)} {
        set best $separation
      }
    }
  }
  return $best
}

# {key {endpoints worst_slack}} of the paths in one report
proc edge_groups {text_report} {
  set found {}
  set starts [regexp -all -inline -indices {Startpoint: } $text_report]
  lappend starts [list [string length $text_report] 0]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set text [string range $text_report [lindex $starts $i 0] [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]]
    if {![regexp {Startpoint: (\S+)} $text -> start]
        || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)} $text -> slack]} {
      error "flat_timing: cannot parse a path of the ratio report:\n$text"
    }
    set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    if {[regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(max_delay|min_delay)\s*$} $text -> bound]} {
      set pair "$bound"
    } elseif {[llength $edges] == 10} {
      lassign [lrange $edges 1 4] launch_time - launch_clock launch_edge
      lassign [lrange $edges 6 9] capture_time - capture_clock capture_edge
      set pair [format "%s %.0f %s -> %s %.0f %s" $launch_clock $launch_time $launch_edge \
        $capture_clock $capture_time $capture_edge]
    } else {
      error "flat_timing: no launch and capture edge in a path of the ratio report:\n$text"
    }
    set key [list [level_of $start] [level_of $end] $pair]
    if {[dict exists $found $key]} {
      lassign [dict get $found $key] count worst
      dict set found $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
      dict set found $key [list 1 $slack]
    }
  }
  return $found
}

# A list of pins or ports in a statement is shortened to its count and first name.
proc shorten {statement} {
  while {[regexp -indices {\[list ((?:\[get_(?:pins|ports) \{[^\}]*\}\]\s*)+)\]} $statement range]} {
    set objects [regexp -all -inline {get_(?:pins|ports) \{[^\}]*\}} [string range $statement {*}$range]]
    set first [lindex [regexp -inline {\{([^\}]*)\}} [lindex $objects 0]] 1]
    set statement [string replace $statement {*}$range "\[[llength $objects] objects: $first ...\]"]
  }
  return $statement
}

proc exceptions_for {exceptions launch capture moved} {
  set found {}
  foreach statement $exceptions {
    set from ""
    set to ""
    regexp -- {-from \[get_clocks \{?([^\]\}]+)\}?\]} $statement -> from
    regexp -- {-to \[get_clocks \{?([^\]\}]+)\}?\]} $statement -> to
    set pins [regexp -- {-(to|through) (\[list )?\[get_(pins|ports|cells)} $statement]
    if {($from eq $launch && $to eq $capture)
        || ($moved && (($from eq $launch && $to eq "") || ($from eq "" && $to eq $capture)) && $pins)} {
      lappend found [shorten $statement]
    }
  }
  return $found
}

set summary [open $out_dir/summary_$tag.txt w]
puts $summary "flat_timing view $view, mode $mode, corner $corner, partitions [join $partitions {, }]"
puts $summary "parasitics: $unannotated unannotated, $partial partially annotated drivers ($floating without a load left out)"

# Setup is judged at the slow corner, hold at both.
set delays [expr {$corner eq "slow" ? {max min} : {min}}]

# Slack and the ratio-domain paths are judged in the flat view alone. The
# abstract view serves the comparison of the partition pins below.
if {$view eq "flat"} {
  # The path groups and clock arrivals exist once paths have been searched.
  find_timing_paths -path_delay min_max -group_path_count 1

  # A register without a clock means that a clock of the partitions is missing.
  # The clock of all_registers -clock is no test, since it also returns them.
  set registers [all_registers -clock_pins]
  set unclocked 0
  foreach pin $registers {
    if {![llength [get_property $pin clocks]]} {
      incr unclocked
    }
  }
  puts $summary "registers: [llength $registers], without a clock: $unclocked"
  if {$unclocked} {
    lappend problems "$unclocked registers without a clock"
  }

  # slack of each path group
  set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
  set endpoint_cap 200000

  puts $summary "\ncheck group wns_ps tns_ps failing_endpoints"
  foreach delay $delays {
    set check [dict get {max setup min hold} $delay]
    foreach group $groups {
      set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      if {![llength $worst]} {
        continue
      }
      set wns [get_property [lindex $worst 0] slack]
      set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
        -group_path_count $endpoint_cap -endpoint_path_count 1]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set count [llength $failing]
      if {$count >= $endpoint_cap} {
        set count "$count+"
      }
      puts $summary [format "%s %-12s %9.1f %10.1f %s" $check [string map {{ } _} $group] $wns $tns $count]
      if {$wns < 0} {
        lappend problems "$check in [string map {{ } _} $group] at $wns ps"
      }
    }
  }
  flush $summary

  # worst paths
  set paths [open $out_dir/paths_$tag.txt w]
  foreach delay $delays {
    puts $paths [capture {
      report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1
    }]
  }
  close $paths

  # exception statements of the session, as the timer holds them
  set sdc_copy $out_dir/constraints_$tag.sdc
  write_sdc -no_timestamp $sdc_copy
  set handle [open $sdc_copy]
  set exceptions {}
  set statement ""
  foreach line [split [read $handle] "\n"] {
    append statement " [string trim [string trimright $line \\]]"
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {[regexp {^\s*set_(multicycle_path|false_path|max_delay|min_delay)} $statement]} {
      lappend exceptions [regsub -all {\s+} [string trim $statement] { }]
    }
    set statement ""
  }
  close $handle

  set ratio_clocks {clk_core clk_half clk_qtr}
  set ratio_ready 1
  foreach name $ratio_clocks {
    if {![llength [get_clocks -quiet $name]]} {
      set ratio_ready 0
    }
  }
  set ratio_cap 50000
  puts $summary "\nRatio-domain paths ($mode, $corner)"
  if {!$ratio_ready} {
    puts $summary "mode $mode has no divided clocks"
  } else {
    puts $summary "check start_level end_level edge_pair endpoints worst_slack_ps separation_ps nearest_ps"
    foreach launch $ratio_clocks {
      foreach capture $ratio_clocks {
        if {$launch eq $capture} {
          continue
        }
        # Exceptions on pins are listed where a group left its nearest edge pair,
        # or always where only hold is checked.
        set moved [expr {"max" ni $delays}]
        set timed 0
        set nearest [nearest_separation [get_property [get_clocks $launch] period] \
          [get_property [get_clocks $capture] period]]
        foreach delay $delays {
          set check [dict get {max setup min hold} $delay]
          set found [edge_groups [capture {
            report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
              -group_path_count $ratio_cap -endpoint_path_count 1 -format full -digits 1
          }]]
          if {![dict size $found]} {
            puts $summary "$check $launch -> $capture: no path"
            continue
          }
          set timed 1
          dict for {key value} $found {
            lassign $key start_level end_level pair
            lassign $value count worst
            if {[regexp {^\S+ (\S+) \S+ -> \S+ (\S+) } $pair -> launch_time capture_time]} {
              set separation [format %.0f [expr {$capture_time - $launch_time}]]
            } else {
              set separation -
            }
            set expected [expr {$check eq "setup" ? [format %.0f $nearest] : 0}]
            set note ""
            if {$separation ne $expected} {
              set note " (not the nearest edge pair)"
              set moved 1
            }
            if {$count >= $ratio_cap} {
              set count "$count+"
            }
            puts $summary "$check $start_level $end_level {$pair} $count $worst $separation $expected$note"
          }
        }
        foreach statement [exceptions_for $exceptions $launch $capture [expr {$moved && $timed}]] {
          puts $summary "  exception: $statement"
        }
      }
    }
  }
  flush $summary

  # Core reset release on clk_half (specification, Core reset, Release on
  # clk_half): the top's reset registers release at a core edge that is also
  # a clk_half edge. Silicon takes the old value there when every path from
  # them to a clk_half register meets hold against that same edge, and the
  # new value one clk_half cycle later when setup is met two core cycles on.
  # Judged in func mode, in which the reset acts.
  if {$mode eq "func" && $ratio_ready} {
    set reset_cells {}
    foreach cell [all_registers -cells] {
      if {[regexp {^u_clk_rst\.(core|port)_reset_n} [get_full_name $cell]]} {
        lappend reset_cells $cell
      }
    }
    # Synthesis merges the RTL's four equal port_reset_n copies into one
    # register, so that core_reset_n and port_reset_n[0] are found.
    puts $summary "\nCore reset release on clk_half ($corner): [llength $reset_cells] reset registers ([join [lsort [lmap cell $reset_cells {get_full_name $cell}]] {, }])"
    if {![llength $reset_cells]} {
      lappend problems "reset release: no reset register of the top found"
    }
    # Setup is timed from the core edge before the clk_half edge, one core
    # period, which is stricter than the two core periods the release edge has.
    set core_period [get_property [get_clocks clk_core] period]
    foreach delay $delays {
      set check [dict get {max setup min hold} $delay]
      set expected [format %.0f [expr {$check eq "hold" ? 0 : $core_period}]]
      set text [capture {
        report_checks -from $reset_cells -to [get_clocks clk_half] -path_delay $delay \
          -group_path_count 1000 -endpoint_path_count 1 -format full -digits 1
      }]
      set found [edge_groups $text]
      set ends {}
      foreach end [regexp -all -inline {Endpoint: \S+} $text] {
        set name [lindex $end 1]
        lappend ends [expr {[regexp {^(u_port\d+)/rst_half_n} $name -> instance] ? $instance : $name}]
      }
      set partitions_reached [lsort -unique [lsearch -all -inline -regexp $ends {^u_port\d+$}]]
      puts $summary "$check: [llength $ends] clk_half endpoints, rst_half_n in [llength $partitions_reached] partitions"
      if {[llength $partitions_reached] != 4} {
        lappend problems "reset release $check: rst_half_n reached in [llength $partitions_reached] partitions"
      }
      dict for {key value} $found {
        lassign $key start_level end_level pair
        lassign $value count worst
        if {![regexp {^\S+ (\S+) \S+ -> \S+ (\S+) } $pair -> launch_time capture_time]} {
          lappend problems "reset release $check: no edge pair in {$pair}"
          continue
        }
        set separation [format %.0f [expr {$capture_time - $launch_time}]]
        puts $summary "$check $start_level $end_level {$pair} $count $worst $separation $expected"
        if {$separation ne $expected} {
          lappend problems "reset release $check: edge separation $separation ps, expected $expected"
        }
        if {$worst < 0} {
          lappend problems "reset release $check at $worst ps"
        }
      }
      if {![dict size $found]} {
        lappend problems "reset release $check: no path to a clk_half register"
      }
    }
    flush $summary
  }
}

# Paths through the partition pins, by pin group and clock pair, for the
# comparison of the flat and abstract views.
set pin_groups {
  mac_in {mac_valid mac_data* mac_sop mac_eop mac_class* mac_bytes*}
  free_cells {free_cells*}
  mac_ready {mac_ready}
  wr_in {wr_slot wr_ready wr_resp_*}
  wr_out {wr_valid wr_data*}
  lw {lw_*}
  cand {cand_*}
  grant {grant_*}
  deq {deq_*}
  lr {lr_*}
  control {div_start rst_core_n}
  ring {ring_in_* ring_out_* rst_ring_n}
}
set table [open $out_dir/pins_$tag.txt w]
foreach delay $delays {
  set check [dict get {max setup min hold} $delay]
  dict for {group patterns} $pin_groups {
    set pins {}
    foreach name $partitions {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $name/$pattern]
      }
    }
    if {![llength $pins]} {
      error "flat_timing: no partition pin matches $patterns"
    }
    set worst {}
    foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set key [list [expr {$launch eq "" ? "none" : [get_name $launch]}] \
        [expr {$capture eq "" ? "none" : [get_name $capture]}]]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    dict for {key value} $worst {
      puts $table "$check $group [lindex $key 0] [lindex $key 1] [format %.1f [lindex $value 0]] [lindex $value 1]"
    }
  }
}
close $table

# Flat and abstract side by side, in the abstract session once the flat
# session of the same mode and corner has written its table.
if {$view eq "abstract"} {
  set flat_table [need_file $out_dir/pins_flat_${mode}_${corner}.txt]
  set rows {}
  foreach {source name} [list $flat_table flat $out_dir/pins_$tag.txt abstract] {
    set handle [open $source]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign $line check group launch capture slack endpoint
      set key [list $check $group]
      if {![dict exists $rows $key $name] || $slack < [lindex [dict get $rows $key $name] 0]} {
        dict set rows $key $name [list $slack "$launch->$capture" $endpoint]
      }
    }
    close $handle
  }
  puts $summary "\nPartition pins, flat against abstract ($mode, $corner)"
  puts $summary "check pin_group flat_ps flat_clocks abstract_ps abstract_clocks flat_endpoint"
  dict for {key views} $rows {
    set line $key
    foreach name {flat abstract} {
      if {[dict exists $views $name]} {
        lappend line {*}[lrange [dict get $views $name] 0 1]
      } else {
        lappend line none -
      }
    }
    lassign $line - - flat - abstract -
    if {$flat eq "none" || $abstract eq "none"} {
      set note " (paths in one view only)"
    } elseif {($flat < 0) != ($abstract < 0)} {
      set note " (the views disagree)"
    } else {
      set note ""
    }
    if {$note ne ""} {
      lappend problems "partition pins [join $key { }]$note"
    }
    set endpoint [expr {[dict exists $views flat] ? [lindex [dict get $views flat] 2] : "-"}]
    puts $summary "[join $line { }] $endpoint$note"
  }
}

# verdict
set verdict [dict get {flat "FLAT TIMING" abstract "FLAT AGAINST ABSTRACT"} $view]
if {[llength $problems]} {
  puts $summary "\n$verdict FAIL ($tag): [join $problems {; }]"
} else {
  puts $summary "\n$verdict PASS ($tag)"
}
close $summary
exit [expr {[llength $problems] ? 1 : 0}]
