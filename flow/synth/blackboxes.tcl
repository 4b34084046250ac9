# Top level: clock wrappers, then the hardened partition as a
# black box without parameters, which the netlist readers do not take

source $::env(ITM_FLOW)/synth/wrappers.tcl
setparam -unset STATS_PER_QUEUE t:itm_port
