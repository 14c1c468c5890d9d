# Spare cell groups and the decap cells of the clock's current

# one group: kind, cell and count
set spare_kinds {
    inv INVx2 3
    buf BUFx2 2
    nand2 NAND2x1 3
    nor2 NOR2x1 3
    and2 AND2x2 2
    or2 OR2x2 2
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    ao22 AO22x1 1
    flop SDFHx1 1
}
set spare_flavour SL
set spare_share 0.0125
set spare_rows 3

proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour]
    if {$master eq "NULL"} {
        error "spare cell $cell not in the libraries"
    }
    return $master
}

# The rows' area, and the rows by their bottom edge
proc standard_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
    }
    return $rows
}

# The point of the rows nearest to (x, y), as {row x}
proc nearest_row_point {rows x y} {
    set best ""
    set best_distance ""
    foreach entry $rows {
        lassign $entry x0 y0 x1 y1 row
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best [list $row $px $distance]
        }
    }
    return $best
}

# The group's point in each tile of the grid: the tile's centre, or the point
# of the rows nearest to it if that lies inside the tile
proc spare_points {rows core pitch} {
    set points {}
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set tiers [expr {int(ceil(double([$core dy]) / $pitch))}]
    for {set tier 0} {$tier < $tiers} {incr tier} {
        for {set column 0} {$column < $columns} {incr column} {
            set tile_x0 [expr {[$core xMin] + $column * $pitch}]
            set tile_y0 [expr {[$core yMin] + $tier * $pitch}]
            lassign [nearest_row_point $rows [expr {$tile_x0 + $pitch / 2}] [expr {$tile_y0 + $pitch / 2}]] row px distance
            set py [[$row getBBox] yMin]
            if {$px < $tile_x0 || $px >= $tile_x0 + $pitch || $py < $tile_y0 || $py >= $tile_y0 + $pitch} continue
            lappend points [list $px $py]
        }
    }
    return $points
}

# Groups of spares on a grid of square tiles over the rows. The tile's side
# follows from the rows' area and the number of groups; a tile whose centre
# lies off the rows (over an SRAM, a lane or a blockage) takes its group at
# the nearest point of the rows inside the tile, and a tile with no such point
# takes none. Every input is held by one of the group's two tie cells, and
# outputs stay open. The cells are set down side by side in three rows about
# the group's point; detailed placement then legalizes them with the rest.
proc insert_spares {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows [standard_rows]
    set area 0.0
    foreach entry $rows {
        lassign $entry x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            incr cells
        }
    }
    set group_size 2
    foreach {kind cell count} $::spare_kinds {
        incr group_size $count
    }
    set wanted [expr {max(1, round($::spare_share * $cells / $group_size))}]
    set core [$block getCoreArea]
    set row_height [[[lindex $rows 0 4] getSite] getHeight]
    set tie [spare_master TIELOx1]

    # The pitch starts from the rows' area and widens until the tiles that
    # hold rows are no more than the groups wanted.
    set pitch [expr {int(sqrt($area / $wanted))}]
    while 1 {
        set points [spare_points $rows $core $pitch]
        if {[llength $points] <= $wanted} break
        set pitch [expr {int($pitch * 1.01) + 1}]
    }

    set groups 0
    foreach point $points {
        lassign $point px py
        set name [format "spare_g%03d" $groups]
        set ties {}
        set members {}
        foreach index {0 1} {
            set inst [odb::dbInst_create $block $tie ${name}_tie_$index]
            set net [odb::dbNet_create $block ${name}_low_$index]
            [$inst findITerm L] connect $net
            lappend ties $net
            lappend members $inst
        }
        set pins 0
        foreach {kind cell count} $::spare_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [spare_master $cell] ${name}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    $iterm connect [lindex $ties [expr {$pins % 2}]]
                    incr pins
                }
                lappend members $inst
            }
        }

        # side by side in the rows about the point, from the left
        set first_row [expr {$py - $row_height}]
        set cursor {}
        for {set index 0} {$index < $::spare_rows} {incr index} {
            lappend cursor $px
        }
        set index 0
        foreach inst $members {
            set slot [expr {$index % $::spare_rows}]
            set slot_y [expr {max([$core yMin], min($first_row + $slot * $row_height, [$core yMax] - $row_height))}]
            $inst setLocation [lindex $cursor $slot] $slot_y
            $inst setPlacementStatus PLACED
            lset cursor $slot [expr {[lindex $cursor $slot] + [[$inst getMaster] getWidth]}]
            $inst setDoNotTouch 1
            incr index
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        incr groups
    }
    puts [format "spares: %d groups of %d cells on a %.2f um grid (%d wanted, %.2f%% of %d cells)" \
        $groups $group_size [expr {double($pitch) / $units}] $wanted \
        [expr {100.0 * $groups * $group_size / $cells}] $cells]
    return $groups
}

