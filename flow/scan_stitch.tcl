# Scan chains stitched in placement order, with lockup latches

source flow/libraries.tcl
source flow/scan_hops.tcl
read_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set longest_hop 30.0

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_net"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# The root of a register's clock: its CLK net traced back through buffers,
# inverters and clock gates to a port or to the clock mux of its domain.
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $cell]} {
            set input [[$driver getInst] findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
            set net [$input getNet]
        } else {
            return [$net getName]
        }
    }
}

# The scan muxes stay untouched through placement; they are wired here and
# kept so again for the repairs that follow.
foreach inst [$block getInsts] {
    if {[string match scan_mux_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# scan elements: name, x, y, input pin, output pin, clock pin
set elements {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF(H|L)x} $master]} {
        set input [$inst findITerm SI]
    } elseif {[string match DFFASRHQNx1* $master]} {
        # The scan swap names the mux in front of each asynchronous-reset flop,
        # since placement may have buffered the net between them. Its scan input
        # is the one input that is still open, whichever pin that is after pin
        # swaps.
        set mux [odb::dbStringProperty_find $inst scan_mux]
        if {$mux eq "NULL"} {
            error "[$inst getName] has no scan mux"
        }
        set input ""
        foreach iterm [[$block findInst [$mux getValue]] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "the scan mux of [$inst getName] has no open input"
        }
    } else {
        continue
    }
    # A flop behind an inverter on its clock takes the falling edge.
    set edge [flop_edge $inst]
    lassign [center $inst] x y
    odb::dbStringProperty_create $inst scan_input "[[$input getInst] getName] [[$input getMTerm] getName]"
    set clock [[$inst findITerm CLK] getNet]
    lappend elements [dict create name [$inst getName] inst $inst x $x y $y edge $edge \
        input $input output [$inst findITerm QN] clock $clock root [clock_root $clock]]
}

