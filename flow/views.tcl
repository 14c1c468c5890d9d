# Abstract and timing view of the placed lane, for one corner

source flow/libraries.tcl
read_stage 6_detail_place
file mkdir $build/placed_views

set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/placed_views/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/placed_views/${level}_$corner.lib
