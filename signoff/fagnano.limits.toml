# Fagnano-LFS top level: limits from the specification

kind = "block"
kit = "asap7"

# ceiling at twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# 3% per rail at 1.25 times the workload's power is 2.4% at that power,
# shared as 1.6% for the top and 0.8% inside each partition
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for IR analysis
[power]
macro_mw.fakeram_256x64 = 1.8

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# home side, ring stop at the south edge
[[timing.port]]
name = "home_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# link layers across the channel at the north edge
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4-Lite registers at the west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

# one request steered per cycle, from the bench's sustained workload
[[goal]]
figure = "bench_steered_per_kcycle"
min = 1000

# a failed slice drains into the reissue queue within 150 cycles, worst run
[[goal]]
figure = "bench_max_drain_cycles"
max = 150

# outline at RTL freeze: 759.56 x 207.90 um, four partitions and three channels across, the partitions, the link strip and the band down
[[goal]]
figure = "die_area_um2"
max = 157913
