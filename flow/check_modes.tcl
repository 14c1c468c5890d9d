# The constraints of one sign-off mode on the placed design: setup check and
# worst paths, without parasitics beyond the placement estimate

source flow/libraries.tcl
read_db $build/6_detail_place.odb
source $platform/setRC.tcl
read_sdc $::env(SDC_FILE)
if {$level eq "vpu_lane"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $build/reports/mode_$mode.txt
check_setup -verbose > $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
