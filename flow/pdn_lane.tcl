# Lane power grid: rails on M1 and M2, straps on M5 and M6, M6 straps as the
# lane's supply pins

source flow/libraries.tcl
source flow/pdn_rails.tcl
read_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# A VSS and VDD pair every 2.7 um. A large clock buffer draws up to 50 uA from
# a single rail, and with a pair every 5.4 um the drop beside one reached 3 mV,
# most of it along the rail.
set strap_pitch 2.7
set strap_offset 0.3
set pair_step 0.192
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$pair_step - 0.12}] -pitch $strap_pitch -offset $strap_offset

# straps beside the bank pin edges
# The cells that drive and read a bank, its clock buffer among them, gather in
# the rows beside its pin edge. Those rows end at the bank's halo, which cuts
# the regular straps away, so each such row end without a regular pair close
# by gets a pair of its own, clear of the regular ones.
set regular {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_left + $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend regular $x [expr {$x + $pair_step}]
}
set row_ends {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set west [expr {[[$iterm getBBox] xMin] == [$box xMin]}]
            break
        }
    }
    set end ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {$west && [$row_box xMax] <= [$box xMin] && ($end eq "" || [$row_box xMax] > $end)} {
            set end [$row_box xMax]
        } elseif {!$west && [$row_box xMin] >= [$box xMax] && ($end eq "" || [$row_box xMin] < $end)} {
            set end [$row_box xMin]
        }
    }
    if {$end ne ""} {
        dict set row_ends [expr {$end / double($units)}] [expr {$west ? -1 : 1}]
    }
}
set added {}
dict for {end inward} $row_ends {
    set near 0
    foreach x $regular {
        set depth [expr {$inward * ($x - $end)}]
        if {$depth >= 0.2 && $depth <= 0.9} {
            incr near
        }
    }
    if {$near >= 2} continue
    for {set depth 0.2} {$depth <= 1.5} {set depth [expr {$depth + 0.048}]} {
        set first [expr {$inward > 0 ? $end + $depth : $end - $depth - $pair_step}]
        set clear 1
        foreach x [concat $regular $added] {
            if {abs($x - $first) < 0.3 || abs($x - $first - $pair_step) < 0.3} {
                set clear 0
            }
        }
        if {$clear} break
    }
    if {!$clear} {
        puts [format "no room for a strap pair beside the row end at %.3f um" $end]
        continue
    }
    lappend added $first [expr {$first + $pair_step}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$pair_step - 0.12}] -pitch $die_width -offset [expr {$first - $core_left}]
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register banks
# Their supply pins are M4 bars across the whole macro, reached by M5 straps
# that run over it. The banks stand back to back, and a strap within the
# neighbour's halo is dropped, so three pairs of wide straps stay 1.35 um
# inside both edges. A bank draws about 12 mA at the workload's power.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.35 0 1.35 0}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 2.0 -offset 1.5 -number_of_straps 3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# bank bar vias
# The banks' supply bars are 96 nm tall, and the vias onto them get M4 pads of
# that height, an even multiple of the minimum width, which rule M4.W.3
# forbids. The banks have no layout of their own, so only the pads are drawn:
# each such via becomes a single row of cuts with a pad 72 nm tall, which
# encloses the cut by 24 nm above and below.
set replaced 0
foreach via [$block getVias] {
    if {![string match via4_5_*_96_* [$via getName]]} continue
    set params [$via getViaParams]
    $params setNumCutRows 1
    $params setYBottomEnclosure 24
    set short_via [odb::dbVia_create $block [string map {_96_2_1_ _72_1_1_} [$via getName]]]
    $short_via setViaGenerateRule [$via getViaGenerateRule]
    $short_via setViaParams $params
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] ne $via} continue
                lassign [$box getViaXY] x y
                odb::dbSBox_create $swire $short_via $x $y STRIPE
                odb::dbSBox_destroy $box
                incr replaced
            }
        }
    }
}
puts "bank bar vias with 72 nm pads: $replaced"

# rails under the edge pins
# The pins along the north and south edges keep the straps out of the
# outermost rows, whose rails were then fed only from the lane's west corners
# (199 mV of drop at the east end of the top VDD rail).
puts "rails joined to their straps by M3 risers: [join_outer_rails 1.1]"

check_power_grid -net VDD > $build/reports/2_pdn_vdd.txt
check_power_grid -net VSS > $build/reports/2_pdn_vss.txt

save_stage 2_pdn