proc spare_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc fix_spares {} {
    foreach inst [spare_insts] {
        $inst setPlacementStatus FIRM
    }
}

# The listing that the hand-off ships: instance, cell, kind, centre in um
proc write_spares {path} {
    set channel [open $path w]
    puts $channel "instance\tcell\tkind\tx_um\ty_um"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
        if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
            close $channel
            error "spare [$inst getName] has no kind in its name"
        }
        set box [$inst getBBox]
        puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $kind \
            [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    close $channel
}

# Decap cells in the gaps that placement left beside the clock's drivers: the
# buffers, inverters and gates on clock nets, and the SRAMs' clock pins, where
# the current of each edge is drawn. Every gap that comes within the window of
# one of them is filled with the widest decap cells that fit; the rest of the
# gaps stay free for the repairs of the routed design and take plain fillers
# at the end. Returns the count of decap cells.
set decap_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set decap_flavour R
set decap_reach_x 5.0
set decap_reach_rows 2

proc insert_decap {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # rows by their bottom edge
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    }

    # the taken spans of each row
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    set reach_x [expr {round($::decap_reach_x * $units)}]
    set reach_y [expr {$::decap_reach_rows * $row_height + $row_height / 2}]

    # The 4 um beside an SRAM's pin edge stay free: the cells there keep a
    # free site on each side so that the router reaches the pins (see the
    # clock tree step).
    set pin_reach [expr {round(4.0 * $units)}]
    set edges {}
    foreach entry [srams] {
        lassign $entry inst west
        set box [$inst getBBox]
        set low [expr {$west ? [$box xMin] - $pin_reach : [$box xMax]}]
        set high [expr {$west ? [$box xMin] : [$box xMax] + $pin_reach}]
        dict set edges $inst [list $west [expr {$west ? $low : $high}]]
        dict for {y spans} $rows {
            if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
            dict lappend taken $y [list $low $high]
        }
    }

    # the clock's drivers; an SRAM's clock pin counts from the end of its
    # free band
    set points {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                if {![dict exists $edges $inst] || ![$iterm isInputSignal]} continue
                set box [$iterm getBBox]
                lassign [dict get $edges $inst] west band_end
                set py [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend points [list [expr {$west ? $band_end - $reach_x / 2 : $band_end + $reach_x / 2}] $py]
                continue
            } elseif {[$iterm isOutputSignal]} {
                set box [$inst getBBox]
            } else {
                continue
            }
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    # windows of each row near a driver
    set windows {}
    foreach point $points {
        lassign $point px py
        dict for {y spans} $rows {
            if {abs($y + $row_height / 2 - $py) > $reach_y} continue
            dict lappend windows $y [list [expr {$px - $reach_x}] [expr {$px + $reach_x}]]
        }
    }

    set masters {}
    foreach cell $::decap_cells {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::decap_flavour]
        if {$master eq "NULL"} {
            error "decap cell $cell not in the libraries"
        }
        lappend masters $master
    }
    set narrowest [[lindex $masters end] getWidth]

    set count 0
    set width 0
    dict for {y spans} $windows {
        set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        foreach entry [dict get $rows $y] {
            lassign $entry row_x0 row_x1 row
            set orient [$row getOrient]
            # free spans of the row
            set free {}
            set cursor $row_x0
            foreach span $busy {
                lassign $span x0 x1
                if {$x1 <= $row_x0 || $x0 >= $row_x1} continue
                if {$x0 > $cursor} {
                    lappend free [list $cursor $x0]
                }
                set cursor [expr {max($cursor, $x1)}]
            }
            if {$cursor < $row_x1} {
                lappend free [list $cursor $row_x1]
            }
            foreach gap $free {
                lassign $gap gap_x0 gap_x1
                set near 0
                foreach window $spans {
                    if {[lindex $window 0] < $gap_x1 && [lindex $window 1] > $gap_x0} {
                        set near 1
                        break
                    }
                }
                if {!$near} continue
                set x [expr {$row_x0 + ($gap_x0 - $row_x0 + $site_width - 1) / $site_width * $site_width}]
                set gap_x1 [expr {$row_x0 + ($gap_x1 - $row_x0) / $site_width * $site_width}]
                while {$gap_x1 - $x >= $narrowest} {
                    foreach master $masters {
                        if {[$master getWidth] <= $gap_x1 - $x} break
                    }
                    set inst [odb::dbInst_create $block $master [format "decap_%d" $count]]
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    incr x [$master getWidth]
                    incr width [$master getWidth]
                    incr count
                }
            }
        }
    }
    puts [format "decap: %d cells, %.1f um of rows, beside %d clock drivers and SRAM clock pins" \
        $count [expr {double($width) / $units}] [llength $points]]
    return $count
}
