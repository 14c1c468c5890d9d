# Hold of the ring node's port registers on the final top layout, in one mode at
# one corner, with the sign-off's constraints of that mode: the worst hold ends
# among the port's registers, the named register's own path, and the clock's
# mean arrival at the port's registers against the other registers of the top.
# The ring node is clocked by ring_clk in the functional modes and by scan_clk
# through its clock mux in shift and capture. Run from the project's root with
# LEVEL=vpu_top, BUILD_DIR, SDC_FILE, LANE_VIEWS, LIB_CORNER (SS, TT or FF),
# SIGNOFF_MODE and REGISTER (an instance of the port, such as
# u_ring_node.u_port.message[19]).

source flow/libraries.tcl
read_db $build/final/$level.odb
set clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $build/final/$level.spef

# brackets in a name are literal, not a pattern's character class
set register [string map {[ \\[ ] \\]} $::env(REGISTER)]
if {[get_cells -quiet $register] eq ""} {
    error "no instance $register"
}
set port_registers [get_cells -quiet u_ring_node.u_port.*]
set port_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match u_ring_node.u_port.* [get_full_name $cell]]} {
        lappend port_clock_pins $pin
    } else {
        lappend other_clock_pins $pin
    }
}
if {[llength $port_clock_pins] < 10} {
    error "only [llength $port_clock_pins] port registers found"
}

# mean arrival, midway between early and late, of each set's clock pins
proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no clock arrival at [llength $pins] pins"
    }
    return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

puts "mode $mode corner $corner"
puts "clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
lassign [mean_arrival $port_clock_pins] count mean low high
puts [format "port registers %d clocked, mean arrival %.1f ps (%.1f to %.1f)" $count $mean $low $high]
lassign [mean_arrival $other_clock_pins] count mean low high
puts [format "other registers %d clocked, mean arrival %.1f ps (%.1f to %.1f)" $count $mean $low $high]
report_checks -path_delay min -to [get_pins -of_objects [get_cells $register] -filter "direction == input"] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins -of_objects $port_registers -filter "direction == input"] -group_path_count 5 -format end -digits 1
