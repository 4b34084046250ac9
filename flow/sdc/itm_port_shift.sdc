# Port partition, scan shift mode (times in ps, loads in fF)

# In shift the top drives scan_clk onto both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: the clock muxes bypass the dividers, so scan_clk reaches every flop.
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

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port is driven or sampled by a top register on scan_clk, and the
# top's side takes 4000 ps of the period (40%).
set data_inputs [get_ports {rst_core_n div_start scan_in* mac_valid mac_data* mac_sop mac_eop mac_class* mac_bytes* free_cells* wr_slot wr_ready wr_resp_* grant_* lr_* rst_ring_n ring_in_*}]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
