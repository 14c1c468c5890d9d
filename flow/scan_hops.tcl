# Lockup latches on scan hops that placement has stretched

# Whether a register's clock is inverted on its way from the root: its CLK net
# traced back through buffers, inverters and clock gates, counting the
# inverters. Synthesis builds a falling-edge register as a rising-edge flop
# behind an inverter where the kit has no falling-edge twin (the asynchronous
# set and reset flop), and the tree builder buffers the net after it.
proc clock_inverted {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $inverted
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $cell]} {
            return $inverted
        }
        if {[regexp {^(INV|CKINV)} $cell]} {
            set inverted [expr {!$inverted}]
        }
        set input [[$driver getInst] findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return $inverted
        }
    }
}

# The edge a flop takes: H for rising, L for falling, from its cell and the
# inverters on its clock.
proc flop_edge {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "L" : "H"}]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_inverted $clock]} {
        set edge [expr {$edge eq "H" ? "L" : "H"}]
    }
    return $edge
}

# Walks the chains in the order of chains_in and puts a lockup latch in front of
# each flop whose hop from the flop before it is longer than limit (um). The
# latch is clocked like the flop that launches the hop. Before the clock tree
# it stands at the flop that it feeds (place "feeds"); once the tree is built
# it stands at the launching flop (place "launch"), whose leaf net it joins,
# since a latch at the far end of the hop hangs the hop's length of wire on
# that leaf (R27: 26 um, a clock slew of 68 ps at TT against 60). Writes the
# chains with their placed positions to chains_out and returns the number of
# latches added.
proc lock_long_scan_hops {limit chains_in chains_out {place feeds}} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set latches 0
    foreach inst [$block getInsts] {
        if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> number]} {
            set latches [expr {max($latches, $number + 1)}]
        }
    }
    set center {{inst units} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }}

    set stitched [open $chains_in]
    gets $stitched header
    set rows {}
    set previous ""
    set added 0
    while {[gets $stitched line] >= 0} {
        lassign [split $line \t] chain index kind name
        set inst [$block findInst $name]
        if {$kind eq "partition" || $inst eq "NULL"} {
            lappend rows $line
            set previous ""
            continue
        }
        lassign [apply $center $inst $units] x y
        set hop 0
        if {$previous ne "" && [lindex $previous 0] == $chain} {
            lassign [apply $center [lindex $previous 1] $units] x_before y_before
            set hop [expr {abs($x - $x_before) + abs($y - $y_before)}]
            set property [odb::dbStringProperty_find $inst scan_input]
            # Hops to and from a falling-edge flop take no latch here. The stitch
            # already puts one in front of each falling-edge flop that follows a
            # rising one; behind a falling-edge flop, a latch clocked like it holds
            # the bit of the cycle before, one stage more than the chain counts
            # (R18, chain 35 after u_tap.tdo), and the rising flop there takes its
            # bit half a period after the falling edge, which holds.
            if {$kind ne "port" && $kind ne "lockup" && $hop > $limit && $property ne "NULL"
                    && [flop_edge $inst] eq "H" && [flop_edge [lindex $previous 1]] eq "H"} {
                lassign [$property getValue] owner pin
                set owner [$block findInst $owner]
                set kept [$owner isDoNotTouch]
                $owner setDoNotTouch 0
                set input [$owner findITerm $pin]
                set net [$input getNet]
                $input disconnect
                set output [odb::dbNet_create $block "scan_lockup_${latches}_q"]
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
                [$latch findITerm CLK] connect [[[lindex $previous 1] findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                [$latch findITerm Q] connect $output
                $input connect $output
                $owner setDoNotTouch $kept
                if {$place eq "launch"} {
                    $latch setLocation [expr {round($x_before * $units)}] [expr {round($y_before * $units)}]
                } else {
                    $latch setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
                }
                $latch setPlacementStatus PLACED
                incr latches
                incr added
                set kind lockup
            }
        }
        lappend rows [join [list $chain $index $kind $name [format %.3f $x] [format %.3f $y] [format %.3f $hop]] \t]
        set previous [list $chain $inst]
    }
    close $stitched

    set report [open $chains_out w]
    puts $report $header
    puts $report [join $rows \n]
    close $report
    return $added
}
