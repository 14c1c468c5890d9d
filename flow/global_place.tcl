# Global placement, timing driven

source flow/libraries.tcl
read_stage 3_scan_swap

# The top's band is spread thinner than the lane, since its buses have fewer
# layers where the staging buffers stand.
if {$level eq "vpu_lane"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set density 0.70
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set density 0.45
}

global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
