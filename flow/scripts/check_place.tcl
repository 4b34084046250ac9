# Checks after global placement: constraints, macros and supplies

set failures {}

source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ITM_ODB)
set block [ord::get_db_block]

# Every object that the SDC names must exist.
tee -variable sdc_log [list read_sdc $::env(ITM_SDC_CHECK)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid|matches nothing)} $line]} {
    lappend failures "sdc: $line"
  }
}

# Every endpoint must be timed.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp -nocase {unconstrained endpoint} $setup_log]} {
  lappend failures "timing: unconstrained endpoints (see the log)"
}

# Macros: placed, inside the core, on the manufacturing grid, apart
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# Every supply pin on a net of its kind, and each supply net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more unconnected supply pins"
}
# Cells are not on their rows until legalization, so the grid is checked alone.
# A level fed from bumps has no supply pins.
foreach net {VDD VSS} {
  set terminals {}
  if {![llength [[$block findNet $net] getBTerms]]} {
    set terminals -dont_require_terminals
  }
  if {[catch {check_power_grid -net $net -floorplanning {*}$terminals} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

puts "check: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "check: [llength $failures] failures after global placement"
}
puts "check: clean"
