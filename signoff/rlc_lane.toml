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

# The lane is tested where it stands, in the top's bench, which also needs
# the spine's memories.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/mem/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/mem/models/fakeram7_2048x39.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_regs.request", "u_lane_regs.acknowledge"]
reason = "four-phase handshake of the PDU count: the request enters ring_clk and the acknowledge returns to clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_regs.count_held"]
to = ["u_lane_regs.count_ring"]
reason = "the count is held in clk from the request until the acknowledge falls, and ring_clk loads it only when the synchronized request rises"

[[allow]]
what = "unread_input"
names = ["rd_valid", "test_mode"]
reason = "the interface keeps both pins on every lane: the lane counts on the fixed read latency and checks rd_valid only by an assertion, and it has no reset synchronizer or test logic of its own for test_mode to steer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "head_pop"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "head_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "retire"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rd_req_ready"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "link_req_ready"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "rd_req_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "link_req_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rd_valid"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "resv_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "link_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pdu_ready"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "pdu_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
