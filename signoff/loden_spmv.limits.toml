# loden-spmv: the specification's targets

kind = "block"
kit = "asap7"

# planned at about 50,000 placed cells and set here at twice that; at three lanes the
# first synthesis gave 69,880
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 1.0 mW, as if it read every cycle
[power.macro_mw]
fakeram7_256x32 = 1.0

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.050]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.050]

# matrix stream, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# result stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# AHB-Lite, south edge, on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load of an abutting block, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, scaled by lanes over four below four lanes
[[goal]]
figure = "banded_throughput_ratio"
value = "bench_banded_blocks_per_cycle / (3.2 * min(bench_lanes, 4) / 4)"
min = 1.0

[[goal]]
figure = "random_throughput_ratio"
value = "bench_random_blocks_per_cycle / (2.5 * min(bench_lanes, 4) / 4)"
min = 1.0

# outline at 54% starting utilization, fixed at RTL freeze: a 3:2 core of
# 179.28 x 118.80 um inside a 22,605 um2 die, with room for rounding to tracks
[[goal]]
figure = "die_area_um2"
max = 22830
