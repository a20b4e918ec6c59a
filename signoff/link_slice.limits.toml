# Link slice partition: limits from the specification

kind = "block"
kit = "asap7"

# ceiling at twice the planned 22,000 cells
cells = 44000

[limits]
# 3% per rail at 1.25 times the workload's power is 2.4% at that power,
# shared as 1.6% for the top and 0.8% inside the partition
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power assumed for IR analysis
[power]
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 180.25 x 91.26 um, a 2:1 core at 54% utilization with a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 16450
