# Repair of the last violations on the routed layout, with extracted
# parasitics and incremental routing

source flow/backend.tcl
set clock_tree_built 1
# At the top, the rounds keep hold in the test modes as well.
if {$level eq "vpu_top"} {
    read_stage_all_modes 9_detail_route
} else {
    read_stage 9_detail_route
}

extract_timing $build/10_eco_before_repair.spef
report_stage 10_eco_before_repair

# Hold buffers that earlier repairs left on setup-critical paths, where hold has
# time to spare in every mode and corner, go again: at the top, buffers put in
# for the test modes' hold stood on ready and data paths of the functional mode
# with 80 to 120 ps of hold slack left (R18: -24.9 ps of setup from
# l2_ld_rsp_data to rsp_data behind 8 of them, +92 ps of hold). A buffer goes
# only while the worst hold slack through it, over every loaded mode and
# corner, keeps a buffer's fast delay and a margin; the slack is read again
# after each removal, so a chain keeps what its hold needs. Returns the names
# of the nets whose loads changed.
proc trim_hold_buffers {setup_target hold_keep buffer_delay} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set out [get_pins $name/Y]
        set setup [get_property $out slack_max]
        if {$setup < $setup_target} {
            lappend candidates [list $name $setup]
        }
    }
    set nets {}
    set removed 0
    foreach candidate [lsort -real -index 1 $candidates] {
        set name [lindex $candidate 0]
        # remove_buffers with a name that matches nothing would take every
        # buffer, so each name is looked up first.
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set out [get_pins $name/Y]
        if {[get_property $out slack_max] >= $setup_target} continue
        if {[get_property $out slack_min] < $hold_keep + $buffer_delay} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        remove_buffers $name
        incr removed
    }
    puts "hold buffers removed: $removed of [llength $candidates] on paths under $setup_target ps"
    return [lsort -unique $nets]
}

# The top aims 30 ps, the lane 20 ps as when it was signed off (R17, +30.1 ps).
set setup_aim [expr {$level eq "vpu_top" ? 30.0 : 20.0}]

proc violations {} {
    expr {[worst_slack -max] < $::setup_aim || [worst_slack -min] < 0
        || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}
}

# Rounds of repair, each routed and extracted again. A repaired net can come
# back from the router longer than its estimate, so a round that leaves
# violations is followed by another, three at most.
set block [ord::get_db_block]
for {set round 1} {$round <= 3 && [violations]} {incr round} {
    puts "ECO round $round"
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Setup is mended by sizing alone, at the top to 30 ps: sign-off read its
    # worst path 22 ps worse than this stage did (R18: -38.9 against -16.5 ps).
    # A buffer that an ECO adds lands where the rows have room and can come back
    # from the router on a long wire: one trial with buffering ended 55 ps worse
    # than it started.
    global_route -start_incremental
    set trimmed_nets {}
    if {$round == 1 && $level eq "vpu_top"} {
        set trimmed_nets [trim_hold_buffers 30.0 10.0 30.0]
    }
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_aim -skip_buffering
    repair_timing -hold -hold_margin 5

    # Only new and resized cells move in legalization; the rest keep their
    # places and their wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net on a new, resized or moved cell is routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $trimmed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [dict size $touched]"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
    extract_timing $build/10_eco.spef
}

report_stage 10_eco
save_stage 10_eco
