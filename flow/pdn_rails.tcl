# Risers to the outermost rails of a power grid

# Pins on M5 along a block's edge keep pdngen's M5 straps away from the rows
# under them, and the rails of those rows then get no via stack of their own.
# Each such rail within reach (um) of a strap's last via stack is joined to it
# by an M3 riser and a via from M2. Returns the number of risers.
proc join_outer_rails {reach} {
    set block [ord::get_db_block]
    set m2 [[ord::get_db_tech] findLayer M2]
    set m3 [[ord::get_db_tech] findLayer M3]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set risers 0
    foreach name {VDD VSS} {
        set rails {}
        set columns [dict create]
        set stack_via ""
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
                    }
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2" || [[$via getTopLayer] getName] ne "M3"} continue
                lassign [$box getViaXY] x y
                set span [expr {[dict exists $columns $x] ? [dict get $columns $x] : [list $y $y]}]
                dict set columns $x [list [expr {min([lindex $span 0], $y)}] [expr {max([lindex $span 1], $y)}]]
                set stack_via $via
                set stack_wire $swire
            }
        }
        if {$stack_via eq ""} continue

        # riser width and the via's reach along the rail
        foreach shape [$stack_via getBoxes] {
            if {[$shape getTechLayer] eq $m2} {
                set rail_cover [$shape xMax]
            } elseif {[$shape getTechLayer] eq $m3} {
                set half_width [$shape xMax]
                set cap [$shape yMax]
            }
        }

        dict for {x span} $columns {
            lassign $span low high
            foreach rail $rails {
                lassign $rail y left right
                if {$x - $rail_cover < $left || $x + $rail_cover > $right} continue
                if {$y > $high && $y - $high <= $reach} {
                    set from $high
                } elseif {$y < $low && $low - $y <= $reach} {
                    set from $low
                } else {
                    continue
                }
                odb::dbSBox_create $stack_wire $m3 [expr {$x - $half_width}] [expr {min($y, $from) - $cap}] \
                    [expr {$x + $half_width}] [expr {max($y, $from) + $cap}] STRIPE
                odb::dbSBox_create $stack_wire $stack_via $x $y STRIPE
                incr risers
            }
        }
    }
    return $risers
}
