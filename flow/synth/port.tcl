# Port partition: clock wrappers, then register arrays named by word

source $::env(ITM_FLOW)/synth/wrappers.tcl
source $::env(ITM_FLOW)/synth/array_names.tcl

# qtr_status only ever takes DONE or INVALID, so its low bit is 1 once it has
# been written. With no initial value opt_dff replaces that flop by a constant
# and the netlist loses a register that the RTL has. An initial 0 keeps it.
setattr -set init 3'bxx0 port_ring_node*/w:qtr_status
