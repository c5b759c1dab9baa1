# Top level sign-off
include = "signoff/bimini_spu.limits.toml"
design = "design.json"

[files]
synth = "build/bimini_spu/1_synth.v"
odb = "build/bimini_spu/6_final.odb"
gds = "build/bimini_spu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bimini_spu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bimini_spu/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "spu_lane"
lef = "build/spu_lane/abstract/spu_lane.lef"
gds = "build/spu_lane/6_final.gds"
lib = { slow = "build/spu_lane/abstract/spu_lane_SS.lib", typical = "build/spu_lane/abstract/spu_lane_TT.lib", fast = "build/spu_lane/abstract/spu_lane_FF.lib" }