# Orders the elements along a serpentine of stripes: rows of the given height
# west to east and back (axis y), or columns south to north and back (axis x).
proc serpentine {elements axis stripe} {
    set keyed {}
    foreach element $elements {
        set across [dict get $element [expr {$axis eq "y" ? "y" : "x"}]]
        set along [dict get $element [expr {$axis eq "y" ? "x" : "y"}]]
        set index [expr {int(floor($across / $stripe))}]
        if {$index % 2} {
            set along [expr {-$along}]
        }
        lappend keyed [list $index $along $element]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Cuts the list into count pieces whose lengths differ by one at most.
proc cut {items count} {
    set pieces {}
    set total [llength $items]
    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
        set end [expr {($piece + 1) * $total / $count}]
        lappend pieces [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $pieces
}

# Falling-edge flops go to the head of their piece: a rising-edge flop ahead of
# one would race it.
proc falling_first {piece} {
    set falling {}
    set rising {}
    foreach element $piece {
        if {[dict get $element edge] eq "L"} {
            lappend falling $element
        } else {
            lappend rising $element
        }
    }
    concat $falling $rising
}

# A chain must not end on a synchronizer's first stage, where the crossing check
# would see an unsynchronized path to a port.
proc end_off_synchronizer {piece} {
    set last [expr {[llength $piece] - 1}]
    if {$last > 0 && [regexp {(^|\.)meta(\[|\$|$)} [dict get [lindex $piece $last] name]]} {
        set piece [lreplace $piece $last-1 $last [lindex $piece $last] [lindex $piece $last-1]]
    }
    return $piece
}

# A synchronizer's first stage must feed its second stage and nothing else,
# so the chain runs from each first stage (meta) straight into its second
# (q, or released in a reset synchronizer), which also takes it as data.
proc synchronizer_partner {name} {
    if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?$} $name -> prefix index]} {
        return [list "$prefix.q$index" "$prefix.released"]
    }
    return {}
}
proc register_name {name} {
    lindex [split $name \$] 0
}
proc keep_synchronizers_together {elements} {
    set by_name {}
    foreach element $elements {
        dict set by_name [register_name [dict get $element name]] $element
    }
    set second {}
    dict for {name element} $by_name {
        foreach partner [synchronizer_partner $name] {
            if {[dict exists $by_name $partner]} {
                dict set second $partner $name
                break
            }
        }
    }
    set order {}
    foreach element $elements {
        set name [register_name [dict get $element name]]
        if {[dict exists $second $name]} continue
        lappend order $element
        foreach partner [synchronizer_partner $name] {
            if {[dict exists $second $partner]} {
                lappend order [dict get $by_name $partner]
                break
            }
        }
    }
    if {[llength $order] != [llength $elements]} {
        error "synchronizer ordering lost scan elements: [llength $order] of [llength $elements]"
    }
    return $order
}
# Global placement left some first stages over 100 um from their second stage,
# which a chain could cross only through a lockup latch. Each first stage moves
# beside its second: its input is the crossing, which has a whole core period,
# and the short wire between the stages gives the metastable value the most
# time to settle.
proc place_synchronizers_together {elements} {
    set by_name {}
    foreach element $elements {
        dict set by_name [register_name [dict get $element name]] $element
    }
    set moved 0
    set result {}
    foreach element $elements {
        foreach partner [synchronizer_partner [register_name [dict get $element name]]] {
            if {![dict exists $by_name $partner]} continue
            set second [dict get $by_name $partner]
            set x [expr {[dict get $second x] + 1.5}]
            set y [dict get $second y]
            set inst [dict get $element inst]
            set box [$inst getBBox]
            $inst setLocation [expr {round(($x - [$box getDX] / 2.0 / $::units) * $::units)}] \
                [expr {round(($y - [$box getDY] / 2.0 / $::units) * $::units)}]
            dict set element x $x
            dict set element y $y
            incr moved
            break
        }
        lappend result $element
    }
    puts "synchronizer first stages moved beside their second: $moved"
    return $result
}

# Each chain starts on a flop of the core clock. A scan input wired straight to
# a ring or TAP flop would be a crossing from the core clock's port budget in
# the functional modes, and in capture its hold padding would break that
# bound. The first core flop of the piece that is no synchronizer stage moves
# to its head.
proc core_head {piece core_root} {
    if {![llength $piece] || [dict get [lindex $piece 0] root] eq $core_root} {
        return $piece
    }
    for {set index 1} {$index < [llength $piece]} {incr index} {
        set element [lindex $piece $index]
        set name [register_name [dict get $element name]]
        if {[dict get $element root] eq $core_root && [dict get $element edge] ne "L"
                && ![regexp {\.(meta|q|released)(\\?\[\d+\\?\])?$} $name]} {
            return [linsert [lreplace $piece $index $index] 0 $element]
        }
    }
    error "a chain piece holds no flop of the core clock"
}

# A cut between the stages of a synchronizer moves the second stage back into
# the piece of the first.
proc join_cut_synchronizers {pieces} {
    for {set piece 0} {$piece < [llength $pieces] - 1} {incr piece} {
        set this [lindex $pieces $piece]
        set next [lindex $pieces $piece+1]
        if {![llength $this] || ![llength $next]} continue
        set partners [synchronizer_partner [register_name [dict get [lindex $this end] name]]]
        if {[register_name [dict get [lindex $next 0] name]] in $partners} {
            lappend this [lindex $next 0]
            lset pieces $piece $this
            lset pieces $piece+1 [lrange $next 1 end]
        }
    }
    return $pieces
}

set latches 0
proc lockup_latch {from_element to_net x y {clock_element ""}} {
    global latches latch_master block units
    if {$clock_element eq ""} {
        set clock_element $from_element
    }
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
    incr latches
    [$latch findITerm CLK] connect [dict get $clock_element clock]
    [$latch findITerm D] connect [net_of [dict get $from_element output]]
    [$latch findITerm Q] connect $to_net
    $latch setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $latch setPlacementStatus PLACED
    return $latch
}

# Joins the elements of one piece in order, from the net of its scan input, and
# returns the last element. A lockup latch goes in where the clock root changes
# or the hop is longer than 30 um.
set chain_rows {}
proc stitch {chain piece first_net} {
    global longest_hop chain_rows
    set previous ""
    set index 0
    foreach element $piece {
        set input [dict get $element input]
        if {$previous eq ""} {
            $input connect $first_net
            lappend chain_rows [list $chain $index port [dict get $element name] [format %.3f [dict get $element x]] [format %.3f [dict get $element y]] 0]
        } else {
            set hop [expr {abs([dict get $element x] - [dict get $previous x]) + abs([dict get $element y] - [dict get $previous y])}]
            # Around a falling-edge flop the edges decide. One that follows a
            # rising flop always gets a latch clocked like that flop, so that it
            # holds its bit for a whole cycle and counts as one stage like every
            # flop. A rising flop behind a falling one needs no latch for its
            # hold, since its edge comes half a period after the falling one; where
            # the clock changes it gets one all the same, clocked like itself:
            # open while its clock is low, the latch passes the falling flop's
            # bit and holds it through the rising edge. Clocked like the falling
            # flop, it would hold a bit of its own (R18, chain 35 after u_tap.tdo).
            set edges [dict get $previous edge][dict get $element edge]
            set changed [expr {[dict get $element root] ne [dict get $previous root]}]
            if {$edges eq "HL" || $changed || ($edges ne "LH" && $hop > $longest_hop)} {
                set net [odb::dbNet_create [ord::get_db_block] "scan_lockup_${::latches}_q"]
                lockup_latch $previous $net [dict get $element x] [dict get $element y] \
                    [expr {$edges eq "LH" ? $element : $previous}]
                $input connect $net
                set kind lockup
            } else {
                $input connect [net_of [dict get $previous output]]
                set kind flop
            }
            lappend chain_rows [list $chain $index $kind [dict get $element name] [format %.3f [dict get $element x]] [format %.3f [dict get $element y]] [format %.3f $hop]]
        }
        set previous $element
        incr index
    }
    return $previous
}

# Removes the cells that drove a net nothing reads any more, back through
# buffers and inverters to the tie cell of the RTL's constant.
proc drop_dead_driver {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        set before "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set before [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $before
    }
}

