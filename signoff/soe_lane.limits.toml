# Lantaura-SOE lane partition: the specification's sign-off limits
kind = "block"
kit = "asap7"

# ceiling at twice the corrected plan of 66,000 cells for one lane
cells = 132000

[timing]
max_slew_ns = 0.150

# core clock, 850 MHz; scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[limits]
# the lane's share of the 3% static drop; the top holds 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# every SRAM is taken as drawing 3 mW
[power]
macro_mw = { fakeram_256x128 = 3.0 }

# outline frozen with the RTL, at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 33300

# every pair of full containers, in every bench run
[[goal]]
figure = "bench_max_lane_turnaround_cycles"
max = 1100
