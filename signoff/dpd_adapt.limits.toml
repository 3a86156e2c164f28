kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 placed instances
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# RAM power that the drop analysis assumes
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_32x46 = 0.5

# CLOCKS
# setup uncertainty is 3% of each period, hold uncertainty 8 ps
# where a stated figure and its percentage differ, the stricter is taken
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.02143]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
# capture stream, west edge, 0.9 ns and 45% of the sample period outside
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.916]

# coefficient write to the actuator, east edge, 285 ps and 40% of the core period outside
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

# register port, south edge, 50% of the configuration period outside
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
# 1,224 accumulator updates per sample, shared by the lanes
[[goal]]
figure = "lane_cycles_per_sample"
value = "bench_cycles_per_sample * bench_lanes"
max = 1224

# OUTLINE
# 3:2 at 66% starting utilization, fixed at RTL freeze (die 271.782 x 183.600 um)
[[goal]]
figure = "die_area_um2"
max = 49900
