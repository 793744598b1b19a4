include = "signoff/rlc_lane.limits.toml"
design = "designs/rlc_lane.json"

[files]
synth = "build/lane_flow/synth/rlc_lane.v"
def = "build/lane_flow/final/rlc_lane.def"
gds = "build/lane_flow/final/rlc_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/mem/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
