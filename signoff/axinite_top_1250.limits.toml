# Axinite-ME top level limits, 1,250 MHz grade

kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice the 14,000-cell estimate
cells = 28000

# top share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# data nets 160 ps; clock nets 80 ps are measured by the project's own script
[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

# functional port budgets scaled with the period from the 1,188 MHz grade
[[timing.port]]
name = "candidate_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "original_*"
modes = ["func"]
input_ns = [0.0, 0.323]
output_ns = [0.0, 0.323]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# reference stream, timed against ref_clk
[[timing.port]]
name = "reference_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[power]
macro_mw.fakeram7_64x256 = 6.0

# sustained throughput, longest interval between results of two-candidate CUs
[[goal]]
figure = "bench_cu_cycles"
max = 2400

# cost return, longest from a hypothesis's last subblock vector to its cost at cost select
[[goal]]
figure = "bench_cost_return_cycles"
max = 30

# die area of the outline frozen with the RTL (461.862 x 217.35 um)
[[goal]]
figure = "die_area_um2"
max = 100390
