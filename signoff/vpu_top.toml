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

# Scan is inserted by the layout flow; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, "u_lane0/scan_in" = 0, "u_lane1/scan_in" = 0, "u_lane2/scan_in" = 0, "u_lane3/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement. In the RTL each lane's scan_in comes straight from the scan_in ports, and in the layout from the end of the top's segment of its chain. The lane reads those 40 pins only through its scan flops' test inputs, so they are held at 0 in the functional comparison"

# Crossings between clk, ring_clk and tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.run_toggle", "u_ring_node.u_port.link_up", "u_ring_node.u_port.req_toggle"]
modes = ["func", "bist"]
reason = "toggles of the BIST request (tck to clk) and of the ring node's request and link (ring_clk to clk), each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core.ack_toggle", "u_ring_node.u_core.core_alive", "u_ring_node.u_core.core_up"]
to = ["u_ring_node.u_port.u_sync.meta"]
modes = ["func", "bist"]
reason = "the ring node's acknowledge toggle and the core side's liveness bits, each one bit into its own two-flop synchronizer into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.status"]
to = ["u_bist_ctrl.u_status_sync.meta"]
modes = ["func", "bist"]
reason = "the BIST status {fail, done, busy} into tck; each bit changes at most once per run and the TAP side takes a value only when two samples agree"

[[crossing]]
scheme = "reset"
from = ["u_bist_ctrl.tap_alive"]
modes = ["func", "bist"]
reason = "the TAP side's reset state, beside the request toggle in one two-flop synchronizer. After trst_n it is seen low no later than the cleared toggle, and after rst_n the clk side's copy starts low; in both cases the clk side copies the toggle as it stands, without taking a request, until it has seen the TAP live for a cycle, so a reset of either side alone starts no BIST run"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core.ack_data"]
to = ["u_ring_node.u_port.response"]
modes = ["func", "bist"]
reason = "the read data of a ring request, held by the core side from before its acknowledge toggle until the next request; the port side loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_port.req_index", "u_ring_node.u_port.req_config", "u_ring_node.u_port.req_write"]
to = ["u_ring_node.u_core.read_index", "u_ring_node.u_core.cfg_patience", "u_ring_node.u_core.counters_enable", "u_ring_node.u_core.cfg_hold", "u_ring_node.u_core.state"]
modes = ["func", "bist"]
reason = "the fields of a ring request, held by the port side from before its request toggle until the acknowledge; the core side loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.run_macro"]
to = ["u_bist_ctrl.bist_en", "u_bist_ctrl.bist_sel", "u_bist_ctrl.lane_bist_bank", "u_bist_ctrl.lane_bist_start", "u_bist_ctrl.macro", "u_bist_ctrl.top_start"]
modes = ["func", "bist"]
reason = "the macro index of a BIST request, written by the TAP before it flips run_toggle and held until the next request; the clk side loads it on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
to = ["u_core_reset_sync.*", "u_ring_reset_sync.*", "u_tap_reset_sync.*"]
modes = ["func", "bist"]
reason = "each reset pin is asserted at any time and released through the two-flop synchronizer of its domain"

# Synthesis maps each synchronizer's test bypass (test_mode ? pin : released) to an
# OA222 with the consensus term (pin | released). With test_mode at 0 the result is
# released alone, but the crossing search reduces one cell at a time and cannot see
# that two of its pins share a net, so the raw pin reaches every register that the
# synchronizer resets. Each pin is held to the registers of its own domain.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_top_reset_pipe.*", "u_lane*_reset_pipe.*", "u_lane*.rst_n", "u_sequencer.*", "u_context.*", "u_lsu.*", "u_result.*",
      "u_ring_node.u_core.*", "u_bist_ctrl.u_mbist.*", "u_bist_ctrl.u_run_sync.*", "u_bist_ctrl.bist_en", "u_bist_ctrl.bist_sel",
      "u_bist_ctrl.lane_*", "u_bist_ctrl.macro", "u_bist_ctrl.pending", "u_bist_ctrl.stage_*", "u_bist_ctrl.status",
      "u_bist_ctrl.toggle_*", "u_bist_ctrl.top_start"]
modes = ["func", "bist"]
reason = "asynchronous assertion, synchronous release in the core domain: the reset pipes, each lane's rst_n pin and every clk register with an asynchronous reset are cleared by u_top_reset_pipe or a lane's pipe, which u_core_reset_sync clears. The pin reaches them only through the bypass mux's redundant consensus term"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_node.u_port.*"]
modes = ["func", "bist"]
reason = "asynchronous assertion, synchronous release in the ring domain: the ring port's registers are cleared by u_ring_reset_sync, and the pin reaches them only through the bypass mux's redundant consensus term"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*", "u_bist_ctrl.bist_status", "u_bist_ctrl.run_macro", "u_bist_ctrl.run_toggle", "u_bist_ctrl.status_previous",
      "u_bist_ctrl.tap_alive", "u_bist_ctrl.u_status_sync.*"]
