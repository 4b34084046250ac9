include = "signoff/itm_port.limits.toml"
design = "designs/itm_port.json"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Partition port budgets. Both sides of every core and ring port are registers,
# and the top's side takes 40% of the period. The MAC ports get the MAC's
# 1000 ps plus 60 ps for the top's port buffers. The grant register stands
# beside the grant pins, so its side takes 30%.
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "free_cells*"
modes = ["func"]
input_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.offset]]
name = ["u_clk_div.half_phase*", "u_clk_div.qtr_phase*"]
reason = "divider registers clocked one buffer below the clk_core pin, ahead of the register tree, so that the divided clocks arrive as the latency plan sets out; div_start reaches them from a top register with 1111 ps less the top's 444 ps"

[[allow]]
what = "unread_input"
names = ["lr_word[24]"]
reason = "parity bit of the link word; the top checks it and drives lr_perr, so the partition does not read it"

[files]
synth = "build/flow/itm_port/results/asap7/itm_port/base/1_2_yosys.v"
odb = "build/flow/itm_port/results/asap7/itm_port/base/6_final.odb"
gds = "build/flow/itm_port/results/asap7/itm_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/itm_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/itm_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves to another clock branch"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_ready"]
reason = "four-phase request and acknowledge between clk_ring and clk_qtr, each side behind sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_op", "u_ring_node.request_addr", "u_ring_node.request_data"]
reason = "held on the clk_ring side while the request is high; the clk_qtr side loads them only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.qtr_data", "u_ring_node.qtr_status"]
reason = "held on the clk_qtr side while the acknowledge is high; the clk_ring side loads them only once u_acknowledge_sync shows it"
