# Leech-ITM port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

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

# Outline at RTL freeze: 58% utilization
[[goal]]
figure = "die_area_um2"
max = 9450
