include = "signoff/axinite_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "axinite_lane"
lef = "build/lane/views/axinite_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/axinite_lane_slow.lib", fast = "build/lane/views/axinite_lane_fast.lib", typical = "build/lane/views/axinite_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/top_shift.sdc"]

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
