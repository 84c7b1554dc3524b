# Caliper-SFE top level (sfe_top): limits of the specification, 1.2 GHz
# grade for a pair of 9.6 Gb/s HBM3E pseudo-channels (64 bytes a cycle)

kind = "block"
kit = "asap7"

# twice the top's own estimate of 14,000 cells
cells = 28000

# 3% per rail at 1.25 times the peak workload is 2.4% at the workload;
# 2.0% is the top's share, the partition keeps 0.4%, as in the 1.0 GHz
# grade
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3 and 2 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeregfile_64x64 = 2.4

# core clock at 1.2 GHz (833.333 ps), scan shift at 100 MHz on the core tree
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.833334
uncertainty_ns = [0.008, 0.030]

# TAP clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# page stream and its ready, the same absolute budgets as at 1.0 GHz
[[timing.port]]
name = ["page_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# fetch requests and their ready
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# bitmaps and their ready
[[timing.port]]
name = ["bitmap_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# scan ports, 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]

# TAP ports, 40% of the TCK period
[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained ingest of one 32-bit page every 32 cycles
[[goal]]
figure = "bench_page_interval_cycles"
max = 32.0

# outline at RTL freeze: the 4:1 die that holds the four partitions, their
# channel and the top region, 504.36 x 126.09 um
[[goal]]
figure = "die_area_um2"
max = 63650.0
