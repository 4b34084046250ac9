# Leech-ITM top level, functional mode (times in ps, loads in fF)

# core clock, mid-south pin
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan is off: the clock muxes pass clk_core, clk_ring and the divider registers.
set_case_analysis 0 [get_ports test_mode]
# Scan is off: the flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# The top's divided clocks start on the clock mux after each divider register.
# A clock on the register's own output stops the tree builder.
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

# The SRAMs have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports egr_credit]
set_load 5 [all_outputs]
set_load 10 [get_ports egr_*]

source /opt/signoff/sdc.tcl

# MAC ports on clk_half, west edge
set mac_inputs [get_ports {mac*_valid mac*_data* mac*_sop mac*_eop mac*_class* mac*_bytes*}]
set half_clock [at_mean_arrival clk_half]
set_input_delay {*}$half_clock -max 1000 $mac_inputs
set_input_delay {*}$half_clock -min 0 $mac_inputs
set_output_delay {*}$half_clock -max 1000 [get_ports mac*_ready]
set_output_delay {*}$half_clock -min 0 [get_ports mac*_ready]

# egress to the scheduler and credit return, east edge
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 555 [get_ports {egr_valid egr_data* egr_meta*}]
set_output_delay {*}$core_clock -min 0 [get_ports {egr_valid egr_data* egr_meta*}]
set_input_delay {*}$core_clock -max 440 [get_ports egr_credit]
set_input_delay {*}$core_clock -min 0 [get_ports egr_credit]

# divider start for the MAC, which abuts and samples it on its own clk_core
set_output_delay {*}$core_clock -max 555 [get_ports div_start_out]
set_output_delay {*}$core_clock -min 0 [get_ports div_start_out]

# Scan chain ends. Case analysis on scan_en stops every path from scan_in here,
# and each chain ends on a clk_core register.
set_input_delay {*}$core_clock -max 444 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 444 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# register ring, south edge
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 3200 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 3200 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# The resets are asynchronous at the pins and enter two-flop synchronizers.
# The input delay only starts their paths; the bound keeps their wire within
# one core cycle.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# No hold relation exists for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring requests reach the registers through a request and acknowledge handshake,
# each side behind a two-flop synchronizer. The bound keeps the data held beside
# the handshake valid within one core cycle of skew.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks clk_ring]

# clk_ring is asynchronous to clk_qtr, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks clk_ring]

# The ring head reads the core reset state through a two-flop synchronizer.
# The bound keeps that wire within one core cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# clk_ring is asynchronous to clk_core, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Partition pins on clk_half. A partition registers its MAC and free-count pins
# with clk_core flops that load only on the core edges where clk_half rises
# (assertion half_edge_phase in itm_port) and drives mac_ready from such a flop,
# so its Liberty times these pins against its clk_core pin. clk_half rises on
# the even clk_core edges counted from div_start in the top, in every partition
# and in the MAC.
set half_pins [get_pins {u_port*/mac_valid u_port*/mac_data* u_port*/mac_sop u_port*/mac_eop u_port*/mac_class* u_port*/mac_bytes* u_port*/free_cells*}]
# Data that the MAC or the top's free-count register launches on clk_half is
# captured at the partition on the second clk_core edge after launch, which is
# the next clk_half edge.
set_multicycle_path -setup -end 2 -from [get_clocks clk_half] -to $half_pins
# Hold of that data is checked against its launch edge, as between two clk_half
# registers.
set_multicycle_path -hold -end 1 -from [get_clocks clk_half] -to $half_pins

# mac_ready leaves a partition on an even clk_core edge, where clk_half rises,
# and the MAC samples it on the next clk_half edge, two clk_core cycles later.
# Each top port macN_ready is driven only from partition N's mac_ready pin.
set ready_ports [get_ports {mac0_ready mac1_ready mac2_ready mac3_ready}]
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to $ready_ports
# Hold of mac_ready is checked against the clk_half edge at its launch.
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to $ready_ports
