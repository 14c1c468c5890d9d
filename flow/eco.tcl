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

# Slew and load limits at the top are mended first by a stronger driver of the
# same kind and flavour, in its place, which keeps every wire. Buffering a routed
# net brought new cells onto a detour: in R24, one round's repair_design split a
# net over the lanes with two RVT buffers and the path to l2_st_req_addr[2] lost
# 80 ps. What a stronger driver does not mend goes to repair_design after it.
proc stronger_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set block [ord::get_db_block]
    set sized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} continue
        set best ""
        foreach cell [lsort -unique [lmap lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {get_name $lib_cell}]] {
            if {![regexp "^${kind}x(\\d+)f?_ASAP7_75t_$flavour\$" $cell -> other] || $other <= $size} continue
            if {$best eq "" || $other < $best_size} {
                set best $cell
                set best_size $other
            }
        }
        if {$best ne ""} {
            replace_cell [get_cells $name] $best
            incr sized
            puts "stronger driver: $name $master -> $best"
        }
    }
    puts "drivers made stronger for slew and load limits: $sized of [dict size $drivers]"
}

# Two masters of the kit that differ only in threshold voltage
proc same_footprint {a b} {
    set pattern {^(.*)_ASAP7_75t_(R|L|SL)$}
    expr {[regexp $pattern $a -> base_a] && [regexp $pattern $b -> base_b] && $base_a eq $base_b}
}

# The lane aims 30 ps of setup, the top 40 ps, and both 10.5 ps of hold.
# Sign-off read the top's worst setup path, from l2_st_req_ready to the store
# port's entries, 3 ps under this stage's 30 ps (R26), and 22 ps under it in
# R18. The routes leave hold up to a picosecond under the route stage's 11 ps
# (R26: the lane's worst hold fell to 8.0 ps after routing, with no round to
# mend it).
set setup_aim [expr {$level eq "vpu_top" ? 40.0 : 30.0}]
set hold_aim 10.5

proc violations {} {
    expr {[worst_slack -max] < $::setup_aim || [worst_slack -min] < $::hold_aim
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
    if {$level eq "vpu_top" && ([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count])} {
        stronger_drivers
    }
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_aim -skip_buffering
    repair_timing -hold -hold_margin 11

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

    # Every net on a new, resized or moved cell is routed again. At the top a
    # cell that only changed its threshold voltage keeps its wires: the three
    # flavours of a cell share one layout but for the implant, so its pins and
    # blockages stand where they stood (R24: a round that swapped 504 cells
    # routed 3,356 nets again and left 55 router faults). The lane keeps the
    # rule it was signed off with.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {$level eq "vpu_top" && [dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$location eq [$inst getLocation] && [same_footprint $master [[$inst getMaster] getName]]} continue
        }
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

    # A route that stops with violations left is taken up again from its
    # wires, as in the routing stage: the extraction refuses a layout with
    # shorts (49 were left at two crowded spots in one trial of this round).
    set route_options [list -output_drc $build/reports/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]
    detailed_route {*}$route_options
    for {set again 1} {$again < 3 && [detailed_route_num_drvs] > 0} {incr again} {
        detailed_route {*}$route_options
    }
    extract_timing $build/10_eco.spef
}

# Leakage recovery at the top
# The repairs on the routes leave SLVT cells on paths that later sizing and
# routing gave slack back to (R26: 17.8% of the top's cells against 14.9% in
# release 1.1). Each one whose worst path keeps 100 ps of setup slack as LVT
# goes back to LVT, the widest slack first, and one that falls short returns to
# SLVT. The 100 ps leave room for one spare gate of a metal-only change: the
# slowest, NAND2x1, takes about 90 ps at SS into 12 fF. The clock trees keep
# their SLVT, and only the implant changes, so every wire stays. The lane keeps
# its slack: it holds the one metal-only change known, and its SLVT share is
# under release 1.1's without this step.
proc recover_slvt {keep} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
        set clock 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$clock || ![llength $outputs]} continue
        set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
        if {$slack > $keep + 5.0} {
            lappend candidates [list [$inst getName] $base $slack $outputs]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate name base slack outputs
        set cell [get_cells $name]
        replace_cell $cell ${base}_ASAP7_75t_L
        if {[tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]] < $keep} {
            replace_cell $cell ${base}_ASAP7_75t_SL
        } else {
            incr swapped
        }
    }
    puts "SLVT cells back to LVT: $swapped of [llength $candidates] with over [expr {$keep + 5.0}] ps of setup slack"
}
if {$level eq "vpu_top"} {
    recover_slvt 100.0
}

report_stage 10_eco
save_stage 10_eco
