# Leech-ITM top level, scan shift mode (times in ps, loads in fF)

# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: the clock muxes put scan_clk on every flop and bypass the dividers.
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift never captures. The scan flops' checks on D are conditioned on SE in
# their Liberty, which the timer does not apply to checks, so they are
# disabled here; otherwise paths between clock branches that only capture
# would be timed as shift paths.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set_load 5 [all_outputs]
set_load 10 [get_ports egr_*]

source /opt/signoff/sdc.tcl

# The tester drives and samples every data port on scan_clk, and its side
# takes 4000 ps of the period (40%).
set data_inputs [get_ports {scan_in* mac*_valid mac*_data* mac*_sop mac*_eop mac*_class* mac*_bytes* egr_credit ring_in_*}]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# The resets reach only the synchronizers' D pins, whose checks are off in
# shift (above), so they have no timed path here. They get the data inputs'
# budget, as at the partition, and none of the functional mode's exceptions:
# in run t5 those matched no path, and the budget counted from scan_clk's
# edge instead of its mean arrival.
set_input_delay {*}$scan_clock -max 4000 [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$scan_clock -min 0 [get_ports {rst_core_n rst_ring_n}]
