# Lane partition sign-off
include = "signoff/spu_lane.limits.toml"
design = "designs/spu_lane.json"

# The routed lane, or in a check while the lane is built an earlier stage's database
[vars]
lane_odb = "build/spu_lane/6_final.odb"

[files]
synth = "build/spu_lane/1_synth.v"
odb = "$lane_odb"
gds = "build/spu_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_lane/shift.sdc"]

# Directed bench for batch retirement timing
[[extra_bench]]
top = "spu_lane_retire_tb"
files = ["tb/spu_lane_retire_tb.sv"]
plusargs = ["+test=retire"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# Port budgets of the lane, derived in constraints/spu_lane/func.sdc from the
# spine registers and wires of the top that face each port
[[timing.port]]
name = "ring_*"
input_ns = [0.05, 4.0]
output_ns = [-0.01, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.05, 0.33]
output_ns = [-0.01, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains and their lockup latches are added at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flow/common/scan.tcl swaps the flops for scan flops and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# Clock domain crossings of the apply handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.apply_request"]
reason = "apply request, a level held until the acknowledge, into the core through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_seen"]
reason = "apply acknowledge, a level that follows the synchronized request, back into the ring domain through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shift"]
to = ["u_config.pending_shift"]
reason = "SHIFT is held by the ring node from before the request rises until the acknowledge falls, and the core loads it only on the capture that follows the request synchronizer"
