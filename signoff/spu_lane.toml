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
