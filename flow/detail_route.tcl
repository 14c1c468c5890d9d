# Detailed route

source flow/backend.tcl
set clock_tree_built 1
read_stage 8_global_route

detailed_route -output_drc $build/reports/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

estimate_parasitics -global_routing
report_stage 9_detail_route
save_stage 9_detail_route
