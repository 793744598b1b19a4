include = "signoff/rlc_array.limits.toml"
design = "design.json"

[files]
synth = "build/top_flow/synth/rlc_array.v"
def = "build/top_flow/final/rlc_array.def"
gds = "build/top_flow/final/rlc_array.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlc_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_array.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/mem/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/mem/models/fakeram7_64x28.sv"]

[[macro]]
name = "rlc_lane"
lef = "build/lane_flow/views/rlc_lane.lef"
gds = "build/lane_flow/final/rlc_lane.gds"
lib = { slow = "build/lane_flow/views/rlc_lane_slow.lib", fast = "build/lane_flow/views/rlc_lane_fast.lib", typical = "build/lane_flow/views/rlc_lane_typical.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
