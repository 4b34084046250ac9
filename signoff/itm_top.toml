include = "signoff/itm_top.limits.toml"
design = "designs/itm_top.json"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "itm_port"
lef = "build/flow/itm_port/results/asap7/itm_port/base/itm_port.lef"
gds = "build/flow/itm_port/results/asap7/itm_port/base/6_final.gds"
lib = { slow = "build/flow/itm_port/results/asap7/itm_port/base/itm_port_slow.lib", fast = "build/flow/itm_port/results/asap7/itm_port/base/itm_port_fast.lib", typical = "build/flow/itm_port/results/asap7/itm_port/base/itm_port_typical.lib" }

# Budgets of the ports that the specification leaves open: the scan chain ends
# and div_start_out in the functional mode, and every port in shift, where the
# tester's side takes 40% of scan_clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "div_start_out"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[files]
synth = "build/flow/itm_top/results/asap7/itm_top/base/1_2_yosys.v"
odb = "build/flow/itm_top/results/asap7/itm_top/base/6_final.odb"
gds = "build/flow/itm_top/results/asap7/itm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/itm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/itm_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chain segments are added after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves to another clock branch"