modes = ["func", "bist"]
reason = "asynchronous assertion, synchronous release in the TAP domain: the TAP and the BIST control's tck registers are cleared by u_tap_reset_sync, and the pin reaches them only through the bypass mux's redundant consensus term"

# A chain's top segment ends in a lockup latch at its lane's scan input, clocked
# like the segment's last flop, which can be a ring or TAP flop.
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_lane*.scan_in*"]
modes = ["func", "bist"]
reason = "a lane reads its scan inputs only through its scan flops' test inputs, with scan_en at 1, in shift, where every flop and latch runs on scan_clk; in the functional modes scan_en holds 0 and the path carries nothing"

# Chain 35 runs through the TAP's falling-edge flop u_tap.tdo; the lockup latch
# behind it is clocked like the core flop that follows, so that it passes tdo's bit
# and holds it through that flop's rising edge.
[[crossing]]
scheme = "other"
from = ["u_tap.tdo"]
to = ["scan_lockup_*"]
modes = ["func", "bist"]
reason = "the lockup latch behind u_tap.tdo on chain 35 feeds only the scan input of the core flop after it, which reads it with scan_en at 1, in shift, where every flop and latch runs on scan_clk; in the functional modes scan_en holds 0 and the path carries nothing"

# Registers that synthesis joins, which the RTL check cannot follow
[[retimed]]
registers = ["u_lsu.u_arbiter.*"]
reason = "synthesis joins registers of the load/store arbiter that hold equal values from reset on (its ownership bits, head_cx and the ready register that follows them), so 34 of its registers have no twin of their RTL name; the project's equivalence proof of the top netlist against the RTL covers them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments of different clock trees or far-apart flops, and ahead of each lane's scan inputs"

