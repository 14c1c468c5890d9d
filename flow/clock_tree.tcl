# Clock tree, timing repair and legalization

source flow/backend.tcl
read_stage 6_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Flavour of each level of the clock trees (specification, section Clocking).
# The top's tree spans the die and sets the whole unit's insertion delay, so
# every cell of it is SLVT: the clock muxes, the root, the trunk and the leaf
# buffers. With LVT leaves the registers came 32 ps later at the tree step
# (R24), which leaves no margin under the 400 ps limit. The lane's tree is LVT.
set leaf_flavour SL
proc clock_cell {name} {
    return ${name}_ASAP7_75t_[expr {$::level eq "vpu_top" ? "SL" : "L"}]
}
proc leaf_cell {name} {
    return ${name}_ASAP7_75t_[expr {$::level eq "vpu_top" ? $::leaf_flavour : "L"}]
}

# SRAM pins onto the tracks
# An SRAM's pins are short M4 stubs on one edge, entered along an M4 track or
# by a via from an M5 track. Where they miss those tracks, the router needs
# off-grid M4 and lands vias within end-of-line reach of the SRAM's own M4
# supply bars, and it leaves thousands of faults along the pin edge. Each
# SRAM moves by less than one track: sideways away from its pin edge's
# partner until that edge lies on an M5 track, and up or down until its pins
# lie on M4 tracks. SRAMs stacked on one another share the same move.

# The grid's M4-M5 vias on an SRAM's supply bars move up or down with it.
# They keep their x, so that they stay on their M5 straps, since the bars run
# the SRAM's whole width.
proc move_sram_vias {box shift} {
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                lassign [$sbox getViaXY] x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $shape
            }
        }
    }
}

set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
foreach entry [srams] {
    lassign $entry inst west
    set box [$inst getBBox]
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            break
        }
    }
    if {$west} {
        set x_shift [expr {-(([$box xMin] - $x_origin) % $x_step)}]
    } else {
        set offset [expr {([$box xMax] - $x_origin) % $x_step}]
        set x_shift [expr {$offset ? $x_step - $offset : 0}]
    }
    set offset [expr {($pin_y - $y_origin) % $y_step}]
    set y_shift [expr {$offset <= $y_step / 2 ? -$offset : $y_step - $offset}]
    if {$x_shift || $y_shift} {
        if {$y_shift} {
            move_sram_vias $box $y_shift
        }
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $x_shift}] [expr {$y + $y_shift}]
        $inst setPlacementStatus $status
        puts [format "%s moved by %+.3f %+.3f um onto the M5 and M4 tracks" [$inst getName] \
            [expr {$x_shift / double($units)}] [expr {$y_shift / double($units)}]]
    }
}

# room beside SRAM pins
# The cells that drive and read an SRAM's pins gather beside its pin edge
# (64 mask gates along 4.6 um of pins in a bank), and in a full lane their
# wires leave the router no way into the pins there. Cells within 4 um of a
# pin edge keep a free site on each side, which spreads them along the rows.
set pin_reach [expr {round(4.0 * $units)}]
set crowded {}
foreach entry [srams] {
    lassign $entry inst west
    set box [$inst getBBox]
    set low [expr {$west ? [$box xMin] - $pin_reach : [$box xMax]}]
    set high [expr {$west ? [$box xMin] : [$box xMax] + $pin_reach}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] ni {PLACED}} continue
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x >= $low && $x <= $high && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend crowded [$cell getName]
        }
    }
}
if {[llength $crowded]} {
    set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
    detailed_placement
    puts "cells spread beside SRAM pins: [llength $crowded]"
}

# port buffers
# Every port that switches gets a buffer of its own, which later repairs
# must neither remove nor resize (dont_touch). The SDC holds test_mode low
# at the top, and buffer_ports passes over constant inputs, so test_mode gets
# its buffer below.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_R

# Inputs that buffer_ports passed over, held constant or driving a
# dont_touch cell (a scan mux, for instance), get their buffer here. Clock
# inputs are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer_net
}

set port_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]

