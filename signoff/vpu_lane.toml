# Kilim-VPU lane partition: sign-off configuration that follows the implementation
include = "signoff/vpu_lane.limits.toml"
design = "designs/vpu_lane.json"
patience = 3

[files]
synth = "build/vpu_lane/synth/vpu_lane.v"
def = "build/vpu_lane/final/vpu_lane.def"
gds = "build/vpu_lane/final/vpu_lane.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the top's staging buffers, only for the top bench that tests the lane where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vpu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vpu_lane.sdc"]
