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

# The level's SRAMs, each with the side of its pin edge (1 for west)
proc srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "vpu_lane"} continue
        set box [$inst getBBox]
        set west 0
        set east 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} {
                incr west
            } elseif {[$pin xMax] == [$box xMax]} {
                incr east
            }
        }
        lappend found [list $inst [expr {$west > $east}]]
    }
    return $found
}

# The pin edge of each SRAM: {x bottom top} in database units
proc sram_pin_edges {} {
    set edges {}
    foreach entry [srams] {
        lassign $entry inst west
        set box [$inst getBBox]
        lappend edges [list [expr {$west ? [$box xMin] : [$box xMax]}] [$box yMin] [$box yMax]]
    }
    return $edges
}

# Opens a gap of 1.2 um, centred on the pin edge, in each M6 supply strap
# that crosses one of the spans {x bottom top}, in its port shape too, and
# takes out the M5-M6 vias in the gap. The router needs it where pins below
# a strap can leave only upwards (see flow/global_route.tcl). Returns the
# number of straps opened.
proc open_straps {spans} {
    set gap [expr {round(0.6 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set opened 0
    foreach name {VDD VSS} {
        set net [[ord::get_db_block] findNet $name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    if {[[$via getTopLayer] getName] eq "M6" && [in_gap $spans $gap [$sbox xCenter] [$sbox yCenter]]} {
                        odb::dbSBox_destroy $sbox
                    }
                    continue
                }
                if {[[$sbox getTechLayer] getName] ne "M6"} continue
                set pieces [strap_pieces $spans $gap [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
                if {[llength $pieces] < 2} continue
                set layer [$sbox getTechLayer]
                set shape [$sbox getWireShapeType]
                set bottom [$sbox yMin]
                set top [$sbox yMax]
                odb::dbSBox_destroy $sbox
                foreach piece $pieces {
                    odb::dbSBox_create $swire $layer [lindex $piece 0] $bottom [lindex $piece 1] $top $shape
                }
                incr opened
            }
        }
        # The port shapes go onto a new pin, since boxes of a placed pin
        # cannot be taken away one by one.
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set shapes {}
                set split 0
                foreach box [$bpin getBoxes] {
                    set pieces [list [list [$box xMin] [$box xMax]]]
                    if {[[$box getTechLayer] getName] eq "M6"} {
                        set pieces [strap_pieces $spans $gap [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                    }
                    if {[llength $pieces] > 1} {
                        set split 1
                    }
                    foreach piece $pieces {
                        lappend shapes [list [$box getTechLayer] [lindex $piece 0] [$box yMin] [lindex $piece 1] [$box yMax]]
                    }
                }
                if {!$split} continue
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $shapes {
                    odb::dbBox_create $bpin {*}$shape
                }
                $bpin setPlacementStatus $status
            }
        }
    }
    return $opened
}

# The pieces of a horizontal box from low to high that stay outside the gaps
proc strap_pieces {spans gap low high bottom top} {
    set pieces [list [list $low $high]]
    foreach span $spans {
        lassign $span x span_bottom span_top
        if {$top < $span_bottom || $bottom > $span_top} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece from to
            if {$from < $x - $gap && $to > $x + $gap} {
                lappend kept [list $from [expr {$x - $gap}]] [list [expr {$x + $gap}] $to]
            } else {
                lappend kept $piece
            }
        }
        set pieces $kept
    }
    return $pieces
}

proc in_gap {spans gap x y} {
    foreach span $spans {
        lassign $span span_x bottom top
        if {abs($x - $span_x) < $gap && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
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

# Reads a checkpoint with the functional constraints and, beside them, those
# of shift and capture, each mode timed at SS and FF, so that a repair keeps
# all three. Commands are left in the functional mode.
proc read_stage_all_modes {name} {
    read_db $::build/$name.odb
    set_mode func
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set libraries [lmap library [get_libs *] {get_name $library}]
    foreach mode {capture shift} {
        set_mode $mode
        foreach corner {SS FF} {
            set corner_libraries [concat [lsearch -all -inline -glob $libraries *_$corner*] fakeram7_64x256]
            define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries
        }
        set ::SIGNOFF_MODE $mode
        read_sdc $::env(SDC_FILE)
        unset ::SIGNOFF_MODE
        set_propagated_clock [all_clocks]
    }
    set_mode func
    source $::platform/setRC.tcl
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

# Clock arrival of each group of sinks at both corners, midway between the
# early and the late arrival: at the top the north port registers (on the
# port_clock branch), the other registers, the lanes' clock pins and the
# lanes' registers behind them; in a lane its registers. SRAM clock pins are
# listed on their own.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# The routed lane's clock insertion delay by corner, as its view step timed it
# from the lane's clk pin (flow/lane_views.tcl). Each figure is taken only with
# the timing view it was written with: a missing file, a missing figure or a
# view that changed since stops the step. Placement reads the placed lane's
# views, which carry none, and gets an empty answer.
proc lane_insertion {} {
    set insertion {}
    if {![info exists ::env(LANE_VIEWS)] || [file tail $::env(LANE_VIEWS)] ne "views"} {
        return $insertion
    }
    foreach corner {SS FF} {
        set path [file join $::env(LANE_VIEWS) vpu_lane_clock_$corner.txt]
        if {![file exists $path]} {
            error "no lane clock insertion at $corner: $path is missing"
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {![regexp -line {^mean ([-\d.]+)$} $text -> mean] || ![regexp -line {^view ([0-9a-f]{64})$} $text -> sum]} {
            error "$path holds no mean or no view checksum"
        }
        set view [file join $::env(LANE_VIEWS) vpu_lane_$corner.lib]
        if {[lindex [exec sha256sum $view] 0] ne $sum} {
            error "$path is stale: $view changed since it was written"
        }
        dict set insertion $corner $mean
    }
    return $insertion
}

proc report_clock_groups {report} {
    set groups {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set group [expr {[string match *port_clock* [get_full_name [get_nets -of_objects $pin]]] ? "port registers" : "registers"}]
        dict lappend groups $group $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set group [expr {[[$inst getMaster] getName] eq "vpu_lane" ? "lane clock pins" : "SRAM clock pins"}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                dict lappend groups $group [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
    }
    # At the top, the lanes' registers are clocked at the lane pin plus the
    # lane's own mean arrival.
    set insertion [lane_insertion]
    set channel [open $report w]
    foreach corner {SS FF} {
        dict for {group pins} $groups {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} continue
            puts $channel [format "%s %-16s %6d  mean %6.1f  min %6.1f  max %6.1f" $corner $group [llength $times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            if {$group eq "lane clock pins" && [dict exists $insertion $corner]} {
                set lane [dict get $insertion $corner]
                puts $channel [format "%s %-16s %6d  mean %6.1f  min %6.1f  max %6.1f" $corner "lane registers" [llength $times] \
                    [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $lane}] [expr {[tcl::mathfunc::min {*}$times] + $lane}] \
                    [expr {[tcl::mathfunc::max {*}$times] + $lane}]]
            }
        }
    }
    close $channel
}