# vias onto the lanes' straps
# The grid was built on the placed lane's abstract, whose M6 straps run
# whole. The routed lane breaks some of them beside its banks' pin edges, and
# an M7 via in such a break lands on the lane's own M6 of the other supply or
# a signal: a short in the merged layout. Every via that lands on a lane is
# kept only where its M6 pad lies within a supply pin of its own net in the
# routed lane's abstract.
proc lef_supply_pins {path layer} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set pins {}
    foreach net {VDD VSS} {
        if {![regexp "PIN $net\n(.*?)END $net\n" $text -> body]} {
            error "no pin $net in $path"
        }
        set current ""
        foreach line [split $body \n] {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> current]} continue
            if {$current eq $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
                dict lappend pins $net [list $x1 $y1 $x2 $y2]
            }
        }
    }
    return $pins
}
if {$level eq "vpu_top"} {
    set pins [lef_supply_pins $::env(LANE_LEF) M6]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vpu_lane"} continue
        if {[$inst getOrient] ne "R0"} {
            error "lane [$inst getName] stands in [$inst getOrient]; the via check takes R0 only"
        }
        lappend lanes [list [$inst getBBox] [$inst getOrigin]]
    }
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M6"} continue
                foreach lane $lanes {
                    lassign $lane box origin
                    if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] || [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} continue
                    lassign $origin x0 y0
                    set x1 [expr {([$sbox xMin] - $x0) / double($units)}]
                    set y1 [expr {([$sbox yMin] - $y0) / double($units)}]
                    set x2 [expr {([$sbox xMax] - $x0) / double($units)}]
                    set y2 [expr {([$sbox yMax] - $y0) / double($units)}]
                    set inside 0
                    foreach pin [dict get $pins $net_name] {
                        lassign $pin px1 py1 px2 py2
                        if {$x1 >= $px1 - 0.0005 && $x2 <= $px2 + 0.0005 && $y1 >= $py1 - 0.0005 && $y2 <= $py2 + 0.0005} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside} {
                        odb::dbSBox_destroy $sbox
                        incr removed
                    }
                    break
                }
            }
        }
    }
    puts "vias onto the lanes removed over breaks in their straps: $removed"
}

# SRAM clock pins
# The tree builder gives SRAMs a tree of their own, which clocked them up to
# 150 ps away from the registers that they talk to. Their clock pins leave the
# clock net here and join the register tree once it is built.
set macro_clock_pins {}
foreach entry [srams] {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            lappend macro_clock_pins [list $iterm [get_full_name [get_property $pin clocks]]]
            $iterm disconnect
        }
    }
}

# north port registers
# Every north port meets a register beside its pin, through buffers alone,
# and port budgets count from the mean clock arrival of the registers. Those
# registers get a branch of their own, so that the tree balances them as one
# tight group across the whole edge, at the mean arrival of the rest.
proc port_registers {port_net direction} {
    set found {}
    set front [list $port_net]
    set seen {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set io [[$iterm getMTerm] getIoType]
                if {($direction eq "INPUT") != ($io eq "INPUT")} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[$master isSequential]} {
                    lappend found $inst
                    continue
                }
                if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
                foreach other [$inst getITerms] {
                    set other_io [[$other getMTerm] getIoType]
                    if {$other_io eq $io || [$other getNet] eq "NULL"} continue
                    if {[[$other getNet] getSigType] in {POWER GROUND}} continue
                    lappend next [$other getNet]
                }
            }
        }
        set front $next
    }
    return $found
}

if {$level eq "vpu_top"} {
    set north [[$block getDieArea] yMax]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk rst_n} || [$bterm getNet] eq "NULL"} continue
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[[$bterm getBBox] yMax] != $north} continue
        foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
            dict set registers [$inst getName] $inst
        }
    }
    # The branch starts on the net that clocks most of them, the core clock;
    # port registers behind a clock gate or on another clock stay where they
    # are.
    set by_net {}
    dict for {name inst} $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                dict lappend by_net [[$iterm getNet] getName] [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
    }
    set port_clock_pins {}
    dict for {net pins} $by_net {
        if {[llength $pins] > [llength $port_clock_pins]} {
            set port_clock_pins $pins
        }
    }
    puts "north port registers: [dict size $registers], [llength $port_clock_pins] of them on the port clock branch"
    insert_buffer -buffer_cell [clock_cell BUFx16f] -load_pins $port_clock_pins -buffer_name port_clock -net_name port_clock
}

