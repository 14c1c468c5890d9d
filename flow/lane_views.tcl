# Abstract and timing view of the routed lane, for one corner

source flow/libraries.tcl
read_db $build/final/$level.odb
file mkdir $build/views

# The SDC is read without the input drivers (SDC_FOR_VIEWS), which the model
# would otherwise count into every input arc, and with the tree built, so
# that the model carries the lane's own clock insertion delay.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final/$level.spef

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
report_clock_latency -digits 1 > $build/reports/12_views_$corner.txt

# The lane's own clock insertion delay at this corner: the mean arrival at its
# registers (SRAMs left out), midway between early and late, from the clk pin
# as the lane is clocked in place: driven by the BUFx16f leaf of its own that
# the top's tree gives each lane pin (flow/clock_tree.tcl), not by the SDC's
# BUFx4 input driver, which made it 21 ps too long (R22). The top's tree step
# balances the lane pins with it, and takes it only together with the timing
# view it belongs to, whose checksum the file carries.
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL -pin Y [get_ports clk]
set times {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2}]
}
if {[llength $times] < 1000} {
    error "only [llength $times] lane registers timed"
}
set view_sum [lindex [exec sha256sum $build/views/${level}_$corner.lib] 0]
set channel [open $build/views/${level}_clock_$corner.txt w]
puts $channel "# clock insertion of $level at $corner, written by the view step; generated, not edited"
puts $channel "corner $corner"
puts $channel "registers [llength $times]"
puts $channel [format "mean %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts $channel [format "min %.1f" [tcl::mathfunc::min {*}$times]]
puts $channel [format "max %.1f" [tcl::mathfunc::max {*}$times]]
puts $channel "view $view_sum"
close $channel
