# camera_bridge_tall: the derivative of camera_bridge for a portrait slot, the specification's limits
# Same clocks, port budgets, SRAMs, layers and drop as camera_bridge; the outline is 2:3 width to height,
# with CSI-2 on the south edge and egress on the north.
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# core clock and the divided register-bus clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift: the tester drives both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# camera ports, from the CSI-2 receive controllers
[[timing.port]]
name = "csi*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# egress to the MAC, which sits by the SerDes across the die
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# gPTP time
[[timing.port]]
name = "ptp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

# register bus and its interrupt, on axi_clk
[[timing.port]]
name = ["s_axil_*", "irq", "axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# core reset
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

# remaining ports in functional mode (scan ports, clocks)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis: SRAM power as the requirements give it
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 4.0, fakeram7_128x64 = 2.0 }

# sustained throughput of the integrity engine, printed by the workload run
[[goal]]
figure = "bench_hashed_gbps"
min = 32.0

# outline: the die area of camera_bridge (53% starting utilization), in a 2:3 slot of about 160 x 240 um
[[goal]]
figure = "die_area_um2"
max = 38600.0
