# Leech-ITM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeram7_256x32 = 0.8

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.1333]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "egr_credit"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_ingress_cells_per_kcycle"
min = 2000

[[goal]]
figure = "bench_egress_cells_per_kcycle"
min = 1000

# Outline at RTL freeze: 52% utilization of the top's own cells and macros, partitions' footprints added
[[goal]]
figure = "die_area_um2"
max = 101250
