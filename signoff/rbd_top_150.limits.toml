# Donghaera-RBD sign-off limits of the 150 MHz grade: the specification's targets with the core
# clock at 150 MHz in func and mbist.
# Timing targets hold at slow_1p08V_125C with OCV; hold also at fast_1p32V_m40C.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned synthesized cells with margin (about 56,000 at six lanes); sign-off allows 1.5 times

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times the heavier workload

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[power]
corner = "slow_1p08V_125C"
from_ns = "cancel_start_ns"    # cancellation sweep with every lane busy
to_ns = "cancel_end_ns"

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.666              # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets
[[timing.port]]
name = "tone_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*clk"                  # clock ports, fed from the chip's clock spine
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"                     # resets and test_mode
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: 139 hypotheses of one root and antenna in at most 2,800 cycles
# with eight lanes, scaling inversely with the lane count (6 to 10)
[[goal]]
figure = "bench_lanes"
min = 6
max = 10

[[goal]]
figure = "pass_lane_cycles"
value = "bench_pass_cycles * bench_lanes"
max = 22400

# Outline of base revision 4 at 54% utilization (3:2). Release 1.3's layout is 2,803,444 um2; the
# layout built against 150 MHz may carry about 5% more cell area, which at 54% gives up to about
# 2,890,000 um2 at whole rows
[[goal]]
figure = "die_area_um2"
max = 2900000
