# Haven-XFB slice partition: the specification's limits

kind = "block"
kit = "asap7"

# Planned size about 23,000 cells; the bar is twice that
cells = 46000

# 3% per rail at 1.25 times power-virus power is 2.4% of the slow corner's
# 0.63 V (15.1 mV) at that power, shared as 8.4 mV for the top and 6.65 mV
# for the slice: 1.2% and 0.95% of the 0.70 V supply that sign-off takes
[limits]
ir_drop_pct = 0.95

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for analysis, at one access per cycle
[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze from 53% utilization of the frozen netlist;
# the bar allows that outline and no larger
[[goal]]
figure = "die_area_um2"
max = 15150
