# Lantaura-SOE top level: the specification's sign-off limits
kind = "block"
kit = "asap7"

# ceiling at twice the planned 14,000 cells of the top's own logic
cells = 28000

[timing]
max_slew_ns = 0.150

# core clock, 850 MHz; register port, 200 MHz asynchronous; scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

# operand and result streams, south edge
[[timing.port]]
name = ["opa_*", "opb_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# completion records, west edge
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register port on reg_clk, west edge
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, tester timing at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# the top's share of the 3% static drop; each lane holds 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# outline frozen with the RTL, 1.3 tall to 1 wide, lanes at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 236000

# throughput and latency, from the bench's sustained workload
[[goal]]
figure = "bench_pair_interval_cycles"
max = 256

# turnaround of every pair of full containers, in every bench run
[[goal]]
figure = "bench_max_lane_turnaround_cycles"
max = 1100

[[goal]]
figure = "bench_descriptor_latency_cycles"
max = 8
