# Clock arrival at every register and macro clock pin of one level, for scripts/clock_tree.py

source flow/libraries.tcl

set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {$level eq "vpu_top"} {
        read_lef $::env(LANE_LEF)
    }
    read_def $database
}
read_sdc $::env(SDC_FILE)

# extracted parasitics of the same layout
read_spef $::env(CHECK_SPEF)

# Arrivals as built, without the derates for variation.
set_propagated_clock [all_clocks]
unset_timing_derate

# Registers on the north ports, whose own clock group the plan holds apart.
set north_registers {}
if {$level eq "vpu_top"} {
    set north_inputs [get_ports {op_valid op_data[*] ctx_valid ctx_save_base[*] ctx_restore_base[*] ctx_fresh res_ready
        l2_ld_req_ready l2_ld_rsp_valid l2_ld_rsp_data[*] l2_st_req_ready}]
    set north_outputs [get_ports {op_ready ctx_ready ctx_spill_busy ctx_spill_done res_valid res_data[*] res_status[*]
        l2_ld_req_valid l2_ld_req_addr[*] l2_ld_rsp_ready l2_st_req_valid l2_st_req_addr[*] l2_st_data[*] l2_st_mask[*]}]
    foreach pin [get_fanout -from $north_inputs -endpoints_only -flat] {
        dict set north_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $north_outputs -startpoints_only -flat] {
        dict set north_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

proc arrivals {pin} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        lappend values [expr {$value eq "" ? "none" : $value}]
    }
    return [join $values \t]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "clock\tperiod\tkind\tpin\tmaster\tnet\trise\tfall"
set leaf_nets {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set period [get_property $clock period]
    # Lockup latches sit where two trees meet and are timed in shift alone, so only
    # edge-triggered registers count.
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        # SRAMs and the lanes have timing checks on their clock pins, so the
        # timer counts them among the registers; they are listed below.
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        set kind [expr {[dict exists $north_registers $cell] ? "port" : "register"}]
        set net [get_full_name [get_nets -of_objects $pin]]
        dict set leaf_nets $net 1
        set master [get_property [get_cells -of_objects $pin] ref_name]
        puts $report "$name\t$period\t$kind\t[get_full_name $pin]\t$master\t$net\t[arrivals $pin]"
    }
}

# Clock pins of macros and hardened blocks, on whichever clock reaches them.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[lsearch -exact {clk rclk wclk CLK} $pin_name] < 0 || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/$pin_name"]
        set clocks [get_property $pin clocks]
        set clock_name [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : "none"}]
        set period [expr {[llength $clocks] ? [get_property [lindex $clocks 0] period] : 0}]
        set kind [expr {[string match fake* [[$inst getMaster] getName]] ? "memory" : "block"}]
        set master [[$inst getMaster] getName]
        dict set leaf_nets [[$iterm getNet] getName] 1
        puts $report "$clock_name\t$period\t$kind\t[get_full_name $pin]\t$master\t[[$iterm getNet] getName]\t[arrivals $pin]"
    }
}
close $report

# Every net of the trees, from the leaves back to the clock ports, for the
# parasitics' coverage.
set tree_nets {}
set todo [dict keys $leaf_nets]
while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $tree_nets $net]} {
        continue
    }
    dict set tree_nets $net 1
    foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend todo [get_full_name [get_nets -of_objects $input]]
            }
        }
    }
}
set channel [open $::env(CHECK_NETS) w]
puts $channel [join [dict keys $tree_nets] \n]
close $channel
puts "clock arrivals written to $::env(CHECK_REPORT)"
