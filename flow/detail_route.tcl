# Detailed route

source flow/backend.tcl
set clock_tree_built 1
read_stage 8_global_route

set drc_report $build/reports/9_route_drc.rpt
set route_options [list -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1]

# A route that stops with violations left is taken up again from its wires.
proc route {} {
    detailed_route {*}$::route_options
    for {set round 1} {$round < 3 && [detailed_route_num_drvs] > 0} {incr round} {
        detailed_route {*}$::route_options
    }
}

# The violations of the last route as {x y nets}, in database units
proc markers {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open $::drc_report]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set nets {}
        foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS}} {
                lappend nets $name
            }
        }
        lappend found [list [expr {round(($x1 + $x2) / 2 * $units)}] [expr {round(($y1 + $y2) / 2 * $units)}] $nets]
    }
    return $found
}

route

# Violations that stay at an SRAM's pin edge are pins below an M6 supply
# strap (see flow/global_route.tcl, where the straps over the mask pins are
# opened). The straps at those places are opened too, the nets there are
# routed again, and the route goes on. Only a few places are opened this
# way: many faults at the pin edges mean a crowded floorplan, which a thinner
# grid would not mend.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
for {set round 0} {$round < 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set spans {}
    set nets {}
    foreach marker [markers] {
        lassign $marker x y names
        foreach edge [sram_pin_edges] {
            lassign $edge edge_x bottom top
            if {abs($x - $edge_x) < 0.3 * $units && $y >= $bottom && $y <= $top} {
                lappend spans [list $edge_x [expr {$y - round(0.6 * $units)}] [expr {$y + round(0.6 * $units)}]]
                lappend nets {*}$names
            }
        }
    }
    if {![llength $spans] || [llength $spans] > 24 || ![open_straps $spans]} break
    puts "supply straps opened at pin faults: [llength $spans] places"
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route
}

estimate_parasitics -global_routing
report_stage 9_detail_route
puts_to $build/reports/9_detail_route.txt "router violations [detailed_route_num_drvs]"
save_stage 9_detail_route
