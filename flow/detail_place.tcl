# Repair, detailed placement and the placed design's reports

source flow/libraries.tcl
source flow/scan_hops.tcl
source flow/spares.tcl
read_stage 5_scan_stitch

if {$level eq "vpu_lane"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
estimate_parasitics -placement

# spare cells
# They come after the scan chains are stitched and before any repair, so that
# neither takes them, and are fixed once legalized.
insert_spares

# scan_en and its inverted copy reach every scan flop; the fanout limit gives
# them a buffer tree, placed by the loads.
set_max_fanout 24 [current_design]
repair_design
detailed_placement
fix_spares

# The late paths as the netlist has them, before repair changes their logic.
estimate_parasitics -placement
report_late_paths $build/reports/6_failing_paths_before_repair.tsv

repair_timing -setup -setup_margin 10
detailed_placement

# scan hops after the moves of repair
# Repair moves cells after the chains were stitched. Hops longer than 25 um get
# a lockup latch here, which leaves 5 um for the moves of the steps to come.
puts "lockup latches added for long hops: [lock_long_scan_hops 25.0 $build/reports/chains_stitched.tsv $build/reports/chains.tsv]"
detailed_placement
lock_long_scan_hops 1e9 $build/reports/chains.tsv $build/reports/chains.tsv
file copy -force $build/reports/chains.tsv $build/reports/chains_placed.tsv

estimate_parasitics -placement

check_placement -verbose > $build/reports/6_check_placement.txt
report_stage 6_detail_place
report_late_paths $build/reports/6_failing_paths.tsv
save_stage 6_detail_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/6_detail_place.v

# Routability: a global route of the saved placement, whose overflow table the
# log keeps.
report_routability $build/reports/6_congestion.rpt $build/reports/6_routability.txt
global_route -allow_congestion -verbose -congestion_report_file $build/reports/6_global_route_congestion.rpt