# clock muxes
# Each domain's root mux is one gate between its clocks and its tree. Repair
# must neither copy nor resize it: copies split the tree, and in test mode
# each copy would take scan_clk at another time.
if {$level eq "vpu_top"} {
    set muxes {}
    foreach inst [$block getInsts] {
        if {[string match *_clock_mux.u_mux [$inst getName]]} {
            lappend muxes [$inst getName]
        }
    }
    if {[llength $muxes] != 3} {
        error "expected three clock muxes, found [llength $muxes]"
    }
    # The muxes are one stage of every tree, so they take the fastest flavour.
    foreach mux $muxes {
        replace_cell [get_cells $mux] AO22x2_ASAP7_75t_SL
    }
    set_dont_touch [get_cells $muxes]
}

# tree
# Buffers are LVT, which gives a shorter tree than RVT with a small share of
# the cells. Skew is bounded well inside the sign-off's window for port
# registers (5% of the period).
set clock_buffers [lmap size {4 6f 8 12f 16f} {clock_cell BUFx$size}]
if {$level eq "vpu_top"} {
    # The top's leaves take their own flavour, and its trunk the rule below in
    # place of the builder's. A leaf's registers lie within 25 um of each other:
    # with wider clusters the leaves at the ends of long branch nets in the
    # band came up to 22 ps later on the routes than this step saw, and the
    # registers spread 54.8 ps at SS on the routed layout against 45 ps (R26);
    # with 25 um they spread 21 ps here and 36.2 ps routed (R26, trial D).
    set leaf_buffers [lmap size {4 6f 8 12f 16f} {leaf_cell BUFx$size}]
    clock_tree_synthesis -buf_list $clock_buffers -root_buf [clock_cell BUFx24] -sink_clustering_buffer $leaf_buffers \
        -apply_ndr none -sink_clustering_max_diameter 25 {*}[clock_skew_bound 30]
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf [clock_cell BUFx24] {*}[clock_skew_bound 30]
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, driven by
# the net one level above the leaf of its clock that stands nearest, so that
# the SRAM is clocked with the registers around it. Its pins are too heavy
# (25 fF each) to share a leaf with registers.
proc leaf_drivers {clock} {
    set drivers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                dict set drivers [$net getName] [$iterm getInst]
            }
        }
    }
    return [dict values $drivers]
}

