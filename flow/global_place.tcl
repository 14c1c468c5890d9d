# Global placement, timing driven

source flow/libraries.tcl
read_stage 3_scan_swap

# The top's band is spread thinner than the lane, since its buses have fewer
# layers where the staging buffers stand.
if {$level eq "vpu_lane"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set density 0.70
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set density 0.45
}

global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Strays: global placement left some registers far from everything that they
# connect to (at the top, R18: the store port's used[1] at the west edge, 267 um
# from the median of its neighbours and 76 um from the nearest; its neighbours
# stand 106 to 186 um east in the band). Their paths then cross the die, and
# repair buffers them but cannot bring them back. A register moves to the median
# of the cells and pins on its nets of 60 pins or fewer (clock, reset and scan
# enable left out) when it lies more than 50 um from that median and more than
# 30 um from the nearest of them; its tie cells and its scan mux follow in the
# next pass, and detailed placement legalizes them. Registers only: moving every
# such cell took some 600 synthesis buffers into the middle of the band, where
# the router then detoured (R20). The top only: the lane was signed off without
# it, with 30 ps of setup to spare, and has no register past 50 um.
proc pull_strays {limit near max_pins passes} {
    # registers and latches, the tie cells of their set and reset pins, and the
    # scan muxes ahead of them
    set pattern {^(DFF|SDF|DH|DL|ICG|TIE)}
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set moves {}
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            if {![regexp $pattern [[$inst getMaster] getName]] && ![string match scan_mux_* [$inst getName]]} continue
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
                set iterms [$net getITerms]
                set bterms [$net getBTerms]
                if {[llength $iterms] + [llength $bterms] > $max_pins} continue
                foreach other $iterms {
                    set owner [$other getInst]
                    if {$owner eq $inst} continue
                    set box [$owner getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                foreach bterm $bterms {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            if {![llength $points]} continue
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set nearest [tcl::mathfunc::min {*}[lmap point $points {
                expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}
            }]]
            if {$nearest <= $near * $units} continue
            set middle [expr {([llength $points] - 1) / 2}]
            set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
            set y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance > $limit * $units} {
                lappend moves [list $inst [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}] \
                    [expr {$distance / double($units)}]]
            }
        }
        if {![llength $moves]} break
        foreach move $moves {
            lassign $move inst x y distance
            $inst setLocation $x $y
        }
        puts [format "strays pass %d: %d cells moved, the farthest %.1f um from the median" $pass [llength $moves] \
            [tcl::mathfunc::max {*}[lmap move $moves {lindex $move 3}]]]
    }
}
if {$level eq "vpu_top"} {
    pull_strays 50.0 30.0 60 4
}

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
