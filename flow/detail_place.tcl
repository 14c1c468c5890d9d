# Repair, detailed placement and the placed design's reports

source flow/libraries.tcl
read_stage 5_scan_stitch

if {$level eq "vpu_lane"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
estimate_parasitics -placement

# scan_en and its inverted copy reach every scan flop; the fanout limit gives
# them a buffer tree, placed by the loads.
set_max_fanout 24 [current_design]
repair_design
detailed_placement

# The late paths as the netlist has them, before repair changes their logic.
estimate_parasitics -placement
report_late_paths $build/reports/6_failing_paths_before_repair.tsv

repair_timing -setup -setup_margin 10
detailed_placement

# scan hops after the moves of repair
# Repair moves cells after the chains were stitched, so a hop can grow past
# 30 um. Such a hop gets a lockup latch in front of the flop that it reaches,
# clocked like the flop that launches it.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set latches 0
foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> number]} {
        set latches [expr {max($latches, $number + 1)}]
    }
}
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}
set stitched [open $build/reports/chains_stitched.tsv]
gets $stitched header
set rows {}
set previous ""
set added 0
while {[gets $stitched line] >= 0} {
    lassign [split $line \t] chain index kind name
    set inst [$block findInst $name]
    if {$kind eq "partition" || $inst eq "NULL"} {
        lappend rows $line
        set previous ""
        continue
    }
    lassign [center_of $inst] x y
    set hop 0
    if {$previous ne "" && [lindex $previous 0] == $chain} {
        lassign [center_of [lindex $previous 1]] x_before y_before
        set hop [expr {abs($x - $x_before) + abs($y - $y_before)}]
        set property [odb::dbStringProperty_find $inst scan_input]
        if {$kind eq "flop" && $hop > 30.0 && $property ne "NULL"} {
            lassign [$property getValue] owner pin
            set owner [$block findInst $owner]
            set kept [$owner isDoNotTouch]
            $owner setDoNotTouch 0
            set input [$owner findITerm $pin]
            set net [$input getNet]
            $input disconnect
            set output [odb::dbNet_create $block "scan_lockup_${latches}_q"]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
            [$latch findITerm CLK] connect [[[lindex $previous 1] findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            [$latch findITerm Q] connect $output
            $input connect $output
            $owner setDoNotTouch $kept
            $latch setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $latch setPlacementStatus PLACED
            incr latches
            incr added
            set kind lockup
        }
    }
    lappend rows [join [list $chain $index $kind $name [format %.3f $x] [format %.3f $y] [format %.3f $hop]] \t]
    set previous [list $chain $inst]
}
close $stitched
puts "lockup latches added for hops grown by repair: $added"
detailed_placement

set report [open $build/reports/chains.tsv w]
puts $report $header
puts $report [join $rows \n]
close $report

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
