# Top floorplan: outline, lanes, staging buffers, pins and taps

source flow/libraries.tcl
source flow/outline.tcl
source flow/pins.tcl

foreach lef [concat $cell_lefs $macro_lefs [list $::env(LANE_LEF)]] {
    read_lef $lef
}
read_verilog $build/synth/$level.v
link_design $level
read_constraints

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $top_width $top_height] -core_area [list 0 0 $top_width $top_height]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus FIRM
}

# lanes
# Lane 0 is the westmost, and each lane sits on the strip of top rows that takes
# its scan pins.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
        lappend lanes [list [$inst getName] $inst]
    }
}
if {[llength $lanes] != 4} {
    error "expected 4 lanes, found [llength $lanes]"
}
# A lane's pins sit on its own M5 tracks, which meet the top's where the lane
# stands on a multiple of the 48 nm pitch.
set lane_left {}
foreach entry [lsort -dictionary -index 0 $lanes] {
    set x [snap [expr {$lane_edge_gap + [llength $lane_left] * ($lane_width + $lane_channel)}] 0.048]
    lappend lane_left $x
    place_fixed [lindex $entry 1] $x $lane_south_gap R0
}

# north pins, west to east in the core's order
set north [port_bits {op_valid op_ready op_data ctx_valid ctx_ready ctx_save_base ctx_restore_base ctx_fresh ctx_spill_busy ctx_spill_done res_valid res_ready res_data res_status clk rst_n l2_ld_req_valid l2_ld_req_ready l2_ld_req_addr l2_ld_rsp_valid l2_ld_rsp_ready l2_ld_rsp_data l2_st_req_valid l2_st_req_ready l2_st_req_addr l2_st_data l2_st_mask}]
set north_low 2.0
set north_high [expr {$top_width - 2.0}]
place_pin_row $north north $north_low $north_high

# The x span of the pins of some ports on the north edge.
proc north_span {names} {
    global north north_low north_high
    set step [expr {($north_high - $north_low) / [llength $north]}]
    set indexes [lmap bit [port_bits $names] { lsearch -exact $north $bit }]
    set low [tcl::mathfunc::min {*}$indexes]
    set high [tcl::mathfunc::max {*}$indexes]
    list [expr {$north_low + $low * $step}] [expr {$north_low + ($high + 1) * $step}]
}

# staging buffers
# The restore pair takes its words from l2_ld_rsp_data and stands under the load
# pins; the spill pair feeds l2_st_data and stands under the store pins. The two
# buffers of a pair take the same write data, and their read data meet in one
# 256-bit mux, so they face each other across a channel that holds that logic:
# the west buffer mirrored (pins east), the east one upright (pins west). Facing
# outward, every one of those bits crossed the pair on M6, the one free
# horizontal layer over a buffer, and the top's first routes left thousands of
# faults over the restore pair. Across the channel the bits run north and south
# on M5 and M7, which are nearly free.
set buffers {spill {} restore {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        if {[string match *u_spill* [$inst getName]]} {
            dict lappend buffers spill [$inst getName]
        } elseif {[string match *u_restore* [$inst getName]]} {
            dict lappend buffers restore [$inst getName]
        } else {
            error "staging buffer [$inst getName] belongs to neither pair"
        }
    }
}
# As in the lane, the buffers' pins lie on M5 and M4 tracks: the pin edges on
# M5 tracks and the bottoms on a multiple of 2.16 um.
set buffer_bottom [expr {2.16 * floor(($top_height - $macro_halo - $buffer_height) / 2.16)}]
set buffer_channel [expr {420 * 0.048}]
set pair_width [expr {2 * $buffer_width + $buffer_channel}]
foreach {pair ports} {restore {l2_ld_rsp_data} spill {l2_st_data}} {
    set names [lsort -dictionary [dict get $buffers $pair]]
    if {[llength $names] != 2} {
        error "expected 2 $pair buffers, found [llength $names]"
    }
    lassign [north_span $ports] low high
    # The restore pair stands at the west end of the load-data pins, out of the
    # middle of the band, where most buses cross between the west and east
    # lanes. The spill pair is centred under the store-data pins, at the east
    # end of the band.
    if {$pair eq "restore"} {
        set west_edge [on_m5_track [expr {$low + $buffer_width}]]
    } else {
        set west_edge [on_m5_track [expr {($low + $high - $pair_width) / 2 + $buffer_width}]]
    }
    place_fixed [$block findInst [lindex $names 0]] [expr {$west_edge - $buffer_width}] $buffer_bottom MY
    place_fixed [$block findInst [lindex $names 1]] [expr {$west_edge + $buffer_channel}] $buffer_bottom R0
}

