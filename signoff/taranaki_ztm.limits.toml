# Taranaki-ZTM sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 cells
cells = 160000

# 3% at 1.25 times the peak workload's power; static drop scales with current
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full access, for IR
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_64x256 = 6.0

# functional and MBIST clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]

# TAP clock in scan shift, where it may stay at its own rate
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]
optional = true

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# port budgets, as shares of the port's clock period
[[timing.port]]
name = "rop_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "l2_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# steady state of one sector a cycle
[[goal]]
figure = "bench_sector_rate_pct"
min = 100

# read of a cleared tile within 6 cycles
[[goal]]
figure = "bench_cleared_read_cycles"
max = 6

# MBIST of all 24 macros in under 20,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 19999
