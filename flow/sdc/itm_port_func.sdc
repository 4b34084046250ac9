# Port partition, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan is off and the dividers run: the clock muxes pass the divider registers.
set_case_analysis 0 [get_ports test_mode]
# Scan is off: the flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# The divided clocks start on the clock mux after each divider register. A clock
# on the register's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins *u_half_mux.mux/Y]
set_clock_uncertainty -setup 66.7 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# The quarter clock's register is clocked by clk_core, so clk_core is its source.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 [get_pins *u_qtr_mux.mux/Y]
set_clock_uncertainty -setup 133.3 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# ring clock
create_clock -name clk_ring -period 8000 [get_ports clk_ring]
set_clock_uncertainty -setup 240 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Functional mode never shifts. The scan flops' checks on SI are conditioned
# on SE in their Liberty, which the timer does not apply to checks, so they
# are disabled here; otherwise the chains' lockup latches would time one clock
# branch against another.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The partition's timing views are written without drivers (ITM_VIEW), since
# write_timing_model would count the clock driver into every arc.
if {![info exists ::env(ITM_VIEW)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Top interface on clk_core. Both ends are registers, and each level keeps
# 444 ps of the period (40%) for its own side.
set core_inputs [get_ports {rst_core_n div_start wr_slot wr_ready wr_resp_* lr_*}]
set core_outputs [get_ports {wr_valid wr_data* lw_* cand_* deq_*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 444 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 444 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# The grant feeds the candidate logic in the same cycle, as the dequeue loop
# requires. The top's grant register stands in the west channel beside these
# pins, so its side takes 333 ps (30%).
set_input_delay {*}$core_clock -max 333 [get_ports grant_*]
set_input_delay {*}$core_clock -min 0 [get_ports grant_*]

# Scan chain ends. Case analysis on scan_en stops every path from scan_in here,
# and each chain ends on a clk_core register.
set_input_delay {*}$core_clock -max 444 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 444 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# MAC interface. The pins are registered by clk_core flops that load only on
# the core edges where clk_half rises, so they are timed against clk_core with
# the MAC's 1000 ps plus 60 ps for the top's port buffers and wire.
set mac_inputs [get_ports {mac_valid mac_data* mac_sop mac_eop mac_class* mac_bytes*}]
set_input_delay {*}$core_clock -max 1060 $mac_inputs
set_input_delay {*}$core_clock -min 0 $mac_inputs
set_output_delay {*}$core_clock -max 1060 [get_ports mac_ready]
set_output_delay {*}$core_clock -min 0 [get_ports mac_ready]

# free count, from a clk_half register in the top into a clk_core flop like the MAC's
set_input_delay {*}$core_clock -max 889 [get_ports free_cells*]
set_input_delay {*}$core_clock -min 0 [get_ports free_cells*]

# The MAC and the top launch these pins on clk_half, which rises on the even
# clk_core edges counted from div_start, and the pins' registers load only on
# those edges (assertion half_edge_phase in itm_port). An input is therefore
# captured on the second clk_core edge after its launch.
set half_inputs [get_ports {mac_valid mac_data* mac_sop mac_eop mac_class* mac_bytes* free_cells*}]
set_multicycle_path -setup 2 -from $half_inputs
# Hold of those inputs is checked against their launch edge, as between two
# clk_half registers.
set_multicycle_path -hold 1 -from $half_inputs
# mac_ready's register loads only on the even clk_core edges (assertion
# half_edge_phase in itm_port), and the MAC samples it on its clk_half, which
# rises on the same edges, so it has two core cycles.
set_multicycle_path -setup 2 -to [get_ports mac_ready]
# Hold of mac_ready is checked against the MAC's clk_half edge at its launch.
set_multicycle_path -hold 1 -to [get_ports mac_ready]

# register ring on clk_ring, from and to the neighbouring nodes
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 3200 [get_ports {rst_ring_n ring_in_*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {rst_ring_n ring_in_*}]
set_output_delay {*}$ring_clock -max 3200 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Ring requests reach the registers through a request and acknowledge handshake,
# each side behind a two-flop synchronizer. The bound keeps the data held beside
# the handshake valid within one core cycle of skew.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks clk_ring]

# clk_ring is asynchronous to clk_qtr, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks clk_ring]
