# Axinite-ME lane partition limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 26,000-cell estimate
cells = 52000

# lane share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# data nets 160 ps; clock nets 80 ps are measured by the project's own script
[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

[power]
macro_mw.fakeram_256x128 = 5.0

# die area of the outline frozen with the RTL (194.4 x 97.2 um)
[[goal]]
figure = "die_area_um2"
max = 18900
