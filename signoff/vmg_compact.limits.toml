# Verify margin grader at 1.0 GHz in the compact outline, flat block on ASAP7: the specification's limits for the
# derivative that fits a slot of 187.92 x 139.86 um, with the 1.0 GHz grade's clocks, ports and targets.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis at 1.0 GHz and 250 MHz: the 900 MHz figures of 2.0 mW a single-port and
# 3.0 mW a two-port macro scaled by 1.0 / 0.9 and rounded up.
[power.macro_mw]
fakeram_256x64 = 2.3
fakeram7_64x256 = 2.3
fakeram7_256x32 = 2.3
fakeregfile_128x64 = 3.4

[timing]
# One core_clk period bounds every crossing and asynchronous input.
max_delay_ns = 1.0

# Clocks in functional mode: the core at 1.0 GHz and the read channel at a quarter of it.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift and stuck-at capture: scan_clk reaches every register through the root multiplexers.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Clock ports
[[timing.port]]
name = ["core_clk", "smp_clk", "hclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Read channel, on smp_clk: 45% of the 250 MHz period both ways.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Rewrite controller, on core_clk: 40% of the period both ways.
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Fabric, AHB-Lite on hclk: 50% both ways.
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Other ports in functional mode are held to the core clock's budget.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift and capture: the test controller times every port, scan_en included, at half the scan period.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Two codewords every 2,048 core cycles, from the sustained workload's FIGURE cycles_per_pair.
[[goal]]
figure = "bench_cycles_per_pair"
max = 2048

# The compact outline: at most 187.92 x 139.86 um, 85% of the 1.0 GHz grade's die of 221.184 x 139.860 um.
[[goal]]
figure = "die_area_um2"
max = 26283
