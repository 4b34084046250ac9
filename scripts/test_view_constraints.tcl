# Test of view_constraints::patch on a small view (tclsh; make test-view-constraints)
#
# The view below has the shape write_timing_model writes. The test patches
# one input's setup and hold, raises one output's delays and adds the pins'
# max_transition, then checks the numbers written. It must also refuse a
# request for a pin the view lacks, an arc the view lacks and a table it
# cannot read, each with an error.

source [file join [file dirname [info script]] .. flow scripts view_constraints.tcl]

set view {library (t) {
  cell ("itm_port") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("grant_valid") {
      direction : input;
      capacitance : 0.6827;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-48.05447");
        }
        fall_constraint(scalar) {
          values("-28.09255");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("443.21844");
        }
        fall_constraint(scalar) {
          values("380.07370");
        }
      }
    }
    pin("wr_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("368.84216,373.37036");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("18.33707,25.53367");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("365.12411,369.18372");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("16.55264,21.84007");
        }
      }
    }
  }
}
}

set dir [file join [pwd] build test_view_constraints]
file mkdir $dir
set failures 0

proc write_view {path text} {
  set f [open $path w]
  puts -nonewline $f $text
  close $f
}

proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $what"
    incr ::failures
  } else {
    puts "ok: $what"
  }
}

# a good request
set lib $dir/good.lib
write_view $lib $view
set found {grant_valid {setup {rise {value 481.4 e} fall {value 300.0 e}} hold {rise {value -27.4 e} fall {skip {captured by clk_half}}}}}
set shift {wr_valid {rise 11.4 fall 10.0}}
set limits {grant_valid 80 clk_core 100}
view_constraints::patch $lib $found $shift $limits
set f [open $lib]
set text [read $f]
close $f
expect "setup rise raised to the paths' value" {[string first {values("481.40000")} $text] >= 0}
expect "setup fall keeps the larger model value" {[string first {values("380.07370")} $text] >= 0}
expect "hold rise raised to the paths' value" {[string first {values("-27.40000")} $text] >= 0}
expect "hold fall kept when captured by another clock" {[string first {values("-28.09255")} $text] >= 0}
expect "output rise delays raised" {[string first {values("380.24216,384.77036")} $text] >= 0}
expect "output fall delays raised" {[string first {values("375.12411,379.18372")} $text] >= 0}
expect "transitions left alone" {[string first {values("18.33707,25.53367")} $text] >= 0}
expect "input limit written" {[regexp {pin\("grant_valid"\) \{\s*max_transition : 80.00000;} $text]}
expect "clock limit written" {[regexp {pin\("clk_core"\) \{\s*max_transition : 100.00000;} $text]}

# bad requests: each must stop with an error
foreach {name found shift limits text} [list \
  "a pin the view lacks" {lr_valid {setup {rise {value 1.0 e}}}} {} {} $view \
  "an output the view lacks" {} {deq_valid {rise 1.0 fall 1.0}} {} $view \
  "a limit on a pin the view lacks" {} {} {mac_valid 80} $view \
  "a table it cannot read" {} {wr_valid {rise 1.0 fall 1.0}} {} [string map {368.84216 x368} $view] \
  "a constraint that is not a scalar" {grant_valid {setup {rise {value 1.0 e}}}} {} {} [string map {{values("443.21844")} {values("1.0, 2.0")}} $view] \
] {
  set lib $dir/bad.lib
  write_view $lib $text
  expect "refuses $name" {[catch {view_constraints::patch $lib $found $shift $limits}]}
}

if {$failures} {
  puts "TEST VIEW CONSTRAINTS FAIL: $failures"
  exit 1
}
puts "TEST VIEW CONSTRAINTS PASS"
