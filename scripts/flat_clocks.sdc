# Flat timing only, read after the top's constraints of the mode

# divided clocks of every copy
# The top's constraints reach only the top's own clock muxes, while each
# partition starts its clk_half and clk_qtr on its own muxes, as in the
# partition's constraints. We define both clocks again with all five muxes as
# sources. The names stay the same, so every exception of the top's constraints
# that names clk_half or clk_qtr holds inside the partitions too. A mode without
# divided clocks (shift, where the muxes pass scan_clk) gets none.
if {[llength [get_clocks -quiet clk_half]]} {
  create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins {*u_half_mux.mux/Y u_port*/*u_half_mux.mux/Y}]
  set_clock_uncertainty -setup 66.7 [get_clocks clk_half]
  set_clock_uncertainty -hold 8 [get_clocks clk_half]

  create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
    [get_pins {*u_qtr_mux.mux/Y u_port*/*u_qtr_mux.mux/Y}]
  set_clock_uncertainty -setup 133.3 [get_clocks clk_qtr]
  set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

  # clk_half pins of the partitions
  # The top's multicycle exceptions on these pins name them as endpoints, and in
  # the flat netlist they are hierarchical pins, which end no path, so the
  # exceptions are given again through the pins. The reason is the top's: each
  # pin's register is a clk_core flop that loads only on the core edges where
  # clk_half rises (assertion half_edge_phase in itm_port), so data launched on
  # clk_half is captured at the second core edge and its hold is checked against
  # the launch edge.
  set half_pins [get_pins {u_port*/mac_valid u_port*/mac_data* u_port*/mac_sop u_port*/mac_eop u_port*/mac_class* u_port*/mac_bytes* u_port*/free_cells*}]
  set_multicycle_path -setup -end 2 -from [get_clocks clk_half] -through $half_pins
  set_multicycle_path -hold -end 1 -from [get_clocks clk_half] -through $half_pins
}
