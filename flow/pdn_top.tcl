# Top power grid: rails on M1 and M2, straps on M5 to M7 for the top's own
# cells, and M8 and M9 from the bumps

source flow/libraries.tcl
source flow/pdn_rails.tcl
read_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 carries most of the band's east-west buses, so its straps come every
# 10.8 um, where at 5.4 um they took 15% of its tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 and M9 spread the bumps' current; each bump's pad reaches every M9
# strap of its net below it. Straps of 2 um, the widest the rules allow, need
# 1 um between them, so both layers alternate VDD and VSS every 3 um, two
# thirds of each layer in metal (the specification derives the drop). VDD
# straps of M9 fall on the VDD bump columns (x = 29.2 mod 50).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 8.2 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wire rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps are their supply pins
# M7 over a lane carries only the few south-edge wires that cross it, so its
# straps come four times as dense as in the band: a VDD and VSS pair every
# 2.7 um, each strap joined to every lane strap of its net that it crosses.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpu_lane -halo {1.35 1.35 1.35 1.35}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# staging buffers: M4 bars across the macro, reached by M5 straps over it
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.35 0 1.35 0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# strip under the lanes
# The rows under the lanes meet the grid only at the channels, 122 um apart,
# because the lanes' halo cuts the straps over the strip, and with the clock
# buffers that stand there the strip's M6 strap dropped 12 mV at mid-lane.
# Each M7 strap of the lanes' grid runs on down over the strip to the die's
# edge, with a via onto each strip strap of its net.
proc extend_lane_straps_over_strip {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set die_bottom [[$block getDieArea] yMin]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vpu_lane"} {
            lappend lanes [$inst getBBox]
        }
    }
    set lane_bottom [[lindex $lanes 0] yMin]
    set via ""
    foreach candidate [$block getVias] {
        if {[string match via6_7_544_288_* [$candidate getName]]} {
            set via $candidate
        }
    }
    if {$via eq ""} {
        error "no M6-M7 via for the strip"
    }
    # The core grid's own M7 stubs over the strip, cut off by the halo, give way
    # to the lanes' straps, with their vias.
    foreach name {VDD VSS} {
        set stubs {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box yMax] > $lane_bottom} continue
                foreach lane $lanes {
                    if {[$box xMax] > [$lane xMin] && [$box xMin] < [$lane xMax]} {
                        lappend stubs $box
                        break
                    }
                }
            }
        }
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via_def [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[$via_def getTopLayer] ne $m7 && [$via_def getBottomLayer] ne $m7} continue
                lassign [$box getViaXY] x y
                foreach stub $stubs {
                    if {$x >= [$stub xMin] && $x <= [$stub xMax] && $y >= [$stub yMin] && $y <= [$stub yMax]} {
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
        # their port shapes at the die's edge go too
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                set kept {}
                set dropped 0
                foreach box [$bpin getBoxes] {
                    set inside 0
                    foreach stub $stubs {
                        if {[$box getTechLayer] eq $m7 && [$box xMin] >= [$stub xMin] && [$box xMax] <= [$stub xMax]
                                && [$box yMin] >= [$stub yMin] && [$box yMax] <= [$stub yMax]} {
                            set inside 1
                            break
                        }
                    }
                    if {$inside} {
                        incr dropped
                    } else {
                        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                if {!$dropped} continue
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                if {[llength $kept]} {
                    set bpin [odb::dbBPin_create $bterm]
                    foreach shape $kept {
                        odb::dbBox_create $bpin {*}$shape
                    }
                    $bpin setPlacementStatus $status
                }
            }
        }
        foreach stub $stubs {
            odb::dbSBox_destroy $stub
        }
    }

    set added 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set strip_rows {}
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[$box getTechLayer] eq $m6 && [$box yMax] <= $lane_bottom} {
                    lappend strip_rows [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                if {[$box getTechLayer] eq $m7 && [$box yMin] > $lane_bottom - 1000 && [$box yMin] < $lane_bottom + 1000} {
                    foreach lane $lanes {
                        if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax]} {
                            lappend straps [list $swire [$box xMin] [$box xMax] [$box yMin]]
                            break
                        }
                    }
                }
            }
        }
        foreach strap $straps {
            lassign $strap swire x1 x2 y1
            odb::dbSBox_create $swire $m7 $x1 $die_bottom $x2 [expr {$y1 + 100}] STRIPE
            foreach y $strip_rows {
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] $y STRIPE
            }
            incr added
        }
    }
    return $added
}
puts "lane straps run on over the strip: [extend_lane_straps_over_strip]"

# rails under the edge pins
# The pins along the north and south edges keep half the straps out of the
# outermost rows, which left up to 16 um of rail between via stacks there.
puts "rails joined to their straps by M3 risers: [join_outer_rails 1.1]"

check_power_grid -net VDD > $build/reports/2_pdn_vdd.txt
check_power_grid -net VSS > $build/reports/2_pdn_vss.txt

save_stage 2_pdn
