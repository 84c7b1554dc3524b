# Caliper-SFE partition (sfe_part): limits of the specification, 1.2 GHz
# grade for a pair of 9.6 Gb/s HBM3E pseudo-channels (64 bytes a cycle)

kind = "block"
kit = "asap7"

# twice the partition's estimate of 24,000 cells
cells = 48000

# the partition's share of the 2.4% drop at the workload, unchanged from
# the 1.0 GHz grade
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 4 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram7_64x256 = 4.8

# core clock at 1.2 GHz (833.333 ps), scan shift at 100 MHz on the core tree
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.833334
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 52% utilization with the page buffers,
# 192.618 x 57.888 um
[[goal]]
figure = "die_area_um2"
max = 11160.0
