# Global route, antenna repair and timing repair on the routes

source flow/backend.tcl
set clock_tree_built 1
# At the top, repairs keep hold in the test modes as well.
if {$level eq "vpu_top"} {
    read_stage_all_modes 7_1_test_clocks
} else {
    read_stage 7_clock_tree
}

# scan hops after the moves of the tree and its repair
# Hops that the moves since placement stretched past 25 um get a lockup latch
# here, before the routes, beside the flop that launches the hop, on its clock
# leaf; the ECO's sizing moves cells by little after this.
source flow/scan_hops.tcl
set hop_latches [lock_long_scan_hops 25.0 $build/reports/chains_placed.tsv $build/reports/chains.tsv launch]
puts "lockup latches added for long hops: $hop_latches"
if {$hop_latches} {
    detailed_placement
    lock_long_scan_hops 1e9 $build/reports/chains.tsv $build/reports/chains.tsv
}

# decap beside the clock's drivers
source flow/spares.tcl
insert_decap

# supply straps opened over SRAM mask pins
# One pin in eight on an SRAM's edge lines up with the SRAM's own M4 supply
# bar, so it is reached only by a via from M5. Among the mask pins, each
# driven by a gate of its own beside the edge, those below an M6 supply strap
# cannot go on up to M6, their M5 wires run into each other along the edge,
# and the router leaves faults there that no later pass clears. The M6
# straps that cross an SRAM's mask pins get a gap at the pin edge; the SRAM's
# grid stays joined through the straps that cross its other pins.
set block [ord::get_db_block]
set mask_spans {}
foreach edge [sram_pin_edges] entry [srams] {
    set bottom ""
    set top ""
    foreach iterm [[lindex $entry 0] getITerms] {
        if {![string match *mask* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {$bottom eq "" || [$pin yMin] < $bottom} { set bottom [$pin yMin] }
        if {$top eq "" || [$pin yMax] > $top} { set top [$pin yMax] }
    }
    if {$bottom ne ""} {
        lappend mask_spans [list [lindex $edge 0] $bottom $top]
    }
}
puts "supply straps opened over mask pins: [open_straps $mask_spans]"

# capacity
# In a lane, M2 and M3 lose a quarter of their tracks to pin access under the
# cells, and over a bank only M5 and M6 are free, with the bank's supply
# straps on M5; the wires that cross it and those that leave its pins need
# more tracks there than the global router counts. So the global router sees
# a quarter less on M2 and M3 and half of M5 and M6 over the banks. The top
# keeps its full capacity: its wires must pass through the band and over the
# staging buffers, where these cuts made the route fail (55,000 gcell edges
# of overflow against 233 without them).
if {$level eq "vpu_lane"} {
    set_global_routing_layer_adjustment M2-M3 0.25
    foreach entry [srams] {
        set box [[lindex $entry 0] getBBox]
        set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
        foreach layer {M5 M6} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 0.5
        }
    }
}

global_route -congestion_report_file $build/reports/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 8_global_route_before_repair

# repair on the routes
# The hold buffers and the nets routed again can cost setup slack, so a
# second round follows where the first leaves a miss. Hold aims 11 ps: the
# routes take up to a picosecond of it back, and 10 ps is kept at FF.
for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 11
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repaired.rpt
    estimate_parasitics -global_routing
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} break
}

# antennas
# ASAP7 states no antenna rules, so this finds nothing there; it stays for a
# technology that has them.
if {[check_antennas -report_file $build/reports/8_antennas.txt] > 0} {
    repair_antennas -jumper_only -ratio_margin 20
    check_antennas -report_file $build/reports/8_antennas_repaired.txt
}

estimate_parasitics -global_routing
check_placement -verbose > $build/reports/8_check_placement.txt
report_stage 8_global_route
save_stage 8_global_route
