# Kilim-VPU lane partition (ps, fF)

source [file join [file dirname [info script]] common.sdc]

# clk
# The lane has the core clock in func and bist, and the test clock through the
# top's mux in shift and capture.
if {$test_clocked} {
    set period 10000.0
} else {
    set period 900.9
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
if {$hold_test_pins} {
    # test_mode is 1 in shift and capture and 0 otherwise; in the lane it holds
    # the clock gates open.
    set_case_analysis $test_clocked [get_ports test_mode]
    # scan_en is 1 while shifting and 0 in every other mode.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
    # The layout flow builds for the functional modes, where test_mode is 0; left
    # free, it would carry its input delay through the clock muxes into every
    # clock pin.
    set_case_analysis 0 [get_ports test_mode]
}

# register banks
# Their only timing view is typical. The early check derate scales the hold
# requirement, so it is above 1 for hold to carry the same 10% as setup.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# port groups
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports -filter "direction == input" scan_in*]
set import_inputs [get_ports -filter "direction == input" imp_*]
set control_inputs [get_ports -filter "direction == input && name != clk && name !~ imp_* && name !~ scan_* && name != test_mode" *]
set scan_outputs [get_ports -filter "direction == output" scan_out*]
set top_outputs [get_ports -filter "direction == output && name !~ scan_*" *]

set_port_electrical [all_inputs] [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets from the top floorplan. Every lane port is driven or read by a top
# register in the north band, clocked together with the lane's own registers.
# The band spans the top's 486.8 um, and a band register sits up to about 300 um
# (Manhattan) from a pin of the farthest lane. At SS a register's output appears
# about 80 ps after the clock, and buffered wire from the band to a lane pin
# took 0.85 ps per um in the first top placements.
#   control: sequencer, context engine, ring node and BIST control anywhere in
#     the band; 80 + 255 ps and 70 ps for fan-out to four lanes give 45%.
#   import: the load/store unit's last register stands above its lane, within
#     150 um of the pins; 80 + 130 ps and 60 ps of margin give 30%.
#   outputs: the farthest reader is a spill staging register over the store
#     pins, up to 300 um from lane 0; 255 ps of wire, 20 ps of setup and one
#     gate give 40%.
#   scan: scan_in comes from the top's lockup latch, which opens on the falling
#     edge and drives about 130 um of wire, so it arrives at 65% of the period;
#     scan_out and the test pins run to and from the south pins below the lane,
#     at the top's 40% plus 5% for the wire.
# In shift and capture the same registers run at 10 ns, and every port other
# than the scan and test pins gets the top's 40%.
if {$test_clocked} {
    set control_share 0.40
    set import_share 0.40
    set output_share 0.40
} else {
    set control_share 0.45
    set import_share 0.30
    set output_share 0.40
}
set_input_delay {*}$outside -max [expr {$control_share * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max [expr {$import_share * $period}] $import_inputs
set_input_delay {*}$outside -min 0 $import_inputs
set_input_delay {*}$outside -max [expr {0.65 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max [expr {0.45 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# test pins in the layout flow
if {!$hold_test_pins} {
    # Outside sign-off scan_en is left free, so that shift paths get their hold
    # repair at the core clock. It changes only in the test modes, at 10 ns,
    # where sign-off times it, so its setup is not held to the core clock.
    set_false_path -setup -from [get_ports scan_en]
    # The asynchronous-reset flops take their scan input through a mux in front
    # of D, whose A1 input the chain drives. In the functional modes scan_en
    # holds that input off, so only shift mode times it, at 10 ns.
    set_false_path -setup -through [get_pins -quiet scan_mux_*/A1]
}
