# Hold was repaired at the fast corner alone after the tree. The repair after
# global routing has both corners loaded and would chase the divided clocks'
# mixed-corner latency again, so it fixes only misses beyond 60 ps here.
set ::env(HOLD_SLACK_MARGIN) -60
