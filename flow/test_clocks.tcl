# Test-mode clocks of the top: scan_clk balanced into the three domains, and
# hold repaired under the capture constraints

source flow/backend.tcl
set clock_tree_built 1

# modes
# The functional constraints stay loaded beside those of shift and capture, so
# that the hold repair below keeps the functional setup; all three are timed
# at SS and FF.
read_stage_all_modes 7_clock_tree
set_mode capture
estimate_parasitics -placement

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers and macros below a clock net, through buffers, inverters and clock
# gates
proc clock_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
                    lappend sinks $iterm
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
    return $sinks
}

# scan_clk branch
# Outside test mode scan_clk is no clock, so placement buffered its long wire
# from the south pin to the three muxes as a data net, with small buffers and
# inverters. Every buffer and inverter between the pin and the muxes becomes a
# strong LVT one and stays as it is from here on, which takes the muxes' test
# input from about 500 ps to about half of that and keeps the early-late spread
# of the common path small. An RVT inverter pair left weak on the core's branch
# had the ring port's registers clocked 112 to 129 ps after the core's at SS
# in the test modes (R26).
set branch_cells {}
set front [list [[$block findBTerm scan_clk] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend branch_cells [$inst getName]
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set front $next
}
unset_dont_touch [get_cells $branch_cells]
foreach name $branch_cells {
    if {[string match INV* [[[$block findInst $name] getMaster] getName]]} {
        replace_cell [get_cells $name] INVx8_ASAP7_75t_L
    } else {
        replace_cell [get_cells $name] BUFx16f_ASAP7_75t_L
    }
}
set_dont_touch [get_cells $branch_cells]
detailed_placement
estimate_parasitics -placement
puts "scan_clk branch: [llength $branch_cells] buffers and inverters made strong"

# Mean clock arrival at SS of a domain's registers; a lane counts with its
# own insertion delay behind its clock pin
set insertion [dict get [lane_insertion] SS]
proc domain_mean {sinks} {
    set times {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        with_output_to_variable text {report_arrival -scene capture_SS -digits 3 $pin}
        if {![regexp {\(scan_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} continue
        set time [expr {($early + $late) / 2}]
        if {[[$inst getMaster] getName] eq "vpu_lane"} {
            set time [expr {$time + $::insertion}]
        } elseif {[[$inst getMaster] isBlock]} {
            continue
        }
        lappend times $time
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# domains
# In test mode scan_clk enters each domain at its mux's B1 input. The core
# domain, with the lanes, has the deepest tree and sets the time; the ring and
# TAP domains get a chain of buffers on their scan_clk input, which no
# functional clock passes, until their registers' mean arrival comes within
# half a buffer's delay (about 12 ps) of the core's. A closer stop made the
# last buffer overshoot by up to 17 ps (R26).
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^u_(core|ring|tap)_clock_mux\.u_mux$} [$inst getName] -> domain]} continue
    dict set domains $domain [list $inst [clock_sinks [[$inst findITerm Y] getNet]]]
}
dict for {domain entry} $domains {
    puts "$domain: [[lindex $entry 0] getName], [llength [lindex $entry 1]] sinks"
}
set core_mean [domain_mean [lindex [dict get $domains core] 1]]
puts [format "core domain: %d sinks, mean arrival %.1f ps" [llength [lindex [dict get $domains core] 1]] $core_mean]

set delay_cell BUFx2_ASAP7_75t_R
set chain_cells {}
foreach domain {tap ring} {
    lassign [dict get $domains $domain] mux sinks
    set mean [domain_mean $sinks]
    puts [format "%s domain: %d sinks, mean arrival %.1f ps before" $domain [llength $sinks] $mean]
    lassign [$mux getLocation] x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    set added 0
    unset_dont_touch [get_cells [$mux getName]]
    while {$core_mean - $mean > 12.0 && $added < 40} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$mux getName]/B1] -location $location \
            -buffer_name scan_clk_${domain}_delay -net_name scan_clk_${domain}_delay
        estimate_parasitics -placement
        set mean [domain_mean $sinks]
        incr added
    }
    set_dont_touch [get_cells [$mux getName]]
    puts [format "%s domain: %d delay buffers, mean arrival %.1f ps" $domain $added $mean]
}
foreach inst [$block getInsts] {
    if {[string match scan_clk_*_delay* [$inst getName]]} {
        lappend chain_cells [$inst getName]
    }
}
if {[llength $chain_cells]} {
    set_dont_touch [get_cells $chain_cells]
}
detailed_placement
estimate_parasitics -placement
foreach domain {core ring tap} {
    puts [format "%s domain after placement: mean arrival %.1f ps" $domain [domain_mean [lindex [dict get $domains $domain] 1]]]
}

# hold in every mode
# Paths that cross between domains in the functional modes are plain paths of
# scan_clk in capture, and the test clock's longer insertion widens the
# early-late spread on the ports' paths. Hold repair sees all three modes and
# keeps 10 ps of functional setup for the routes to come.
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 5 -setup_margin 10
detailed_placement
estimate_parasitics -placement
# Ends that repair left short of hold in the test modes, such as a scan input
# wired straight to the first flop of a chain in another domain, get delay
# buffers in front of their pin. These pins are test inputs or cross domains in
# the functional modes, so the functional setup does not see the buffers.
set padded 0
foreach mode {capture shift} {
    set_mode $mode
    for {set round 0} {$round < 8} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 200 -endpoint_path_count 1]
        if {![llength $ends]} break
        foreach end $ends {
            set pin [get_property $end endpoint]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_pad -net_name hold_pad
            incr padded
        }
        estimate_parasitics -placement
    }
}
puts "test-mode hold ends padded: $padded buffers"
detailed_placement
estimate_parasitics -placement

foreach mode {func capture shift} {
    set_mode $mode
    puts "mode $mode"
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}
report_stage 7_1_test_clocks

save_stage 7_1_test_clocks
