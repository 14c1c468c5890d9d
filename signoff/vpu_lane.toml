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

# Port budgets of the lane, derived from the top's placement (see constraints/vpu_lane.sdc).
# The first entry that matches a port binds.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5855]
[[timing.port]]
name = ["scan_out*", "test_mode", "scan_en"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4054]
output_ns = [0.0, 0.4054]
[[timing.port]]
name = ["imp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2702]
output_ns = [0.0, 0.3603]
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4054]
output_ns = [0.0, 0.3603]
[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 6.5]
[[timing.port]]
name = ["scan_out*", "test_mode", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is inserted by the layout flow; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments of different clock trees or far-apart flops"

[[allow]]
what = "unread_input"
names = ["test_mode", "uop[0]"]
reason = "test_mode selects the clock at the top's mux and reaches no lane logic once no clock gate remains; uop[0] is the micro-operation's last flag, which only the top's sequencer reads"

# Coverage items that no legal input reaches from the lane's ports
[[coverage.exclude]]
module = "vpu_mbist"
text = ["if (compare_valid && (|compare_error))"]
reason = "fail is set only when a bank reads back something other than the March C- pattern. The bank model has no fault and the interface allows a run only while the unit is idle, so no legal input makes a read differ. The failing case is run by the stuck-bit runs of the project's BIST check through the TAP (make checks-bist-rtl on the RTL, make checks-bist on the final netlists): one run holds a data bit of lane 3's bank 6 at 0 and expects BIST_STATUS 110 for it and 010 for the other 35 macros"

[[coverage.exclude]]
module = "vpu_slice"
text = ["default: alu_op = 1'b0;"]
reason = "an integer form (OPIVV, OPIVX, OPIVI) reaches the slices only with a funct6 that the sequencer accepts, and every one of those is listed in this case; the sequencer reports any other as illegal"

[[coverage.exclude]]
module = "vpu_slice"
text = ["default: cvt_op = 1'b0;"]
reason = "every VFUNARY0 field that the sequencer accepts (rs1 00000 to 00011, 00110, 00111, 01101 and 11101) is listed in this case; the sequencer reports any other as illegal"

[[coverage.exclude]]
module = "vpu_slice"
text = ["default: fma_op = 1'b0;"]
reason = "every FP funct6 that the sequencer accepts is listed in this case except 010000 (vfmv.f.s, vfmv.s.f), which the lane runs as a scalar micro-operation beside the slices; the sequencer reports any other as illegal"

[[coverage.exclude]]
module = "vpu_slice_cvt"
text = ["narrow_to_inf ? {sign, 15'h7f80} : {sign, 15'h7f7f}"]
reason = "an overflow of the BF16 narrowing needs a rounding increment out of exponent 254. The modes that clear narrow_to_inf (RTZ, RDN on a positive value, RUP on a negative one) never round up, so an overflow always goes to infinity and the largest finite value is never chosen"
