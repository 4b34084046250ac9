# Hold was repaired at the fast corner alone after the tree. The repair after
# global routing has both corners loaded and would chase the divided clocks'
# mixed-corner latency again, so it fixes only misses beyond 60 ps here.
set ::env(HOLD_SLACK_MARGIN) -60

# A level that sets ITM_REPAIR_ITERATIONS caps each timing repair, so that a
# repair that cannot converge ends.
if {[info exists ::env(ITM_REPAIR_ITERATIONS)]} {
  rename ::repair_timing_helper ::repair_timing_helper_uncapped
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_uncapped {*}$args -max_iterations $::env(ITM_REPAIR_ITERATIONS)
  }
}

# Clock nets' global routes are kept to the layers around the tree's M5
# estimate. Most of their M2 and M3 wire is pin access, about 1.2 um a sink.
set_routing_layers -clock $::env(ITM_CLOCK_LAYERS)
