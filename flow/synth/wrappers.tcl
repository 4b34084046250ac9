# Clock wrappers onto fixed ASAP7 cells

# The RTL bodies of clock_mux and clock_gate are behavioural. Every copy, which
# the front end names after its instance, is replaced by cell instances, so the
# SDC can name the mux output and no latch is mapped.
set copies {}
foreach wrapper {clock_mux clock_gate} {
  foreach module [tee -q -s result.string select -list-mod "$wrapper*"] {
    dict lappend copies $wrapper $module
  }
}
read_verilog -overwrite $::env(ITM_FLOW)/synth/asap7_wrappers.v
dict for {wrapper modules} $copies {
  foreach module $modules {
    if {$module ne $wrapper} {
      chtype -map $module $wrapper
    }
  }
}
hierarchy -check -top $::env(DESIGN_NAME)
