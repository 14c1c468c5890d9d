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

proc violations {} {
    expr {[worst_slack -max] < 20.0 || [worst_slack -min] < 0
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

    # Setup is mended by sizing alone, to 20 ps: sign-off's extraction read the
    # ready pins' paths 14 ps worse than this stage's (R18). A buffer that an ECO adds lands where
    # the rows have room and can come back from the router on a long wire: one
    # trial with buffering ended 55 ps worse than it started.
    global_route -start_incremental
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
        repair_design
    }
    repair_timing -setup -setup_margin 20 -skip_buffering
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
