# Global route, antenna repair and timing repair on the routes

source flow/backend.tcl
set clock_tree_built 1
read_stage 7_clock_tree

# M2 and M3 lose a quarter of their tracks to pin access under the cells, so
# the global router leaves them that much room.
set_global_routing_layer_adjustment M2-M3 0.25

# Over an SRAM only M5 and M6 are free, and M5 carries the SRAM's supply
# straps. The wires that cross it, and those that leave its pins, need more
# tracks there than the global router counts, so it sees a third less.
set sram_adjustment 0.3
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "vpu_lane"} continue
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    foreach layer {M5 M6} {
        set_global_routing_region_adjustment $area -layer $layer -adjustment $sram_adjustment
    }
}
global_route -congestion_report_file $build/reports/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 8_global_route_before_repair

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repaired.rpt

# antennas
# ASAP7 states no antenna rules, so this finds nothing there; it stays for a
# technology that has them.
if {[check_antennas -report_file $build/reports/8_antennas.txt] > 0} {
    repair_antennas -jumper_only -ratio_margin 20
    check_antennas -report_file $build/reports/8_antennas_repaired.txt
}

estimate_parasitics -global_routing
check_placement -verbose > $build/reports/8_check_placement.txt
report_stage 8_global_route
save_stage 8_global_route
