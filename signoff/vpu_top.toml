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

# Bumps on a 50 um checkerboard, VDD and VSS alternating, south-west bump VDD; one
# source point a bump, on its net's M9 strap at the bump's height.
[power]
sources.VDD = [
    ["M9", 29.2, 24.2], ["M9", 129.2, 24.2], ["M9", 229.2, 24.2], ["M9", 329.2, 24.2], ["M9", 429.2, 24.2],
    ["M9", 79.2, 74.2], ["M9", 179.2, 74.2], ["M9", 279.2, 74.2], ["M9", 379.2, 74.2], ["M9", 479.2, 74.2],
    ["M9", 29.2, 124.2], ["M9", 129.2, 124.2], ["M9", 229.2, 124.2], ["M9", 329.2, 124.2], ["M9", 429.2, 124.2],
    ["M9", 79.2, 174.2], ["M9", 179.2, 174.2], ["M9", 279.2, 174.2], ["M9", 379.2, 174.2], ["M9", 479.2, 174.2],
]
sources.VSS = [
    ["M9", 69.2, 24.2], ["M9", 169.2, 24.2], ["M9", 269.2, 24.2], ["M9", 369.2, 24.2], ["M9", 469.2, 24.2],
    ["M9", 19.2, 74.2], ["M9", 119.2, 74.2], ["M9", 219.2, 74.2], ["M9", 319.2, 74.2], ["M9", 419.2, 74.2],
    ["M9", 69.2, 124.2], ["M9", 169.2, 124.2], ["M9", 269.2, 124.2], ["M9", 369.2, 124.2], ["M9", 469.2, 124.2],
    ["M9", 19.2, 174.2], ["M9", 119.2, 174.2], ["M9", 219.2, 174.2], ["M9", 319.2, 174.2], ["M9", 419.2, 174.2],
]

# Coverage items that no input reaches from the top's ports
[[coverage.exclude]]
module = "vpu_lsu"
text = ["desc_bytes = (desc_bytes_full > (VL_BITS+3)'(1024))"]
reason = "the sequencer gives a descriptor at most one register of elements (VLEN/EEW at e8, e16 and e32, VLEN bits for a mask access or a mask-tagged register), so the active bytes are at most 1024 and the clamp never acts"

[[coverage.exclude]]
module = "vpu_lsu"
text = ["default: begin"]
reason = "mem_kind comes from the sequencer with the values 0 to 3 (decode: {0, strided, store}) or 4 (reshuffle), so the codes 5 to 7 of this case never arrive"

[[coverage.exclude]]
module = "vpu_lsu_store"
text = ["default: begin"]
reason = "vpu_lsu drives start_kind with 0, 1 or 2 only (unit, strided, reshuffle), so kind never holds 3"
