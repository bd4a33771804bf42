include = "signoff/axinite_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top_spare/final.def"
gds = "build/top_spare/final.gds"

# The spare revision on the routed power revision: clusters of spare cells
# in the fill's space and their tie nets, and cells on the result ports'
# paths swapped to their lower-threshold twins in place for the flat setup
# margin, with the clock trees, the memories, the lanes, the pins and the
# outline as the power revision has them and no cell moving
[frozen]
start = "build/top_power/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the spare revision adds spare cells and their tie nets in the fill's space of the routed power revision and swaps cells on the result ports' paths to their lower-threshold twins in place, with no cell moving and the clock trees, the memories, the lanes and the pins frozen"

# Budgets of the ports that the specification's limits leave to the
# implementation. The stream budgets of the locked limits hold in shift mode
# too, the scan ports take the west edge's 300 ps, and the static test
# controls, the resets and the clocks take none.
[[timing.port]]
name = "candidate_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "original_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reference_*"
modes = ["shift"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"

# Reserved bits of the candidate packet, which the interface ignores
[[allow]]
what = "unread_input"
names = ["candidate_data[124]", "candidate_data[96]", "candidate_data[97]", "candidate_data[98]", "candidate_data[99]"]
reason = "reserved bits of the candidate packet, ignored by the interface"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "axinite_lane"
lef = "build/lane_spare/views/axinite_lane.lef"
gds = "build/lane_spare/final.gds"
report = "build/signoff/axinite_lane_spare/report.json"
lib = { slow = "build/lane_spare/views/axinite_lane_slow.lib", fast = "build/lane_spare/views/axinite_lane_fast.lib", typical = "build/lane_spare/views/axinite_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/top_eco_func.sdc"]
vars = { SPEED_GRADE = "1188" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/top_eco_shift.sdc"]
vars = { SPEED_GRADE = "1188" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "each reset enters its own domain through a reset synchronizer"

# In shift mode test_mode lets each reset input gate its synchronizer's
# output, so the scan controls the resets directly
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reference_fifo.write_gray", "u_reference_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reference_fifo.clear_request", "u_reference_fifo.u_clear_request_sync.second_stage"]
reason = "FIFO clear request and its acknowledge, four-phase handshake levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage", "u_ref_reset_sync.second_stage"]
reason = "each synchronized reset enters the other clock domain as a level through a two-stage synchronizer, so that it asserts and releases on that domain's edges"

[[crossing]]
scheme = "qualified"
from = ["u_reference_fifo.g_entry[*].entry_data"]
reason = "FIFO storage words, read only at entries that the synchronized write pointer shows as written"