# Connects an output port to a net; the RTL tied the scan outputs low, and
# that constant's driver goes.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        $bterm disconnect
        drop_dead_driver $old
    }
    $bterm connect $net
}

if {$level eq "vpu_lane"} {
    # Ten chains in rows of 2.16 um, south to north, from scan_in to scan_out.
    set pieces [cut [serpentine $elements y 2.16] 10]
    for {set chain 0} {$chain < 10} {incr chain} {
        set piece [end_off_synchronizer [falling_first [lindex $pieces $chain]]]
        set last [stitch $chain $piece [port_net "scan_in\[$chain\]"]]
        drive_port "scan_out\[$chain\]" [net_of [dict get $last output]]
    }
} else {
    # Forty segments in columns of 2.16 um, west to east, so that the segments
    # of chains 10L to 10L+9 lie over lane L. Each segment ends in a lockup latch
    # at the lane's scan input, since the lane is a partition of its own, and the
    # lane's scan output drives the chain's port.
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vpu_lane"} {
            lappend lanes [$inst getName]
        }
    }
    set lanes [lsort -dictionary $lanes]
    set elements [place_synchronizers_together $elements]
    set roots {}
    foreach element $elements {
        dict incr roots [dict get $element root]
    }
    set core_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
    set pieces [join_cut_synchronizers [cut [keep_synchronizers_together [serpentine $elements x 2.16]] 40]]
    for {set chain 0} {$chain < 40} {incr chain} {
        set lane [$block findInst [lindex $lanes [expr {$chain / 10}]]]
        set lane_chain [expr {$chain % 10}]
        set piece [core_head [keep_synchronizers_together [falling_first [lindex $pieces $chain]]] $core_root]
        set last [stitch $chain $piece [port_net "scan_in\[$chain\]"]]
        set lane_input [$lane findITerm "scan_in\[$lane_chain\]"]
        $lane_input disconnect
        set net [odb::dbNet_create $block "scan_lane_${chain}"]
        set box [$lane getBBox]
        lockup_latch $last $net [expr {[$box xMin] / double($units) + 20.0 + 2.0 * $lane_chain}] [expr {[$box yMin] / double($units) - 1.0}]
        $lane_input connect $net
        lappend chain_rows [list $chain [llength $piece] partition [$lane getName] 0 0 0]
        drive_port "scan_out\[$chain\]" [net_of [$lane findITerm "scan_out\[$lane_chain\]"]]
    }
}

foreach inst [$block getInsts] {
    if {[string match scan_mux_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set report [open $build/reports/chains_stitched.tsv w]
puts $report "chain\tindex\tkind\telement\tx\ty\thop"
foreach row $chain_rows {
    puts $report [join $row \t]
}
close $report
puts "scan elements [llength $elements], lockup latches $latches"

save_stage 5_scan_stitch