# south pins
# Each chain's scan pins lie under the middle of the lane that it enters. The
# ring, TAP and test pins share the rest of the edge, west to east.
set taken {}
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set chain [expr {10 * $lane}]} {$chain < 10 * $lane + 10} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set middle [expr {[lindex $lane_left $lane] + $lane_width / 2}]
    place_pin_row $names south [expr {$middle - 10.0}] [expr {$middle + 10.0}]
    lappend taken [list [expr {$middle - 11.0}] [expr {$middle + 11.0}]]
}

# scan_clk enters at the foot of the channel between lanes 0 and 1, the
# shortest way to the core clock mux in the band. Its insertion in test mode,
# and with it the early-late spread on every port path of the test modes,
# stays small.
set scan_clk_x [expr {[lindex $lane_left 1] - $lane_channel / 2}]
place_pin_row [list scan_clk] south [expr {$scan_clk_x - 0.048}] [expr {$scan_clk_x + 0.048}]
lappend taken [list [expr {$scan_clk_x - 1.0}] [expr {$scan_clk_x + 1.0}]]
set taken [lsort -real -index 0 $taken]

set others [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data ring_out_valid ring_out_ready ring_out_data tck tms tdi tdo trst_n test_mode scan_en}]
set free {}
set start 2.0
foreach span $taken {
    lappend free [list $start [lindex $span 0]]
    set start [lindex $span 1]
}
lappend free [list $start [expr {$top_width - 2.0}]]
set free_length 0.0
foreach span $free {
    set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set placed 0
foreach span $free {
    lassign $span low high
    set count [expr {$span eq [lindex $free end] ? [llength $others] - $placed : int(round([llength $others] * ($high - $low) / $free_length))}]
    if {$count > 0} {
        place_pin_row [lrange $others $placed [expr {$placed + $count - 1}]] south $low $high
        incr placed $count
    }
}

# rows and taps
# The channels between the lanes, and the gaps beside the outer lanes, get no
# rows: logic there is walled in by the lanes below M7 and cannot route. The
# strip under the lanes keeps its rows for the south pins' buffers and the
# lockup latches in front of the lanes' scan inputs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set lanes_top [expr {$lane_south_gap + $lane_height}]
set walled [list [list 0 $lane_edge_gap] [list [expr {$top_width - $lane_edge_gap}] $top_width]]
foreach left [lrange $lane_left 1 end] {
    lappend walled [list [expr {$left - $lane_channel}] $left]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {[$box xMin] / double($units)}]
    set high [expr {[$box xMax] / double($units)}]
    set bottom [expr {[$box yMin] / double($units)}]
    if {$bottom < $lane_south_gap || $bottom >= $lanes_top} continue
    foreach span $walled {
        if {$low >= [lindex $span 0] - 0.01 && $high <= [lindex $span 1] + 0.01} {
            odb::dbRow_destroy $row
            break
        }
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strip under the lanes is for the south pins' buffers and the lockup
# latches at the lanes' scan inputs. Without a blockage the placer pulled the
# ring node, the TAP and the BIST control into it (2,900 cells), and their
# core-clock paths to the band crossed the lanes on M7 with no room for a
# repeater (-213 ps). A soft blockage keeps global placement out and leaves
# the rows to buffers and legalization.
create_blockage -region [list 0 0 $top_width $lane_south_gap] -soft

report_stage 1_floorplan
save_stage 1_floorplan
