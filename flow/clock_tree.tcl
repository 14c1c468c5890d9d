# Clock tree, timing repair and legalization

source flow/backend.tcl
read_stage 6_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM pins onto the tracks
# An SRAM's pins are short M4 stubs on one edge, reached by vias from M5.
# Where the edge misses the M5 track grid, the via's M4 enclosure lands
# within end-of-line reach of the SRAM's own supply bars and the router
# leaves hundreds of spacing faults there. Each SRAM moves outward, by less
# than a track, until its pin edge lies on an M5 track.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "vpu_lane"} continue
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { incr west }
        if {[$pin xMax] == [$box xMax]} { incr east }
    }
    if {$west > $east} {
        set offset [expr {([$box xMin] - $track_origin) % $track_step}]
        set shift [expr {-$offset}]
    } else {
        set offset [expr {([$box xMax] - $track_origin) % $track_step}]
        set shift [expr {$offset ? $track_step - $offset : 0}]
    }
    if {$shift} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
        puts [format "%s moved %+.3f um onto the M5 tracks" [$inst getName] [expr {$shift / double($units)}]]
    }
}

# SRAM clock pins
# The tree builder gives SRAMs a tree of their own, which clocked them up to
# 150 ps away from the registers that they talk to. Their clock pins leave the
# clock net here and join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "vpu_lane"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# tree
# Buffers are LVT, which gives a shorter tree than RVT with a small share of
# the cells. Skew is bounded well inside the sign-off's window for port
# registers (5% of the period).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}[clock_skew_bound 30]

# Each SRAM gets a leaf buffer of its own beside its clock pins, driven by
# the net one level above the leaf that stands nearest, so that the SRAM is
# clocked with the registers around it. Its pins are too heavy (25 fF each)
# to share a leaf with registers.
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            incr registers
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm old_net
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_nets [[$iterm getInst] getName] $old_net
}
dict for {name iterms} $macro_pins {
    set old_net [dict get $macro_nets $name]
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set parent $old_net
    set best_distance 0
    foreach leaf [leaf_nets $old_net] {
        set buffer [driver $leaf]
        if {$buffer eq ""} continue
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$parent eq $old_net || $distance < $best_distance} {
            set parent [[$buffer findITerm A] getNet]
            set best_distance $distance
        }
    }
    set loads {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend loads [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
    }
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -location $location -buffer_name clock_macro -net_name clock_macro_net
    puts [format "%s clock from %s, leaf %.1f um away" $name [$parent getName] [expr {$best_distance / double($units)}]]
}

# Port delays now follow the mean clock arrival of the registers.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 7_clock_tree_before_repair

# repair
# Setup keeps a margin for the routes to come. Hold gets 10 ps beyond the SDC,
# since hold inside a block reads some ps worse when it is timed flat at the
# top.
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

check_placement -verbose > $build/reports/7_check_placement.txt
report_stage 7_clock_tree
save_stage 7_clock_tree
