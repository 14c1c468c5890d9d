# Libraries and shared steps of the stages from the clock tree to the final layout

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
file mkdir $build/reports

# corners
# Setup is closed at the slow corner and hold at both, so these stages load the
# slow and the fast libraries together. The SRAM models are typical only and
# serve both corners, with the derate of the SDC.
define_corners SS FF
foreach corner {SS FF} {
    foreach flavour {RVT LVT SLVT} {
        dict for {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib*]
        }
    }
    if {$level eq "vpu_lane"} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    } else {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
        read_liberty -corner $corner $::env(LANE_VIEWS)/vpu_lane_$corner.lib
    }
}

# The same cells stay out as in placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Options of the layout tool that OpenROAD lacks
source tools/layout_hooks.tcl

# routing layers
# Lanes keep to M6 and leave M7 to the top, which keeps M8 and M9 for power.
if {$level eq "vpu_lane"} {
    set top_layer M6
} else {
    set top_layer M7
}
proc set_layers {} {
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}

# Reads a checkpoint with its constraints. Once a stage has set
# clock_tree_built, the SDC counts port delays from the mean clock arrival of
# the registers.
proc read_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    # Clock wires are routed on M5 and above, which have a third of the
    # resistance that the platform assumes for clock nets.
    set_wire_rc -clock -layer M5
    set_layers
}

# Parasitics of the routed metal, handed to the timer through a SPEF file
proc extract_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Area, threshold mix, slack at both corners and the worst paths of a stage
proc report_stage {name} {
    set report $::build/reports/$name.txt
    report_design_area > $report
    set counts {LVT 0 RVT 0 SLVT 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
            dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
            incr total
        }
    }
    set channel [open $report a]
    puts $channel "cells $total"
    dict for {flavour count} $counts {
        puts $channel [format "cells %s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $channel
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    foreach corner {SS FF} {
        puts_to $report "corner $corner"
        report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1 >> $report
    }
    foreach corner {SS FF} {
        report_clock_latency -scenes $corner -digits 1 >> $report
        report_clock_skew -scenes $corner -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
}

proc puts_to {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}