set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm clock
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_clocks [[$iterm getInst] getName] $clock
}
set leaves {}
dict for {name iterms} $macro_pins {
    set clock [dict get $macro_clocks $name]
    if {![dict exists $leaves $clock]} {
        dict set leaves $clock [leaf_drivers $clock]
    }
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach buffer [dict get $leaves $clock] {
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $buffer
            set best_distance $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set loads {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend loads [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
    }
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    insert_buffer -buffer_cell [clock_cell BUFx16f] -load_pins $loads -location $location -buffer_name clock_macro -net_name clock_macro_net
    puts [format "%s clock from %s, leaf %.1f um away" $name [$parent getName] [expr {$best_distance / double($units)}]]
}

# Port delays now follow the mean clock arrival of the registers.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches balanced after the tree
# The builder balances two kinds of sink without what lies below them: the
# input of the north port registers' branch buffer, below which it builds a
# subtree of its own (its registers came 21 to 24 ps after the others, R27),
# and each lane's clock pin, behind which the lane's own tree follows. So each
# such sink's buffer stays where it stands, at the strongest size, and its
# input moves up the tree to the ancestor net, anywhere up to the root
# buffer's output, that brings the registers behind it nearest the mean of the
# other registers at the slow corner; buffers ahead of it take up what remains
# if it comes early. The search reaches the root because the leaves of at most
# 25 um hang 6 to 15 levels deep: a search of four levels left u_lane3 32 ps
# late (R27).
if {$level eq "vpu_top"} {
    set insertion [lane_insertion]
    if {![dict exists $insertion SS]} {
        error "no clock insertion delay of the routed lane (its views)"
    }
    # Arrivals are sampled: every 32nd register off the port branch, and every
    # 4th register on it.
    set ::sampled {}
    set ::port_sampled {}
    set count 0
    set port_count 0
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        if {[string match *port_clock* [get_full_name [get_nets -of_objects $pin]]]} {
            if {[incr port_count] % 4 == 0} {
                lappend ::port_sampled $pin
            }
        } elseif {[incr count] % 32 == 0} {
            lappend ::sampled $pin
        }
    }
    if {[llength $::port_sampled] < 50 || [llength $::sampled] < 100} {
        error "too few registers sampled: [llength $::port_sampled] on the port branch, [llength $::sampled] off it"
    }
    proc registers_mean {pins} {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin SS]
            if {$time ne ""} {
                lappend times $time
            }
        }
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }
    # How far the registers behind a branch lie from the other registers'
    # mean, and that mean.
    proc branch_error {branch} {
        set mean [registers_mean $::sampled]
        if {[dict get $branch kind] eq "port"} {
            set time [registers_mean $::port_sampled]
        } else {
            set time [expr {[clock_arrival [dict get $branch pin] SS] + [dict get $branch insertion]}]
        }
        list [expr {$time - $mean}] $mean
    }
    # The nets above a branch buffer, nearest first, up to the root buffer's
    # output. The net that the clock mux drives is never taken: the mux is
    # weak, and a tap there moved every register by 6.6 ps (trial on R27's
    # placement).
    proc tree_ancestors {net} {
        set nets {}
        while {[llength $nets] < 32} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            lappend nets $net
            set net [[$driver findITerm A] getNet]
        }
        return $nets
    }

    set ::baseline [registers_mean $::sampled]
    puts [format "branches: other registers' mean %.1f ps, port branch %.1f ps, lane insertion %.1f ps" \
        $::baseline [registers_mean $::port_sampled] [dict get $insertion SS]]
    set branches {}
    set port_buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^port_clock\d*$} [$inst getName]]} {
            lappend port_buffers $inst
        }
    }
    if {[llength $port_buffers] != 1} {
        error "expected one port branch buffer, found [llength $port_buffers]"
    }
    set buffer [lindex $port_buffers 0]
    set first [[$buffer findITerm A] getNet]
    lappend branches [dict create name "port registers" kind port buffer $buffer direct $first \
        nets [tree_ancestors $first]]

    # Each lane's pin has a leaf of its own from the builder, beside the pin;
    # it takes the strongest size, and its first net is the one that the
    # builder hung it on.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vpu_lane"} continue
        set clock_net [[$inst findITerm clk] getNet]
        set leaf ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            }
        }
        if {$leaf eq "" || [llength [$clock_net getITerms]] != 2 || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
            error "[$inst getName] has no clock leaf of its own"
        }
        replace_cell [get_cells [$leaf getName]] [clock_cell BUFx16f]
        set first [[$leaf findITerm A] getNet]
        lappend branches [dict create name [$inst getName] kind lane buffer $leaf pin [$inst getName]/clk \
            insertion [dict get $insertion SS] direct $first nets [tree_ancestors $first]]
    }

    # A branch hangs from a tap of its own beside the driver of the net that
    # it takes, and from repeaters every 100 um or less on the way from the tap
    # to its buffer: the net then takes one more pin, not the wire to the
    # branch, which runs up to 300 um. A branch's first net, on which the
    # builder hung its buffer, takes it without a tap.
    proc hang_branch {branch net} {
        set buffer [dict get $branch buffer]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        if {$net eq [dict get $branch direct]} {
            return {}
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set box [$driver getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set from_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set box [$input getBBox]
        set to_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set to_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set name [expr {[dict get $branch kind] eq "port" ? "port_clock_tap" : "lane_clock_tap"}]
        set steps [expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / 100.0)))}]
        set load [get_pins [$buffer getName]/A]
        set cells {}
        for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
            set location [list [expr {$from_x + ($to_x - $from_x) * $step / $steps}] [expr {$from_y + ($to_y - $from_y) * $step / $steps}]]
            set cell [get_full_name [insert_buffer -buffer_cell [clock_cell BUFx16f] -load_pins $load \
                -location $location -buffer_name $name -net_name $name]]
            lappend cells $cell
            set load [get_pins $cell/A]
        }
        return $cells
    }
    proc unhang_branch {branch cells} {
        if {![llength $cells]} return
        set block [ord::get_db_block]
        set upstream [[[$block findInst [lindex $cells end]] findITerm A] getNet]
        set input [[dict get $branch buffer] findITerm A]
        $input disconnect
        foreach cell $cells {
            set inst [$block findInst $cell]
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        $input connect $upstream
    }

    # A branch on a net loads it, and leaving its first net unloads that one:
    # either moves the registers below. A net is taken only where it moves the
    # other registers' mean by 3 ps at most from where the branch's first net
    # leaves it. The branches share the upper
    # nets, so a second pass weighs each again with the others in their
    # places.
    set taps [lrepeat [llength $branches] ""]
    foreach pass {1 2} {
        set index 0
        foreach branch $branches {
            unhang_branch $branch [lindex $taps $index]
            set nets [dict get $branch nets]
            set best ""
            foreach net $nets {
                set tap [hang_branch $branch $net]
                estimate_parasitics -placement
                lassign [branch_error $branch] error mean
                unhang_branch $branch $tap
                if {$net eq [lindex $nets 0]} {
                    set first_mean $mean
                }
                puts [format "  %s on %s: its registers %+.1f ps, other registers' mean %.1f ps" \
                    [dict get $branch name] [$net getName] $error $mean]
                if {$net ne [lindex $nets 0] && abs($mean - $first_mean) > 3.0} continue
                # A branch that comes early is brought to time by the delay
                # buffers below, one that comes late is not: a net that leaves
                # it early, or late by 2 ps at most, ranks before any that
                # leaves it later.
                set rank [list [expr {$error > 2.0}] [expr {abs($error)}]]
                if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
                        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                    set best $net
                    set best_rank $rank
                    set best_error $error
                    set best_mean $mean
                }
                # Higher nets only come earlier.
                if {$error < -60.0} break
            }
            lset taps $index [hang_branch $branch $best]
            puts [format "pass %d: %s on %s (level %d of %d above its buffer%s), its registers %+.1f ps from the other registers' mean %.1f ps" \
                $pass [dict get $branch name] [$best getName] [lsearch $nets $best] [llength $nets] \
                [expr {[llength [lindex $taps $index]] ? ", by a tap and [expr {[llength [lindex $taps $index]] - 1}] repeaters" : ""}] $best_error $best_mean]
            incr index
        }
    }
    estimate_parasitics -placement

    # A branch whose registers still come early is delayed by buffers ahead
    # of its buffer, each sized to bring it nearest its target, as long as
    # that helps.
    set delay_cells [lmap size {2 3 4 6f 12f} {clock_cell BUFx$size}]
    foreach branch $branches {
        set load [get_full_name [get_pins [[dict get $branch buffer] getName]/A]]
        set error [lindex [branch_error $branch] 0]
        set added 0
        set name [expr {[dict get $branch kind] eq "port" ? "port_clock_delay" : "lane_clock_delay"}]
        while {$error < -3.0 && $added < 6} {
            set leaf_input [sta::sta_to_db_pin [get_pins $load]]
            set upstream [$leaf_input getNet]
            set box [$leaf_input getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
            set buffer [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $load] \
                -location $location -buffer_name $name -net_name $name]]
            set best ""
            foreach cell $delay_cells {
                replace_cell [get_cells $buffer] $cell
                estimate_parasitics -placement
                set trial [lindex [branch_error $branch] 0]
                if {$best eq "" || abs($trial) < abs($best_error)} {
                    set best $cell
                    set best_error $trial
                }
            }
            if {abs($best_error) >= abs($error)} {
                set delay_inst [$block findInst $buffer]
                set delay_net [$leaf_input getNet]
                $leaf_input disconnect
                odb::dbInst_destroy $delay_inst
                odb::dbNet_destroy $delay_net
                $leaf_input connect $upstream
                estimate_parasitics -placement
                break
            }
            replace_cell [get_cells $buffer] $best
            estimate_parasitics -placement
            set error $best_error
            incr added
        }
        puts [format "%s: %d delay buffers, its registers %+.1f ps from the other registers' mean" [dict get $branch name] $added $error]
    }

    # buffers left without loads
    set removed 0
    set pass 1
    while {$pass} {
        set pass 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr pass
            }
        }
        incr removed $pass
    }
    puts "clock buffers left without loads and removed: $removed"
    estimate_parasitics -placement
}
# registers steered by the ready pins
# The ready pins of the L2 channels and the result channel come 450 and 360 ps
# into the cycle, and each selects the next state of several hundred registers
# of its request port (its entries and their control) through a few gates and
# a wide fanout. Those registers take their clock one buffer later, about
# 25 ps, where that keeps them inside the sign-off's window for registers on
# port paths (45 ps about the mean); what they launch, the port's own outputs
# and next states, has that time to spare.
if {$level eq "vpu_top"} {
    set steered {}
    foreach port {l2_st_req_ready l2_ld_req_ready res_ready} {
        set front [list [[$block findBTerm $port] getNet]]
        set seen {}
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    if {[$master isSequential]} {
                        dict set steered [$inst getName] 1
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    set by_leaf {}
    foreach name [dict keys $steered] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                dict lappend by_leaf [[$iterm getNet] getName] [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
    }
    # A register takes the buffer only where it then stays 20 ps inside the
    # window about the mean of these port registers at the slow corner: sign-off
    # extracts the wires again, and a register 56 ps after the mean failed its
    # port skew in a trial that delayed every one of them.
    set times {}
    dict for {leaf pins} $by_leaf {
        foreach pin $pins {
            set time [clock_arrival $pin SS]
            if {$time ne ""} {
                lappend times [list $leaf $pin $time]
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 2}]] / [llength $times]}]
    set early {}
    foreach entry $times {
        lassign $entry leaf pin time
        if {$time + 25.0 <= $mean + 20.0} {
            dict lappend early $leaf $pin
        }
    }
    set delayed 0
    dict for {leaf pins} $early {
        insert_buffer -buffer_cell [clock_cell BUFx4] -load_pins $pins -buffer_name ready_clock -net_name ready_clock
        incr delayed [llength $pins]
    }
    puts [format "registers steered by the ready pins: %d on %d leaves, %d of them one buffer later (their mean %.1f ps)" \
        [dict size $steered] [dict size $by_leaf] $delayed $mean]
    estimate_parasitics -placement
}
# trunk wires
# The top's trunk, every net of its tree that reaches no register or SRAM clock
# pin (from the pin's buffer and the muxes down to the nets into the leaf
# buffers, and the nets into the lanes' clock pins), takes twice the width and
# twice the spacing on M4 to M7: its wires run up to 250 um, where half the
# resistance and a wider gap to switching neighbours keep its edges sharp and
# its delay steady. The nets at the registers keep the default rule, which their
# pin access needs.
if {$level eq "vpu_top"} {
    create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
    set trunk_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(clkbuf_|clock_macro|port_clock|ready_clock|lane_clock)} $name] && ![string match *_clock_mux.u_mux $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set trunk 1
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[$master getName] eq "vpu_lane"} continue
                if {[$master isBlock] || [$master isSequential] || [$load isClocked]} {
                    set trunk 0
                    break
                }
            }
            if {$trunk} {
                dict set trunk_nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $trunk_nets] {
        assign_ndr -ndr clock_trunk -net $name
    }
    puts "trunk nets with the double rule: [dict size $trunk_nets]"
}
report_stage 7_clock_tree_before_repair

# repair
# Setup keeps a margin for the routes to come. Hold gets 10 ps beyond the SDC,
# since hold inside a block reads some ps worse when it is timed flat at the
# top. The top's tree is held as built: repair had moved its registers' mean
# arrival 35 ps away from the lanes', after their pins were set.
if {$level eq "vpu_top"} {
    set tree_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clkbuf_|clock_macro|port_clock|ready_clock|lane_clock)} [$inst getName]]} {
            lappend tree_cells [$inst getName]
        }
    }
    set_dont_touch [get_cells $tree_cells]
    report_clock_groups $build/reports/7_clock_groups_before_repair.txt
}
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

check_placement -verbose > $build/reports/7_check_placement.txt
report_stage 7_clock_tree
report_clock_groups $build/reports/7_clock_groups.txt
save_stage 7_clock_tree
