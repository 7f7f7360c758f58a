# Tourmaline-ALN aligner engine, limits of the specification

kind = "block"
kit = "asap7"

# ceiling at twice the planned 83,000 cells
cells = 166000

# 3% of supply at 1.25 times peak power, restated at the power that sign-off computes
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each macro at full access rate
[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram7_256x32 = 1.0
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# configuration clock, core clock divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

# test clock from the chip's test controller
[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

# staggered shift groups at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
optional = true

# west edge: read and result streams
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 45]
output_pct = [0, 40]

# north edge: index read master
[[timing.port]]
name = "m_axi_*"
modes = ["func", "capture", "mbist"]
input_pct = [0, 35]
output_pct = [0, 35]

# south edge: configuration, on its own clock
[[timing.port]]
name = "s_axil_*"
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# one extension per lane per cycle on hits, sustained
[[goal]]
figure = "bench_lane_ext_per_cycle"
min = 0.95

# an exact 150-base read takes 150 lane slots
[[goal]]
figure = "bench_exact_read_slots"
max = 150

# outline at RTL freeze: 325.836 x 232.740 um, 1.4:1 at 60% starting utilization of cells and macros
[[goal]]
figure = "die_area_um2"
max = 75836
