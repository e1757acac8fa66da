# Haven-XFB top level: the specification's limits

kind = "block"
kit = "asap7"

# Planned size of the top's own logic about 17,000 cells; the bar is twice that
cells = 34000

# 3% per rail at 1.25 times power-virus power is 2.4% of the slow corner's
# 0.63 V (15.1 mV) at that power, shared as 8.4 mV for the top and 6.65 mV
# for the slice: 1.2% and 0.95% of the 0.70 V supply that sign-off takes
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for analysis, at one access per cycle
[power]
macro_mw.fakeram7_64x256 = 4.0

# Crossings between clk and hclk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Attribute input from the abutting geometry engine
[[timing.port]]
name = "attr_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4 write master to the L2 fabric across a channel
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports at 100 MHz shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Throughput, 16-dword vertices into one buffer, steady state
[[goal]]
figure = "bench_tri4_cycles"
max = 24

[[goal]]
figure = "bench_tri2_cycles"
max = 12

[[goal]]
figure = "bench_tri1_cycles"
max = 12

# First W beat of a vertex for view 0 after its first input beat, no backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline fixed at RTL freeze from 53% utilization in the slices and in the
# top's own region; the bar allows that outline and no larger
[[goal]]
figure = "die_area_um2"
max = 96450
