# Libraries and shared steps of every layout stage

set platform $::env(PLATFORM_DIR)
source tools/placement_reports.tcl
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
file mkdir $build/reports

set flavours {R L SL}
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef]

# The layout is made at the slow corner; the views of a block are written once
# for each corner, each in a session of its own.
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
foreach vt $flavours {
    set flavour [dict get {R RVT L LVT SL SLVT} $vt]
    dict for {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib*]
    }
}
if {$level eq "vpu_lane"} {
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
} else {
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty $::env(LANE_VIEWS)/vpu_lane_$corner.lib
}

# The platform's weakest sizes stay out, and so do flops that have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

proc read_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc report_stage {name} {
    set report $::build/reports/$name.txt
    report_design_area > $report
    set counts {LVT 0 RVT 0 SLVT 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
            dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
            incr total
        }
    }
    set channel [open $report a]
    dict for {flavour count} $counts {
        puts $channel [format "cells %s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $channel
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
}
