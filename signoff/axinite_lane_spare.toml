include = "signoff/axinite_lane.limits.toml"
design = "designs/axinite_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane_spare/final.def"
gds = "build/lane_spare/final.gds"

# The spare revision on the routed power revision: clusters of spare cells
# in the fill's space and their tie nets, with the clock tree, the
# memories, the pins and the outline as the power revision has them and no
# cell moving
[frozen]
start = "build/lane_power/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the spare revision adds spare cells and their tie nets in the fill's space of the routed power revision, with every other cell, the clock tree, the memories and the pins frozen"

# Port budgets of the lane, derived in the lane's constraints from the top's
# floorplan: best_cost comes straight from a copy register beside the pins,
# the other inputs from a spine stage up to about 300 um away, and every
# output is a register inside the lane. They bind in the functional mode;
# scan shift, at 10 ns, keeps the same budgets on the same pins.
[[timing.port]]
name = "best_cost*"
modes = ["func"]
input_ns = [0.025, 0.14]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.32]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "best_cost*"
modes = ["shift"]
input_ns = [0.025, 0.14]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 0.32]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The bench is the top's, whose memories need their model too
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lane_eco_func.sdc"]
vars = { SPEED_GRADE = "1188" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane_eco_shift.sdc"]
vars = { SPEED_GRADE = "1188" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, synchronized again in the lane"

# The lane alone, with the exact abort timing and partial sums that the top cannot see
[[extra_bench]]
top = "lane_tb"
files = ["model/axinite_model.sv", "tb/axinite_stimulus.sv", "tb/lane_tb.sv"]
plusargs = ["+test=directed", "+test=offsets", "+test=abort_offsets", "+test=random +seed=1", "+test=random +seed=2", "+test=reset"]

# In shift mode test_mode takes the reset synchronizer out of the path, so
# the scan controls the reset directly
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift"
