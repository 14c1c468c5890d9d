# Kilim-VPU top level: sign-off configuration that follows the implementation
include = "signoff/vpu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vpu_top/synth/vpu_top.v"
def = "build/vpu_top/final/vpu_top.def"
gds = "build/vpu_top/final/vpu_top.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "vpu_lane"
lef = "build/vpu_lane/views/vpu_lane.lef"
gds = "build/vpu_lane/final/vpu_lane.gds"
lib = { slow = "build/vpu_lane/views/vpu_lane_SS.lib", typical = "build/vpu_lane/views/vpu_lane_TT.lib", fast = "build/vpu_lane/views/vpu_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vpu_top.sdc"]
