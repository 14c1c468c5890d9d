# Flat timing of the top with the lanes' own netlist and parasitics, one mode at one corner

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.tsv w]

proc note {key args} {
    puts $::summary [join [concat [list $key] $args] \t]
    flush $::summary
}

# Each step runs under catch, so that a stop is written down with its reason
# before the session ends.
proc step {name body} {
    if {[catch {uplevel #0 $body} message]} {
        note error $name [string map {\n { } \t { }} $message]
        close $::summary
        exit 1
    }
}

set lanes $::env(FLAT_LANES)
set mode $::env(FLAT_MODE)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]

# libraries and netlists
step liberty {
    foreach library $::env(FLAT_LIBERTY) {
        read_liberty $library
    }
}
step netlist {
    read_verilog $::env(FLAT_LANE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design vpu_top
}

# Every lane must be an instance of the lane's netlist, not a box or a timing view.
step lanes {
    foreach lane $lanes {
        set cell [get_cells -quiet $lane]
        if {$cell eq ""} {
            error "no instance $lane"
        }
        if {[get_property $cell ref_name] ne "vpu_lane" || ![get_property $cell is_hierarchical]} {
            error "$lane is no hierarchical instance of vpu_lane"
        }
    }
    set leaves 0
    set boxes {}
    set flavours {SL 0 L 0 R 0 other 0}
    foreach instance [sta::network_leaf_instances] {
        incr leaves
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
            lappend boxes [get_full_name $instance]
            continue
        }
        set master [$cell name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            dict incr flavours $flavour
        } elseif {![string match fake* $master]} {
            dict incr flavours other
        }
    }
    if {[llength $boxes]} {
        error "[llength $boxes] instances without a Liberty cell, such as [lrange $boxes 0 4]"
    }
    note leaf_cells $leaves
    note flavours {*}$flavours
}

# The threshold census needs the netlists alone.
if {$mode eq "census"} {
    note end
    close $summary
    exit 0
}

proc read_parasitics {} {
    if {$::env(FLAT_TOP_SPEF) ne ""} {
        read_spef $::env(FLAT_TOP_SPEF)
    }
    foreach lane $::lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}

# parasitics
step parasitics read_parasitics

# A driver without parasitics counts only where its net has loads; extraction
# leaves unloaded outputs (a full adder's CON, say) out of the SPEF. Without the
# top's SPEF, in development, only nets wholly inside a lane are held to it.
step annotation {
    report_parasitic_annotation -report_unannotated > $reports/annotation.txt
    set channel [open $reports/annotation.txt]
    set text [read $channel]
    close $channel
    set missing {}
    set partial {}
    set list missing
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[string match "Found * partially unannotated drivers." $name]} {
            set list partial
            continue
        }
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {$development && ($list eq "partial" || ![string match {u_lane[0-9]/*} $name])} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                error "unknown driver $name in the annotation report"
            }
            set pin [sta::get_port_pin $port]
        }
        set net [$pin net]
        if {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
            continue
        }
        lappend $list $name
    }
    set channel [open $reports/unannotated.txt w]
    foreach name $missing {
        puts $channel "unannotated $name"
    }
    foreach name $partial {
        puts $channel "partial $name"
    }
    close $channel
    note unannotated [llength $missing] [lrange $missing 0 2]
    note partial [llength $partial] [lrange $partial 0 2]
}

# The port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where each lane is a block. While the constraints are
# read, the lanes' registers and the SRAMs (no macros without LEF) are no sinks.
rename all_registers all_registers_flat
proc all_registers {args} {
    set pins [all_registers_flat {*}$args]
    if {![info exists ::reading_constraints] || !$::reading_constraints} {
        return $pins
    }
    set kept {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[lsearch -exact $::lanes [lindex [split $name /] 0]] >= 0} {
            continue
        }
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend kept $pin
    }
    return $kept
}

# constraints of the mode, read as sign-off reads them
step constraints {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_CORNER $::env(FLAT_CORNER)
    set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
    set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $::env(FLAT_CORNER)]
    set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
    set ::clock_tree_built 1
    puts "flat timing: constraints begin"
    set ::reading_constraints 1
    source $::env(FLAT_SDC)
    set ::reading_constraints 0
    puts "flat timing: constraints end"
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    # The lane's constraints derate its register files as a view without
    # corners; the top's name only the staging buffers.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    if {![llength [all_clocks]]} {
        error "mode $mode creates no clock"
    }
    note clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
}

# A load set by the constraints reaches a net only once its parasitics are read again.
step parasitics_again read_parasitics

# results, in ps
proc picoseconds {seconds} {
    if {abs($seconds) > 1e-3} {
        return none
    }
    format %.1f [expr {$seconds * 1e12}]
}
step results {
    note setup_wns [picoseconds [sta::worst_slack_cmd max]]
    note setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
    note hold_wns [picoseconds [sta::worst_slack_cmd min]]
    note hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
    note setup_failing [sta::endpoint_violation_count max]
    note hold_failing [sta::endpoint_violation_count min]
    note endpoints [sta::endpoint_count]
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt
    report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/hold_ends.rpt
    check_setup -verbose > $reports/check_setup.txt

    # paths through a lane's ports, which only flat timing sees whole
    set boundary [get_pins -quiet [lmap lane $lanes { string cat $lane /* }]]
    report_checks -path_delay max -through $boundary -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/across_setup.rpt
    report_checks -path_delay min -through $boundary -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/across_hold.rpt
}
note end
close $summary
