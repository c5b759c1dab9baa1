# Lane partition sign-off
include = "signoff/spu_lane.limits.toml"
design = "designs/spu_lane.json"

[files]
synth = "build/spu_lane/1_synth.v"
odb = "build/spu_lane/6_final.odb"
gds = "build/spu_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_lane/shift.sdc"]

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
