# Slack at every port of a block at one corner, and its worst slack, timed from
# the routed database, from the hand-off's netlist and parasitics, or from the
# hand-off's abstract and timing model

set_thread_count $::env(HANDOFF_THREADS)
set source $::env(SLACK_SOURCE)

if {$source eq "model"} {
    # The model stands in a netlist of its own, one instance with every port
    # wired out, as a level above would place it.
    set level $::env(LEVEL)
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(HANDOFF_LEF)
    read_liberty $::env(HANDOFF_LIB)
    read_verilog $::env(HANDOFF_HARNESS)
    link_design ${level}_harness
} elseif {$source eq "netlist"} {
    source flow/libraries.tcl
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {$level eq "vpu_top"} {
        read_lef $::env(LANE_VIEWS)/vpu_lane.lef
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
} else {
    source flow/libraries.tcl
    read_db $::env(FINAL_DIR)/$level.odb
}

# The parasitics are read before the constraints, so that port budgets that
# count from the mean clock arrival of the registers take it from the routed
# tree, and again after them, for the loads that the constraints set. A timing
# model has no registers, so against it the budgets count from the clock pin.
if {$source ne "model"} {
    read_spef $::env(PARASITICS)
}
if {$::env(PORT_REFERENCE) eq "mean"} {
    set clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$source ne "model"} {
    read_spef $::env(PARASITICS)
}

# port, direction, role, setup and hold slack (ps); the design's worst last
set table [open $::env(SLACK_TABLE) w]
foreach port [get_ports *] {
    if {$source ne "model"} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {[$bterm getSigType] in {POWER GROUND}} continue
    }
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin]} {
        set role clock
    } elseif {[sta::pin_case_logic_value $pin] ne "X"} {
        set role constant
    } else {
        set role data
    }
    puts $table [join [list [get_full_name $port] [get_property $port direction] $role \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
puts $table [join [list (design) - worst [sta::worst_slack -max] [sta::worst_slack -min]] \t]
close $table