# Bumps on a 50 um checkerboard, VDD and VSS alternating, south-west bump VDD; one
# source point a bump, on its net's M9 strap at the bump's height.
[power]
# Generated by scripts/bump_sources.py --pad 16 from the top's supply grid;
# rerun it whenever the M9 straps or the bumps move.
sources.VDD = [
    ["M9", 23.200, 17.200], ["M9", 23.200, 19.200], ["M9", 23.200, 21.200], ["M9", 23.200, 23.200],
    ["M9", 23.200, 25.200], ["M9", 23.200, 27.200], ["M9", 23.200, 29.200], ["M9", 23.200, 31.200],
    ["M9", 29.200, 17.200], ["M9", 29.200, 19.200], ["M9", 29.200, 21.200], ["M9", 29.200, 23.200],
    ["M9", 29.200, 25.200], ["M9", 29.200, 27.200], ["M9", 29.200, 29.200], ["M9", 29.200, 31.200],
    ["M9", 35.200, 17.200], ["M9", 35.200, 19.200], ["M9", 35.200, 21.200], ["M9", 35.200, 23.200],
    ["M9", 35.200, 25.200], ["M9", 35.200, 27.200], ["M9", 35.200, 29.200], ["M9", 35.200, 31.200],
    ["M9", 125.200, 17.200], ["M9", 125.200, 19.200], ["M9", 125.200, 21.200], ["M9", 125.200, 23.200],
    ["M9", 125.200, 25.200], ["M9", 125.200, 27.200], ["M9", 125.200, 29.200], ["M9", 125.200, 31.200],
    ["M9", 131.200, 17.200], ["M9", 131.200, 19.200], ["M9", 131.200, 21.200], ["M9", 131.200, 23.200],
    ["M9", 131.200, 25.200], ["M9", 131.200, 27.200], ["M9", 131.200, 29.200], ["M9", 131.200, 31.200],
    ["M9", 227.200, 17.200], ["M9", 227.200, 19.200], ["M9", 227.200, 21.200], ["M9", 227.200, 23.200],
    ["M9", 227.200, 25.200], ["M9", 227.200, 27.200], ["M9", 227.200, 29.200], ["M9", 227.200, 31.200],
    ["M9", 233.200, 17.200], ["M9", 233.200, 19.200], ["M9", 233.200, 21.200], ["M9", 233.200, 23.200],
    ["M9", 233.200, 25.200], ["M9", 233.200, 27.200], ["M9", 233.200, 29.200], ["M9", 233.200, 31.200],
    ["M9", 323.200, 17.200], ["M9", 323.200, 19.200], ["M9", 323.200, 21.200], ["M9", 323.200, 23.200],
    ["M9", 323.200, 25.200], ["M9", 323.200, 27.200], ["M9", 323.200, 29.200], ["M9", 323.200, 31.200],
    ["M9", 329.200, 17.200], ["M9", 329.200, 19.200], ["M9", 329.200, 21.200], ["M9", 329.200, 23.200],
    ["M9", 329.200, 25.200], ["M9", 329.200, 27.200], ["M9", 329.200, 29.200], ["M9", 329.200, 31.200],
    ["M9", 335.200, 17.200], ["M9", 335.200, 19.200], ["M9", 335.200, 21.200], ["M9", 335.200, 23.200],
    ["M9", 335.200, 25.200], ["M9", 335.200, 27.200], ["M9", 335.200, 29.200], ["M9", 335.200, 31.200],
    ["M9", 425.200, 17.200], ["M9", 425.200, 19.200], ["M9", 425.200, 21.200], ["M9", 425.200, 23.200],
    ["M9", 425.200, 25.200], ["M9", 425.200, 27.200], ["M9", 425.200, 29.200], ["M9", 425.200, 31.200],
    ["M9", 431.200, 17.200], ["M9", 431.200, 19.200], ["M9", 431.200, 21.200], ["M9", 431.200, 23.200],
    ["M9", 431.200, 25.200], ["M9", 431.200, 27.200], ["M9", 431.200, 29.200], ["M9", 431.200, 31.200],
    ["M9", 77.200, 67.200], ["M9", 77.200, 69.200], ["M9", 77.200, 71.200], ["M9", 77.200, 73.200],
    ["M9", 77.200, 75.200], ["M9", 77.200, 77.200], ["M9", 77.200, 79.200], ["M9", 77.200, 81.200],
    ["M9", 83.200, 67.200], ["M9", 83.200, 69.200], ["M9", 83.200, 71.200], ["M9", 83.200, 73.200],
    ["M9", 83.200, 75.200], ["M9", 83.200, 77.200], ["M9", 83.200, 79.200], ["M9", 83.200, 81.200],
    ["M9", 173.200, 67.200], ["M9", 173.200, 69.200], ["M9", 173.200, 71.200], ["M9", 173.200, 73.200],
    ["M9", 173.200, 75.200], ["M9", 173.200, 77.200], ["M9", 173.200, 79.200], ["M9", 173.200, 81.200],
    ["M9", 179.200, 67.200], ["M9", 179.200, 69.200], ["M9", 179.200, 71.200], ["M9", 179.200, 73.200],
    ["M9", 179.200, 75.200], ["M9", 179.200, 77.200], ["M9", 179.200, 79.200], ["M9", 179.200, 81.200],
    ["M9", 185.200, 67.200], ["M9", 185.200, 69.200], ["M9", 185.200, 71.200], ["M9", 185.200, 73.200],
    ["M9", 185.200, 75.200], ["M9", 185.200, 77.200], ["M9", 185.200, 79.200], ["M9", 185.200, 81.200],
    ["M9", 275.200, 67.200], ["M9", 275.200, 69.200], ["M9", 275.200, 71.200], ["M9", 275.200, 73.200],
    ["M9", 275.200, 75.200], ["M9", 275.200, 77.200], ["M9", 275.200, 79.200], ["M9", 275.200, 81.200],
    ["M9", 281.200, 67.200], ["M9", 281.200, 69.200], ["M9", 281.200, 71.200], ["M9", 281.200, 73.200],
    ["M9", 281.200, 75.200], ["M9", 281.200, 77.200], ["M9", 281.200, 79.200], ["M9", 281.200, 81.200],
    ["M9", 377.200, 67.200], ["M9", 377.200, 69.200], ["M9", 377.200, 71.200], ["M9", 377.200, 73.200],
    ["M9", 377.200, 75.200], ["M9", 377.200, 77.200], ["M9", 377.200, 79.200], ["M9", 377.200, 81.200],
    ["M9", 383.200, 67.200], ["M9", 383.200, 69.200], ["M9", 383.200, 71.200], ["M9", 383.200, 73.200],
    ["M9", 383.200, 75.200], ["M9", 383.200, 77.200], ["M9", 383.200, 79.200], ["M9", 383.200, 81.200],
    ["M9", 473.200, 67.200], ["M9", 473.200, 69.200], ["M9", 473.200, 71.200], ["M9", 473.200, 73.200],
    ["M9", 473.200, 75.200], ["M9", 473.200, 77.200], ["M9", 473.200, 79.200], ["M9", 473.200, 81.200],
    ["M9", 479.200, 67.200], ["M9", 479.200, 69.200], ["M9", 479.200, 71.200], ["M9", 479.200, 73.200],
    ["M9", 479.200, 75.200], ["M9", 479.200, 77.200], ["M9", 479.200, 79.200], ["M9", 479.200, 81.200],
    ["M9", 485.200, 67.200], ["M9", 485.200, 69.200], ["M9", 485.200, 71.200], ["M9", 485.200, 73.200],
    ["M9", 485.200, 75.200], ["M9", 485.200, 77.200], ["M9", 485.200, 79.200], ["M9", 485.200, 81.200],
    ["M9", 23.200, 117.200], ["M9", 23.200, 119.200], ["M9", 23.200, 121.200], ["M9", 23.200, 123.200],
    ["M9", 23.200, 125.200], ["M9", 23.200, 127.200], ["M9", 23.200, 129.200], ["M9", 23.200, 131.200],
    ["M9", 29.200, 117.200], ["M9", 29.200, 119.200], ["M9", 29.200, 121.200], ["M9", 29.200, 123.200],
    ["M9", 29.200, 125.200], ["M9", 29.200, 127.200], ["M9", 29.200, 129.200], ["M9", 29.200, 131.200],
    ["M9", 35.200, 117.200], ["M9", 35.200, 119.200], ["M9", 35.200, 121.200], ["M9", 35.200, 123.200],
    ["M9", 35.200, 125.200], ["M9", 35.200, 127.200], ["M9", 35.200, 129.200], ["M9", 35.200, 131.200],
    ["M9", 125.200, 117.200], ["M9", 125.200, 119.200], ["M9", 125.200, 121.200], ["M9", 125.200, 123.200],
    ["M9", 125.200, 125.200], ["M9", 125.200, 127.200], ["M9", 125.200, 129.200], ["M9", 125.200, 131.200],
    ["M9", 131.200, 117.200], ["M9", 131.200, 119.200], ["M9", 131.200, 121.200], ["M9", 131.200, 123.200],
    ["M9", 131.200, 125.200], ["M9", 131.200, 127.200], ["M9", 131.200, 129.200], ["M9", 131.200, 131.200],
    ["M9", 227.200, 117.200], ["M9", 227.200, 119.200], ["M9", 227.200, 121.200], ["M9", 227.200, 123.200],
    ["M9", 227.200, 125.200], ["M9", 227.200, 127.200], ["M9", 227.200, 129.200], ["M9", 227.200, 131.200],
    ["M9", 233.200, 117.200], ["M9", 233.200, 119.200], ["M9", 233.200, 121.200], ["M9", 233.200, 123.200],
    ["M9", 233.200, 125.200], ["M9", 233.200, 127.200], ["M9", 233.200, 129.200], ["M9", 233.200, 131.200],
    ["M9", 323.200, 117.200], ["M9", 323.200, 119.200], ["M9", 323.200, 121.200], ["M9", 323.200, 123.200],
    ["M9", 323.200, 125.200], ["M9", 323.200, 127.200], ["M9", 323.200, 129.200], ["M9", 323.200, 131.200],
    ["M9", 329.200, 117.200], ["M9", 329.200, 119.200], ["M9", 329.200, 121.200], ["M9", 329.200, 123.200],
    ["M9", 329.200, 125.200], ["M9", 329.200, 127.200], ["M9", 329.200, 129.200], ["M9", 329.200, 131.200],
    ["M9", 335.200, 117.200], ["M9", 335.200, 119.200], ["M9", 335.200, 121.200], ["M9", 335.200, 123.200],
    ["M9", 335.200, 125.200], ["M9", 335.200, 127.200], ["M9", 335.200, 129.200], ["M9", 335.200, 131.200],
    ["M9", 425.200, 117.200], ["M9", 425.200, 119.200], ["M9", 425.200, 121.200], ["M9", 425.200, 123.200],
    ["M9", 425.200, 125.200], ["M9", 425.200, 127.200], ["M9", 425.200, 129.200], ["M9", 425.200, 131.200],
    ["M9", 431.200, 117.200], ["M9", 431.200, 119.200], ["M9", 431.200, 121.200], ["M9", 431.200, 123.200],
    ["M9", 431.200, 125.200], ["M9", 431.200, 127.200], ["M9", 431.200, 129.200], ["M9", 431.200, 131.200],
    ["M9", 77.200, 167.200], ["M9", 77.200, 169.200], ["M9", 77.200, 171.200], ["M9", 77.200, 173.200],
    ["M9", 77.200, 175.200], ["M9", 77.200, 177.200], ["M9", 77.200, 179.200], ["M9", 77.200, 181.200],
    ["M9", 83.200, 167.200], ["M9", 83.200, 169.200], ["M9", 83.200, 171.200], ["M9", 83.200, 173.200],
    ["M9", 83.200, 175.200], ["M9", 83.200, 177.200], ["M9", 83.200, 179.200], ["M9", 83.200, 181.200],
    ["M9", 173.200, 167.200], ["M9", 173.200, 169.200], ["M9", 173.200, 171.200], ["M9", 173.200, 173.200],
    ["M9", 173.200, 175.200], ["M9", 173.200, 177.200], ["M9", 173.200, 179.200], ["M9", 173.200, 181.200],
    ["M9", 179.200, 167.200], ["M9", 179.200, 169.200], ["M9", 179.200, 171.200], ["M9", 179.200, 173.200],
    ["M9", 179.200, 175.200], ["M9", 179.200, 177.200], ["M9", 179.200, 179.200], ["M9", 179.200, 181.200],
    ["M9", 185.200, 167.200], ["M9", 185.200, 169.200], ["M9", 185.200, 171.200], ["M9", 185.200, 173.200],
    ["M9", 185.200, 175.200], ["M9", 185.200, 177.200], ["M9", 185.200, 179.200], ["M9", 185.200, 181.200],
    ["M9", 275.200, 167.200], ["M9", 275.200, 169.200], ["M9", 275.200, 171.200], ["M9", 275.200, 173.200],
    ["M9", 275.200, 175.200], ["M9", 275.200, 177.200], ["M9", 275.200, 179.200], ["M9", 275.200, 181.200],
    ["M9", 281.200, 167.200], ["M9", 281.200, 169.200], ["M9", 281.200, 171.200], ["M9", 281.200, 173.200],
    ["M9", 281.200, 175.200], ["M9", 281.200, 177.200], ["M9", 281.200, 179.200], ["M9", 281.200, 181.200],
    ["M9", 377.200, 167.200], ["M9", 377.200, 169.200], ["M9", 377.200, 171.200], ["M9", 377.200, 173.200],
    ["M9", 377.200, 175.200], ["M9", 377.200, 177.200], ["M9", 377.200, 179.200], ["M9", 377.200, 181.200],
    ["M9", 383.200, 167.200], ["M9", 383.200, 169.200], ["M9", 383.200, 171.200], ["M9", 383.200, 173.200],
    ["M9", 383.200, 175.200], ["M9", 383.200, 177.200], ["M9", 383.200, 179.200], ["M9", 383.200, 181.200],
    ["M9", 473.200, 167.200], ["M9", 473.200, 169.200], ["M9", 473.200, 171.200], ["M9", 473.200, 173.200],
    ["M9", 473.200, 175.200], ["M9", 473.200, 177.200], ["M9", 473.200, 179.200], ["M9", 473.200, 181.200],
    ["M9", 479.200, 167.200], ["M9", 479.200, 169.200], ["M9", 479.200, 171.200], ["M9", 479.200, 173.200],
    ["M9", 479.200, 175.200], ["M9", 479.200, 177.200], ["M9", 479.200, 179.200], ["M9", 479.200, 181.200],
    ["M9", 485.200, 167.200], ["M9", 485.200, 169.200], ["M9", 485.200, 171.200], ["M9", 485.200, 173.200],
    ["M9", 485.200, 175.200], ["M9", 485.200, 177.200], ["M9", 485.200, 179.200], ["M9", 485.200, 181.200],
]
sources.VSS = [
    ["M9", 62.200, 17.200], ["M9", 62.200, 19.200], ["M9", 62.200, 21.200], ["M9", 62.200, 23.200],
    ["M9", 62.200, 25.200], ["M9", 62.200, 27.200], ["M9", 62.200, 29.200], ["M9", 62.200, 31.200],
    ["M9", 68.200, 17.200], ["M9", 68.200, 19.200], ["M9", 68.200, 21.200], ["M9", 68.200, 23.200],
    ["M9", 68.200, 25.200], ["M9", 68.200, 27.200], ["M9", 68.200, 29.200], ["M9", 68.200, 31.200],
    ["M9", 74.200, 17.200], ["M9", 74.200, 19.200], ["M9", 74.200, 21.200], ["M9", 74.200, 23.200],
    ["M9", 74.200, 25.200], ["M9", 74.200, 27.200], ["M9", 74.200, 29.200], ["M9", 74.200, 31.200],
    ["M9", 164.200, 17.200], ["M9", 164.200, 19.200], ["M9", 164.200, 21.200], ["M9", 164.200, 23.200],
    ["M9", 164.200, 25.200], ["M9", 164.200, 27.200], ["M9", 164.200, 29.200], ["M9", 164.200, 31.200],
    ["M9", 170.200, 17.200], ["M9", 170.200, 19.200], ["M9", 170.200, 21.200], ["M9", 170.200, 23.200],
    ["M9", 170.200, 25.200], ["M9", 170.200, 27.200], ["M9", 170.200, 29.200], ["M9", 170.200, 31.200],
    ["M9", 176.200, 17.200], ["M9", 176.200, 19.200], ["M9", 176.200, 21.200], ["M9", 176.200, 23.200],
    ["M9", 176.200, 25.200], ["M9", 176.200, 27.200], ["M9", 176.200, 29.200], ["M9", 176.200, 31.200],
    ["M9", 266.200, 17.200], ["M9", 266.200, 19.200], ["M9", 266.200, 21.200], ["M9", 266.200, 23.200],
    ["M9", 266.200, 25.200], ["M9", 266.200, 27.200], ["M9", 266.200, 29.200], ["M9", 266.200, 31.200],
    ["M9", 272.200, 17.200], ["M9", 272.200, 19.200], ["M9", 272.200, 21.200], ["M9", 272.200, 23.200],
    ["M9", 272.200, 25.200], ["M9", 272.200, 27.200], ["M9", 272.200, 29.200], ["M9", 272.200, 31.200],
    ["M9", 362.200, 17.200], ["M9", 362.200, 19.200], ["M9", 362.200, 21.200], ["M9", 362.200, 23.200],
    ["M9", 362.200, 25.200], ["M9", 362.200, 27.200], ["M9", 362.200, 29.200], ["M9", 362.200, 31.200],
    ["M9", 368.200, 17.200], ["M9", 368.200, 19.200], ["M9", 368.200, 21.200], ["M9", 368.200, 23.200],
    ["M9", 368.200, 25.200], ["M9", 368.200, 27.200], ["M9", 368.200, 29.200], ["M9", 368.200, 31.200],
    ["M9", 374.200, 17.200], ["M9", 374.200, 19.200], ["M9", 374.200, 21.200], ["M9", 374.200, 23.200],
    ["M9", 374.200, 25.200], ["M9", 374.200, 27.200], ["M9", 374.200, 29.200], ["M9", 374.200, 31.200],
    ["M9", 464.200, 17.200], ["M9", 464.200, 19.200], ["M9", 464.200, 21.200], ["M9", 464.200, 23.200],
    ["M9", 464.200, 25.200], ["M9", 464.200, 27.200], ["M9", 464.200, 29.200], ["M9", 464.200, 31.200],
    ["M9", 470.200, 17.200], ["M9", 470.200, 19.200], ["M9", 470.200, 21.200], ["M9", 470.200, 23.200],
    ["M9", 470.200, 25.200], ["M9", 470.200, 27.200], ["M9", 470.200, 29.200], ["M9", 470.200, 31.200],
    ["M9", 476.200, 17.200], ["M9", 476.200, 19.200], ["M9", 476.200, 21.200], ["M9", 476.200, 23.200],
    ["M9", 476.200, 25.200], ["M9", 476.200, 27.200], ["M9", 476.200, 29.200], ["M9", 476.200, 31.200],
    ["M9", 14.200, 67.200], ["M9", 14.200, 69.200], ["M9", 14.200, 71.200], ["M9", 14.200, 73.200],
    ["M9", 14.200, 75.200], ["M9", 14.200, 77.200], ["M9", 14.200, 79.200], ["M9", 14.200, 81.200],
    ["M9", 20.200, 67.200], ["M9", 20.200, 69.200], ["M9", 20.200, 71.200], ["M9", 20.200, 73.200],
    ["M9", 20.200, 75.200], ["M9", 20.200, 77.200], ["M9", 20.200, 79.200], ["M9", 20.200, 81.200],
    ["M9", 26.200, 67.200], ["M9", 26.200, 69.200], ["M9", 26.200, 71.200], ["M9", 26.200, 73.200],
    ["M9", 26.200, 75.200], ["M9", 26.200, 77.200], ["M9", 26.200, 79.200], ["M9", 26.200, 81.200],
    ["M9", 116.200, 67.200], ["M9", 116.200, 69.200], ["M9", 116.200, 71.200], ["M9", 116.200, 73.200],
    ["M9", 116.200, 75.200], ["M9", 116.200, 77.200], ["M9", 116.200, 79.200], ["M9", 116.200, 81.200],
    ["M9", 122.200, 67.200], ["M9", 122.200, 69.200], ["M9", 122.200, 71.200], ["M9", 122.200, 73.200],
    ["M9", 122.200, 75.200], ["M9", 122.200, 77.200], ["M9", 122.200, 79.200], ["M9", 122.200, 81.200],
    ["M9", 212.200, 67.200], ["M9", 212.200, 69.200], ["M9", 212.200, 71.200], ["M9", 212.200, 73.200],
    ["M9", 212.200, 75.200], ["M9", 212.200, 77.200], ["M9", 212.200, 79.200], ["M9", 212.200, 81.200],
    ["M9", 218.200, 67.200], ["M9", 218.200, 69.200], ["M9", 218.200, 71.200], ["M9", 218.200, 73.200],
    ["M9", 218.200, 75.200], ["M9", 218.200, 77.200], ["M9", 218.200, 79.200], ["M9", 218.200, 81.200],
    ["M9", 224.200, 67.200], ["M9", 224.200, 69.200], ["M9", 224.200, 71.200], ["M9", 224.200, 73.200],
    ["M9", 224.200, 75.200], ["M9", 224.200, 77.200], ["M9", 224.200, 79.200], ["M9", 224.200, 81.200],
    ["M9", 314.200, 67.200], ["M9", 314.200, 69.200], ["M9", 314.200, 71.200], ["M9", 314.200, 73.200],
    ["M9", 314.200, 75.200], ["M9", 314.200, 77.200], ["M9", 314.200, 79.200], ["M9", 314.200, 81.200],
    ["M9", 320.200, 67.200], ["M9", 320.200, 69.200], ["M9", 320.200, 71.200], ["M9", 320.200, 73.200],
    ["M9", 320.200, 75.200], ["M9", 320.200, 77.200], ["M9", 320.200, 79.200], ["M9", 320.200, 81.200],
    ["M9", 326.200, 67.200], ["M9", 326.200, 69.200], ["M9", 326.200, 71.200], ["M9", 326.200, 73.200],
    ["M9", 326.200, 75.200], ["M9", 326.200, 77.200], ["M9", 326.200, 79.200], ["M9", 326.200, 81.200],
    ["M9", 416.200, 67.200], ["M9", 416.200, 69.200], ["M9", 416.200, 71.200], ["M9", 416.200, 73.200],
    ["M9", 416.200, 75.200], ["M9", 416.200, 77.200], ["M9", 416.200, 79.200], ["M9", 416.200, 81.200],
    ["M9", 422.200, 67.200], ["M9", 422.200, 69.200], ["M9", 422.200, 71.200], ["M9", 422.200, 73.200],
    ["M9", 422.200, 75.200], ["M9", 422.200, 77.200], ["M9", 422.200, 79.200], ["M9", 422.200, 81.200],
    ["M9", 62.200, 117.200], ["M9", 62.200, 119.200], ["M9", 62.200, 121.200], ["M9", 62.200, 123.200],
    ["M9", 62.200, 125.200], ["M9", 62.200, 127.200], ["M9", 62.200, 129.200], ["M9", 62.200, 131.200],
    ["M9", 68.200, 117.200], ["M9", 68.200, 119.200], ["M9", 68.200, 121.200], ["M9", 68.200, 123.200],
    ["M9", 68.200, 125.200], ["M9", 68.200, 127.200], ["M9", 68.200, 129.200], ["M9", 68.200, 131.200],
    ["M9", 74.200, 117.200], ["M9", 74.200, 119.200], ["M9", 74.200, 121.200], ["M9", 74.200, 123.200],
    ["M9", 74.200, 125.200], ["M9", 74.200, 127.200], ["M9", 74.200, 129.200], ["M9", 74.200, 131.200],
    ["M9", 164.200, 117.200], ["M9", 164.200, 119.200], ["M9", 164.200, 121.200], ["M9", 164.200, 123.200],
    ["M9", 164.200, 125.200], ["M9", 164.200, 127.200], ["M9", 164.200, 129.200], ["M9", 164.200, 131.200],
    ["M9", 170.200, 117.200], ["M9", 170.200, 119.200], ["M9", 170.200, 121.200], ["M9", 170.200, 123.200],
    ["M9", 170.200, 125.200], ["M9", 170.200, 127.200], ["M9", 170.200, 129.200], ["M9", 170.200, 131.200],
    ["M9", 176.200, 117.200], ["M9", 176.200, 119.200], ["M9", 176.200, 121.200], ["M9", 176.200, 123.200],
    ["M9", 176.200, 125.200], ["M9", 176.200, 127.200], ["M9", 176.200, 129.200], ["M9", 176.200, 131.200],
    ["M9", 266.200, 117.200], ["M9", 266.200, 119.200], ["M9", 266.200, 121.200], ["M9", 266.200, 123.200],
    ["M9", 266.200, 125.200], ["M9", 266.200, 127.200], ["M9", 266.200, 129.200], ["M9", 266.200, 131.200],
    ["M9", 272.200, 117.200], ["M9", 272.200, 119.200], ["M9", 272.200, 121.200], ["M9", 272.200, 123.200],
    ["M9", 272.200, 125.200], ["M9", 272.200, 127.200], ["M9", 272.200, 129.200], ["M9", 272.200, 131.200],
    ["M9", 362.200, 117.200], ["M9", 362.200, 119.200], ["M9", 362.200, 121.200], ["M9", 362.200, 123.200],
    ["M9", 362.200, 125.200], ["M9", 362.200, 127.200], ["M9", 362.200, 129.200], ["M9", 362.200, 131.200],
    ["M9", 368.200, 117.200], ["M9", 368.200, 119.200], ["M9", 368.200, 121.200], ["M9", 368.200, 123.200],
    ["M9", 368.200, 125.200], ["M9", 368.200, 127.200], ["M9", 368.200, 129.200], ["M9", 368.200, 131.200],
    ["M9", 374.200, 117.200], ["M9", 374.200, 119.200], ["M9", 374.200, 121.200], ["M9", 374.200, 123.200],
    ["M9", 374.200, 125.200], ["M9", 374.200, 127.200], ["M9", 374.200, 129.200], ["M9", 374.200, 131.200],
    ["M9", 464.200, 117.200], ["M9", 464.200, 119.200], ["M9", 464.200, 121.200], ["M9", 464.200, 123.200],
    ["M9", 464.200, 125.200], ["M9", 464.200, 127.200], ["M9", 464.200, 129.200], ["M9", 464.200, 131.200],
    ["M9", 470.200, 117.200], ["M9", 470.200, 119.200], ["M9", 470.200, 121.200], ["M9", 470.200, 123.200],
    ["M9", 470.200, 125.200], ["M9", 470.200, 127.200], ["M9", 470.200, 129.200], ["M9", 470.200, 131.200],
    ["M9", 476.200, 117.200], ["M9", 476.200, 119.200], ["M9", 476.200, 121.200], ["M9", 476.200, 123.200],
    ["M9", 476.200, 125.200], ["M9", 476.200, 127.200], ["M9", 476.200, 129.200], ["M9", 476.200, 131.200],
    ["M9", 14.200, 167.200], ["M9", 14.200, 169.200], ["M9", 14.200, 171.200], ["M9", 14.200, 173.200],
    ["M9", 14.200, 175.200], ["M9", 14.200, 177.200], ["M9", 14.200, 179.200], ["M9", 14.200, 181.200],
    ["M9", 20.200, 167.200], ["M9", 20.200, 169.200], ["M9", 20.200, 171.200], ["M9", 20.200, 173.200],
    ["M9", 20.200, 175.200], ["M9", 20.200, 177.200], ["M9", 20.200, 179.200], ["M9", 20.200, 181.200],
    ["M9", 26.200, 167.200], ["M9", 26.200, 169.200], ["M9", 26.200, 171.200], ["M9", 26.200, 173.200],
    ["M9", 26.200, 175.200], ["M9", 26.200, 177.200], ["M9", 26.200, 179.200], ["M9", 26.200, 181.200],
    ["M9", 116.200, 167.200], ["M9", 116.200, 169.200], ["M9", 116.200, 171.200], ["M9", 116.200, 173.200],
    ["M9", 116.200, 175.200], ["M9", 116.200, 177.200], ["M9", 116.200, 179.200], ["M9", 116.200, 181.200],
    ["M9", 122.200, 167.200], ["M9", 122.200, 169.200], ["M9", 122.200, 171.200], ["M9", 122.200, 173.200],
    ["M9", 122.200, 175.200], ["M9", 122.200, 177.200], ["M9", 122.200, 179.200], ["M9", 122.200, 181.200],
    ["M9", 212.200, 167.200], ["M9", 212.200, 169.200], ["M9", 212.200, 171.200], ["M9", 212.200, 173.200],
    ["M9", 212.200, 175.200], ["M9", 212.200, 177.200], ["M9", 212.200, 179.200], ["M9", 212.200, 181.200],
    ["M9", 218.200, 167.200], ["M9", 218.200, 169.200], ["M9", 218.200, 171.200], ["M9", 218.200, 173.200],
    ["M9", 218.200, 175.200], ["M9", 218.200, 177.200], ["M9", 218.200, 179.200], ["M9", 218.200, 181.200],
    ["M9", 224.200, 167.200], ["M9", 224.200, 169.200], ["M9", 224.200, 171.200], ["M9", 224.200, 173.200],
    ["M9", 224.200, 175.200], ["M9", 224.200, 177.200], ["M9", 224.200, 179.200], ["M9", 224.200, 181.200],
    ["M9", 314.200, 167.200], ["M9", 314.200, 169.200], ["M9", 314.200, 171.200], ["M9", 314.200, 173.200],
    ["M9", 314.200, 175.200], ["M9", 314.200, 177.200], ["M9", 314.200, 179.200], ["M9", 314.200, 181.200],
    ["M9", 320.200, 167.200], ["M9", 320.200, 169.200], ["M9", 320.200, 171.200], ["M9", 320.200, 173.200],
    ["M9", 320.200, 175.200], ["M9", 320.200, 177.200], ["M9", 320.200, 179.200], ["M9", 320.200, 181.200],
    ["M9", 326.200, 167.200], ["M9", 326.200, 169.200], ["M9", 326.200, 171.200], ["M9", 326.200, 173.200],
    ["M9", 326.200, 175.200], ["M9", 326.200, 177.200], ["M9", 326.200, 179.200], ["M9", 326.200, 181.200],
    ["M9", 416.200, 167.200], ["M9", 416.200, 169.200], ["M9", 416.200, 171.200], ["M9", 416.200, 173.200],
    ["M9", 416.200, 175.200], ["M9", 416.200, 177.200], ["M9", 416.200, 179.200], ["M9", 416.200, 181.200],
    ["M9", 422.200, 167.200], ["M9", 422.200, 169.200], ["M9", 422.200, 171.200], ["M9", 422.200, 173.200],
    ["M9", 422.200, 175.200], ["M9", 422.200, 177.200], ["M9", 422.200, 179.200], ["M9", 422.200, 181.200],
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

# Lane coverage items that the top's sequencer never drives, with the reasons of the lane's own configuration
[[coverage.exclude]]
module = "vpu_lane_control"
text = ["(step_count == '0) ? LOCAL_EMPTY"]
reason = "step_count is zero only for a vector micro-operation whose register holds no element below vl. The sequencer sends a register only when it holds an element below vl, drops operations with vl = 0 or vstart >= vl (mask and whole-register accesses with vstart at or above their evl), gives whole-register accesses and reshuffles vl = VLEN with every register's first element below it, and gives every scalar micro-operation one step, so no such micro-operation reaches the lane"

[[coverage.exclude]]
module = "vpu_lane_decode"
text = ["low = (uop.vstart != '0)"]
reason = "only a move into element 0 (vmv.s.x, vfmv.s.f) takes this path, and the sequencer drops such a move when vstart is above zero, because element 0 then lies before vstart and RVV 1.0 writes nothing; the lane never sees one with vstart above zero"

[[coverage.exclude]]
module = "vpu_mbist"
text = ["if (compare_valid && (|compare_error))"]
reason = "fail is set only when a bank or a staging buffer reads back something other than the March C- pattern. The macro models have no fault and the interface allows a run only while the unit is idle, so no legal input makes a read differ. The failing case is run by the stuck-bit runs of the project's BIST check through the TAP (make checks-bist-rtl on the RTL, make checks-bist on the final netlists): one run holds a data bit of lane 3's bank 6 at 0, another one of restore buffer 0, and each expects BIST_STATUS 110 for that macro and 010 for the other 35"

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
