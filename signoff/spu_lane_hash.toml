# Lane partition sign-off, final revision
include = "signoff/spu_lane.limits.toml"
design = "designs/spu_lane_hash.json"

# The routed lane of the final revision, laid out by make hash-lane
[vars]
lane_odb = "build/hash/spu_lane/6_final.odb"

[files]
synth = "build/hash/spu_lane/1_synth.v"
odb = "$lane_odb"
gds = "build/hash/spu_lane/6_final.gds"

# The final lane is laid out afresh in the base lane's floorplan
[frozen]
start = "build/spu_lane/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the top places eight copies of the lane in fixed slots and routes to its pins, so the final lane keeps the base lane's outline, pin shapes and pin order"

[[mode]]
name = "func"
sdc = ["constraints/spu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_lane/shift.sdc"]

# Directed bench for batch retirement timing
[[extra_bench]]
top = "spu_lane_retire_tb"
files = ["build/hash/tb/spu_lane_retire_tb.sv"]
plusargs = ["+test=retire"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/hash/rtl/sim/fakeregfile_128x64.sv"]

# Port budgets of the lane, as the base's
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

# Crossings of the final revision's registers
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hash_mode", "u_ring_node.g_mask*.mask_byte"]
to = ["u_config.pending_mode", "u_config.pending_masks"]
reason = "MODE and the masks are held by the ring node from before the request rises until the acknowledge falls, since writes are refused meanwhile, and the core loads them only on the capture that follows the request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.pending"]
reason = "PENDING, a level set at a capture and cleared at its commit, into the ring domain through sync_2ff for LANE_STATUS"

# The base's other runs, beyond the twelve that the design description can hold
[[extra_bench]]
top = "spu_lane_tb"
files = ["build/hash/tb/spu_lane_tb.sv"]
plusargs = ["+test=random +seed=2", "+test=random +seed=3", "+test=r2", "+test=r3", "+test=fullpart", "+test=ring"]

# The hash workload gives the activity of the final revision
[power]
workload = "test=hash_workload"
