# Scan flops in place of plain flops, before placement

source flow/libraries.tcl
read_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    return $nets
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# The swap keeps the flop's name, so that registers still pair by name with the
# RTL and the synthesized netlist.
proc replace_master {inst master} {
    set name [$inst getName]
    set nets [pin_nets $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    dict for {pin net} $nets {
        connect $inst $pin $net
    }
    return $inst
}

# ASAP7 has no scan flop with an asynchronous reset, so each of those keeps its
# cell and gets an AO22 in front of D that selects SI while scan_en is high.
# The AO22 needs scan_en inverted, from one inverter that the repair of the
# placed design buffers like scan_en itself.
set scan_enable_low ""
proc scan_enable_low {} {
    global scan_enable_low scan_enable db block
    if {$scan_enable_low eq ""} {
        set scan_enable_low [odb::dbNet_create $block scan_en_low]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
        connect $inverter A $scan_enable
        connect $inverter Y $scan_enable_low
    }
    return $scan_enable_low
}

set swapped 0
set muxed 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
        set inst [replace_master $inst [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]]
        connect $inst SE $scan_enable
        incr swapped
    } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        set data [[$inst findITerm D] getNet]
        set selected [odb::dbNet_create $block "scan_mux_${muxed}_y"]
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavour] "scan_mux_$muxed"]
        connect $mux A2 $scan_enable
        connect $mux B1 $data
        connect $mux B2 [scan_enable_low]
        connect $mux Y $selected
        [$inst findITerm D] disconnect
        connect $inst D $selected
        odb::dbStringProperty_create $inst scan_mux [$mux getName]
        # Repair leaves the mux as it is, so that stitching finds its open input.
        $mux setDoNotTouch 1
        incr muxed
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend kept "$master [$inst getName]"
    }
}

set report [open $build/reports/3_scan_swap.txt w]
puts $report "scan flops swapped: $swapped"
puts $report "asynchronous-reset flops with a scan mux: $muxed"
puts $report "sequential cells left as they are: [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report

save_stage 3_scan_swap
