# Top level sign-off
include = "signoff/bimini_spu.limits.toml"
design = "design.json"

# The lane views: the frozen copies that the top is built on, or in CI those of the lane's quick
# global placement
[vars]
lane_views = "abstract/spu_lane"
lane_gds = "build/spu_lane/6_final.gds"
top_odb = "build/bimini_spu/6_final.odb"

[files]
synth = "build/bimini_spu/synth/bimini_spu.v"
odb = "$top_odb"
gds = "build/bimini_spu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bimini_spu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bimini_spu/shift.sdc"]

# Directed bench for the ready edges after each reset
[[extra_bench]]
top = "bimini_spu_reset_tb"
files = ["tb/bimini_spu_reset_tb.sv"]
plusargs = ["+test=release"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "spu_lane"
lef = "$lane_views/spu_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/spu_lane_SS.lib", typical = "$lane_views/spu_lane_TT.lib", fast = "$lane_views/spu_lane_FF.lib" }

# The frozen lane views against those of the lane that this run rebuilt
[[rebuilt]]
committed = "abstract/spu_lane/*.lef"
built = "build/spu_lane/abstract/*.lef"

[[rebuilt]]
committed = "abstract/spu_lane/*.lib"
built = "build/spu_lane/abstract/*.lib"

# Ports that the locked budgets leave out: the streams and the ring in the
# shift mode, where the functional SDC's budgets stand, and the clocks,
# resets and scan ports in both modes
[[timing.port]]
name = "s*_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m*_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains and their lockup latches are added at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flow/common/scan.tcl swaps the flops for scan flops and stitches the top's chains after global placement, and the lanes' chains pass through their scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# Clock domain crossings of the top's own logic
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core_sync.meta_rst_n", "u_resets.u_core_sync.sync_rst_n"]
modes = ["func"]
reason = "the core reset clears its synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_resets.u_ring_sync.meta_rst_n", "u_resets.u_ring_sync.sync_rst_n"]
modes = ["func"]
reason = "the ring reset clears its synchronizer asynchronously and is released through it"

# scan_en is free in the shift mode, so that mode sees the reset synchronizers too. Their flops
# are outside the scan chains, and shift leaves them to the reset ports as in functional use.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_core_sync.meta_rst_n", "u_resets.u_core_sync.sync_rst_n"]
modes = ["shift"]
reason = "in shift the core reset still clears its synchronizer, whose flops are outside the scan chains, asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_resets.u_ring_sync.meta_rst_n", "u_resets.u_ring_sync.sync_rst_n"]
modes = ["shift"]
reason = "in shift the ring reset still clears its synchronizer, whose flops are outside the scan chains, asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apply_notice.apply_back"]
reason = "returned-apply flag, high for one ring cycle, into the core through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.unpacked"]
reason = "sticky STATUS flags of the input slices, into the ring domain through sync_2ff"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' chain inputs are read only in shift; in functional operation scan_en holds every scan flop on its D input"
