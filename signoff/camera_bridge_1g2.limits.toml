# camera_bridge_1g2: the 1.2 GHz speed grade of camera_bridge, the specification's limits
# Same function, outline, pins, SRAMs and port budgets as camera_bridge; the core clock is 1.2 GHz and the
# register-bus clock, divided by two from it, 600 MHz.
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
period_ns = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.030]

# scan shift: the tester drives both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The chip around the block is unchanged, so the outside delays stay those of camera_bridge in ns.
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

# IR analysis: the SRAM power of the requirements, scaled from 1.0 to 1.2 GHz
[power]
macro_mw = { fakeram_256x64 = 3.6, fakeram7_64x256 = 4.8, fakeram7_128x64 = 2.4 }

# sustained throughput of the integrity engine at 1.2 GHz (32 hashed bits per cycle), printed by the workload run
[[goal]]
figure = "bench_hashed_gbps"
min = 38.4

# the same outline as camera_bridge: 3:2 core of 234.09 x 156.06 um, die 240.57 x 160.38 um
[[goal]]
figure = "die_area_um2"
max = 38600.0
