# Abstract and timing view of the routed lane, for one corner

source flow/libraries.tcl
read_db $build/final/$level.odb
file mkdir $build/views

# The SDC is read without the input drivers (SDC_FOR_VIEWS), which the model
# would otherwise count into every input arc, and with the tree built, so
# that the model carries the lane's own clock insertion delay.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final/$level.spef

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
report_clock_latency -digits 1 > $build/reports/12_views_$corner.txt
